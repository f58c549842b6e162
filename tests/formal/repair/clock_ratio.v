// Clock ratio monitor

// Counts the clk_cfg rising edges since the last clk_core rising edge, on the proof's global
// clock, for which read_slang has no syntax. A clk_cfg edge in the same step as a clk_core edge
// counts towards the next clk_core period.
module clock_ratio (
  input  wire       clk_core,
  input  wire       clk_cfg,
  output reg        first_step,
  output wire       core_rise,
  output wire       cfg_rise,
  output reg  [2:0] cfg_edges
);

  reg core_clock_q;
  reg cfg_clock_q;

  initial first_step = 1'b1;

  assign core_rise = !first_step && clk_core && !core_clock_q;
  assign cfg_rise = !first_step && clk_cfg && !cfg_clock_q;

  always @($global_clock) begin
    first_step <= 1'b0;
    core_clock_q <= clk_core;
    cfg_clock_q <= clk_cfg;
    if (first_step || core_rise) begin
      cfg_edges <= cfg_rise ? 3'd1 : 3'd0;
    end else if (cfg_rise && cfg_edges != 3'd7) begin
      cfg_edges <= cfg_edges + 3'd1;
    end
  end

endmodule
