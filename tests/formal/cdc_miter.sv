// Register side and crossing miter

// Units behind clock gates of their own take the scan enable, which is 0 in use
`ifdef UNIT_GATES
  `define UNIT_SCAN(value) .scan_enable (value),
`else
  `define UNIT_SCAN(value)
`endif

module cdc_miter (
  input logic        clk_core,
  input logic        clk_cfg,
  input logic        rst_core_n,
  input logic        rst_cfg_n,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [31:0] status_word,
  input logic [63:0] last_result,
  input logic [31:0] exponents_word,
  input logic [15:0] saturation_count,
  input logic [15:0] frame_count,
  input logic        window_done,
  input logic [31:0] window_data
);

  // Both copies share the reset synchronizers of the top level, in func mode
  logic core_rst_n;
  logic cfg_rst_n;

  rcor_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  rcor_reset_sync u_reset_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (1'b0),
    .rst_sync_n (cfg_rst_n)
  );

  `define CDC_COPY(copy, cdc_module) \
    logic        copy``_cfg_ack; \
    logic [31:0] copy``_cfg_rdata; \
    logic        copy``_request_send; \
    logic        copy``_request_read; \
    logic [11:0] copy``_request_addr; \
    logic [3:0]  copy``_request_command; \
    logic [9:0]  copy``_request_centre; \
    logic [15:0] copy``_request_tiles; \
    logic        copy``_request_idle; \
    logic        copy``_response_done; \
    logic [31:0] copy``_response_data; \
    logic        copy``_core_alive; \
    logic        copy``_command_valid; \
    logic        copy``_command_start; \
    logic        copy``_command_stop; \
    logic        copy``_command_load_centre; \
    logic        copy``_command_clear; \
    logic [9:0]  copy``_command_centre; \
    logic [15:0] copy``_command_tiles; \
    logic        copy``_window_request; \
    logic [10:0] copy``_window_addr; \
    rcor_regs copy``_regs ( \
      .clk_cfg (clk_cfg), .rst_n (cfg_rst_n), .scan_enable (1'b0), .cfg_req (cfg_req), \
      .cfg_write (cfg_write), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata), \
      .cfg_ack (copy``_cfg_ack), .cfg_rdata (copy``_cfg_rdata), \
      .request_send (copy``_request_send), .request_read (copy``_request_read), \
      .request_addr (copy``_request_addr), .request_command (copy``_request_command), \
      .request_centre (copy``_request_centre), .request_tiles (copy``_request_tiles), \
      .request_idle (copy``_request_idle), .response_done (copy``_response_done), \
      .response_data (copy``_response_data), .core_alive (copy``_core_alive)); \
    cdc_module copy ( \
      .clk_cfg (clk_cfg), .cfg_rst_n (cfg_rst_n), .rst_cfg_n (rst_cfg_n), .clk_core (clk_core), \
      .core_rst_n (core_rst_n), .rst_core_n (rst_core_n), .scan_mode (1'b0), `UNIT_SCAN(1'b0) \
      .request_send (copy``_request_send), .request_read (copy``_request_read), \
      .request_addr (copy``_request_addr), .request_command (copy``_request_command), \
      .request_centre (copy``_request_centre), .request_tiles (copy``_request_tiles), \
      .request_idle (copy``_request_idle), .response_done (copy``_response_done), \
      .response_data (copy``_response_data), .core_alive (copy``_core_alive), \
      .command_valid (copy``_command_valid), .command_start (copy``_command_start), \
      .command_stop (copy``_command_stop), .command_load_centre (copy``_command_load_centre), \
      .command_clear (copy``_command_clear), .command_centre (copy``_command_centre), \
      .command_tiles (copy``_command_tiles), .status_word (status_word), .last_result (last_result), \
      .exponents_word (exponents_word), .saturation_count (saturation_count), \
      .frame_count (frame_count), .window_request (copy``_window_request), \
      .window_addr (copy``_window_addr), .window_done (window_done), .window_data (window_data));

  `CDC_COPY(original, rcor_cdc)
  // The mutant's crossing takes its requests from the one register file. Its answers to the
  // register file are compared below, so the register file behaves the same with either.
`ifdef MUTANT_99
  logic        mutant_request_idle;
  logic        mutant_response_done;
  logic [31:0] mutant_response_data;
  logic        mutant_core_alive;
  logic        mutant_command_valid;
  logic        mutant_command_start;
  logic        mutant_command_stop;
  logic        mutant_command_load_centre;
  logic        mutant_command_clear;
  logic [9:0]  mutant_command_centre;
  logic [15:0] mutant_command_tiles;
  logic        mutant_window_request;
  logic [10:0] mutant_window_addr;

  rcor_cdc_mutant mutant (
    .clk_cfg (clk_cfg), .cfg_rst_n (cfg_rst_n), .rst_cfg_n (rst_cfg_n), .clk_core (clk_core),
    .core_rst_n (core_rst_n), .rst_core_n (rst_core_n), .scan_mode (1'b0),
    .request_send (original_request_send), .request_read (original_request_read),
    .request_addr (original_request_addr), .request_command (original_request_command),
    .request_centre (original_request_centre), .request_tiles (original_request_tiles),
    .request_idle (mutant_request_idle), .response_done (mutant_response_done),
    .response_data (mutant_response_data), .core_alive (mutant_core_alive),
    .command_valid (mutant_command_valid), .command_start (mutant_command_start),
    .command_stop (mutant_command_stop), .command_load_centre (mutant_command_load_centre),
    .command_clear (mutant_command_clear), .command_centre (mutant_command_centre),
    .command_tiles (mutant_command_tiles), .status_word (status_word), .last_result (last_result),
    .exponents_word (exponents_word), .saturation_count (saturation_count),
    .frame_count (frame_count), .window_request (mutant_window_request),
    .window_addr (mutant_window_addr), .window_done (window_done), .window_data (window_data));
`endif

  `define SAME(name) (original.name == mutant.name)

  // Sample the clocks and the core reset
  logic       first_step;
  logic       core_rise;
  logic       cfg_rise;
  logic       core_release;
  logic [1:0] core_edges;
  logic [1:0] cfg_edges_in_reset;

  clock_monitor u_monitor (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core_n        (rst_core_n),
    .first_step        (first_step),
    .core_rise         (core_rise),
    .cfg_rise          (cfg_rise),
    .core_release      (core_release),
    .core_edges        (core_edges),
    .cfg_edges_in_reset (cfg_edges_in_reset)
  );

  // Inputs as the ports allow them. clk_core (7.518 ns) has two or three edges in every
  // clk_cfg cycle (20 ns), and a core reset of at least 60 ns holds over three clk_cfg
  // edges, of which two are asked for here. The register reset may have any length.
  always_comb begin
    if (first_step) begin
      assume (!rst_core_n && !rst_cfg_n);
`ifdef MUTANT_99
      assume (`SAME(request_read_q) && `SAME(request_addr_q) && `SAME(request_command_q)
              && `SAME(request_centre_q) && `SAME(request_tiles_q) && `SAME(core_read_q)
              && `SAME(core_addr_q) && `SAME(core_command_q) && `SAME(command_centre_q)
              && `SAME(command_tiles_q) && `SAME(response_data_q));
`endif
      assume (core_edges == 2'd3);
      assume (cfg_edges_in_reset == 2'd0);
    end else begin
      if (cfg_rise) begin
        assume (core_edges >= 2'd2);
      end
      if (core_release) begin
        assume (cfg_edges_in_reset >= 2'd2);
      end
    end
  end

  // Mutant 99: the core side's address follows the request register on every clk_core edge.
  // Compare every output of the crossing, the response data whenever the register file may take it.
`ifdef MUTANT_99
  always_comb begin
    if (!first_step) begin
      assert (original_request_idle == mutant_request_idle);
      assert (original_response_done == mutant_response_done);
      assert (original_core_alive == mutant_core_alive);
      if (original_response_done) begin
        assert (original_response_data == mutant_response_data);
      end
      assert (original_command_valid == mutant_command_valid);
      assert (original_command_start == mutant_command_start);
      assert (original_command_stop == mutant_command_stop);
      assert (original_command_load_centre == mutant_command_load_centre);
      assert (original_command_clear == mutant_command_clear);
      assert (original_command_centre == mutant_command_centre);
      assert (original_command_tiles == mutant_command_tiles);
      assert (original_window_request == mutant_window_request);

      // The sequencer samples the window address only while the request is up
      if (original_window_request) begin
        assert (original_window_addr == mutant_window_addr);
      end
    end
  end
`endif

  // For mutant 97: from the release of rst_core_n until the synchronized core reset rises, the
  // request toggle that the core side samples is 0, because the register side cleared it at a
  // clk_cfg edge inside the reset and keeps it clear until it sees the core alive.
`ifdef TOGGLE_QUIET
  always_comb begin
    if (!first_step && rst_core_n && !u_reset_core.stage2_q) begin
      assert (!original.request_toggle_q);
    end
  end
`endif

endmodule
