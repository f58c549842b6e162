// Clock gate model for unit simulation

// The kit's own model uses a primitive that Verilator does not read, so unit benches use
// this one: the enable latch is open while CLK is low, as in the cell.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
