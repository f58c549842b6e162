// Sequencer write slot pointer miter

module seq_slots (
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

  `define SEQ_WIRES(copy) \
    logic             copy``_pair_start; \
    logic             copy``_pair_abandon; \
    logic [3:0]       copy``_read_valid; \
    logic [3:0]       copy``_read_tile; \
    logic [3:0][1:0]  copy``_read_bank; \
    logic [3:0][7:0]  copy``_read_word; \
    logic [3:0]       copy``_write_valid; \
    logic [3:0]       copy``_write_tile; \
    logic [3:0][1:0]  copy``_write_bank; \
    logic [3:0][7:0]  copy``_write_word; \
    logic [1:0][3:0]  copy``_bank_next; \
    logic [1:0]       copy``_lane_valid; \
    logic [1:0]       copy``_lane_mode; \
    logic             copy``_lane_halve; \
    logic [1:0][31:0] copy``_lane_twiddle; \
    logic [1:0]       copy``_lane_clock_enable; \
    logic [1:0][4:0]  copy``_twiddle_index; \
    logic             copy``_peak_start; \
    logic [9:0]       copy``_peak_centre; \
    logic             copy``_peak_clock_enable; \
    logic             copy``_result_load; \
    logic [63:0]      copy``_result_word; \
    logic [4:0]       copy``_result_exponent_m; \
    logic [4:0]       copy``_result_exponent_r; \
    logic [4:0]       copy``_result_exponent_i; \
    logic             copy``_counter_clear; \
    logic [2:0]       copy``_saturation_events; \
    logic [1:0]       copy``_framing_events; \
    logic             copy``_window_done; \
    logic [31:0]      copy``_window_data; \
    logic [31:0]      copy``_status_word;

  `define SEQ_PORTS(copy) \
      .clk (clk), .rst_n (rst_n), .scan_enable (1'b0), .command_valid (command_valid), \
      .command_start (command_start), .command_stop (command_stop), \
      .command_load_centre (command_load_centre), .command_clear (command_clear), \
      .command_centre (command_centre), .command_tiles (command_tiles), \
      .pair_start (copy``_pair_start), .pair_abandon (copy``_pair_abandon), \
      .load_framing (load_framing), .load_beat_taken (load_beat_taken), \
      .load_any_taken (load_any_taken), .load_complete (load_complete), \
      .load_top_bit (load_top_bit), .load_ready (load_ready), \
      .read_valid (copy``_read_valid), .read_tile (copy``_read_tile), \
      .read_bank (copy``_read_bank), .read_word (copy``_read_word), \
      .window_read_data (window_read_data), \
      .write_valid (copy``_write_valid), .write_tile (copy``_write_tile), \
      .write_bank (copy``_write_bank), .write_word (copy``_write_word), \
      .bank_next (copy``_bank_next), .lane_valid (copy``_lane_valid), \
      .lane_mode (copy``_lane_mode), .lane_halve (copy``_lane_halve), \
      .lane_twiddle (copy``_lane_twiddle), .lane_clock_enable (copy``_lane_clock_enable), \
      .twiddle_index (copy``_twiddle_index), .twiddle_value (twiddle_value), \
      .lane_out_valid (lane_out_valid), .lane_out_top_bit (lane_out_top_bit), \
      .lane_out_saturations (lane_out_saturations), \
      .peak_start (copy``_peak_start), .peak_centre (copy``_peak_centre), \
      .peak_clock_enable (copy``_peak_clock_enable), .peak_read_valid (peak_read_valid), \
      .peak_read_group (peak_read_group), .peak_reads_done (peak_reads_done), \
      .peak_result_valid (peak_result_valid), .peak_result_word (peak_result_word), \
      .peak_address (peak_address), .result_load (copy``_result_load), \
      .result_word (copy``_result_word), .result_exponent_m (copy``_result_exponent_m), \
      .result_exponent_r (copy``_result_exponent_r), .result_exponent_i (copy``_result_exponent_i), \
      .result_busy (result_busy), .counter_clear (copy``_counter_clear), \
      .saturation_events (copy``_saturation_events), .framing_events (copy``_framing_events), \
      .pair_count (pair_count), .framing_flag (framing_flag), .saturated_flag (saturated_flag), \
      .window_request (window_request), .window_addr (window_addr), \
      .window_done (copy``_window_done), .window_data (copy``_window_data), \
      .status_word (copy``_status_word)

  // The original's sequencer and that of mutant 97, whose core reset was released two edges
  // earlier, on the same inputs
  `SEQ_WIRES(original)
  `SEQ_WIRES(early)

  rcor_sequencer #(.LANES (2)) original (`SEQ_PORTS(original));
  rcor_sequencer #(.LANES (2)) early (`SEQ_PORTS(early));

  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  `define SAME(name) (original.name == early.name)
  `define SAME_PORT(name) (original_``name == early_``name)

  // Every output is the same, and the write requests' tile, bank and word while they are valid
  logic ports_ok;

  always_comb begin
    ports_ok = `SAME_PORT(pair_start) && `SAME_PORT(pair_abandon) && `SAME_PORT(read_valid)
               && `SAME_PORT(read_tile) && `SAME_PORT(read_bank) && `SAME_PORT(read_word)
               && `SAME_PORT(write_valid) && `SAME_PORT(bank_next) && `SAME_PORT(lane_valid)
               && `SAME_PORT(lane_mode) && `SAME_PORT(lane_halve) && `SAME_PORT(lane_twiddle)
               && `SAME_PORT(lane_clock_enable) && `SAME_PORT(twiddle_index)
               && `SAME_PORT(peak_start) && `SAME_PORT(peak_centre) && `SAME_PORT(peak_clock_enable)
               && `SAME_PORT(result_load) && `SAME_PORT(result_word)
               && `SAME_PORT(result_exponent_m) && `SAME_PORT(result_exponent_r)
               && `SAME_PORT(result_exponent_i) && `SAME_PORT(counter_clear)
               && `SAME_PORT(saturation_events) && `SAME_PORT(framing_events)
               && `SAME_PORT(window_done) && `SAME_PORT(window_data) && `SAME_PORT(status_word);
    for (int r = 0; r < 4; r++) begin
      if (original_write_valid[r]) begin
        ports_ok &= original_write_tile[r] == early_write_tile[r] && original_write_bank[r] == early_write_bank[r]
                    && original_write_word[r] == early_write_word[r];
      end
    end
  end

  // The relation kept from edge to edge: every register but the write path is the same, and write
  // stage k of each copy (slot k behind its own pointer for stages 1 to 8) has the same valid
  // bits and, where a write or the lane pair is valid, the same tile, bank and word
  logic [3:0] original_stage_valid [1:10];
  logic [3:0] original_stage_tile [1:10];
  logic [3:0][1:0] original_stage_bank [1:10];
  logic [3:0][7:0] original_stage_word [1:10];
  logic [3:0] early_stage_valid [1:10];
  logic [3:0] early_stage_tile [1:10];
  logic [3:0][1:0] early_stage_bank [1:10];
  logic [3:0][7:0] early_stage_word [1:10];

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      original_stage_valid[k] = original.write_slot_valid[3'(original.write_slot_q - 3'(k))];
      original_stage_tile[k] = original.write_slot_tile[3'(original.write_slot_q - 3'(k))];
      original_stage_bank[k] = original.write_slot_bank[3'(original.write_slot_q - 3'(k))];
      original_stage_word[k] = original.write_slot_word[3'(original.write_slot_q - 3'(k))];
      early_stage_valid[k] = early.write_slot_valid[3'(early.write_slot_q - 3'(k))];
      early_stage_tile[k] = early.write_slot_tile[3'(early.write_slot_q - 3'(k))];
      early_stage_bank[k] = early.write_slot_bank[3'(early.write_slot_q - 3'(k))];
      early_stage_word[k] = early.write_slot_word[3'(early.write_slot_q - 3'(k))];
    end
    for (int k = 9; k <= 10; k++) begin
      original_stage_valid[k] = original.write_valid_q[k];
      original_stage_tile[k] = original.write_tile_q[k];
      original_stage_bank[k] = original.write_bank_q[k];
      original_stage_word[k] = original.write_word_q[k];
      early_stage_valid[k] = early.write_valid_q[k];
      early_stage_tile[k] = early.write_tile_q[k];
      early_stage_bank[k] = early.write_bank_q[k];
      early_stage_word[k] = early.write_word_q[k];
    end
  end

  logic lemmas_ok;

  always_comb begin
    lemmas_ok = `SAME(phase_q) && `SAME(armed_q) && `SAME(pair_count_q) && `SAME(pass_q)
                && `SAME(pass_info_q) && `SAME(step_q) && `SAME(pass_start_q) && `SAME(reading_q)
                && `SAME(pass_halve_q) && `SAME(record_q) && `SAME(exponent_m_q)
                && `SAME(exponent_r_q) && `SAME(exponent_i_q) && `SAME(pair_saturated_q)
                && `SAME(peak_busy_q) && `SAME(peak_start_q) && `SAME(centre_q)
                && `SAME(pending_valid_q) && `SAME(pending_centre_q) && `SAME(override_valid_q)
                && `SAME(override_centre_q) && `SAME(window_served_q) && `SAME(window_valid_q)
                && `SAME(window_done_q) && `SAME(window_data_q) && `SAME(request_valid_q)
                && `SAME(request_write_q) && `SAME(request_tile_q) && `SAME(request_bank_q)
                && `SAME(request_word_q) && `SAME(saturation_events_q) && `SAME(framing_events_q)
                && `SAME(lane_valid_q) && `SAME(mode_q) && `SAME(halve_q) && `SAME(bit_q)
                && `SAME(address_q) && `SAME(twiddle_index_q) && `SAME(twiddle_value_q);
    for (int k = 1; k <= 10; k++) begin
      lemmas_ok &= original_stage_valid[k] == early_stage_valid[k];
      for (int r = 0; r < 4; r++) begin
        if (original_stage_valid[k][r] || original.lane_valid_q[k][r / 2]) begin
          lemmas_ok &= original_stage_tile[k][r] == early_stage_tile[k][r]
                       && original_stage_bank[k][r] == early_stage_bank[k][r]
                       && original_stage_word[k][r] == early_stage_word[k][r];
        end
      end
    end
  end

  // Start from two states in the relation, with the pointers free. At the original's first edge
  // out of reset both copies are in it: every write and lane valid is 0 there, and the registers
  // without reset that differ (the slots' and stages 9 and 10's tile, bank and word) are
  // compared only where valid.
  always_comb begin
    if (first_step) begin
      assume (lemmas_ok);
    end else begin
      assert (ports_ok);
      assert (lemmas_ok);
    end
  end

endmodule
