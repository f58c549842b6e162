// Register port and crossing

module capture_rtl (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rst_n,
  output logic        core_rst_n,
  output logic        command_valid,
  output logic        command_start,
  output logic        command_stop,
  output logic        command_load_centre,
  output logic        command_clear,
  output logic [9:0]  command_centre,
  output logic [15:0] command_tiles,
  input  logic [31:0] status_word,
  input  logic [63:0] last_result,
  input  logic [31:0] exponents_word,
  input  logic [15:0] saturation_count,
  input  logic [15:0] frame_count,
  output logic        window_request,
  output logic [10:0] window_addr,
  input  logic        window_done,
  input  logic [31:0] window_data
);

  logic        request_send;
  logic        request_read;
  logic [11:0] request_addr;
  logic [3:0]  request_command;
  logic [9:0]  request_centre;
  logic [15:0] request_tiles;
  logic        request_idle;
  logic        response_done;
  logic [31:0] response_data;
  logic        core_alive;

  // Local resets, as at the top level
  rcor_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  rcor_reset_sync u_reset_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_n)
  );

  // Connect by name. The crossing of the 150 MHz grade at lower power has a scan_enable
  // port and the others do not, and this serves both.
  rcor_regs u_regs (
    .rst_n (cfg_rst_n),
    .*
  );

  rcor_cdc u_cdc (.*);

endmodule
