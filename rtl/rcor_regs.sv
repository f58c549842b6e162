// Register file

module rcor_regs (
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_send,
  output logic        request_read,
  output logic [11:0] request_addr,
  output logic [3:0]  request_command,
  output logic [9:0]  request_centre,
  output logic [15:0] request_tiles,
  input  logic        request_idle,
  input  logic        response_done,
  input  logic [31:0] response_data,
  input  logic        core_alive
);

  localparam logic [11:0] AddrCtrl = 12'h000;
  localparam logic [11:0] AddrStatus = 12'h001;
  localparam logic [11:0] AddrCentre = 12'h002;
  localparam logic [11:0] AddrTiles = 12'h003;
  localparam logic [11:0] AddrResultLo = 12'h004;
  localparam logic [11:0] AddrFrameCount = 12'h008;

  logic        local_q;
  logic        core_q;
  logic        ack_q;
  logic [9:0]  centre_q;
  logic [15:0] tiles_q;
  logic [31:0] read_data_q;

  // Decode the access
  logic core_read;
  logic core_write;
  logic core_access;

  assign core_read = !cfg_write && (cfg_addr[11] || cfg_addr == AddrStatus || (cfg_addr >= AddrResultLo && cfg_addr <= AddrFrameCount));
  assign core_write = cfg_write && cfg_addr == AddrCtrl;
  assign core_access = core_read || core_write;

  // Start only from idle, which follows cfg_req sampled low
  logic start;

  assign start = cfg_req && !local_q && !core_q && !ack_q;

  // Take an answer only while the core is out of reset. core_alive falls at once
  // with rst_core_n, an edge before the crossing clears, and an answer in that
  // edge would carry data from before the reset.
  logic answer;

  assign answer = core_q && !ack_q && response_done && core_alive;

  // The core access and the acknowledge are separate flags. If a core reset lands on
  // the edge that takes the answer and the two resolve differently, the access is
  // either acknowledged (core_q then clears) or taken again from idle, never both.
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      local_q <= 1'b0;
      core_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      local_q <= start && !core_access;
      core_q <= (start && core_access) || (core_q && !answer && !ack_q);
      ack_q <= local_q || answer || (ack_q && cfg_req);
    end
  end

  // Send the request while the crossing is free
  assign request_send = core_q && !ack_q && request_idle;
  assign request_read = !cfg_write;
  assign request_addr = cfg_addr;
  assign request_command = cfg_wdata[3:0];
  assign request_centre = centre_q;
  assign request_tiles = tiles_q;

  // CENTRE and TILES
  logic centre_write;
  logic tiles_write;
  logic centre_clk;
  logic tiles_clk;

  assign centre_write = local_q && cfg_write && cfg_addr == AddrCentre;
  assign tiles_write = local_q && cfg_write && cfg_addr == AddrTiles;

  rcor_clock_gate u_gate_centre (
    .clk         (clk_cfg),
    .enable      (centre_write),
    .scan_enable (scan_enable),
    .gated_clk   (centre_clk)
  );

  rcor_clock_gate u_gate_tiles (
    .clk         (clk_cfg),
    .enable      (tiles_write),
    .scan_enable (scan_enable),
    .gated_clk   (tiles_clk)
  );

  always_ff @(posedge centre_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_q <= '0;
    end else begin
      centre_q <= cfg_wdata[9:0];
    end
  end

  always_ff @(posedge tiles_clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_q <= '0;
    end else begin
      tiles_q <= cfg_wdata[15:0];
    end
  end

  // Read data
  logic [31:0] local_data;
  logic        read_load;
  logic        read_data_clk;

  always_comb begin
    case (cfg_addr)
      AddrCentre: local_data = {22'd0, centre_q};
      AddrTiles:  local_data = {16'd0, tiles_q};
      default:    local_data = 32'd0;
    endcase
  end

  assign read_load = !cfg_write && (local_q || answer);

  rcor_clock_gate u_gate_read_data (
    .clk         (clk_cfg),
    .enable      (read_load),
    .scan_enable (scan_enable),
    .gated_clk   (read_data_clk)
  );

  // Select by address only: it is held through the access, and the gate's enable
  // carries the answer from the crossing.
  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= core_read ? response_data : local_data;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = read_data_q;

endmodule
