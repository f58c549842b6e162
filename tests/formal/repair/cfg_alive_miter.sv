// Register port miter: the crossing with mutant 110 against the original

module cfg_alive_miter (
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

  // Both copies share the top level's reset synchronizers, in func mode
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

  // Register file and crossing, as the top level connects them
  `define REGS_CDC(copy, cdc_module) \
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
      .core_rst_n (core_rst_n), .rst_core_n (rst_core_n), .scan_mode (1'b0), .scan_enable (1'b0), \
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

  `REGS_CDC(original, rcor_cdc)
  `REGS_CDC(mutant, rcor_cdc_mutant)

  // Clock edges
  logic       first_step;
  logic       core_rise;
  logic       cfg_rise;
  logic [2:0] cfg_edges;

  clock_ratio u_ratio (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .first_step (first_step),
    .core_rise  (core_rise),
    .cfg_rise   (cfg_rise),
    .cfg_edges  (cfg_edges)
  );

  `define SAME(name) (original.name == mutant.name)

  // Both copies start in reset, with the registers that have no reset equal in both. The mutant's
  // first synchronizer stage starts free.
  always_comb begin
    if (first_step) begin
      assume (!rst_core_n && !rst_cfg_n);
      assume (`SAME(request_read_q) && `SAME(request_addr_q) && `SAME(request_command_q)
              && `SAME(request_centre_q) && `SAME(request_tiles_q) && `SAME(core_read_q)
              && `SAME(core_addr_q) && `SAME(core_command_q) && `SAME(command_centre_q)
              && `SAME(command_tiles_q) && `SAME(response_data_q));
    end
  end

  // clk_core's period is less than three clk_cfg periods, so no fourth clk_cfg edge comes before
  // the next clk_core edge
`ifndef ANY_RATIO
  always_comb begin
    if (cfg_rise && !core_rise) begin
      assume (cfg_edges < 3'd3);
    end
  end
`endif

  // Every output of the pair on every step: the register port and the commands to the core
  always_comb begin
    if (!first_step) begin
      same_cfg_ack: assert (original_cfg_ack == mutant_cfg_ack);
      same_cfg_rdata: assert (original_cfg_rdata == mutant_cfg_rdata);
      same_command_valid: assert (original_command_valid == mutant_command_valid);
      same_command_start: assert (original_command_start == mutant_command_start);
      same_command_stop: assert (original_command_stop == mutant_command_stop);
      same_command_load_centre: assert (original_command_load_centre == mutant_command_load_centre);
      same_command_clear: assert (original_command_clear == mutant_command_clear);
      same_command_centre: assert (original_command_centre == mutant_command_centre);
      same_command_tiles: assert (original_command_tiles == mutant_command_tiles);
      same_window_request: assert (original_window_request == mutant_window_request);
      same_window_addr: assert (original_window_addr == mutant_window_addr);
    end
  end

endmodule
