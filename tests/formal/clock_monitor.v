// Clock and reset monitor

// Samples on the global clock of the proof, which read_slang has no syntax for.
module clock_monitor (
  input  wire       clk_core,
  input  wire       clk_cfg,
  input  wire       rst_core_n,
  output reg        first_step,
  output wire       core_rise,
  output wire       cfg_rise,
  output wire       core_release,
  output reg  [1:0] core_edges,
  output reg  [1:0] cfg_edges_in_reset
);

  reg core_clock_q;
  reg cfg_clock_q;
  reg core_reset_q;

  initial first_step = 1'b1;

  assign core_rise = clk_core && !core_clock_q;
  assign cfg_rise = clk_cfg && !cfg_clock_q;
  assign core_release = rst_core_n && !core_reset_q;

  // Count the clk_core edges since the last clk_cfg edge, and the clk_cfg edges inside a core reset
  always @($global_clock) begin
    first_step <= 1'b0;
    core_clock_q <= clk_core;
    cfg_clock_q <= clk_cfg;
    core_reset_q <= rst_core_n;
    if (cfg_rise) begin
      core_edges <= core_rise ? 2'd1 : 2'd0;
    end else if (core_rise && core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
    if (rst_core_n) begin
      cfg_edges_in_reset <= 2'd0;
    end else if (cfg_rise && !core_reset_q && cfg_edges_in_reset != 2'd3) begin
      cfg_edges_in_reset <= cfg_edges_in_reset + 2'd1;
    end
  end

endmodule
