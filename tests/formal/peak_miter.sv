// Peak tracker miter

module peak_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [9:0]   centre_in,
  input logic [127:0] read_data
);

  logic        original_read_valid, mutant_read_valid;
  logic [7:0]  original_read_group, mutant_read_group;
  logic        original_reads_done, mutant_reads_done;
  logic        original_result_valid, mutant_result_valid;
  logic [63:0] original_result_word, mutant_result_word;
  logic [9:0]  original_peak_address, mutant_peak_address;

  rcor_peak original (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .centre_in    (centre_in),
    .read_valid   (original_read_valid),
    .read_group   (original_read_group),
    .read_data    (read_data),
    .reads_done   (original_reads_done),
    .result_valid (original_result_valid),
    .result_word  (original_result_word),
    .peak_address (original_peak_address)
  );

  rcor_peak_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .centre_in    (centre_in),
    .read_valid   (mutant_read_valid),
    .read_group   (mutant_read_group),
    .read_data    (read_data),
    .reads_done   (mutant_reads_done),
    .result_valid (mutant_result_valid),
    .result_word  (mutant_result_word),
    .peak_address (mutant_peak_address)
  );

  // State codes of the tracker, in the order of its state type
  localparam logic [2:0] StateIdle = 3'd0;
  localparam logic [2:0] StateWindow = 3'd1;
  localparam logic [2:0] StateDrain = 3'd2;
  localparam logic [2:0] StateNeighbours = 3'd3;
  localparam logic [2:0] StateCollect = 3'd4;
  localparam logic [2:0] StateSetup = 3'd5;
  localparam logic [2:0] StateDivide = 3'd6;
  localparam logic [2:0] StateFinish = 3'd7;

  // Start both copies from one state, in reset
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  `define SAME(name) (original.name == mutant.name)
`ifdef CAPTURE_PICK
  `define SAME_PICK `SAME(capture_pick_q)
`else
  `define SAME_PICK 1'b1
`endif

  // Registers that the mutants below leave equal
  logic same_control;
  logic same_pipeline;
  logic same_fit;

  assign same_control = `SAME(state_q) && `SAME(first_segment_q) && `SAME(first_group_q)
                     && `SAME(first_offset_q) && `SAME(read_valid_q) && `SAME(read_group_q)
                     && `SAME(read_index_q) && `SAME(reads_done_q) && `SAME(result_valid_q)
                     && `SAME(fit_axis_q) && `SAME(best_valid_q) && `SAME(best_address_q)
                     && `SAME(best_power_q) && `SAME(search_done_q);

  assign same_pipeline = `SAME(pending_valid_q) && `SAME(pending_index_q[0]) && `SAME(pending_index_q[1])
                      && `SAME(pending_index_q[2]) && `SAME(capture_valid_q) && `SAME(capture_neighbour_q)
                      && `SAME(capture_index_q) && `SAME(capture_mask_q) && `SAME_PICK
                      && `SAME(second_half_q) && `SAME(product_active_q) && `SAME(product_candidate_q)
                      && `SAME(product_index_q) && `SAME(product_half_q) && `SAME(power_active_q)
                      && `SAME(power_candidate_q) && `SAME(power_index_q) && `SAME(power_half_q)
                      && `SAME(bin_neighbours_ready_q) && `SAME(neighbour_power_q[0])
                      && `SAME(neighbour_power_q[1]) && `SAME(neighbour_power_q[2])
                      && `SAME(neighbour_power_q[3]);

  assign same_fit = `SAME(curvature_q) && `SAME(remainder_q) && `SAME(remainder_negative_q)
                 && `SAME(quotient_q) && `SAME(bin_fraction_q) && `SAME(bin_coordinate_q)
                 && `SAME(segment_coordinate_q);

  logic same_capture;
  logic same_squares;
  logic same_powers;

  assign same_capture = `SAME(capture_data_q);
  assign same_squares = `SAME(g_slot[0].real_high_square_q) && `SAME(g_slot[0].imaginary_high_square_q)
                     && `SAME(g_slot[0].real_cross_q) && `SAME(g_slot[0].imaginary_cross_q)
                     && `SAME(g_slot[0].real_low_square_q) && `SAME(g_slot[0].imaginary_low_square_q)
                     && `SAME(g_slot[1].real_high_square_q) && `SAME(g_slot[1].imaginary_high_square_q)
                     && `SAME(g_slot[1].real_cross_q) && `SAME(g_slot[1].imaginary_cross_q)
                     && `SAME(g_slot[1].real_low_square_q) && `SAME(g_slot[1].imaginary_low_square_q);
  assign same_powers = `SAME(power_q[0]) && `SAME(power_q[1]);

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (same_control && same_pipeline && same_fit && same_capture && same_squares && same_powers);
      assume (`SAME(divide_step_q) && `SAME(fraction_negative_q));
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (original_read_valid == mutant_read_valid);
    assert (original_read_group == mutant_read_group);
    assert (original_reads_done == mutant_reads_done);
    assert (original_result_valid == mutant_result_valid);
    assert (original_result_word == mutant_result_word);
    assert (original_peak_address == mutant_peak_address);
  end

  // Mutant 23: bit 42 of the held group set. It lies in bin 1, which only the cycle after the
  // capture reads, so a differing bit can only reach squares and powers that no candidate takes.
`ifdef MUTANT_23
  always_comb begin
    assert (same_control && same_pipeline && same_fit);
    assert (`SAME(divide_step_q) && `SAME(fraction_negative_q));
    assert (original.capture_data_q[127:43] == mutant.capture_data_q[127:43]);
    assert (original.capture_data_q[41:0] == mutant.capture_data_q[41:0]);
    assert (same_capture || !original.capture_valid_q);
    assert (same_squares || (!original.product_active_q && original.product_candidate_q == 2'b00));
    assert (same_powers || original.power_candidate_q == 2'b00);
  end
`endif

  // A deliberately wrong mutant, with the invariants of mutant 23 moved to bin 2
`ifdef MUTANT_FAULT
  always_comb begin
    assert (same_control && same_pipeline && same_fit);
    assert (`SAME(divide_step_q) && `SAME(fraction_negative_q));
    assert (original.capture_data_q[127:75] == mutant.capture_data_q[127:75]);
    assert (original.capture_data_q[73:0] == mutant.capture_data_q[73:0]);
    assert (same_capture || !original.capture_valid_q);
    assert (same_squares || (!original.product_active_q && original.product_candidate_q == 2'b00));
    assert (same_powers || original.power_candidate_q == 2'b00);
  end
`endif

  // Mutant 110: bit 2 of the divide step inverted on every edge. In DIVIDE the mutant's
  // count is a fixed permutation of the original's that maps 7, and only 7, to 7.
`ifdef MUTANT_110
  always_comb begin
    assert (same_control && same_pipeline && same_fit && same_capture && same_squares && same_powers);
    assert (`SAME(fraction_negative_q));
    if (original.state_q == StateDivide) begin
      assert (mutant.divide_step_q == (original.divide_step_q ^ {!original.divide_step_q[0], 2'b00}));
    end
  end
`endif

  // Mutant 107: the sign of the fraction loaded on every edge. It is read in SETUP and FINISH,
  // and the neighbour powers it compares hold through DIVIDE until the move on its last edge.
  // The read pipeline is pinned down from the last window read (19) to the end of the fit, so
  // that no capture of reads 20 or 21 can land while the sign waits.
`ifdef MUTANT_107
  logic       rv, cv, sh, pa, ph, wa, wh, sd, ready;
  logic [2:0] pv, st;
  logic [4:0] ri, pi0, pi1, pi2, ci, pidx, wi;

  assign st = original.state_q;
  assign rv = original.read_valid_q;
  assign ri = original.read_index_q;
  assign pv = original.pending_valid_q;
  assign pi0 = original.pending_index_q[0];
  assign pi1 = original.pending_index_q[1];
  assign pi2 = original.pending_index_q[2];
  assign cv = original.capture_valid_q;
  assign ci = original.capture_index_q;
  assign sh = original.second_half_q;
  assign pa = original.product_active_q;
  assign pidx = original.product_index_q;
  assign ph = original.product_half_q;
  assign wa = original.power_active_q;
  assign wi = original.power_index_q;
  assign wh = original.power_half_q;
  assign sd = original.search_done_q;
  assign ready = original.bin_neighbours_ready_q;

  // Stages that hold the last window read, youngest first
  logic at_read, at_pending0, at_pending1, at_pending2, at_capture, at_second;
  logic at_product0, at_product1, at_power0, at_power1;
  logic [9:0] last_window;

  assign at_read = rv && ri == 5'd19;
  assign at_pending0 = pv[0] && pi0 == 5'd19;
  assign at_pending1 = pv[1] && pi1 == 5'd19;
  assign at_pending2 = pv[2] && pi2 == 5'd19;
  assign at_capture = cv && ci == 5'd19;
  assign at_second = sh && ci == 5'd19;
  assign at_product0 = pa && pidx == 5'd19 && !ph;
  assign at_product1 = pa && pidx == 5'd19 && ph;
  assign at_power0 = wa && wi == 5'd19 && !wh;
  assign at_power1 = wa && wi == 5'd19 && wh;
  assign last_window = {at_read, at_pending0, at_pending1, at_pending2, at_capture, at_second,
                        at_product0, at_product1, at_power0, at_power1};

  // Neighbour reads, one configuration for each cycle from the first read to the last COLLECT cycle
  logic [7:0] neighbour_step;

  assign neighbour_step[0] = !sh && st == StateNeighbours && rv && ri == 5'd20 && pv == 3'b000 && !cv && !pa && !wa;
  assign neighbour_step[1] = !sh && st == StateNeighbours && rv && ri == 5'd21 && pv == 3'b001 && pi0 == 5'd20
                          && !cv && !pa && !wa;
  assign neighbour_step[2] = !sh && st == StateNeighbours && rv && ri == 5'd22 && pv == 3'b011 && pi0 == 5'd21
                          && pi1 == 5'd20 && !cv && !pa && !wa;
  assign neighbour_step[3] = !sh && st == StateNeighbours && rv && ri == 5'd23 && pv == 3'b111 && pi0 == 5'd22
                          && pi1 == 5'd21 && pi2 == 5'd20 && !cv && !pa && !wa;
  assign neighbour_step[4] = !sh && st == StateCollect && !rv && pv == 3'b111 && pi0 == 5'd23 && pi1 == 5'd22
                          && pi2 == 5'd21 && cv && ci == 5'd20 && !pa && !wa;
  assign neighbour_step[5] = !sh && st == StateCollect && !rv && pv == 3'b110 && pi1 == 5'd23 && pi2 == 5'd22
                          && cv && ci == 5'd21 && pa && pidx == 5'd20 && !wa;
  assign neighbour_step[6] = !sh && st == StateCollect && !rv && pv == 3'b100 && pi2 == 5'd23
                          && cv && ci == 5'd22 && pa && pidx == 5'd21 && wa && wi == 5'd20;
  assign neighbour_step[7] = !sh && st == StateCollect && !rv && pv == 3'b000
                          && cv && ci == 5'd23 && pa && pidx == 5'd22 && wa && wi == 5'd21;

  logic in_fit;
  logic neighbours_compared;

  assign in_fit = st inside {StateDivide, StateSetup, StateFinish};
  assign neighbours_compared = original.neighbour_power_q[0] > original.neighbour_power_q[1];

  always_comb begin
    assert (same_control && same_pipeline && same_fit && same_capture && same_squares && same_powers);
    assert (`SAME(divide_step_q));
    assert (!in_fit || `SAME(fraction_negative_q));
    assert (original.capture_neighbour_q == (ci >= 5'd20));

    // Last window read
    if (at_read) assert (st == StateWindow && !sd && !pv[0] && last_window == 10'b1000000000);
    if (at_pending0) assert (st == StateDrain && !sd && !rv && !pv[1] && last_window == 10'b0100000000);
    if (at_pending1) assert (st == StateDrain && !sd && !rv && !pv[0] && !pv[2] && last_window == 10'b0010000000);
    if (at_pending2) assert (st == StateDrain && !sd && !rv && pv[1:0] == 2'b00 && !cv
                             && last_window == 10'b0001000000);
    if (at_capture) assert (st == StateDrain && !sd && !rv && pv == 3'b000 && !sh && last_window == 10'b0000100000);
    if (at_second) assert (st == StateDrain && !sd && !rv && pv == 3'b000 && !cv
                           && (last_window & ~10'b0000001000) == 10'b0000010000);
    if (at_product1) assert (st == StateDrain && !sd && !rv && pv == 3'b000 && !cv && !sh
                             && (last_window & ~10'b0000000010) == 10'b0000000100);
    if (at_power1) assert (st == StateDrain && !sd && !rv && pv == 3'b000 && !cv && !sh && !pa
                           && last_window == 10'b0000000001);
    if (sd) assert (st == StateDrain && !rv && pv == 3'b000 && !cv && !sh && !pa && !wa);
    if (st == StateIdle || (st == StateWindow && !at_read)) assert (last_window == 10'd0 && !sd);

    // Neighbour reads and the fit
    if (st inside {StateNeighbours, StateCollect}) begin
      assert (neighbour_step != 8'd0 && !sd);
      assert (ready == neighbour_step[7]);
    end
    if (st == StateDivide) begin
      assert (!rv && pv == 3'b000 && !cv && !sh && !ready && !sd && !at_power1);
      assert (!pa || pidx == 5'd23);
      assert (original.fraction_negative_q == neighbours_compared);
    end
    if (st inside {StateSetup, StateFinish}) begin
      assert (!rv && pv == 3'b000 && !cv && !sh && !pa && !ready && !sd && !at_power1);
    end
  end
`endif

endmodule
