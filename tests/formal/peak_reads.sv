// Peak tracker read window

module peak_reads (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [9:0]   centre_in,
  input logic [127:0] read_data
);

  logic read_valid;
  logic reads_done;
  logic result_valid;

  rcor_peak u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .centre_in    (centre_in),
    .read_valid   (read_valid),
    .read_group   (),
    .read_data    (read_data),
    .reads_done   (reads_done),
    .result_valid (result_valid),
    .result_word  (),
    .peak_address ()
  );

  // Follow the search as the sequencer does: busy from the start to the result, reading from the
  // start to reads_done
  logic first_step = 1'b1;
  logic busy_q;
  logic reading_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      reading_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end else if (result_valid) begin
        busy_q <= 1'b0;
      end
      if (start) begin
        reading_q <= 1'b1;
      end else if (reads_done) begin
        reading_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
    if (start) begin
      assume (!busy_q && !result_valid);
    end
    if (!first_step) begin
      if (read_valid) assert (reading_q);
      if (reads_done) assert (reading_q);
      if (result_valid) assert (busy_q && !reading_q);
    end
  end

endmodule
