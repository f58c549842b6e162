// Crossbar side with its write data held at zero outside a valid write

module crossbar_wrapper (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [1:0][3:0]  bank_next,
  input  logic [3:0]       read_valid,
  input  logic [3:0]       read_tile,
  input  logic [3:0][1:0]  read_bank,
  input  logic [3:0][7:0]  read_word,
  output logic [3:0][31:0] west_read_data,
  output logic [3:0][31:0] east_read_data,
  input  logic [5:0]       write_valid,
  input  logic [5:0]       write_tile,
  input  logic [5:0][1:0]  write_bank,
  input  logic [5:0][7:0]  write_word,
  input  logic [5:0][31:0] write_data,
  output logic [1:0][3:0]       bank_read_en,
  output logic [1:0][3:0][7:0]  bank_read_addr,
  input  logic [1:0][3:0][31:0] bank_read_data,
  output logic [1:0][3:0]       bank_write_en,
  output logic [1:0][3:0][7:0]  bank_write_addr,
  output logic [1:0][3:0][31:0] bank_write_data
);

  logic [5:0][31:0] data_seen;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
`ifdef WRITE_MASKED
      data_seen[w] = write_valid[w] ? write_data[w] : 32'd0;
`else
      data_seen[w] = write_data[w];
`endif
    end
  end

  // Both sides of the top level, west (0) and east (1)
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [3:0][31:0] share;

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
      .read_data       (share),
      .write_valid     (write_valid),
      .write_tile      (write_tile),
      .write_bank      (write_bank),
      .write_word      (write_word),
      .write_data      (data_seen),
      .bank_read_en    (bank_read_en[side]),
      .bank_read_addr  (bank_read_addr[side]),
      .bank_read_data  (bank_read_data[side]),
      .bank_write_en   (bank_write_en[side]),
      .bank_write_addr (bank_write_addr[side]),
      .bank_write_data (bank_write_data[side])
    );
  end

  assign west_read_data = g_side[0].share;
  assign east_read_data = g_side[1].share;

endmodule
