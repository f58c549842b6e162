// Register port and crossing unit testbench

`timescale 1ns / 1ps

module cdc_tb;

  localparam realtime CfgHalf = 10.0;
  localparam realtime CorePeriod = 7.518;
  localparam realtime ResetWidth = 60.0;
  localparam int      RandomAccesses = 6000;
  localparam int      CoreRoundTrip = 6;
  localparam int      AckTimeout = 4000;

  typedef enum int {
    KindLocalRead,
    KindLocalWrite,
    KindCoreRead,
    KindCommand,
    KindWindow
  } kind_t;

  // Clocks, with a random phase between them
  logic    clk_cfg = 1'b0;
  logic    clk_core = 1'b0;
  realtime core_phase;

  initial begin
    core_phase = real'($urandom_range(19999, 0)) / 1000.0;
    $display("cdc: clk_core starts %0.3f ns after clk_cfg", core_phase);
    fork
      forever #(CfgHalf) clk_cfg = ~clk_cfg;
      begin
        #(core_phase);
        forever #(CorePeriod / 2.0) clk_core = ~clk_core;
      end
    join
  end

  // Ports and wiring
  logic        rst_cfg_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        cfg_rst_n;
  logic        core_rst_n;
  logic        scan_enable = 1'b0;
  logic        scan_mode = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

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

  logic        command_valid;
  logic        command_start;
  logic        command_stop;
  logic        command_load_centre;
  logic        command_clear;
  logic [9:0]  command_centre;
  logic [15:0] command_tiles;
  logic [31:0] status_word;
  logic [63:0] last_result;
  logic [31:0] exponents_word;
  logic [15:0] saturation_count;
  logic [15:0] frame_count;
  logic        window_request;
  logic [10:0] window_addr;
  logic        window_done;
  logic [31:0] window_data;

  rcor_reset_sync u_reset_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_n)
  );

  rcor_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  rcor_regs u_regs (
    .clk_cfg         (clk_cfg),
    .rst_n           (cfg_rst_n),
    .scan_enable     (scan_enable),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request_send    (request_send),
    .request_read    (request_read),
    .request_addr    (request_addr),
    .request_command (request_command),
    .request_centre  (request_centre),
    .request_tiles   (request_tiles),
    .request_idle    (request_idle),
    .response_done   (response_done),
    .response_data   (response_data),
    .core_alive      (core_alive)
  );

  rcor_cdc u_cdc (
    .clk_cfg             (clk_cfg),
    .cfg_rst_n           (cfg_rst_n),
    .rst_cfg_n           (rst_cfg_n),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .rst_core_n          (rst_core_n),
    .scan_mode           (scan_mode),
    .request_send        (request_send),
    .request_read        (request_read),
    .request_addr        (request_addr),
    .request_command     (request_command),
    .request_centre      (request_centre),
    .request_tiles       (request_tiles),
    .request_idle        (request_idle),
    .response_done       (response_done),
    .response_data       (response_data),
    .core_alive          (core_alive),
    .command_valid       (command_valid),
    .command_start       (command_start),
    .command_stop        (command_stop),
    .command_load_centre (command_load_centre),
    .command_clear       (command_clear),
    .command_centre      (command_centre),
    .command_tiles       (command_tiles),
    .status_word         (status_word),
    .last_result         (last_result),
    .exponents_word      (exponents_word),
    .saturation_count    (saturation_count),
    .frame_count         (frame_count),
    .window_request      (window_request),
    .window_addr         (window_addr),
    .window_done         (window_done),
    .window_data         (window_data)
  );

  // Error count
  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // Core epochs: one more at every core reset. A value that the core side sampled
  // carries the epoch of its sample.
  int epoch;

  // What the core side could sample, edge by edge
  realtime     sample_time[$];
  int          sample_epoch[$];
  logic [31:0] sample_status[$];
  logic [63:0] sample_result[$];
  logic [31:0] sample_exponents[$];
  logic [15:0] sample_saturations[$];
  logic [15:0] sample_frames[$];

  // Commands as the core took them
  realtime     command_time[$];
  int          command_epoch[$];
  logic [3:0]  command_bits[$];
  logic [9:0]  command_centre_log[$];
  logic [15:0] command_tiles_log[$];

  // Window words as the sequencer served them
  realtime     serve_time[$];
  int          serve_epoch[$];
  logic [10:0] serve_addr[$];
  logic [31:0] serve_data[$];

  // Core stand-in: register sources, command recorder and window server
  int          window_delay_min;
  int          window_delay_max;
  logic        window_pending;
  logic        window_served;
  int          window_countdown;
  logic        window_request_before;
  logic [10:0] window_addr_before;
  logic [31:0] next_window_data;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_word <= $urandom();
      last_result <= {$urandom(), $urandom()};
      exponents_word <= $urandom();
      saturation_count <= 16'($urandom());
      frame_count <= 16'($urandom());
      window_done <= 1'b0;
      window_data <= 32'd0;
      window_pending <= 1'b0;
      window_served <= 1'b0;
      window_request_before <= 1'b0;
    end else begin
      // Log the values this edge can sample
      sample_time.push_back($realtime);
      sample_epoch.push_back(epoch);
      sample_status.push_back(status_word);
      sample_result.push_back(last_result);
      sample_exponents.push_back(exponents_word);
      sample_saturations.push_back(saturation_count);
      sample_frames.push_back(frame_count);

      // Change the sources at random
      if ($urandom_range(1, 0) == 1) begin
        status_word <= $urandom();
      end
      if ($urandom_range(1, 0) == 1) begin
        last_result <= {$urandom(), $urandom()};
      end
      if ($urandom_range(1, 0) == 1) begin
        exponents_word <= $urandom();
      end
      if ($urandom_range(1, 0) == 1) begin
        saturation_count <= 16'($urandom());
      end
      if ($urandom_range(1, 0) == 1) begin
        frame_count <= 16'($urandom());
      end

      // Record commands
      if (command_valid) begin
        command_time.push_back($realtime);
        command_epoch.push_back(epoch);
        command_bits.push_back({command_clear, command_load_centre, command_stop, command_start});
        command_centre_log.push_back(command_centre);
        command_tiles_log.push_back(command_tiles);
      end else if (command_start || command_stop || command_load_centre || command_clear) begin
        fail("a command bit is set without command_valid");
      end

      // Serve each window request once, after a random delay
      window_done <= 1'b0;
      window_request_before <= window_request;
      window_addr_before <= window_addr;
      if (window_request && window_request_before && window_addr != window_addr_before) begin
        fail("window_addr changed while window_request was high");
      end
      if (!window_request) begin
        window_pending <= 1'b0;
        window_served <= 1'b0;
      end else if (!window_served && !window_pending) begin
        window_pending <= 1'b1;
        window_countdown <= $urandom_range(window_delay_max, window_delay_min);
      end else if (window_pending) begin
        if (window_countdown == 0) begin
          next_window_data = $urandom();
          window_done <= 1'b1;
          window_data <= next_window_data;
          window_pending <= 1'b0;
          window_served <= 1'b1;
          serve_time.push_back($realtime);
          serve_epoch.push_back(epoch);
          serve_addr.push_back(window_addr);
          serve_data.push_back(next_window_data);
        end else begin
          window_countdown <= window_countdown - 1;
        end
      end
    end
  end

  // Register file model
  logic [9:0]  model_centre;
  logic [15:0] model_tiles;
  logic [31:0] hold_candidates[$];

  // Resets, each pulse alone of its kind
  int      cfg_resets;
  realtime core_reset_end;

  // Releases 1.4 and 1.5 register the received core reset once more on clk_cfg, so an
  // answer that has arrived can still be acknowledged, with its data from before the reset,
  // on the first clk_cfg edge after rst_core_n falls, or on the second when the fall is
  // within the setup window of the first. +repaired_core_reset allows exactly that, and
  // releases 1.0 to 1.3 run without it. The setup window is taken as clk_cfg's setup
  // uncertainty.
  localparam realtime SetupWindow = 0.6;

  bit          repaired_core_reset;
  int          repaired_acks;
  realtime     core_reset_start;
  int          core_reset_epoch;
  logic [31:0] hold_before_reset[$];

  function automatic bit in_repaired_window(input realtime edge_time, input int edge_epoch);
    realtime first_edge;
    if (!repaired_core_reset || edge_epoch != core_reset_epoch || edge_time < core_reset_start) begin
      return 1'b0;
    end
    first_edge = CfgHalf + 2.0 * CfgHalf * $floor((core_reset_start - CfgHalf) / (2.0 * CfgHalf) + 1.0);
    if (edge_time > first_edge - 0.0005 && edge_time < first_edge + 0.0005) begin
      return 1'b1;
    end
    return first_edge - core_reset_start < SetupWindow
           && edge_time > first_edge + 2.0 * CfgHalf - 0.0005 && edge_time < first_edge + 2.0 * CfgHalf + 0.0005;
  endfunction

  // Start a reset 1 ps clear of both clocks' edges, so that the edge and the reset
  // never share a time step
  function automatic bit on_clock_edge(input realtime t);
    longint picoseconds;
    longint phase;
    picoseconds = longint'(t * 1000.0);
    phase = longint'(core_phase * 1000.0);
    return picoseconds % 10000 == 0 || (picoseconds - phase) % 3759 == 0;
  endfunction

  task automatic pulse_core_reset(input realtime width);
    while (on_clock_edge($realtime)) begin
      #0.001;
    end
    rst_core_n = 1'b0;
    epoch++;
    core_reset_start = $realtime;
    core_reset_epoch = epoch;
    hold_before_reset = hold_candidates;
    hold_candidates.delete();
    hold_candidates.push_back(32'd0);
    #(width);
    rst_core_n = 1'b1;
    core_reset_end = $realtime;
  endtask

  task automatic pulse_cfg_reset(input realtime width);
    while (on_clock_edge($realtime)) begin
      #0.001;
    end
    rst_cfg_n = 1'b0;
    cfg_resets++;
    model_centre = '0;
    model_tiles = '0;
    #(width);
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_resets(input int which, input realtime width);
    case (which)
      1: pulse_core_reset(width);
      2: pulse_cfg_reset(width);
      default: begin
        fork
          pulse_core_reset(width);
          pulse_cfg_reset(width);
        join
      end
    endcase
  endtask

  // Port protocol, checked on every clk_cfg edge
  int ack_rises;

  always @(posedge clk_cfg) begin : protocol
    logic        req_before;
    logic        ack_before;
    logic        alive_before;
    logic [31:0] rdata_before;
    req_before = cfg_req;
    ack_before = cfg_ack;
    alive_before = cfg_rst_n;
    rdata_before = cfg_rdata;
    #1;
    if (!cfg_rst_n) begin
      if (cfg_ack) begin
        fail("cfg_ack is high in reset");
      end
      if (cfg_rdata != 32'd0) begin
        fail("cfg_rdata is not 0 in reset");
      end
    end else if (alive_before) begin
      if (ack_before && req_before && !cfg_ack) begin
        fail("cfg_ack fell while cfg_req was high");
      end
      if (ack_before && !req_before && cfg_ack) begin
        fail("cfg_ack stayed high after cfg_req was sampled low");
      end
      if (!ack_before && cfg_ack && !req_before) begin
        fail("cfg_ack rose without a request");
      end
      if (!ack_before && cfg_ack) begin
        ack_rises++;
      end
      if (cfg_rdata != rdata_before && !(cfg_ack && !ack_before && !cfg_write)) begin
        fail($sformatf("cfg_rdata changed from %08h to %08h outside a read acknowledge", rdata_before, cfg_rdata));
      end
    end
  end

  // Access classes, from the register map
  function automatic kind_t kind_of(input logic write, input logic [11:0] addr);
    if (write) begin
      return (addr == 12'h000) ? KindCommand : KindLocalWrite;
    end
    if (addr[11]) begin
      return KindWindow;
    end
    if (addr == 12'h001 || (addr >= 12'h004 && addr <= 12'h008)) begin
      return KindCoreRead;
    end
    return KindLocalRead;
  endfunction

  function automatic logic [31:0] local_value(input logic [11:0] addr);
    case (addr)
      12'h002: return {22'd0, model_centre};
      12'h003: return {16'd0, model_tiles};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit sample_matches(input int index, input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      12'h001: return sample_status[index] == data;
      12'h004: return sample_result[index][31:0] == data;
      12'h006: return sample_exponents[index] == data;
      12'h007: return data == {16'd0, sample_saturations[index]};
      12'h008: return data == {16'd0, sample_frames[index]};
      default: return 1'b0;
    endcase
  endfunction

  // Statistics
  int      acked;
  int      acked_by_kind[5];
  int      reads_by_addr[int];
  int      aborted;
  int      held_through_reset;
  int      repeated;
  int      repeated_commands;
  int      core_cycles_min = 1000;
  int      core_cycles_max;
  int      window_cycles_max;
  int      waited_in_core_reset;

  // Check the commands taken since the last drain. Every one must belong to this
  // access and carry its fields, no epoch may hold two, and an acknowledged CTRL
  // write needs exactly one in the current epoch.
  task automatic drain_commands(input bit is_command, input bit acknowledged, input logic [3:0] bits,
                                input logic [9:0] centre, input logic [15:0] tiles, input realtime start,
                                input int current_epoch, input bit previous_allowed = 1'b0);
    int per_epoch[int];
    int epochs_seen;
    epochs_seen = 0;
    while (command_time.size() > 0) begin
      realtime     t;
      int          e;
      logic [3:0]  b;
      logic [9:0]  c;
      logic [15:0] n;
      t = command_time.pop_front();
      e = command_epoch.pop_front();
      b = command_bits.pop_front();
      c = command_centre_log.pop_front();
      n = command_tiles_log.pop_front();
      if (!is_command) begin
        fail($sformatf("command %h taken without a CTRL write", b));
      end else begin
        if (t < start) begin
          fail("command taken before its access began");
        end
        if (b != bits || c != centre || n != tiles) begin
          fail($sformatf("command %h centre %h tiles %h, expected %h %h %h", b, c, n, bits, centre, tiles));
        end
        if (per_epoch.exists(e)) begin
          fail("command applied twice in one core epoch");
        end else begin
          per_epoch[e] = 1;
          epochs_seen++;
        end
      end
    end
    if (is_command && acknowledged && !per_epoch.exists(current_epoch)
        && !(previous_allowed && per_epoch.exists(current_epoch - 1))) begin
      fail("CTRL write acknowledged without a command since the last core reset");
    end
    if (is_command && acknowledged && epochs_seen > 1) begin
      repeated_commands++;
    end
  endtask

  // Check the window words served since the last drain: only for this window read
  task automatic drain_serves(input bit is_window, input logic [10:0] addr);
    while (serve_time.size() > 0) begin
      logic [10:0] a;
      void'(serve_time.pop_front());
      void'(serve_epoch.pop_front());
      a = serve_addr.pop_front();
      void'(serve_data.pop_front());
      if (!is_window || a != addr) begin
        fail($sformatf("window word %h served for no window read", a));
      end
    end
  endtask

  // Add the high halves that an abandoned RESULT_LO read may have held
  task automatic add_hold_candidates(input int first_sample);
    for (int i = first_sample; i < sample_time.size(); i++) begin
      if (sample_epoch[i] == epoch) begin
        hold_candidates.push_back(sample_result[i][63:32]);
      end
    end
  endtask

  function automatic bit hold_allows(input logic [31:0] candidates[$], input logic [31:0] data);
    foreach (candidates[i]) begin
      if (candidates[i] == data) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One four-phase access. Returns early, unacknowledged, when a cfg reset comes
  // and the requester lets go of cfg_req.
  event access_raised;
  int   hold_policy;

  task automatic do_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    kind_t       kind;
    realtime     drive_delay;
    realtime     first_start;
    realtime     segment_start;
    realtime     edge_time;
    realtime     ack_time;
    int          segment_sample;
    int          segment_cfg_resets;
    int          segment_epoch;
    logic [9:0]  expect_centre;
    logic [15:0] expect_tiles;
    bit          restarted;
    int          edges;
    int          cycles;
    bit          quiet;
    logic        ack_now;
    logic [31:0] rdata_now;
    int          resets_now;
    logic [31:0] local_now;
    int          ack_epoch;
    logic        ack_core_in_reset;
    logic [31:0] hold_at_edge[$];
    bit          repaired_ack;

    kind = kind_of(write, addr);
    drive_delay = 2.0 + real'($urandom_range(9000, 0)) / 1000.0;

    // Raise the request once cfg_ack is low
    do begin
      @(posedge clk_cfg);
      #(drive_delay);
    end while (cfg_ack);
    restarted = !cfg_rst_n || !rst_cfg_n;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    first_start = $realtime;
    segment_start = $realtime;
    segment_sample = sample_time.size();
    segment_cfg_resets = cfg_resets;
    segment_epoch = epoch;
    expect_centre = model_centre;
    expect_tiles = model_tiles;
    drain_commands(1'b0, 1'b0, 4'd0, 10'd0, 16'd0, 0.0, epoch);
    drain_serves(1'b0, 11'd0);
    -> access_raised;

    // Wait for the acknowledge, sampled 1 ns after each edge like the protocol check
    edges = 0;
    forever begin
      @(posedge clk_cfg);
      edge_time = $realtime;
      ack_epoch = epoch;
      ack_core_in_reset = !rst_core_n;
      hold_at_edge = hold_candidates;
      #1;
      ack_now = cfg_ack;
      rdata_now = cfg_rdata;
      resets_now = cfg_resets;
      local_now = local_value(addr);
      #(drive_delay - 1.0);
      edges++;
      if (ack_now) begin
        break;
      end
      if (resets_now != segment_cfg_resets) begin
        bit hold;
        hold = hold_policy == 0 ? $urandom_range(1, 0) == 1 : hold_policy == 1;
        if (!hold) begin
          cfg_req = 1'b0;
        end
        while (!rst_cfg_n || !cfg_rst_n) begin
          @(posedge clk_cfg);
          #(drive_delay);
        end
        drain_commands(kind == KindCommand, 1'b0, wdata[3:0], expect_centre, expect_tiles, first_start, epoch);
        drain_serves(kind == KindWindow, addr[10:0]);
        if (kind == KindCoreRead && addr == 12'h004) begin
          add_hold_candidates(segment_sample);
        end
        if (!hold) begin
          aborted++;
          cfg_write = $urandom_range(1, 0) == 1;
          cfg_addr = 12'($urandom());
          cfg_wdata = $urandom();
          return;
        end
        held_through_reset++;
        restarted = 1'b1;
        segment_start = $realtime;
        segment_sample = sample_time.size();
        segment_cfg_resets = cfg_resets;
        expect_centre = model_centre;
        expect_tiles = model_tiles;
        edges = 0;
      end
      if (edges > AckTimeout) begin
        fail($sformatf("no acknowledge for %s of %03h", write ? "write" : "read", addr));
        $display("FAIL cdc: hung access");
        $finish;
      end
    end
    ack_time = edge_time;
    cycles = edges - 1;
    acked++;
    acked_by_kind[kind]++;
    if (!write) begin
      if (reads_by_addr.exists(int'(addr))) begin
        reads_by_addr[int'(addr)]++;
      end else begin
        reads_by_addr[int'(addr)] = 1;
      end
    end

    // An acknowledge that the repaired crossing may still give at a core reset
    repaired_ack = in_repaired_window(edge_time, ack_epoch);

    // A core access with no reset near it makes the plain round trip
    quiet = !restarted && ack_epoch == segment_epoch && core_reset_end < segment_start - 200.0 && !ack_core_in_reset;

    case (kind)
      KindLocalRead, KindLocalWrite: begin
        if (!restarted && cycles != 1) begin
          fail($sformatf("local access to %03h took %0d cycles", addr, cycles));
        end
        if (kind == KindLocalRead && rdata_now != local_now) begin
          fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata_now, local_now));
        end
        if (kind == KindLocalWrite && addr == 12'h002 && cfg_resets == resets_now) begin
          model_centre = wdata[9:0];
        end
        if (kind == KindLocalWrite && addr == 12'h003 && cfg_resets == resets_now) begin
          model_tiles = wdata[15:0];
        end
        drain_commands(1'b0, 1'b1, 4'd0, 10'd0, 16'd0, first_start, epoch);
        drain_serves(1'b0, 11'd0);
      end
      KindCoreRead: begin
        if (addr == 12'h005) begin
          if (!hold_allows(hold_at_edge, rdata_now) && !(repaired_ack && hold_allows(hold_before_reset, rdata_now))) begin
            fail($sformatf("RESULT_HI gave %08h, not the held half", rdata_now));
          end
        end else begin
          bit          found;
          logic [31:0] held[$];
          found = 1'b0;
          for (int i = segment_sample; i < sample_time.size() && sample_time[i] <= ack_time; i++) begin
            if (sample_epoch[i] == ack_epoch && sample_matches(i, addr, rdata_now)) begin
              found = 1'b1;
              held.push_back(sample_result[i][63:32]);
            end else if (repaired_ack && sample_epoch[i] == ack_epoch - 1 && sample_matches(i, addr, rdata_now)) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("read %03h gave %08h, which the core did not hold during the access", addr, rdata_now));
          end
          if (found && addr == 12'h004 && epoch == ack_epoch && held.size() > 0) begin
            hold_candidates = held;
          end
        end
        drain_commands(1'b0, 1'b1, 4'd0, 10'd0, 16'd0, first_start, epoch);
        drain_serves(1'b0, 11'd0);
      end
      KindCommand: begin
        drain_commands(1'b1, 1'b1, wdata[3:0], expect_centre, expect_tiles, first_start, ack_epoch, repaired_ack);
        drain_serves(1'b0, 11'd0);
      end
      default: begin
        bit found;
        found = 1'b0;
        foreach (serve_time[i]) begin
          if (serve_time[i] >= segment_start && serve_time[i] <= ack_time
              && (serve_epoch[i] == ack_epoch || (repaired_ack && serve_epoch[i] == ack_epoch - 1))
              && serve_addr[i] == addr[10:0] && serve_data[i] == rdata_now) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("window read %03h gave %08h, which was not served for it", addr, rdata_now));
        end
        drain_commands(1'b0, 1'b1, 4'd0, 10'd0, 16'd0, first_start, epoch);
        drain_serves(1'b1, addr[10:0]);
      end
    endcase

    // Core accesses wait for the core and answer from its present epoch
    if (kind == KindCoreRead || kind == KindCommand || kind == KindWindow) begin
      if (repaired_ack) begin
        repaired_acks++;
      end else if (ack_core_in_reset || (epoch == ack_epoch && ack_time < core_reset_end)) begin
        fail("core access acknowledged while the core was in reset");
      end
      if (ack_epoch != segment_epoch && !repaired_ack) begin
        repeated++;
      end
      if (core_reset_end > segment_start) begin
        waited_in_core_reset++;
      end
      if (quiet && kind != KindWindow) begin
        if (cycles > CoreRoundTrip) begin
          fail($sformatf("core access to %03h took %0d cycles", addr, cycles));
        end
        core_cycles_min = cycles < core_cycles_min ? cycles : core_cycles_min;
        core_cycles_max = cycles > core_cycles_max ? cycles : core_cycles_max;
      end
      if (quiet && kind == KindWindow) begin
        window_cycles_max = cycles > window_cycles_max ? cycles : window_cycles_max;
      end
    end

    // Sometimes keep cfg_req high a little longer: cfg_ack must stay and nothing restart
    if ($urandom_range(3, 0) == 0) begin
      repeat ($urandom_range(3, 1)) begin
        @(posedge clk_cfg);
        #(drive_delay);
      end
    end

    // Let go, and show garbage while cfg_req is low
    cfg_req = 1'b0;
    cfg_write = $urandom_range(1, 0) == 1;
    cfg_addr = 12'($urandom());
    cfg_wdata = $urandom();
  endtask

  // Random accesses over the whole map
  task automatic random_access();
    int          pick;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    pick = $urandom_range(99, 0);
    wdata = $urandom();
    if (pick < 30) begin
      write = 1'b0;
      case ($urandom_range(5, 0))
        0: addr = 12'h001;
        1: addr = 12'h004;
        2: addr = 12'h005;
        3: addr = 12'h006;
        4: addr = 12'h007;
        default: addr = 12'h008;
      endcase
    end else if (pick < 45) begin
      write = 1'b0;
      addr = {1'b1, 11'($urandom())};
    end else if (pick < 60) begin
      write = 1'b1;
      addr = 12'h000;
    end else if (pick < 75) begin
      write = 1'b0;
      case ($urandom_range(3, 0))
        0: addr = 12'h000;
        1: addr = 12'h002;
        2: addr = 12'h003;
        default: addr = 12'($urandom_range(12'h7FF, 12'h009));
      endcase
    end else begin
      write = 1'b1;
      case ($urandom_range(4, 0))
        0: addr = 12'h002;
        1: addr = 12'h003;
        2: addr = 12'($urandom_range(12'h008, 12'h001));
        3: addr = {1'b1, 11'($urandom())};
        default: addr = 12'($urandom_range(12'h7FF, 12'h009));
      endcase
    end
    do_access(write, addr, wdata);
  endtask

  // Sweep one reset kind over every cycle of one access
  task automatic sweep(input string name, input logic write, input logic [11:0] addr, input int cycles, input int which);
    for (int k = 0; k < cycles; k++) begin
      realtime offset;
      offset = real'(k) * 2.0 * CfgHalf + real'($urandom_range(19999, 0)) / 1000.0;
      fork
        begin
          @(access_raised);
          #(offset);
          pulse_resets(which, ResetWidth);
        end
        do_access(write, addr, $urandom());
      join
      repeat (6) @(posedge clk_cfg);
    end
    $display("cdc: swept %s reset over %0d cycles of %s, %0d errors so far", which == 1 ? "core" : (which == 2 ? "cfg" : "both"), cycles, name, errors);
  endtask

  // Watchdog
  initial begin
    #(20ms);
    $display("FAIL cdc: watchdog");
    $finish;
  end

  // Test sequence
  initial begin
    int which;
    bit background_done;
    epoch = 0;
    repaired_core_reset = $test$plusargs("repaired_core_reset");
    if (repaired_core_reset) begin
      $display("cdc: an answer may be acknowledged on the first clk_cfg edge after a core reset, as the repaired crossing does");
    end
    model_centre = '0;
    model_tiles = '0;
    hold_candidates.push_back(32'd0);
    window_delay_min = 0;
    window_delay_max = 6;

    // Both resets at power-up
    #(100.0);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    core_reset_end = $realtime;
    repeat (4) @(posedge clk_cfg);

    // Every register once, written and read back
    $display("cdc: register map");
    do_access(1'b0, 12'h002, 32'd0);
    do_access(1'b0, 12'h003, 32'd0);
    do_access(1'b1, 12'h002, 32'hFFFF_FFFF);
    do_access(1'b1, 12'h003, 32'hFFFF_FFFF);
    do_access(1'b0, 12'h002, 32'd0);
    do_access(1'b0, 12'h003, 32'd0);
    do_access(1'b1, 12'h002, 32'h1234_5A5A);
    do_access(1'b1, 12'h003, 32'hABCD_C3C3);
    for (int a = 0; a <= 12'h00A; a++) begin
      do_access(1'b0, 12'(a), 32'd0);
    end
    for (int a = 0; a <= 12'h00A; a++) begin
      do_access(1'b1, 12'(a), $urandom());
    end
    do_access(1'b0, 12'h005, 32'd0);
    do_access(1'b0, 12'h004, 32'd0);
    do_access(1'b0, 12'h005, 32'd0);
    do_access(1'b0, 12'h7FF, 32'd0);
    do_access(1'b0, 12'h800, 32'd0);
    do_access(1'b0, 12'hBFF, 32'd0);
    do_access(1'b0, 12'hC00, 32'd0);
    do_access(1'b0, 12'hFFF, 32'd0);
    do_access(1'b1, 12'hC55, $urandom());
    for (int b = 0; b < 16; b++) begin
      do_access(1'b1, 12'h000, {28'($urandom()), 4'(b)});
    end
    $display("cdc: register map done, %0d errors so far", errors);

    // Each reset alone, then both, at 60 ns in every cycle of each kind of transfer
    for (which = 1; which <= 3; which++) begin
      window_delay_min = 0;
      window_delay_max = 4;
      sweep("STATUS read", 1'b0, 12'h001, 11, which);
      sweep("RESULT_LO read", 1'b0, 12'h004, 11, which);
      sweep("RESULT_HI read", 1'b0, 12'h005, 11, which);
      sweep("CTRL write", 1'b1, 12'h000, 11, which);
      sweep("CENTRE write", 1'b1, 12'h002, 5, which);
      sweep("TILES read", 1'b0, 12'h003, 5, which);
      sweep("short window read", 1'b0, 12'hA5A, 13, which);
      window_delay_min = 40;
      window_delay_max = 40;
      sweep("long window read", 1'b0, 12'h9C3, 27, which);
    end
    window_delay_min = 0;
    window_delay_max = 6;

    // A long core reset: local accesses go on, core accesses wait for the core
    $display("cdc: long core reset");
    fork
      pulse_core_reset(1500.0);
      begin
        repeat (3) @(posedge clk_cfg);
        for (int i = 0; i < 20; i++) begin
          do_access(i % 2 == 1, i % 3 == 0 ? 12'h002 : 12'h003, $urandom());
        end
        do_access(1'b0, 12'h001, 32'd0);
        do_access(1'b1, 12'h000, 32'h0000_0005);
        do_access(1'b0, 12'h005, 32'd0);
      end
    join
    if (waited_in_core_reset == 0) begin
      fail("no core access waited through a core reset");
    end

    // A long cfg reset with cfg_req held through it
    $display("cdc: long cfg reset");
    hold_policy = 1;
    fork
      begin
        @(access_raised);
        #(30.0);
        pulse_cfg_reset(400.0);
      end
      do_access(1'b0, 12'h004, 32'd0);
    join
    hold_policy = 0;

    // Random traffic at the fastest legal rate, with random resets behind it
    $display("cdc: %0d random accesses", RandomAccesses);
    background_done = 1'b0;
    fork
      begin
        for (int i = 0; i < RandomAccesses; i++) begin
          window_delay_min = 0;
          window_delay_max = $urandom_range(9, 0) == 0 ? 300 : 8;
          if ($urandom_range(3, 0) == 0) begin
            repeat ($urandom_range(4, 1)) @(posedge clk_cfg);
          end
          random_access();
          if (i % 1000 == 999) begin
            $display("cdc: %0d random accesses, %0d errors so far", i + 1, errors);
          end
        end
        background_done = 1'b1;
      end
      begin
        while (!background_done) begin
          #(real'($urandom_range(8000, 1000)));
          if (!background_done) begin
            pulse_resets($urandom_range(3, 1), $urandom_range(3, 0) == 0 ? 60.0 + real'($urandom_range(400, 0)) : ResetWidth);
          end
        end
      end
    join
    repeat (10) @(posedge clk_cfg);
    drain_commands(1'b0, 1'b0, 4'd0, 10'd0, 16'd0, 0.0, epoch);
    drain_serves(1'b0, 11'd0);

    // What the run reached
    $display("cdc: %0d acknowledged (local read %0d, local write %0d, core read %0d, command %0d, window %0d), %0d acknowledge edges",
             acked, acked_by_kind[KindLocalRead], acked_by_kind[KindLocalWrite], acked_by_kind[KindCoreRead],
             acked_by_kind[KindCommand], acked_by_kind[KindWindow], ack_rises);
    $display("cdc: %0d abandoned by a cfg reset, %0d held through one, %0d repeated after a core reset (%0d commands applied again)",
             aborted, held_through_reset, repeated, repeated_commands);
    $display("cdc: core round trip %0d to %0d clk_cfg cycles from the edge that samples cfg_req, window reads up to %0d",
             core_cycles_min, core_cycles_max, window_cycles_max);
    if (repaired_core_reset) begin
      $display("cdc: %0d answers from before a core reset acknowledged on the edge after it", repaired_acks);
    end
    if (ack_rises != acked) begin
      fail($sformatf("%0d acknowledges for %0d accesses", ack_rises, acked));
    end
    for (int a = 0; a <= 8; a++) begin
      if (!reads_by_addr.exists(a)) begin
        fail($sformatf("register %03h never read", a));
      end
    end
    if (aborted == 0 || held_through_reset == 0 || repeated == 0 || repeated_commands == 0) begin
      fail("a reset case was not reached");
    end
    if (core_cycles_max == 0) begin
      fail("no core round trip was measured");
    end

    if (errors == 0) begin
      $display("PASS cdc: %0d accesses, seed phase %0.3f ns", acked, core_phase);
    end else begin
      $display("FAIL cdc: %0d errors", errors);
    end
    $finish;
  end

endmodule
