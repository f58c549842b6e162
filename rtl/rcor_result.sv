// Result register and counters

module rcor_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,               // pulse, raised only while busy is low
  input  logic [63:0] load_word,
  input  logic [4:0]  load_exponent_m,
  input  logic [4:0]  load_exponent_r,
  input  logic [4:0]  load_exponent_i,
  output logic        busy,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        clear,
  input  logic [2:0]  saturation_events,  // parts clamped this cycle, 0 to 4
  input  logic [1:0]  framing_events,     // streams with a framing event this cycle, 0 to 2
  output logic [63:0] last_result,
  output logic [31:0] exponents_word,
  output logic [15:0] saturation_count,
  output logic [15:0] frame_count,
  output logic [15:0] pair_count,
  output logic        framing_flag,
  output logic        saturated_flag
);

  logic        res_valid_q;
  logic [63:0] res_data_q;
  logic [4:0]  exponent_m_q;
  logic [4:0]  exponent_r_q;
  logic [4:0]  exponent_i_q;
  logic [15:0] saturation_count_q;
  logic [15:0] frame_count_q;
  logic [15:0] pair_count_q;
  logic        framing_flag_q;
  logic        saturated_flag_q;
  logic [16:0] saturation_sum;
  logic [16:0] frame_sum;

  assign busy = res_valid_q;
  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign last_result = res_data_q;
  assign exponents_word = {11'd0, exponent_i_q, 3'd0, exponent_r_q, 3'd0, exponent_m_q};
  assign saturation_count = saturation_count_q;
  assign frame_count = frame_count_q;
  assign pair_count = pair_count_q;
  assign framing_flag = framing_flag_q;
  assign saturated_flag = saturated_flag_q;

  // Hold the word until res_ready takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_data_q <= '0;
      exponent_m_q <= '0;
      exponent_r_q <= '0;
      exponent_i_q <= '0;
    end else begin
      if (load) begin
        res_valid_q <= 1'b1;
        res_data_q <= load_word;
        exponent_m_q <= load_exponent_m;
        exponent_r_q <= load_exponent_r;
        exponent_i_q <= load_exponent_i;
      end else if (res_ready) begin
        res_valid_q <= 1'b0;
      end
    end
  end

  // Add the events, holding each count at 0xFFFF
  assign saturation_sum = {1'b0, saturation_count_q} + {14'd0, saturation_events};
  assign frame_sum = {1'b0, frame_count_q} + {15'd0, framing_events};

  // Count the events, a clear in the same cycle taking precedence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_count_q <= '0;
      frame_count_q <= '0;
      pair_count_q <= '0;
      framing_flag_q <= 1'b0;
      saturated_flag_q <= 1'b0;
    end else if (clear) begin
      saturation_count_q <= '0;
      frame_count_q <= '0;
      pair_count_q <= '0;
      framing_flag_q <= 1'b0;
      saturated_flag_q <= 1'b0;
    end else begin
      saturation_count_q <= saturation_sum[15:0] | {16{saturation_sum[16]}};
      frame_count_q <= frame_sum[15:0] | {16{frame_sum[16]}};
      if (load) begin
        pair_count_q <= pair_count_q + 16'd1;
      end
      if (framing_events != 2'd0) begin
        framing_flag_q <= 1'b1;
      end
      if (saturation_events != 3'd0) begin
        saturated_flag_q <= 1'b1;
      end
    end
  end

endmodule
