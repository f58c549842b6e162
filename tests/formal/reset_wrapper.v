// Core reset release of mutant 97

module reset_wrapper (
  input wire        clk_cfg,
  input wire        rst_cfg_n,
  input wire        meas_valid,
  input wire        meas_first,
  input wire [31:0] meas_data,
  input wire        ref_valid,
  input wire        ref_first,
  input wire [31:0] ref_data,
  input wire        res_ready,
  input wire        cfg_req,
  input wire        cfg_write,
  input wire [11:0] cfg_addr,
  input wire [31:0] cfg_wdata,
  input wire [3:0]  scan_in
);

  // Toggle clk_core on every step, rising on odd steps, and release rst_core_n at step 4,
  // so the original would leave reset on the edge of step 7
  reg clk_core = 1'b0;
  reg [3:0] step = 4'd0;

  always @($global_clock) begin
    clk_core <= !clk_core;
    if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  wire rst_core_n = step >= 4'd4;

  wire        meas_ready;
  wire        ref_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [3:0]  scan_out;

  rcor_mutant dut (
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
    .scan_in     (scan_in),
    .scan_out    (scan_out),

`ifdef ALIVE_Q
    // Check the reset values up to the edge of step 7, and those of the core side's handshake,
    // which the registered cfg_alive clears on the original's first edge out of reset, up to the
    // edge of step 9 as well
    .reset_window (step <= 4'd8),
    .late_window  (step <= 4'd10),
`endif

    // Hold the request toggle at 0 until the edge of step 7 has sampled it (cdc_quiet)
    .toggle_quiet (step <= 4'd6)
  );

endmodule
