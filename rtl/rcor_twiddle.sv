// Twiddle table

module rcor_twiddle (
  input  logic [4:0]  index,
  output logic [31:0] value
);

  // Entry k is {wr, wi} of W64^k = exp(-2 pi j k / 64), with wr = round(32768 cos) and
  // wi = round(-32768 sin), each saturated to 16 bits. Entry 0 saturates to 32767.
  always_comb begin
    case (index)
      5'd0:  value = {16'sd32767, 16'sd0};
      5'd1:  value = {16'sd32610, -16'sd3212};
      5'd2:  value = {16'sd32138, -16'sd6393};
      5'd3:  value = {16'sd31357, -16'sd9512};
      5'd4:  value = {16'sd30274, -16'sd12540};
      5'd5:  value = {16'sd28899, -16'sd15447};
      5'd6:  value = {16'sd27246, -16'sd18205};
      5'd7:  value = {16'sd25330, -16'sd20788};
      5'd8:  value = {16'sd23170, -16'sd23170};
      5'd9:  value = {16'sd20788, -16'sd25330};
      5'd10: value = {16'sd18205, -16'sd27246};
      5'd11: value = {16'sd15447, -16'sd28899};
      5'd12: value = {16'sd12540, -16'sd30274};
      5'd13: value = {16'sd9512, -16'sd31357};
      5'd14: value = {16'sd6393, -16'sd32138};
      5'd15: value = {16'sd3212, -16'sd32610};
      5'd16: value = {16'sd0, -16'sd32768};
      5'd17: value = {-16'sd3212, -16'sd32610};
      5'd18: value = {-16'sd6393, -16'sd32138};
      5'd19: value = {-16'sd9512, -16'sd31357};
      5'd20: value = {-16'sd12540, -16'sd30274};
      5'd21: value = {-16'sd15447, -16'sd28899};
      5'd22: value = {-16'sd18205, -16'sd27246};
      5'd23: value = {-16'sd20788, -16'sd25330};
      5'd24: value = {-16'sd23170, -16'sd23170};
      5'd25: value = {-16'sd25330, -16'sd20788};
      5'd26: value = {-16'sd27246, -16'sd18205};
      5'd27: value = {-16'sd28899, -16'sd15447};
      5'd28: value = {-16'sd30274, -16'sd12540};
      5'd29: value = {-16'sd31357, -16'sd9512};
      5'd30: value = {-16'sd32138, -16'sd6393};
      5'd31: value = {-16'sd32610, -16'sd3212};
    endcase
  end

endmodule
