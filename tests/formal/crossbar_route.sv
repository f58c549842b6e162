// Crossbar read routes

module crossbar_route (
  input logic                   clk_core,
  input logic                   rst_n,
  input logic                   scan_enable,
  input logic [1:0][3:0]        bank_next,
  input logic [3:0]             read_valid,
  input logic [3:0]             read_tile,
  input logic [3:0][1:0]        read_bank,
  input logic [3:0][7:0]        read_word,
  input logic [5:0]             write_valid,
  input logic [5:0]             write_tile,
  input logic [5:0][1:0]        write_bank,
  input logic [5:0][7:0]        write_word,
  input logic [5:0][31:0]       write_data,
  input logic [1:0][3:0][31:0]  bank_read_data
);

  logic [1:0][3:0][31:0] share;

  for (genvar side = 0; side < 2; side++) begin : g_side
    rcor_crossbar #(
      .SIDE (side[0])
    ) u_crossbar (
      .clk_core        (clk_core),
      .rst_n           (rst_n),
      .scan_enable     (scan_enable),
      .bank_next       (bank_next),
      .read_valid      (read_valid),
      .read_tile       (read_tile),
      .read_bank       (read_bank),
      .read_word       (read_word),
      .read_data       (share[side]),
      .write_valid     (write_valid),
      .write_tile      (write_tile),
      .write_bank      (write_bank),
      .write_word      (write_word),
      .write_data      (write_data),
      .bank_read_en    (),
      .bank_read_addr  (),
      .bank_read_data  (bank_read_data[side]),
      .bank_write_en   (),
      .bank_write_addr (),
      .bank_write_data ()
    );
  end

  // Keep the requests of the last three clk_core edges, cleared by the core reset as the routes are
  logic [3:0] requested_q [1:3];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      requested_q[1] <= 4'd0;
      requested_q[2] <= 4'd0;
      requested_q[3] <= 4'd0;
    end else begin
      requested_q[1] <= read_valid;
      requested_q[2] <= requested_q[1];
      requested_q[3] <= requested_q[2];
    end
  end

  logic first_step;

  clock_monitor u_monitor (
    .clk_core           (clk_core),
    .clk_cfg            (1'b0),
    .rst_core_n         (rst_n),
    .first_step         (first_step),
    .core_rise          (),
    .cfg_rise           (),
    .core_release       (),
    .core_edges         (),
    .cfg_edges_in_reset ()
  );

  // Check that read data comes only three edges after its request
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end else begin
      for (int side = 0; side < 2; side++) begin
        for (int r = 0; r < 4; r++) begin
          if (share[side][r] != 32'd0) begin
            assert (requested_q[3][r]);
          end
        end
      end
    end
  end

endmodule
