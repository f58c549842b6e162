// Clock-gate cell as a black box, for the crossbar equivalence
(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
endmodule
