// Sequencer miter for mutant 3

// Units behind clock gates of their own take the scan enable, which is 0 in use
`ifdef UNIT_GATES
  `define UNIT_SCAN(value) .scan_enable (value),
`else
  `define UNIT_SCAN(value)
`endif

module seq3_miter (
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
  logic [1:0][31:0] original_twiddle_value;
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
  logic [1:0][31:0] mutant_twiddle_value;

  rcor_sequencer original (
    .clk (clk),
    `UNIT_SCAN(1'b0)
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
    .twiddle_value (original_twiddle_value),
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
    `UNIT_SCAN(1'b0)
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
    .twiddle_value (mutant_twiddle_value),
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

  // Twiddle tables of both copies
  for (genvar l = 0; l < 2; l++) begin : g_twiddle
    rcor_twiddle u_original (
      .index (original_twiddle_index[l]),
      .value (original_twiddle_value[l])
    );

    rcor_twiddle u_mutant (
      .index (mutant_twiddle_index[l]),
      .value (mutant_twiddle_value[l])
    );
  end

  `define SAME(name) (original.name == mutant.name)
`ifdef CLEAR_Q
  `define SAME_CLEAR `SAME(clear_q)
`else
  `define SAME_CLEAR 1'b1
`endif
`ifdef UNIT_GATES
  `define SAME_SLOTS (`SAME(write_slot_q) && `SAME(write_slot_valid) && `SAME(write_slot_tile) && \
                      `SAME(write_slot_bank) && `SAME(write_slot_word))
`else
  `define SAME_SLOTS 1'b1
`endif

  localparam logic [2:0] PhaseIdle = 3'd0;
  localparam logic [2:0] PhaseLoad = 3'd1;
  localparam logic [2:0] PhasePass = 3'd2;
  localparam logic [2:0] PhaseWait = 3'd3;
  localparam logic [2:0] PhaseSearch = 3'd4;
  localparam logic [31:0] EntryZero = {16'sd32767, 16'sd0};

  logic [2:0] phase;

  assign phase = original.phase_q;

  // Follow the reset, the peak tracker's search, the loads and the reads of lanes 1's inputs.
  // The search monitors match those of the tracker's own proof (peak_reads).
  logic       first_step = 1'b1;
  logic [3:0] since_reset;
  logic [4:0] since_peak_read;
  logic [4:0] since_pair_start;
  logic       search_busy_q;
  logic       search_reading_q;
  logic       pass_read_q [1:`LANE_OUTPUT];
  logic       peak_read_q [1:`LANE_OUTPUT];

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 4'd0;
      since_peak_read <= 5'd31;
      since_pair_start <= 5'd31;
      search_busy_q <= 1'b0;
      search_reading_q <= 1'b0;
      for (int k = 1; k <= `LANE_OUTPUT; k++) begin
        pass_read_q[k] <= 1'b0;
        peak_read_q[k] <= 1'b0;
      end
    end else begin
      if (since_reset != 4'd15) begin
        since_reset <= since_reset + 4'd1;
      end
      if (peak_read_valid) begin
        since_peak_read <= 5'd1;
      end else if (since_peak_read != 5'd31) begin
        since_peak_read <= since_peak_read + 5'd1;
      end
      if (original_pair_start) begin
        since_pair_start <= 5'd1;
      end else if (since_pair_start != 5'd31) begin
        since_pair_start <= since_pair_start + 5'd1;
      end
      if (original_peak_start) begin
        search_busy_q <= 1'b1;
      end else if (peak_result_valid) begin
        search_busy_q <= 1'b0;
      end
      if (original_peak_start) begin
        search_reading_q <= 1'b1;
      end else if (peak_reads_done) begin
        search_reading_q <= 1'b0;
      end
      pass_read_q[1] <= original.request_valid_q[2] || original.request_valid_q[3];
      peak_read_q[1] <= peak_read_valid;
      for (int k = 2; k <= `LANE_OUTPUT; k++) begin
        pass_read_q[k] <= pass_read_q[k - 1];
        peak_read_q[k] <= peak_read_q[k - 1];
      end
    end
  end

  // Reads of lane 1's inputs three edges back, at the lane input, and LANE_OUTPUT edges back, at
  // the lane output, as the crossbar proof (crossbar_route) gives them
  logic read_three_back;
  logic read_output_back;

  assign read_three_back = pass_read_q[3] || peak_read_q[3];
  assign read_output_back = pass_read_q[`LANE_OUTPUT] || peak_read_q[`LANE_OUTPUT];

  logic same_registers;

  assign same_registers = `SAME(window_served_q) && `SAME(request_valid_q) && `SAME(request_write_q) &&
                          `SAME(request_tile_q) && `SAME(request_bank_q) && `SAME(request_word_q) &&
                          `SAME(write_valid_q) && `SAME(write_tile_q) && `SAME(write_bank_q) &&
                          `SAME(write_word_q) && `SAME(mode_q) && `SAME(halve_q) && `SAME(bit_q) &&
                          `SAME(address_q) && `SAME(twiddle_index_q) && `SAME(twiddle_value_q) &&
                          `SAME(saturation_events_q) && `SAME(armed_q) && `SAME(pair_count_q) &&
                          `SAME(phase_q) && `SAME(pass_q) && `SAME(pass_info_q) && `SAME(step_q) &&
                          `SAME(pass_start_q) && `SAME(reading_q) && `SAME(pass_halve_q) &&
                          `SAME(exponent_m_q) && `SAME(exponent_r_q) && `SAME(exponent_i_q) &&
                          `SAME(peak_busy_q) && `SAME(peak_start_q) && `SAME(centre_q) &&
                          `SAME(pending_valid_q) && `SAME(pending_centre_q) &&
                          `SAME(override_valid_q) && `SAME(override_centre_q) &&
                          `SAME(framing_events_q) && `SAME_CLEAR && `SAME_SLOTS && `SAME(pair_saturated_q) &&
                          `SAME(window_valid_q) && `SAME(window_done_q) && `SAME(window_data_q);

  // Inputs as the other blocks give them
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (same_registers && `SAME(lane_valid_q) && `SAME(record_q));
    end

    // Lane 0 is the same in both designs, and lane 1 is the same wherever the original takes it
    assume (original_lane_out_top_bit[0] == mutant_lane_out_top_bit[0]);
    assume (original_lane_out_saturations[0] == mutant_lane_out_saturations[0]);
    if (original.lane_valid_q[`LANE_OUTPUT][1]) begin
      assume (original_lane_out_top_bit[1] == mutant_lane_out_top_bit[1]);
      assume (original_lane_out_saturations[1] == mutant_lane_out_saturations[1]);
    end

    // The mutant's lane 1 outside the original's pairs runs LANE_DEPTH edges on the inputs checked below
    // (lane_pair zero and unit): no saturation, and no top bit on zero data
    if (!original.lane_valid_q[`LANE_OUTPUT][1] && mutant.lane_valid_q[`LANE_OUTPUT][1]) begin
      assume (mutant_lane_out_saturations[1] == 2'd0);
      if (!read_output_back) begin
        assume (!mutant_lane_out_top_bit[1]);
      end
    end

    // A load takes 1,024 beats (formatter_load), and the tracker reads only in its search (peak_reads)
    if (load_complete) begin
      assume (since_pair_start >= 5'd16);
    end
    if (peak_read_valid || peak_reads_done) begin
      assume (search_reading_q);
    end
    if (peak_result_valid) begin
      assume (search_busy_q && !search_reading_q);
    end
  end

  always_comb begin
    // Outputs, but lane 1's valid and clock enable, which go to lane 1 alone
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
    assert (original_lane_valid[0] == mutant_lane_valid[0]);
    assert (original_lane_mode == mutant_lane_mode);
    assert (original_lane_halve == mutant_lane_halve);
    assert (original_lane_twiddle == mutant_lane_twiddle);
    assert (original_lane_clock_enable[0] == mutant_lane_clock_enable[0]);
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

    // The tracker gets a start only with no search out, as its proof assumes
    if (original_peak_start) begin
      assert (!search_busy_q);
    end

    // Lane 1's inputs with no pair of the original: zero data, or entry 0 outside the product pass
    if (!original.lane_valid_q[3][1] && read_three_back) begin
      assert (original_lane_twiddle[1] == EntryZero && original_lane_mode != 2'd2);
    end

    // Mutant 3: the mutant's lane 1 is valid in every stage from 1 on, once the reset is that old
    assert (same_registers);
    assert (`SAME(lane_valid_q[0]));
    for (int k = 1; k <= `LANE_OUTPUT; k++) begin
      assert (mutant.lane_valid_q[k][0] == original.lane_valid_q[k][0]);
      assert (mutant.lane_valid_q[k][1] == (since_reset >= 4'(k)));
    end
    for (int k = 0; k <= `LANE_OUTPUT; k++) begin
      assert (original.lane_valid_q[k][0] == original.lane_valid_q[k][1]);
      if (original.lane_valid_q[k][0]) begin
        assert (since_reset > 4'(k));
      end
    end

    // The top bits differ only where a load will overwrite them
    if (!(phase inside {PhaseIdle, PhaseLoad, PhaseSearch})) begin
      assert (`SAME(record_q));
    end

    // Pass reads reach the lanes as pairs
    for (int r = 1; r < 4; r++) begin
      if (original.request_valid_q[r]) begin
        assert (original.lane_valid_q[0][r / 2]);
      end
    end
    for (int k = 1; k <= `LANE_OUTPUT; k++) begin
      if (pass_read_q[k]) begin
        assert (original.lane_valid_q[k][1]);
      end
      if (peak_read_q[k]) begin
        assert (since_peak_read <= 5'(k));
      end
    end

    // The search, and the loads around it
    assert (phase <= PhaseSearch);
    assert (search_busy_q == (original.peak_busy_q && !original.peak_start_q));
    if (original.peak_start_q) begin
      assert (phase == PhaseSearch && !search_reading_q && original.peak_busy_q);
    end
    if (search_reading_q) begin
      assert (search_busy_q && phase == PhaseSearch);
    end
    if (phase == PhaseLoad) begin
      assert (!search_reading_q && since_peak_read >= since_pair_start);
    end
    if (phase inside {PhasePass, PhaseWait}) begin
      assert (!search_reading_q && since_peak_read >= 5'd16);
    end
    if (phase == PhaseIdle) begin
      assert (!search_reading_q);
    end

    // Pass parameters and the read window of the pass
    if (original.reading_q) begin
      assert (phase == PhasePass);
    end
    if (phase == PhasePass) begin
      assert (original.pass_q <= 5'd30);
      assert (original.pass_info_q.forward == (original.pass_q <= 5'd19));
      assert (original.pass_info_q.product == (original.pass_q == 5'd20));
      assert (original.pass_info_q.last_read == (original.pass_info_q.product ? 11'd511 : 11'd255));
      assert (original.pass_info_q.last_step
              == original.pass_info_q.last_read + ((original.pass_q >= 5'd19) ? 11'(`DRAIN) : 11'd0));
      assert (original.step_q <= original.pass_info_q.last_step);
      assert (original.reading_q == (original.step_q <= original.pass_info_q.last_read));
      if (original.pass_q == 5'd30) begin
        assert (original.pass_info_q.bit_index == 4'd9);
      end
    end

    // The last inverse pass leaves twiddle entry 0 on lane 1, which holds until the next pair's passes
    if (phase == PhasePass && original.pass_q == 5'd30) begin
      if (original.step_q >= 11'd1) assert (original.mode_q[0] == 2'd1 && original.bit_q[0] == 4'd9);
      if (original.step_q >= 11'd2) assert (original.mode_q[1] == 2'd1 && original.bit_q[1] == 4'd9);
      if (original.step_q >= 11'd3) assert (original.mode_q[2] == 2'd1 && original.twiddle_index_q[1] == 5'd0);
      if (original.step_q >= 11'd4) assert (original.mode_q[3] == 2'd1 && original.twiddle_value_q[1] == EntryZero);
    end
    if (phase inside {PhaseWait, PhaseSearch} || since_peak_read <= 5'd4) begin
      assert (original.mode_q[0] == 2'd1 && original.mode_q[1] == 2'd1 && original.mode_q[2] == 2'd1
              && original.mode_q[3] == 2'd1 && original.bit_q[0] == 4'd9 && original.bit_q[1] == 4'd9
              && original.twiddle_index_q[1] == 5'd0 && original.twiddle_value_q[1] == EntryZero
              && !original.reading_q);
    end
    if (since_peak_read <= 5'd4) begin
      assert (phase inside {PhaseSearch, PhaseLoad, PhaseIdle});
    end
  end

endmodule
