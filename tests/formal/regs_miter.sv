// Register file response miter

module regs_miter (
  input logic        clk_cfg,
  input logic        rst_n,
  input logic        scan_enable,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        request_idle,
  input logic        response_done,
  input logic [31:0] first_response_data,
  input logic [31:0] second_response_data,
  input logic        core_alive
);

  logic        cfg_ack [2];
  logic [31:0] cfg_rdata [2];
  logic        request_send [2];
  logic        request_read [2];
  logic [11:0] request_addr [2];
  logic [3:0]  request_command [2];
  logic [9:0]  request_centre [2];
  logic [15:0] request_tiles [2];
  logic [31:0] response_data [2];

  assign response_data[0] = first_response_data;
  assign response_data[1] = second_response_data;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rcor_regs u_regs (
      .clk_cfg         (clk_cfg),
      .rst_n           (rst_n),
      .scan_enable     (scan_enable),
      .cfg_req         (cfg_req),
      .cfg_write       (cfg_write),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_ack         (cfg_ack[copy]),
      .cfg_rdata       (cfg_rdata[copy]),
      .request_send    (request_send[copy]),
      .request_read    (request_read[copy]),
      .request_addr    (request_addr[copy]),
      .request_command (request_command[copy]),
      .request_centre  (request_centre[copy]),
      .request_tiles   (request_tiles[copy]),
      .request_idle    (request_idle),
      .response_done   (response_done),
      .response_data   (response_data[copy]),
      .core_alive      (core_alive)
    );
  end

  // Note the access as the last clk_cfg edge sampled it
  logic        held_req_q;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      held_req_q <= 1'b0;
      held_write_q <= 1'b0;
      held_addr_q <= '0;
      held_wdata_q <= '0;
    end else begin
      held_req_q <= cfg_req;
      held_write_q <= cfg_write;
      held_addr_q <= cfg_addr;
      held_wdata_q <= cfg_wdata;
    end
  end

  logic first_step;

  clock_monitor u_monitor (
    .clk_core           (clk_cfg),
    .clk_cfg            (1'b0),
    .rst_core_n         (rst_n),
    .first_step         (first_step),
    .core_rise          (),
    .cfg_rise           (),
    .core_release       (),
    .core_edges         (),
    .cfg_edges_in_reset ()
  );

  // Check that the response data matters only with response_done
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end else begin
      // The scan enable opens every clock gate, and it is 0 in use
      assume (!scan_enable);

      // The requester holds a request and its access until the acknowledge (Register port)
      if (held_req_q && !cfg_ack[0]) begin
        assume (cfg_req && cfg_write == held_write_q && cfg_addr == held_addr_q && cfg_wdata == held_wdata_q);
      end
      if (response_done) begin
        assume (first_response_data == second_response_data);
      end
      assert (cfg_ack[0] == cfg_ack[1]);
      assert (cfg_rdata[0] == cfg_rdata[1]);
      assert (request_send[0] == request_send[1]);
      assert (request_read[0] == request_read[1]);
      assert (request_addr[0] == request_addr[1]);
      assert (request_command[0] == request_command[1]);
      assert (request_centre[0] == request_centre[1]);
      assert (request_tiles[0] == request_tiles[1]);
    end
  end

endmodule
