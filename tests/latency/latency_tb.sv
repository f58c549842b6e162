// Pass latency probe

// The bench loads one tile pair through the ports, then watches the sequencer's read
// request register and the banks' write port. After a drained pass the next pass's
// first write can only be its own, so the probe measures the product pass and the ten
// inverse passes, which each start on an idle write port.
module latency_tb;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic meas_valid = 1'b0;
  logic meas_first = 1'b0;
  logic [31:0] meas_data = '0;
  logic ref_valid = 1'b0;
  logic ref_first = 1'b0;
  logic [31:0] ref_data = '0;
  logic res_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic meas_ready;
  logic ref_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [3:0] scan_out;

  rcor dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .meas_valid  (meas_valid),
    .meas_ready  (meas_ready),
    .meas_first  (meas_first),
    .meas_data   (meas_data),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_first   (ref_first),
    .ref_data    (ref_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_enable (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out)
  );

  always #3.759 clk_core = ~clk_core;
  always #10 clk_cfg = ~clk_cfg;

  int limit = 12;
  int cycle = 0;
  int load_cycle = -1;
  int passes = 0;
  int worst = 0;
  logic read_before = 1'b0;
  logic watching = 1'b0;
  logic [7:0] writes;

  assign writes = {dut.u_bank_r3.write_en, dut.u_bank_r2.write_en, dut.u_bank_r1.write_en, dut.u_bank_r0.write_en,
                   dut.u_bank_m3.write_en, dut.u_bank_m2.write_en, dut.u_bank_m1.write_en, dut.u_bank_m0.write_en};

  // Measure each pass that starts on an idle write port
  always @(posedge clk_core) begin
    logic read_now;
    cycle <= cycle + 1;
    read_now = dut.u_sequencer.request_valid_q[0] && dut.u_sequencer.reading_q;
    if (read_now && !read_before && writes == '0 && dut.u_sequencer.pass_q >= 5'd20) begin
      load_cycle <= cycle - 1;
      watching <= 1'b1;
    end
    if (watching && writes != '0) begin
      watching <= 1'b0;
      passes <= passes + 1;
      if (cycle - load_cycle > worst) begin
        worst <= cycle - load_cycle;
      end
      $display("latency: pass %0d, read address loaded on edge %0d, bank takes the write on edge %0d: %0d cycles",
               dut.u_sequencer.pass_q, load_cycle, cycle, cycle - load_cycle);
    end
    read_before <= read_now;
  end

  // Four-phase register access
  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge clk_cfg);
    cfg_addr <= address;
    cfg_wdata <= value;
    cfg_write <= 1'b1;
    cfg_req <= 1'b1;
    wait (cfg_ack);
    @(posedge clk_cfg);
    cfg_req <= 1'b0;
    wait (!cfg_ack);
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    #100;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #200;
    register_write(12'h003, 32'd1);
    register_write(12'h000, 32'd1);

    // Load one pair of ramp tiles
    for (int beat = 0; beat < 1024; beat++) begin
      @(negedge clk_core);
      meas_valid = 1'b1;
      ref_valid = 1'b1;
      meas_first = (beat == 0);
      ref_first = (beat == 0);
      meas_data = {16'(beat * 7), 16'(beat * 3)};
      ref_data = {16'(beat * 5), 16'(-beat)};
      @(posedge clk_core);
      while (!(meas_ready && ref_ready)) begin
        @(posedge clk_core);
      end
    end
    @(negedge clk_core);
    meas_valid = 1'b0;
    ref_valid = 1'b0;

    // Wait for the result
    fork
      wait (res_valid);
      #200000;
    join_any
    if (!res_valid) begin
      $display("FAIL latency: no result within 200 us");
      $finish;
    end
    if (passes != 11) begin
      $display("FAIL latency: measured %0d passes, expected 11", passes);
    end else if (worst > limit) begin
      $display("FAIL latency: %0d cycles, limit %0d", worst, limit);
    end else begin
      $display("PASS latency: %0d cycles at most over %0d passes, limit %0d", worst, passes, limit);
    end
    $finish;
  end

endmodule
