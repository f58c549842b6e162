// Reset capture words

package capture_pkg;

  localparam logic [11:0] AddrCtrl = 12'h000;
  localparam logic [11:0] AddrStatus = 12'h001;
  localparam logic [11:0] AddrResultLo = 12'h004;
  localparam logic [11:0] AddrResultHi = 12'h005;
  localparam logic [11:0] AddrExponents = 12'h006;
  localparam logic [11:0] AddrSatCount = 12'h007;
  localparam logic [11:0] AddrFrameCount = 12'h008;

  // Tag each word with its register and the clk_core edge that loaded it, so that
  // any word read back names its source and its time
  function automatic logic [31:0] wide_word(input logic [3:0] tag, input int cycle);
    return {tag, 4'h0, 24'(cycle)};
  endfunction

  function automatic logic [31:0] narrow_word(input logic [3:0] tag, input int cycle);
    return {16'h0, tag, 12'(cycle)};
  endfunction

  function automatic logic [31:0] window_word(input int cycle, input logic [10:0] addr);
    return {4'hA, 17'(cycle), addr};
  endfunction

  // Give the edge that loaded a word read from addr, or -1 if no source of addr
  // could hold that word. RESULT_HI is checked against its held half instead.
  function automatic int word_cycle(input logic [11:0] addr, input logic [31:0] word);
    if (addr[11]) begin
      return (word[31:28] == 4'hA && word[10:0] == addr[10:0]) ? int'(word[27:11]) : -1;
    end
    case (addr)
      AddrStatus:     return word[31:24] == 8'h10 ? int'(word[23:0]) : -1;
      AddrResultLo:   return word[31:24] == 8'h40 ? int'(word[23:0]) : -1;
      AddrExponents:  return word[31:24] == 8'h60 ? int'(word[23:0]) : -1;
      AddrSatCount:   return word[31:12] == 20'h00007 ? int'(word[11:0]) : -1;
      AddrFrameCount: return word[31:12] == 20'h00008 ? int'(word[11:0]) : -1;
      default:        return -1;
    endcase
  endfunction

  function automatic string access_name(input logic write, input logic [11:0] addr);
    if (write && addr == AddrCtrl) begin
      return "CTRL write";
    end
    if (write) begin
      return $sformatf("write of %03h", addr);
    end
    if (addr[11]) begin
      return $sformatf("window read %03h", addr);
    end
    case (addr)
      AddrStatus:     return "STATUS read";
      AddrResultLo:   return "RESULT_LO read";
      AddrResultHi:   return "RESULT_HI read";
      AddrExponents:  return "EXPONENTS read";
      AddrSatCount:   return "SAT_COUNT read";
      AddrFrameCount: return "FRAME_COUNT read";
      default:        return $sformatf("read of %03h", addr);
    endcase
  endfunction

endpackage
