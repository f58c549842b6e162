// Formatter load length

module formatter_load (
  input logic        clk,
  input logic        rst_n,
  input logic        pair_start,
  input logic        pair_abandon,
  input logic        meas_valid,
  input logic        meas_first,
  input logic [31:0] meas_data,
  input logic        ref_valid,
  input logic        ref_first,
  input logic [31:0] ref_data
);

  logic complete;

  rcor_formatter u_formatter (
    .clk          (clk),
    .rst_n        (rst_n),
    .pair_start   (pair_start),
    .pair_abandon (pair_abandon),
    .meas_valid   (meas_valid),
    .meas_ready   (),
    .meas_first   (meas_first),
    .meas_data    (meas_data),
    .ref_valid    (ref_valid),
    .ref_ready    (),
    .ref_first    (ref_first),
    .ref_data     (ref_data),
    .framing      (),
    .beat_taken   (),
    .any_taken    (),
    .complete     (complete),
    .top_bit      (),
    .write_valid  (),
    .write_bank   (),
    .write_word   (),
    .write_data   (),
    .clock_enable ()
  );

  // Count the edges since the last pair_start, up to 16
  logic       first_step = 1'b1;
  logic [4:0] since_start = 5'd0;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
    if (pair_start) begin
      since_start <= 5'd0;
    end else if (since_start != 5'd16) begin
      since_start <= since_start + 5'd1;
    end
  end

  // Check that a load takes at least sixteen edges
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end else if (complete) begin
      assert (since_start == 5'd16);
    end
  end

endmodule
