// Configuration crossing

module rcor_cdc (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        request_send,
  input  logic        request_read,
  input  logic [11:0] request_addr,
  input  logic [3:0]  request_command,
  input  logic [9:0]  request_centre,
  input  logic [15:0] request_tiles,
  output logic        request_idle,
  output logic        response_done,
  output logic [31:0] response_data,
  output logic        core_alive,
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

  // Each domain sees the other's reset
  logic cfg_alive;

  rcor_reset_sync u_core_alive (
    .clk        (clk_cfg),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_alive)
  );

  rcor_reset_sync u_cfg_alive (
    .clk        (clk_core),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_alive)
  );

  // Request register, loaded only while no handshake is open
  logic        request_read_q;
  logic [11:0] request_addr_q;
  logic [3:0]  request_command_q;
  logic [9:0]  request_centre_q;
  logic [15:0] request_tiles_q;

  always_ff @(posedge clk_cfg) begin
    if (request_send) begin
      request_read_q <= request_read;
      request_addr_q <= request_addr;
      request_command_q <= request_command;
      request_centre_q <= request_centre;
      request_tiles_q <= request_tiles;
    end
  end

  // Handshake, cfg side
  logic request_toggle_q;
  logic response_toggle_q;
  logic waiting_q;
  logic response_sync;
  logic response_seen_q;

  rcor_sync u_response_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_rst_n),
    .d     (response_toggle_q),
    .q     (response_sync)
  );

  // The received toggle passes one register more than the received reset, and the
  // reset wins, so a toggle that a core reset cleared never reads as an answer.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_toggle_q <= 1'b0;
      waiting_q <= 1'b0;
      response_seen_q <= 1'b0;
    end else if (!core_alive) begin
      request_toggle_q <= 1'b0;
      waiting_q <= 1'b0;
      response_seen_q <= 1'b0;
    end else begin
      request_toggle_q <= request_toggle_q ^ request_send;
      waiting_q <= request_send || (waiting_q && !response_done);
      response_seen_q <= response_sync;
    end
  end

  assign response_done = waiting_q && response_seen_q == request_toggle_q;
  assign request_idle = core_alive && !waiting_q;

  // Handshake, core side
  logic request_sync;
  logic request_seen_q;
  logic serve_q;
  logic command_valid_q;
  logic window_request_q;
  logic new_request;

  rcor_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_toggle_q),
    .q     (request_sync)
  );

  assign new_request = !serve_q && !window_request_q && request_seen_q != response_toggle_q;

  // Take the request into the core domain
  logic        core_read_q;
  logic [11:0] core_addr_q;
  logic [3:0]  core_command_q;
  logic [9:0]  command_centre_q;
  logic [15:0] command_tiles_q;

  always_ff @(posedge clk_core) begin
    if (new_request) begin
      core_read_q <= request_read_q;
      core_addr_q <= request_addr_q;
      core_command_q <= request_command_q;
      command_centre_q <= request_centre_q;
      command_tiles_q <= request_tiles_q;
    end
  end

  // Serve commands and register reads at once, window reads when the sequencer answers
  logic window_read;
  logic window_answer;
  logic respond;

  assign window_read = core_read_q && core_addr_q[11];
  assign window_answer = window_request_q && window_done;
  assign respond = (serve_q && !window_read) || window_answer;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_q <= 1'b0;
      response_toggle_q <= 1'b0;
      serve_q <= 1'b0;
      command_valid_q <= 1'b0;
      window_request_q <= 1'b0;
    end else if (!cfg_alive) begin
      request_seen_q <= 1'b0;
      response_toggle_q <= 1'b0;
      serve_q <= 1'b0;
      command_valid_q <= 1'b0;
      window_request_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      response_toggle_q <= response_toggle_q ^ respond;
      serve_q <= new_request;
      command_valid_q <= serve_q && !core_read_q;
      window_request_q <= (serve_q && window_read) || (window_request_q && !window_done);
    end
  end

  // Select the register. Only STATUS and 0x004 to 0x008 arrive here, so three
  // address bits decide, and the remaining code is SAT_COUNT.
  logic [31:0] holding_q;
  logic [31:0] register_data;

  always_comb begin
    case (core_addr_q[2:0])
      3'd0:    register_data = {16'd0, frame_count};
      3'd1:    register_data = status_word;
      3'd4:    register_data = last_result[31:0];
      3'd5:    register_data = holding_q;
      3'd6:    register_data = exponents_word;
      default: register_data = {16'd0, saturation_count};
    endcase
  end

  // Hold the high half at each RESULT_LO read
  logic result_low_read;

  assign result_low_read = serve_q && core_read_q && !core_addr_q[11] && core_addr_q[2:0] == 3'd4;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      holding_q <= '0;
    end else if (result_low_read) begin
      holding_q <= last_result[63:32];
    end
  end

  // Response register, loaded before its toggle flips
  logic        response_load;
  logic [31:0] response_data_q;

  assign response_load = (serve_q && core_read_q && !core_addr_q[11]) || window_answer;

  always_ff @(posedge clk_core) begin
    if (response_load) begin
      response_data_q <= window_request_q ? window_data : register_data;
    end
  end

  assign response_data = response_data_q;

  // Core outputs
  assign command_valid = command_valid_q;
  assign command_start = command_valid_q && core_command_q[0];
  assign command_stop = command_valid_q && core_command_q[1];
  assign command_load_centre = command_valid_q && core_command_q[2];
  assign command_clear = command_valid_q && core_command_q[3];
  assign command_centre = command_centre_q;
  assign command_tiles = command_tiles_q;
  assign window_request = window_request_q;
  assign window_addr = core_addr_q[10:0];

endmodule
