// Sequencer miter

module seq_miter (
  input logic clk,
  input logic rst_n,
  input logic command_valid,
  input logic command_start,
  input logic command_stop,
  input logic command_load_centre,
  input logic command_clear,
  input logic [9:0] command_centre,
  input logic [15:0] command_tiles,
  input logic [1:0] load_framing,
  input logic load_beat_taken,
  input logic load_any_taken,
  input logic load_complete,
  input logic [1:0] load_top_bit,
  input logic [1:0] load_ready,
  input logic [31:0] window_read_data,
  input logic [1:0][31:0] twiddle_value,
  input logic [1:0] lane_out_valid,
  input logic [1:0] original_lane_out_top_bit,
  input logic [1:0] mutant_lane_out_top_bit,
  input logic [1:0][1:0] original_lane_out_saturations,
  input logic [1:0][1:0] mutant_lane_out_saturations,
  input logic peak_read_valid,
  input logic [7:0] peak_read_group,
  input logic peak_reads_done,
  input logic peak_result_valid,
  input logic [63:0] peak_result_word,
  input logic [9:0] peak_address,
  input logic result_busy,
  input logic [15:0] pair_count,
  input logic framing_flag,
  input logic saturated_flag,
  input logic window_request,
  input logic [10:0] window_addr
);

  logic original_pair_start;
  logic original_pair_abandon;
  logic [3:0] original_read_valid;
  logic [3:0] original_read_tile;
  logic [3:0][1:0] original_read_bank;
  logic [3:0][7:0] original_read_word;
  logic [3:0] original_write_valid;
  logic [3:0] original_write_tile;
  logic [3:0][1:0] original_write_bank;
  logic [3:0][7:0] original_write_word;
  logic [1:0][3:0] original_bank_next;
  logic [1:0] original_lane_valid;
  logic [1:0] original_lane_mode;
  logic original_lane_halve;
  logic [1:0][31:0] original_lane_twiddle;
  logic [1:0] original_lane_clock_enable;
  logic [1:0][4:0] original_twiddle_index;
  logic original_peak_start;
  logic [9:0] original_peak_centre;
  logic original_peak_clock_enable;
  logic original_result_load;
  logic [63:0] original_result_word;
  logic [4:0] original_result_exponent_m;
  logic [4:0] original_result_exponent_r;
  logic [4:0] original_result_exponent_i;
  logic original_counter_clear;
  logic [2:0] original_saturation_events;
  logic [1:0] original_framing_events;
  logic original_window_done;
  logic [31:0] original_window_data;
  logic [31:0] original_status_word;
  logic mutant_pair_start;
  logic mutant_pair_abandon;
  logic [3:0] mutant_read_valid;
  logic [3:0] mutant_read_tile;
  logic [3:0][1:0] mutant_read_bank;
  logic [3:0][7:0] mutant_read_word;
  logic [3:0] mutant_write_valid;
  logic [3:0] mutant_write_tile;
  logic [3:0][1:0] mutant_write_bank;
  logic [3:0][7:0] mutant_write_word;
  logic [1:0][3:0] mutant_bank_next;
  logic [1:0] mutant_lane_valid;
  logic [1:0] mutant_lane_mode;
  logic mutant_lane_halve;
  logic [1:0][31:0] mutant_lane_twiddle;
  logic [1:0] mutant_lane_clock_enable;
  logic [1:0][4:0] mutant_twiddle_index;
  logic mutant_peak_start;
  logic [9:0] mutant_peak_centre;
  logic mutant_peak_clock_enable;
  logic mutant_result_load;
  logic [63:0] mutant_result_word;
  logic [4:0] mutant_result_exponent_m;
  logic [4:0] mutant_result_exponent_r;
  logic [4:0] mutant_result_exponent_i;
  logic mutant_counter_clear;
  logic [2:0] mutant_saturation_events;
  logic [1:0] mutant_framing_events;
  logic mutant_window_done;
  logic [31:0] mutant_window_data;
  logic [31:0] mutant_status_word;

  rcor_sequencer original (
    .clk (clk),
    .rst_n (rst_n),
    .command_valid (command_valid),
    .command_start (command_start),
    .command_stop (command_stop),
    .command_load_centre (command_load_centre),
    .command_clear (command_clear),
    .command_centre (command_centre),
    .command_tiles (command_tiles),
    .pair_start (original_pair_start),
    .pair_abandon (original_pair_abandon),
    .load_framing (load_framing),
    .load_beat_taken (load_beat_taken),
    .load_any_taken (load_any_taken),
    .load_complete (load_complete),
    .load_top_bit (load_top_bit),
    .load_ready (load_ready),
    .read_valid (original_read_valid),
    .read_tile (original_read_tile),
    .read_bank (original_read_bank),
    .read_word (original_read_word),
    .window_read_data (window_read_data),
    .write_valid (original_write_valid),
    .write_tile (original_write_tile),
    .write_bank (original_write_bank),
    .write_word (original_write_word),
    .bank_next (original_bank_next),
    .lane_valid (original_lane_valid),
    .lane_mode (original_lane_mode),
    .lane_halve (original_lane_halve),
    .lane_twiddle (original_lane_twiddle),
    .lane_clock_enable (original_lane_clock_enable),
    .twiddle_index (original_twiddle_index),
    .twiddle_value (twiddle_value),
    .lane_out_valid (lane_out_valid),
    .lane_out_top_bit (original_lane_out_top_bit),
    .lane_out_saturations (original_lane_out_saturations),
    .peak_start (original_peak_start),
    .peak_centre (original_peak_centre),
    .peak_clock_enable (original_peak_clock_enable),
    .peak_read_valid (peak_read_valid),
    .peak_read_group (peak_read_group),
    .peak_reads_done (peak_reads_done),
    .peak_result_valid (peak_result_valid),
    .peak_result_word (peak_result_word),
    .peak_address (peak_address),
    .result_load (original_result_load),
    .result_word (original_result_word),
    .result_exponent_m (original_result_exponent_m),
    .result_exponent_r (original_result_exponent_r),
    .result_exponent_i (original_result_exponent_i),
    .result_busy (result_busy),
    .counter_clear (original_counter_clear),
    .saturation_events (original_saturation_events),
    .framing_events (original_framing_events),
    .pair_count (pair_count),
    .framing_flag (framing_flag),
    .saturated_flag (saturated_flag),
    .window_request (window_request),
    .window_addr (window_addr),
    .window_done (original_window_done),
    .window_data (original_window_data),
    .status_word (original_status_word)
  );

  rcor_sequencer_mutant mutant (
    .clk (clk),
    .rst_n (rst_n),
    .command_valid (command_valid),
    .command_start (command_start),
    .command_stop (command_stop),
    .command_load_centre (command_load_centre),
    .command_clear (command_clear),
    .command_centre (command_centre),
    .command_tiles (command_tiles),
    .pair_start (mutant_pair_start),
    .pair_abandon (mutant_pair_abandon),
    .load_framing (load_framing),
    .load_beat_taken (load_beat_taken),
    .load_any_taken (load_any_taken),
    .load_complete (load_complete),
    .load_top_bit (load_top_bit),
    .load_ready (load_ready),
    .read_valid (mutant_read_valid),
    .read_tile (mutant_read_tile),
    .read_bank (mutant_read_bank),
    .read_word (mutant_read_word),
    .window_read_data (window_read_data),
    .write_valid (mutant_write_valid),
    .write_tile (mutant_write_tile),
    .write_bank (mutant_write_bank),
    .write_word (mutant_write_word),
    .bank_next (mutant_bank_next),
    .lane_valid (mutant_lane_valid),
    .lane_mode (mutant_lane_mode),
    .lane_halve (mutant_lane_halve),
    .lane_twiddle (mutant_lane_twiddle),
    .lane_clock_enable (mutant_lane_clock_enable),
    .twiddle_index (mutant_twiddle_index),
    .twiddle_value (twiddle_value),
    .lane_out_valid (lane_out_valid),
    .lane_out_top_bit (mutant_lane_out_top_bit),
    .lane_out_saturations (mutant_lane_out_saturations),
    .peak_start (mutant_peak_start),
    .peak_centre (mutant_peak_centre),
    .peak_clock_enable (mutant_peak_clock_enable),
    .peak_read_valid (peak_read_valid),
    .peak_read_group (peak_read_group),
    .peak_reads_done (peak_reads_done),
    .peak_result_valid (peak_result_valid),
    .peak_result_word (peak_result_word),
    .peak_address (peak_address),
    .result_load (mutant_result_load),
    .result_word (mutant_result_word),
    .result_exponent_m (mutant_result_exponent_m),
    .result_exponent_r (mutant_result_exponent_r),
    .result_exponent_i (mutant_result_exponent_i),
    .result_busy (result_busy),
    .counter_clear (mutant_counter_clear),
    .saturation_events (mutant_saturation_events),
    .framing_events (mutant_framing_events),
    .pair_count (pair_count),
    .framing_flag (framing_flag),
    .saturated_flag (saturated_flag),
    .window_request (window_request),
    .window_addr (window_addr),
    .window_done (mutant_window_done),
    .window_data (mutant_window_data),
    .status_word (mutant_status_word)
  );

  // Start both copies from one state, in reset
  logic [1:0] age = 2'd0;
  logic       first_step;

  assign first_step = age == 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  `define SAME(name) (original.name == mutant.name)
`ifdef CLEAR_Q
  `define SAME_CLEAR `SAME(clear_q)
`else
  `define SAME_CLEAR 1'b1
`endif

  logic same_registers;

  assign same_registers = `SAME(window_served_q) && `SAME(request_valid_q) && `SAME(request_write_q) &&
                        `SAME(request_tile_q) && `SAME(request_bank_q) && `SAME(request_word_q) &&
                        `SAME(write_valid_q) && `SAME(write_tile_q) && `SAME(write_bank_q) &&
                        `SAME(write_word_q) && `SAME(lane_valid_q) && `SAME(halve_q) && `SAME(bit_q) &&
                        `SAME(address_q) && `SAME(twiddle_index_q) && `SAME(twiddle_value_q) &&
                        `SAME(saturation_events_q) && `SAME(armed_q) && `SAME(pair_count_q) &&
                        `SAME(phase_q) && `SAME(pass_q) && `SAME(pass_info_q) && `SAME(step_q) &&
                        `SAME(pass_start_q) && `SAME(reading_q) && `SAME(pass_halve_q) &&
                        `SAME(record_q) && `SAME(exponent_m_q) && `SAME(exponent_r_q) &&
                        `SAME(exponent_i_q) && `SAME(peak_busy_q) && `SAME(peak_start_q) &&
                        `SAME(centre_q) && `SAME(pending_valid_q) && `SAME(pending_centre_q) &&
                        `SAME(override_valid_q) && `SAME(override_centre_q) &&
                        `SAME(framing_events_q) && `SAME_CLEAR && `SAME(pair_saturated_q) &&
                        `SAME(window_valid_q) && `SAME(window_done_q) && `SAME(window_data_q);

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (same_registers && `SAME(mode_q));
    end
  end

  // The lanes' top bits and saturations are equal wherever the sequencer takes them (edge LANE_OUTPUT)
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (original.lane_valid_q[`LANE_OUTPUT][l]) begin
        assume (original_lane_out_top_bit[l] == mutant_lane_out_top_bit[l]);
        assume (original_lane_out_saturations[l] == mutant_lane_out_saturations[l]);
      end
    end
  end

  // Compare every output but the lane mode in every cycle, and the lane mode with a pair at the lanes
  always_comb begin
    assert (original_pair_start == mutant_pair_start);
    assert (original_pair_abandon == mutant_pair_abandon);
    assert (original_read_valid == mutant_read_valid);
    assert (original_read_tile == mutant_read_tile);
    assert (original_read_bank == mutant_read_bank);
    assert (original_read_word == mutant_read_word);
    assert (original_write_valid == mutant_write_valid);
    assert (original_write_tile == mutant_write_tile);
    assert (original_write_bank == mutant_write_bank);
    assert (original_write_word == mutant_write_word);
    assert (original_bank_next == mutant_bank_next);
    assert (original_lane_valid == mutant_lane_valid);
    assert (original_lane_halve == mutant_lane_halve);
    assert (original_lane_twiddle == mutant_lane_twiddle);
    assert (original_lane_clock_enable == mutant_lane_clock_enable);
    assert (original_twiddle_index == mutant_twiddle_index);
    assert (original_peak_start == mutant_peak_start);
    assert (original_peak_centre == mutant_peak_centre);
    assert (original_peak_clock_enable == mutant_peak_clock_enable);
    assert (original_result_load == mutant_result_load);
    assert (original_result_word == mutant_result_word);
    assert (original_result_exponent_m == mutant_result_exponent_m);
    assert (original_result_exponent_r == mutant_result_exponent_r);
    assert (original_result_exponent_i == mutant_result_exponent_i);
    assert (original_counter_clear == mutant_counter_clear);
    assert (original_saturation_events == mutant_saturation_events);
    assert (original_framing_events == mutant_framing_events);
    assert (original_window_done == mutant_window_done);
    assert (original_window_data == mutant_window_data);
    assert (original_status_word == mutant_status_word);
    if (original_lane_valid != 2'b00) begin
      assert (original_lane_mode == mutant_lane_mode);
    end
  end

  // Mutant 30: mode_q[2] takes mode_q[0], so the mutant's lane mode is the original's mode_q[2].
  // The mode of a read is that of the read before it whenever both are lane pairs, because a
  // pass changes the mode only after a drain with no reads.
  localparam logic [2:0] PhasePass = 3'd2;

  logic [1:0] read_mode;
  logic       reading;
  logic [1:0] valid_at [0:3];

  assign reading = original.reading_q;
  assign read_mode = original.pass_product ? 2'd2 : (original.pass_forward ? 2'd0 : 2'd1);

  always_comb begin
    for (int k = 0; k <= 3; k++) begin
      valid_at[k] = original.lane_valid_q[k];
    end
  end

  always_comb begin
    assert (same_registers);
    assert (`SAME(mode_q[0]) && `SAME(mode_q[1]));
    if (age >= 2'd1) begin
      assert (mutant.mode_q[2] == original.mode_q[1]);
    end
    if (age >= 2'd2) begin
      assert (mutant.mode_q[3] == original.mode_q[2]);
    end
    if (age == 2'd1) begin
      for (int k = 1; k <= `LANE_OUTPUT; k++) begin
        assert (original.lane_valid_q[k] == 2'b00);
      end
    end

    // Lane pairs go in pairs: both lane bits of every stage agree
    for (int k = 0; k <= `LANE_OUTPUT; k++) begin
      assert (original.lane_valid_q[k][0] == original.lane_valid_q[k][1]);
    end

    // Pass parameters and the read window of the pass
    if (reading) begin
      assert (original.phase_q == PhasePass);
    end
    if (original.phase_q == PhasePass) begin
      assert (original.pass_q <= 5'd30);
      assert (original.pass_info_q.forward == (original.pass_q <= 5'd19));
      assert (original.pass_info_q.product == (original.pass_q == 5'd20));
      assert (original.pass_info_q.last_read == (original.pass_info_q.product ? 11'd511 : 11'd255));
      assert (original.pass_info_q.last_step
              == original.pass_info_q.last_read + ((original.pass_q >= 5'd19) ? 11'(`DRAIN) : 11'd0));
      assert (original.step_q <= original.pass_info_q.last_step);
      assert (reading == (original.step_q <= original.pass_info_q.last_read));
    end

    // Consecutive reads share their mode, stage by stage down to the lanes (edge 3)
    if (valid_at[0][0] && reading) begin
      assert (original.mode_q[0] == read_mode);
    end
    for (int k = 1; k <= 3; k++) begin
      if (valid_at[k][0] && valid_at[k - 1][0]) begin
        assert (original.mode_q[k] == original.mode_q[k - 1]);
      end
    end
    if (valid_at[1][0] && !valid_at[0][0]) begin
      assert (original.mode_q[1] == original.mode_q[0]);
    end
    for (int k = 2; k <= 3; k++) begin
      if (valid_at[k][0] && !valid_at[k - 1][0]) begin
        assert (original.mode_q[k] == original.mode_q[k - 1]);
      end
    end

    // Every write of a lane output has that lane's pair at the same stage
    for (int r = 0; r < 4; r++) begin
      if (original.request_valid_q[r] && original.request_write_q[r]) begin
        assert (original.lane_valid_q[0][r / 2]);
      end
      for (int k = 1; k <= `LANE_OUTPUT; k++) begin
        if (original.write_valid_q[k][r]) begin
          assert (original.lane_valid_q[k][r / 2]);
        end
      end
    end
  end

endmodule
