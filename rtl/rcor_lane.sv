// Butterfly lane

module rcor_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_mode,
  input  logic        in_halve,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_twiddle,
  output logic        out_valid,
  output logic [31:0] out_a,
  output logic [31:0] out_b,
  output logic        out_top_bit,
  output logic [1:0]  out_saturations
);

  localparam logic [1:0] ModeForward = 2'd0;
  localparam logic [1:0] ModeProduct = 2'd2;

  // Add two products, round half up and saturate into {saturated, part}
  // A negated product is taken as its inverse plus one, with both carries in the rounding constant.
  function automatic logic [16:0] combine(
    input logic [31:0] first,
    input logic        negate_first,
    input logic [31:0] second,
    input logic        negate_second,
    input logic        round16
  );
    logic [32:0] first_term;
    logic [32:0] second_term;
    logic [32:0] bias;
    logic [32:0] total;
    logic [17:0] rounded;
    logic        overflow;
    first_term = {first[31], first} ^ {33{negate_first}};
    second_term = {second[31], second} ^ {33{negate_second}};
    bias = {17'd0, round16, ~round16, 12'd0, negate_first & negate_second, negate_first ^ negate_second};
    total = first_term + second_term + bias;
    rounded = round16 ? {total[32], total[32:16]} : total[32:15];
    overflow = (rounded[17:15] != 3'b000) && (rounded[17:15] != 3'b111);
    if (overflow) begin
      combine = {1'b1, rounded[17], {15{~rounded[17]}}};
    end else begin
      combine = {1'b0, rounded[15:0]};
    end
  endfunction

  function automatic logic uses_top_bit(input logic [15:0] part);
    uses_top_bit = part[15] ^ part[14];
  endfunction

  // Register the inputs (E4)
  logic               in_valid_q;
  logic [1:0]         in_mode_q;
  logic               in_halve_q;
  logic signed [15:0] in_a_re_q;
  logic signed [15:0] in_a_im_q;
  logic signed [15:0] in_b_re_q;
  logic signed [15:0] in_b_im_q;
  logic signed [15:0] in_twiddle_re_q;
  logic signed [15:0] in_twiddle_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_mode_q <= in_mode;
    in_halve_q <= in_halve;
    in_a_re_q <= in_a[31:16];
    in_a_im_q <= in_a[15:0];
    in_b_re_q <= in_b[31:16];
    in_b_im_q <= in_b[15:0];
    in_twiddle_re_q <= in_twiddle[31:16];
    in_twiddle_im_q <= in_twiddle[15:0];
  end

  // Form sum and difference, halving with the carry-in
  logic        in_product_pass;
  logic [16:0] sum_re_full;
  logic [16:0] sum_im_full;
  logic [17:0] diff_re_full;
  logic [17:0] diff_im_full;

  assign in_product_pass = in_mode_q == ModeProduct;

  assign sum_re_full = {in_a_re_q[15], in_a_re_q} + {in_b_re_q[15], in_b_re_q} + {16'd0, in_halve_q};
  assign sum_im_full = {in_a_im_q[15], in_a_im_q} + {in_b_im_q[15], in_b_im_q} + {16'd0, in_halve_q};
  assign diff_re_full = {{2{in_a_re_q[15]}}, in_a_re_q} - {{2{in_b_re_q[15]}}, in_b_re_q} + {17'd0, in_halve_q};
  assign diff_im_full = {{2{in_a_im_q[15]}}, in_a_im_q} - {{2{in_b_im_q[15]}}, in_b_im_q} + {17'd0, in_halve_q};

  // Check that a butterfly without halving stays in 16 bits and that mode 3 is never sent
  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      assert (in_mode_q != 2'd3);
      assert (in_halve_q || in_product_pass || (sum_re_full[16] == sum_re_full[15] && sum_im_full[16] == sum_im_full[15]
              && diff_re_full[17:15] inside {3'b000, 3'b111} && diff_im_full[17:15] inside {3'b000, 3'b111}));
    end
  end

  logic [15:0] sum_re_d;
  logic [15:0] sum_im_d;
  logic [15:0] diff_re_d;
  logic [15:0] diff_im_d;
  logic [15:0] twiddle_re_d;
  logic [15:0] twiddle_im_d;
  logic        diff_re_negate_d;
  logic        diff_im_negate_d;

  assign sum_re_d = in_halve_q ? sum_re_full[16:1] : sum_re_full[15:0];
  assign sum_im_d = in_halve_q ? sum_im_full[16:1] : sum_im_full[15:0];

  // Take M and R as the multiplier operands in the product pass
  assign diff_re_d = in_product_pass ? in_a_re_q : (in_halve_q ? diff_re_full[16:1] : diff_re_full[15:0]);
  assign diff_im_d = in_product_pass ? in_a_im_q : (in_halve_q ? diff_im_full[16:1] : diff_im_full[15:0]);
  assign twiddle_re_d = in_product_pass ? in_b_re_q : in_twiddle_re_q;
  assign twiddle_im_d = in_product_pass ? in_b_im_q : in_twiddle_im_q;

  // A halved difference of +32768 (u = 32767, v = -32768) is held as -32768, and its
  // products are negated in the add stage. This keeps the multipliers at 16 x 16.
  assign diff_re_negate_d = ~in_product_pass & in_halve_q & ~diff_re_full[17] & diff_re_full[16];
  assign diff_im_negate_d = ~in_product_pass & in_halve_q & ~diff_im_full[17] & diff_im_full[16];

  // Register the butterfly (E5)
  logic               sum_valid_q;
  logic               sum_forward_q;
  logic               sum_product_pass_q;
  logic [15:0]        sum_re_q;
  logic [15:0]        sum_im_q;
  logic signed [15:0] diff_re_q;
  logic signed [15:0] diff_im_q;
  logic               diff_re_negate_q;
  logic               diff_im_negate_q;
  logic signed [15:0] twiddle_re_q;
  logic signed [15:0] twiddle_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_forward_q <= in_mode_q == ModeForward;
    sum_product_pass_q <= in_product_pass;
    sum_re_q <= sum_re_d;
    sum_im_q <= sum_im_d;
    diff_re_q <= diff_re_d;
    diff_im_q <= diff_im_d;
    diff_re_negate_q <= diff_re_negate_d;
    diff_im_negate_q <= diff_im_negate_d;
    twiddle_re_q <= twiddle_re_d;
    twiddle_im_q <= twiddle_im_d;
  end

  // Multiply each part by the two bytes of the other operand (E6)
  // A 16 x 16 product does not fit one cycle at the slow corner, so each product is formed
  // as x * y[15:8] and x * y[7:0] here and joined on the next edge.
  logic               half_valid_q;
  logic               half_product_pass_q;
  logic [15:0]        half_sum_re_q;
  logic [15:0]        half_sum_im_q;
  logic signed [23:0] half_rr_high_q;
  logic signed [24:0] half_rr_low_q;
  logic signed [23:0] half_ii_high_q;
  logic signed [24:0] half_ii_low_q;
  logic signed [23:0] half_ri_high_q;
  logic signed [24:0] half_ri_low_q;
  logic signed [23:0] half_ir_high_q;
  logic signed [24:0] half_ir_low_q;
  logic               half_negate_rr_q;
  logic               half_negate_ii_q;
  logic               half_negate_ri_q;
  logic               half_negate_ir_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid_q <= 1'b0;
    end else begin
      half_valid_q <= sum_valid_q;
    end
  end

  // Sign the terms: the forward mode subtracts di*wi, the others subtract dr*wi
  always_ff @(posedge clk) begin
    half_product_pass_q <= sum_product_pass_q;
    half_sum_re_q <= sum_re_q;
    half_sum_im_q <= sum_im_q;
    half_rr_high_q <= diff_re_q * $signed(twiddle_re_q[15:8]);
    half_rr_low_q <= diff_re_q * $signed({1'b0, twiddle_re_q[7:0]});
    half_ii_high_q <= diff_im_q * $signed(twiddle_im_q[15:8]);
    half_ii_low_q <= diff_im_q * $signed({1'b0, twiddle_im_q[7:0]});
    half_ri_high_q <= diff_re_q * $signed(twiddle_im_q[15:8]);
    half_ri_low_q <= diff_re_q * $signed({1'b0, twiddle_im_q[7:0]});
    half_ir_high_q <= diff_im_q * $signed(twiddle_re_q[15:8]);
    half_ir_low_q <= diff_im_q * $signed({1'b0, twiddle_re_q[7:0]});
    half_negate_rr_q <= diff_re_negate_q;
    half_negate_ii_q <= diff_im_negate_q ^ sum_forward_q;
    half_negate_ri_q <= diff_re_negate_q ^ ~sum_forward_q;
    half_negate_ir_q <= diff_im_negate_q;
  end

  // Join the byte products (E7)
  function automatic logic [31:0] join_halves(input logic [23:0] high, input logic [24:0] low);
    join_halves = {high, 8'd0} + {{7{low[24]}}, low};
  endfunction

  logic               multiply_valid_q;
  logic               multiply_product_pass_q;
  logic [15:0]        multiply_sum_re_q;
  logic [15:0]        multiply_sum_im_q;
  logic signed [31:0] product_rr_q;
  logic signed [31:0] product_ii_q;
  logic signed [31:0] product_ri_q;
  logic signed [31:0] product_ir_q;
  logic               negate_rr_q;
  logic               negate_ii_q;
  logic               negate_ri_q;
  logic               negate_ir_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
    end else begin
      multiply_valid_q <= half_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    multiply_product_pass_q <= half_product_pass_q;
    multiply_sum_re_q <= half_sum_re_q;
    multiply_sum_im_q <= half_sum_im_q;
    product_rr_q <= join_halves(half_rr_high_q, half_rr_low_q);
    product_ii_q <= join_halves(half_ii_high_q, half_ii_low_q);
    product_ri_q <= join_halves(half_ri_high_q, half_ri_low_q);
    product_ir_q <= join_halves(half_ir_high_q, half_ir_low_q);
    negate_rr_q <= half_negate_rr_q;
    negate_ii_q <= half_negate_ii_q;
    negate_ri_q <= half_negate_ri_q;
    negate_ir_q <= half_negate_ir_q;
  end

  // Add, round and saturate (E8)
  logic [16:0] combined_re;
  logic [16:0] combined_im;

  assign combined_re = combine(product_rr_q, negate_rr_q, product_ii_q, negate_ii_q, multiply_product_pass_q);
  assign combined_im = combine(product_ri_q, negate_ri_q, product_ir_q, negate_ir_q, multiply_product_pass_q);

  logic        result_valid_q;
  logic        result_product_pass_q;
  logic [15:0] result_sum_re_q;
  logic [15:0] result_sum_im_q;
  logic [15:0] result_re_q;
  logic [15:0] result_im_q;
  logic        result_saturated_re_q;
  logic        result_saturated_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= multiply_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    result_product_pass_q <= multiply_product_pass_q;
    result_sum_re_q <= multiply_sum_re_q;
    result_sum_im_q <= multiply_sum_im_q;
    result_re_q <= combined_re[15:0];
    result_im_q <= combined_im[15:0];
    result_saturated_re_q <= combined_re[16];
    result_saturated_im_q <= combined_im[16];
  end

  // Select the outputs and flag the top bit
  logic [15:0] out_a_re_d;
  logic [15:0] out_a_im_d;
  logic        out_top_bit_d;

  assign out_a_re_d = result_product_pass_q ? result_re_q : result_sum_re_q;
  assign out_a_im_d = result_product_pass_q ? result_im_q : result_sum_im_q;

  // The product pass writes only out_a, but out_a equals out_b there, so the flag needs no mode gate
  assign out_top_bit_d = uses_top_bit(out_a_re_d) | uses_top_bit(out_a_im_d)
                       | uses_top_bit(result_re_q) | uses_top_bit(result_im_q);

  // Register the outputs (E9)
  logic        out_valid_q;
  logic [15:0] out_a_re_q;
  logic [15:0] out_a_im_q;
  logic [15:0] out_b_re_q;
  logic [15:0] out_b_im_q;
  logic        out_top_bit_q;
  logic [1:0]  out_saturations_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= result_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_a_re_q <= out_a_re_d;
    out_a_im_q <= out_a_im_d;
    out_b_re_q <= result_re_q;
    out_b_im_q <= result_im_q;
    out_top_bit_q <= out_top_bit_d;
    out_saturations_q <= {1'b0, result_saturated_re_q} + {1'b0, result_saturated_im_q};
  end

  assign out_valid = out_valid_q;
  assign out_a = {out_a_re_q, out_a_im_q};
  assign out_b = {out_b_re_q, out_b_im_q};
  assign out_top_bit = out_top_bit_q;
  assign out_saturations = out_saturations_q;

endmodule
