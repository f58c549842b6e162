// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam Chains = 4;
  localparam Half = 20.0;
  localparam StreamMax = 16384;
  localparam ResetCycles = 4;
  localparam ReportLimit = 8;

  // Ports
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_enable = 1'b1;
  reg         scan_mode = 1'b1;
  reg  [3:0]  scan_in = 4'd0;
  wire        meas_ready;
  wire        ref_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [3:0]  scan_out;

  // Both clocks come from one tester edge, so they run in phase
  rcor dut (
    .clk_core    (clk),
    .rst_core_n  (rst_n),
    .meas_valid  (1'b0),
    .meas_ready  (meas_ready),
    .meas_first  (1'b0),
    .meas_data   (32'd0),
    .ref_valid   (1'b0),
    .ref_ready   (ref_ready),
    .ref_first   (1'b0),
    .ref_data    (32'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .clk_cfg     (clk),
    .rst_cfg_n   (rst_n),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(Half) clk = ~clk;

  // Chain lengths, pattern and what came out
  integer length [0:Chains-1];
  integer length0;
  integer length1;
  integer length2;
  integer length3;
  integer seed;
  integer state;
  integer margin;
  integer cycles;
  reg     sent [0:Chains*StreamMax-1];
  reg     seen [0:Chains*StreamMax-1];

  // Read the chain lengths and the pattern seed
  integer chain;
  integer cycle;
  initial begin
    if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("length1=%d", length1) ||
        !$value$plusargs("length2=%d", length2) || !$value$plusargs("length3=%d", length3)) begin
      $display("FAIL scan_shift: chain lengths missing (+length0= to +length3=)");
      $finish;
    end
    length[0] = length0;
    length[1] = length1;
    length[2] = length2;
    length[3] = length3;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 32;
    end
    state = seed;
    cycles = 0;
    for (chain = 0; chain < Chains; chain = chain + 1) begin
      if (length[chain] < 1 || 2 * length[chain] + margin > StreamMax) begin
        $display("FAIL scan_shift: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (2 * length[chain] + margin > cycles) begin
        cycles = 2 * length[chain] + margin;
      end
    end
    for (chain = 0; chain < Chains; chain = chain + 1) begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        sent[chain * StreamMax + cycle] = $random(state);
      end
    end
    $display("scan_shift: chains of %0d, %0d, %0d and %0d flops, %0d shift cycles, seed %0d",
             length[0], length[1], length[2], length[3], cycles, seed);
  end

  // Reset, then shift the pattern in at each falling edge
  // The sample before each new bit is what the last flop took at the rising edge before.
  initial begin
    #1;
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    $display("scan_shift: reset released at %0t ps, shifting", $time);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < Chains; chain = chain + 1) begin
        seen[chain * StreamMax + cycle] = scan_out[chain];
        scan_in[chain] = sent[chain * StreamMax + cycle];
      end
      if (cycle > 0 && cycle % 500 == 0) begin
        $display("scan_shift: %0d of %0d cycles", cycle, cycles);
      end
    end
    check;
    $finish;
  end

  // Compare each chain's output with its input, one chain length later
  task check;
    integer chain;
    integer bit_index;
    integer checked;
    integer wrong;
    integer unknown;
    integer failed;
    reg expected;
    reg actual;
    begin
      failed = 0;
      for (chain = 0; chain < Chains; chain = chain + 1) begin
        checked = 0;
        wrong = 0;
        unknown = 0;
        for (bit_index = 0; bit_index < length[chain] + margin; bit_index = bit_index + 1) begin
          expected = sent[chain * StreamMax + bit_index];
          actual = seen[chain * StreamMax + bit_index + length[chain]];
          checked = checked + 1;
          if (actual !== 1'b0 && actual !== 1'b1) begin
            unknown = unknown + 1;
          end else if (actual !== expected) begin
            wrong = wrong + 1;
          end
          if (actual !== expected && wrong + unknown <= ReportLimit) begin
            $display("scan_shift: chain %0d bit %0d sent %b, came out %b at cycle %0d", chain, bit_index,
                     expected, actual, bit_index + length[chain]);
          end
        end
        $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong, %0d unknown: %s", chain,
                 length[chain], checked, wrong, unknown, (wrong + unknown == 0) ? "pass" : "FAIL");
        if (wrong + unknown > 0) begin
          failed = failed + 1;
        end
      end
      if (failed == 0) begin
        $display("PASS scan_shift: %0d chains", Chains);
      end else begin
        $display("FAIL scan_shift: %0d of %0d chains", failed, Chains);
      end
    end
  endtask

endmodule
