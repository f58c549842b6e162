// Lane 1 miter: lane 1 behind its clock gate against mutant 15, whose gate passes every edge

module lane_gate_miter (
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
  input logic [3:0][31:0] read_data,
  input logic [1:0][31:0] twiddle_value,
  input logic             lane0_out_valid,
  input logic             lane0_out_top_bit,
  input logic [1:0]       lane0_out_saturations,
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

  // The sequencer, with lane 1's outputs from the original lane and lane 0's free
  logic [3:0]       write_valid;
  logic [1:0]       lane_valid;
  logic [1:0]       lane_mode;
  logic             lane_halve;
  logic [1:0][31:0] lane_twiddle;
  logic [1:0]       lane_clock_enable;

  `define LANE_WIRES(copy) \
    logic        copy``_out_valid; \
    logic [31:0] copy``_out_a; \
    logic [31:0] copy``_out_b; \
    logic        copy``_out_top_bit; \
    logic [1:0]  copy``_out_saturations; \
    logic        copy``_clk;

  `LANE_WIRES(original)
  `LANE_WIRES(mutant)

  rcor_sequencer #(
    .LANES (2)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .command_valid        (command_valid),
    .command_start        (command_start),
    .command_stop         (command_stop),
    .command_load_centre  (command_load_centre),
    .command_clear        (command_clear),
    .command_centre       (command_centre),
    .command_tiles        (command_tiles),
    .pair_start           (),
    .pair_abandon         (),
    .load_framing         (load_framing),
    .load_beat_taken      (load_beat_taken),
    .load_any_taken       (load_any_taken),
    .load_complete        (load_complete),
    .load_top_bit         (load_top_bit),
    .load_ready           (load_ready),
    .read_valid           (),
    .read_tile            (),
    .read_bank            (),
    .read_word            (),
    .window_read_data     (read_data[0]),
    .write_valid          (write_valid),
    .write_tile           (),
    .write_bank           (),
    .write_word           (),
    .bank_next            (),
    .lane_valid           (lane_valid),
    .lane_mode            (lane_mode),
    .lane_halve           (lane_halve),
    .lane_twiddle         (lane_twiddle),
    .lane_clock_enable    (lane_clock_enable),
    .twiddle_index        (),
    .twiddle_value        (twiddle_value),
    .lane_out_valid       ({original_out_valid, lane0_out_valid}),
    .lane_out_top_bit     ({original_out_top_bit, lane0_out_top_bit}),
    .lane_out_saturations ({original_out_saturations, lane0_out_saturations}),
    .peak_start           (),
    .peak_centre          (),
    .peak_clock_enable    (),
    .peak_read_valid      (peak_read_valid),
    .peak_read_group      (peak_read_group),
    .peak_reads_done      (peak_reads_done),
    .peak_result_valid    (peak_result_valid),
    .peak_result_word     (peak_result_word),
    .peak_address         (peak_address),
    .result_load          (),
    .result_word          (),
    .result_exponent_m    (),
    .result_exponent_r    (),
    .result_exponent_i    (),
    .result_busy          (result_busy),
    .counter_clear        (),
    .saturation_events    (),
    .framing_events       (),
    .pair_count           (pair_count),
    .framing_flag         (framing_flag),
    .saturated_flag       (saturated_flag),
    .window_request       (window_request),
    .window_addr          (window_addr),
    .window_done          (),
    .window_data          (),
    .status_word          ()
  );

  // Lane 1 as the top level gates and connects it; the mutant's gate has its SCE pin at 1
  `define LANE(copy, scan_pin) \
    rcor_clock_gate u_gate_``copy ( \
      .clk (clk), .enable (lane_clock_enable[1]), .scan_enable (scan_pin), .gated_clk (copy``_clk)); \
    rcor_lane copy ( \
      .clk (copy``_clk), .rst_n (rst_n), .scan_enable (1'b0), .in_valid (lane_valid[1]), \
      .in_mode (lane_mode), .in_halve (lane_halve), .in_a (read_data[2]), .in_b (read_data[3]), \
      .in_twiddle (lane_twiddle[1]), .out_valid (copy``_out_valid), .out_a (copy``_out_a), \
      .out_b (copy``_out_b), .out_top_bit (copy``_out_top_bit), \
      .out_saturations (copy``_out_saturations));

  `LANE(original, 1'b0)
  `LANE(mutant, 1'b1)

  logic first_step;

  lp_first_step u_first (
    .first_step (first_step)
  );

  // From reset, both copies start in reset, which is free after the first step. The step checks
  // start from any state in which every lemma holds and check one group of lemmas one edge later.
`ifndef CHECKED
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end
`endif

  // The sequencer's valid bit of lane 1 at stage k (edges 4 to 10)
  `define STAGE(k) u_sequencer.lane_valid_q[k][1]
  `define SAME(name) (original.name == mutant.name)

  // Each lane's four sum slots, and the slot that holds the sum of the pair at a stage: the
  // pointer has moved on by one for every edge since the write
  logic [3:0][31:0] original_slots;
  logic [3:0][31:0] mutant_slots;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign original_slots[s] = original.g_sum_slot[s].data_q;
    assign mutant_slots[s] = mutant.g_sum_slot[s].data_q;
  end

  `define SAME_SLOT(edges) \
    (original_slots[original.sum_slot_q - 2'd``edges] == mutant_slots[mutant.sum_slot_q - 2'd``edges])

`ifdef CHECKED
  `define LEMMA(group, label, condition) \
    if (first_step) begin \
      label``_hypothesis: assume (condition); \
    end else if (`CHECKED == group) begin \
      label: assert (condition); \
    end
`elsif OUTPUTS_ONLY
  `define LEMMA(group, label, condition) \
    if (!first_step && group == 8) begin \
      label: assert (condition); \
    end
`else
  `define LEMMA(group, label, condition) \
    if (!first_step) begin \
      label: assert (condition); \
    end
`endif

  // Each lane's valid stages follow the sequencer's, and both lanes hold the same data at every
  // stage with a pair (lemma groups 1 to 7). The sequencer adds lane 1's top bit and saturations
  // at stage 10, where the crossbar writes out_a and out_b (group 8; lane_writes shows that write
  // sources 2 and 3 are valid only there).
  always_comb begin
    `LEMMA(1, original_valid_stages, original.in_valid_q == `STAGE(4) && original.sum_valid_q == `STAGE(5)
      && original.nibble_valid_q == `STAGE(6) && original.half_valid_q == `STAGE(7)
      && original.multiply_valid_q == `STAGE(8) && original.result_valid_q == `STAGE(9)
      && original.out_valid_q == `STAGE(10))
    `LEMMA(1, mutant_valid_stages, mutant.in_valid_q == `STAGE(4) && mutant.sum_valid_q == `STAGE(5)
      && mutant.nibble_valid_q == `STAGE(6) && mutant.half_valid_q == `STAGE(7)
      && mutant.multiply_valid_q == `STAGE(8) && mutant.result_valid_q == `STAGE(9)
      && mutant.out_valid_q == `STAGE(10))
    `LEMMA(2, same_input_stage, !`STAGE(4) || (`SAME(in_mode_q) && `SAME(in_halve_q)
      && `SAME(in_a_re_q) && `SAME(in_a_im_q) && `SAME(in_b_re_q) && `SAME(in_b_im_q)
      && `SAME(in_twiddle_re_q) && `SAME(in_twiddle_im_q)))
    `LEMMA(3, same_butterfly_stage, !`STAGE(5) || (`SAME(sum_forward_q) && `SAME(sum_product_pass_q)
      && `SAME(sum_re_q) && `SAME(sum_im_q) && `SAME(diff_re_q) && `SAME(diff_im_q)
      && `SAME(diff_re_negate_q) && `SAME(diff_im_negate_q) && `SAME(twiddle_re_q) && `SAME(twiddle_im_q)))
    `LEMMA(4, same_nibble_stage, !`STAGE(6) || (`SAME(nibble_product_pass_q) && `SAME_SLOT(1)
      && `SAME(nibble_rr_top_q) && `SAME(nibble_rr_upper_q) && `SAME(nibble_rr_lower_q) && `SAME(nibble_rr_bottom_q)
      && `SAME(nibble_ii_top_q) && `SAME(nibble_ii_upper_q) && `SAME(nibble_ii_lower_q) && `SAME(nibble_ii_bottom_q)
      && `SAME(nibble_ri_top_q) && `SAME(nibble_ri_upper_q) && `SAME(nibble_ri_lower_q) && `SAME(nibble_ri_bottom_q)
      && `SAME(nibble_ir_top_q) && `SAME(nibble_ir_upper_q) && `SAME(nibble_ir_lower_q) && `SAME(nibble_ir_bottom_q)
      && `SAME(nibble_negate_rr_q) && `SAME(nibble_negate_ii_q) && `SAME(nibble_negate_ri_q)
      && `SAME(nibble_negate_ir_q)))
    `LEMMA(5, same_half_stage, !`STAGE(7) || (`SAME(half_product_pass_q) && `SAME_SLOT(2)
      && `SAME(half_rr_high_q) && `SAME(half_rr_low_q) && `SAME(half_ii_high_q) && `SAME(half_ii_low_q)
      && `SAME(half_ri_high_q) && `SAME(half_ri_low_q) && `SAME(half_ir_high_q) && `SAME(half_ir_low_q)
      && `SAME(half_negate_rr_q) && `SAME(half_negate_ii_q) && `SAME(half_negate_ri_q)
      && `SAME(half_negate_ir_q)))
    `LEMMA(6, same_product_stage, !`STAGE(8) || (`SAME(multiply_product_pass_q) && `SAME_SLOT(3)
      && `SAME(product_rr_q) && `SAME(product_ii_q) && `SAME(product_ri_q) && `SAME(product_ir_q)
      && `SAME(negate_rr_q) && `SAME(negate_ii_q) && `SAME(negate_ri_q) && `SAME(negate_ir_q)))
    `LEMMA(7, same_add_stage, !`STAGE(9) || (`SAME(result_product_pass_q) && `SAME_SLOT(0)
      && `SAME(result_total_re_q) && `SAME(result_total_im_q)))
    `LEMMA(8, same_outputs, original_out_valid == mutant_out_valid && (!`STAGE(10)
      || (original_out_top_bit == mutant_out_top_bit && original_out_saturations == mutant_out_saturations
          && original_out_a == mutant_out_a && original_out_b == mutant_out_b)))
  end

endmodule
