// Sequencer check: lane 1's write sources are valid only with its pair at stage 10

module lane_writes (
  input logic             clk,
  input logic             rst_n,
  input logic             command_valid,
  input logic             command_start,
  input logic             command_stop,
  input logic             command_load_centre,
  input logic             command_clear,
  input logic [9:0]       command_centre,
  input logic [15:0]      command_tiles,
  input logic [1:0]       load_framing,
  input logic             load_beat_taken,
  input logic             load_any_taken,
  input logic             load_complete,
  input logic [1:0]       load_top_bit,
  input logic [1:0]       load_ready,
  input logic [31:0]      window_read_data,
  input logic [1:0][31:0] twiddle_value,
  input logic [1:0]       lane_out_valid,
  input logic [1:0]       lane_out_top_bit,
  input logic [1:0][1:0]  lane_out_saturations,
  input logic             peak_read_valid,
  input logic [7:0]       peak_read_group,
  input logic             peak_reads_done,
  input logic             peak_result_valid,
  input logic [63:0]      peak_result_word,
  input logic [9:0]       peak_address,
  input logic             result_busy,
  input logic [15:0]      pair_count,
  input logic             framing_flag,
  input logic             saturated_flag,
  input logic             window_request,
  input logic [10:0]      window_addr
);

  logic [3:0] write_valid;

  rcor_sequencer #(
    .LANES (2)
  ) u_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_enable (1'b0), .command_valid (command_valid),
    .command_start (command_start), .command_stop (command_stop),
    .command_load_centre (command_load_centre), .command_clear (command_clear),
    .command_centre (command_centre), .command_tiles (command_tiles), .pair_start (),
    .pair_abandon (), .load_framing (load_framing), .load_beat_taken (load_beat_taken),
    .load_any_taken (load_any_taken), .load_complete (load_complete), .load_top_bit (load_top_bit),
    .load_ready (load_ready), .read_valid (), .read_tile (), .read_bank (), .read_word (),
    .window_read_data (window_read_data), .write_valid (write_valid), .write_tile (),
    .write_bank (), .write_word (), .bank_next (), .lane_valid (), .lane_mode (), .lane_halve (),
    .lane_twiddle (), .lane_clock_enable (), .twiddle_index (), .twiddle_value (twiddle_value),
    .lane_out_valid (lane_out_valid), .lane_out_top_bit (lane_out_top_bit),
    .lane_out_saturations (lane_out_saturations), .peak_start (), .peak_centre (),
    .peak_clock_enable (), .peak_read_valid (peak_read_valid), .peak_read_group (peak_read_group),
    .peak_reads_done (peak_reads_done), .peak_result_valid (peak_result_valid),
    .peak_result_word (peak_result_word), .peak_address (peak_address), .result_load (),
    .result_word (), .result_exponent_m (), .result_exponent_r (), .result_exponent_i (),
    .result_busy (result_busy), .counter_clear (), .saturation_events (), .framing_events (),
    .pair_count (pair_count), .framing_flag (framing_flag), .saturated_flag (saturated_flag),
    .window_request (window_request), .window_addr (window_addr), .window_done (),
    .window_data (), .status_word ());

  logic first_step;

  lp_first_step u_first (
    .first_step (first_step)
  );

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end else begin
      lane1_writes: assert (!(write_valid[2] || write_valid[3]) || u_sequencer.lane_valid_q[10][1]);
    end
  end

endmodule
