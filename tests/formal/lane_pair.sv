// Lane pair check

// Units behind clock gates of their own take the scan enable, which is 0 in use
`ifdef UNIT_GATES
  `define UNIT_SCAN(value) .scan_enable (value),
`else
  `define UNIT_SCAN(value)
`endif

module lane_pair (
  input logic        clk,
  input logic [1:0]  rst_n,
  input logic [1:0]  own_valid,
  input logic [1:0]  own_mode [2],
  input logic [1:0]  own_halve,
  input logic [31:0] own_a [2],
  input logic [31:0] own_b [2],
  input logic [31:0] own_twiddle [2],
  input logic        pair_valid,
  input logic [1:0]  pair_mode,
  input logic        pair_halve,
  input logic [31:0] pair_a,
  input logic [31:0] pair_b,
  input logic [31:0] pair_twiddle
);

  // Count the steps
  logic [3:0] step = 4'd0;

  always_ff @(posedge clk) begin
    if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  // Give both copies the one pair in step 0 and their own inputs after it
  logic [1:0]  in_valid;
  logic [1:0]  in_mode [2];
  logic [1:0]  in_halve;
  logic [31:0] in_a [2];
  logic [31:0] in_b [2];
  logic [31:0] in_twiddle [2];

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      in_valid[copy] = step == 4'd0 ? pair_valid : own_valid[copy];
      in_mode[copy] = step == 4'd0 ? pair_mode : own_mode[copy];
      in_halve[copy] = step == 4'd0 ? pair_halve : own_halve[copy];
      in_a[copy] = step == 4'd0 ? pair_a : own_a[copy];
      in_b[copy] = step == 4'd0 ? pair_b : own_b[copy];
      in_twiddle[copy] = step == 4'd0 ? pair_twiddle : own_twiddle[copy];
    end
  end

  logic [1:0]  out_valid;
  logic [31:0] out_a [2];
  logic [31:0] out_b [2];
  logic [1:0]  out_top_bit;
  logic [1:0]  out_saturations [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rcor_lane u_lane (
      .clk             (clk),
      `UNIT_SCAN(1'b0)
      .rst_n           (rst_n[copy]),
      .in_valid        (in_valid[copy]),
      .in_mode         (in_mode[copy]),
      .in_halve        (in_halve[copy]),
      .in_a            (in_a[copy]),
      .in_b            (in_b[copy]),
      .in_twiddle      (in_twiddle[copy]),
      .out_valid       (out_valid[copy]),
      .out_a           (out_a[copy]),
      .out_b           (out_b[copy]),
      .out_top_bit     (out_top_bit[copy]),
      .out_saturations (out_saturations[copy])
    );
  end

  // Note the pair of step 0 and any reset since
  logic [1:0] pair_valid_q;
  logic [1:0] reset_seen_q;

  always_ff @(posedge clk) begin
    if (step == 4'd0) begin
      pair_valid_q <= in_valid;
      reset_seen_q <= ~rst_n;
    end else begin
      reset_seen_q <= reset_seen_q | ~rst_n;
    end
  end

  always_comb begin
    if (step == 4'd0) begin
      assume (rst_n[0] == rst_n[1]);
`ifdef PAIR_ZERO
      assume (pair_a == 32'd0 && pair_b == 32'd0);
`endif
`ifdef PAIR_UNIT
      assume (pair_twiddle == {16'sd32767, 16'sd0} && pair_mode != 2'd2);
`endif
    end
  end

  // A pair of zeros gives neither a top bit nor a saturation in any mode, and a butterfly on
  // twiddle entry 0 (32767, 0) cannot saturate, whatever its data and halving.
  always_comb begin
    if (step == 4'(`LANE_DEPTH) && out_valid[0]) begin
`ifdef PAIR_ZERO
      assert (!out_top_bit[0] && out_saturations[0] == 2'd0);
`endif
`ifdef PAIR_UNIT
      assert (out_saturations[0] == 2'd0);
`endif
    end
  end

  // Check that a valid output LANE_DEPTH edges on comes from the shared pair alone
  always_comb begin
    if (step == 4'(`LANE_DEPTH)) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (out_valid[copy]) begin
          assert (pair_valid_q[copy] && !reset_seen_q[copy] && rst_n[copy]);
        end
      end
      if (out_valid[0] && out_valid[1]) begin
        assert (out_a[0] == out_a[1]);
        assert (out_b[0] == out_b[1]);
        assert (out_top_bit[0] == out_top_bit[1]);
        assert (out_saturations[0] == out_saturations[1]);
      end
    end
  end

endmodule
