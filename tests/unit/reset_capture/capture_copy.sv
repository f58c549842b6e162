// One copy of the register port and crossing

`timescale 1ns / 1ps

module capture_copy
  import capture_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,
  input  int          cfg_edge,
  input  int          core_cycle,
  input  logic [31:0] status_word,
  input  logic [63:0] last_result,
  input  logic [31:0] exponents_word,
  input  logic [15:0] saturation_count,
  input  logic [15:0] frame_count
);

  localparam realtime DriveDelay = 3.0;
  localparam int      RoundTrip = 6;
  localparam int      WindowWait = 3;
  localparam int      AckTimeout = 80;
  localparam int      WindowDelay = 2;
  localparam int      ModeNone = 0;
  localparam int      ModeCore = 1;
  localparam int      ModeCfg = 2;
  localparam int      OutcomeAcked = 0;
  localparam int      OutcomeAbandoned = 1;
  localparam int      OutcomeHung = 2;

  // Ports and the block under test
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_rst_n;
  logic        core_rst_n;
  logic        command_valid;
  logic        command_start;
  logic        command_stop;
  logic        command_load_centre;
  logic        command_clear;
  logic [9:0]  command_centre;
  logic [15:0] command_tiles;
  logic        window_request;
  logic [10:0] window_addr;
  logic        window_done;
  logic [31:0] window_data;

  capture_rtl u_rtl (
    .scan_mode   (1'b0),
    .scan_enable (1'b0),
    .*
  );

  // Errors of this copy
  int    errors;
  string messages[$];

  function automatic void fail(input string message);
    errors++;
    messages.push_back(message);
  endfunction

  // Reset context, written by the testbench as it drives the resets. The graces give how
  // many edges late a reset may reach the receiving side's handshake. An answer that has
  // arrived may still be acknowledged up to answer_grace clk_cfg edges after the critical
  // edge, and a request that the core side has taken may still act up to serve_grace
  // clk_core edges after the edge that follows the critical one.
  int      answer_grace;
  int      serve_grace;
  int      mode;
  int      critical;
  int      fall_cycle;
  int      release_cycle;
  realtime fall_time;
  logic    reset_over;

  // Core stand-in: command and window request logs, and a window server
  int          command_cycles[$];
  logic [3:0]  command_bits[$];
  int          window_cycles[$];
  logic [10:0] window_addrs[$];
  logic        window_request_before;
  logic        window_pending;
  logic        window_served;
  int          window_countdown;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_done <= 1'b0;
      window_data <= 32'd0;
      window_request_before <= 1'b0;
      window_pending <= 1'b0;
      window_served <= 1'b0;
      window_countdown <= 0;
    end else begin
      // Log what the core side does
      if (command_valid) begin
        command_cycles.push_back(core_cycle);
        command_bits.push_back({command_clear, command_load_centre, command_stop, command_start});
      end
      if (window_request && !window_request_before) begin
        window_cycles.push_back(core_cycle);
        window_addrs.push_back(window_addr);
      end
      window_request_before <= window_request;

      // Serve each window request once, a fixed delay after it rises
      window_done <= 1'b0;
      if (!window_request) begin
        window_pending <= 1'b0;
        window_served <= 1'b0;
      end else if (!window_served && !window_pending) begin
        window_pending <= 1'b1;
        window_countdown <= WindowDelay;
      end else if (window_pending) begin
        if (window_countdown == 0) begin
          window_done <= 1'b1;
          window_data <= window_word(core_cycle, window_addr);
          window_pending <= 1'b0;
          window_served <= 1'b1;
        end else begin
          window_countdown <= window_countdown - 1;
        end
      end
    end
  end

  // Port protocol, checked 1 ns after each clk_cfg edge
  logic    monitor_on;
  logic    access_open;
  logic    access_read;
  logic    rdata_changed;
  realtime rdata_change_time;
  int      ack_rises;

  // Note each change of cfg_rdata. A register reset clears it at any time, which is allowed
  // and also ends an acknowledge that rose on the edge before.
  always @(cfg_rdata) begin
    if (monitor_on && cfg_rdata == 32'd0 && (!rst_cfg_n || !cfg_rst_n)) begin
      rdata_changed = 1'b0;
    end else if (monitor_on) begin
      rdata_changed = 1'b1;
      rdata_change_time = $realtime;
    end
  end

  always @(posedge clk_cfg) begin : protocol
    logic    req_before;
    logic    ack_before;
    realtime edge_time;
    req_before = cfg_req;
    ack_before = cfg_ack;
    edge_time = $realtime;
    #1;
    if (monitor_on) begin
      if (!cfg_rst_n || !rst_cfg_n) begin
        if (cfg_ack) begin
          fail($sformatf("cfg_ack is high at edge %0d, in a register reset", cfg_edge));
        end
      end else begin
        if (!ack_before && cfg_ack && !req_before) begin
          fail($sformatf("cfg_ack rose at edge %0d without a request", cfg_edge));
        end
        if (ack_before && !cfg_ack && req_before) begin
          fail($sformatf("cfg_ack fell at edge %0d while cfg_req was high", cfg_edge));
        end
        if (ack_before && cfg_ack && !req_before) begin
          fail($sformatf("cfg_ack stayed high at edge %0d after cfg_req was sampled low", cfg_edge));
        end
      end
      if (!ack_before && cfg_ack) begin
        ack_rises++;
      end
      if (rdata_changed) begin
        if (!(rdata_change_time >= edge_time && !ack_before && cfg_ack && access_open && access_read)) begin
          fail($sformatf("cfg_rdata changed to %08h at edge %0d without the acknowledge of a read", cfg_rdata, cfg_edge));
        end
        rdata_changed = 1'b0;
      end
    end
  end

  // Access records: the first RESULT_LO read, the previous read, the access under test,
  // the access after a register reset, the last STATUS read, and a STATUS read made first
  // when the toggles are to flip from 1 to 0 in the access under test
  localparam int SlotFirst = 0;
  localparam int SlotPrevious = 1;
  localparam int SlotTest = 2;
  localparam int SlotAgain = 3;
  localparam int SlotLast = 4;
  localparam int SlotExtra = 5;
  localparam int Slots = 6;

  logic        record_write[Slots];
  logic [11:0] record_addr[Slots];
  int          record_outcome[Slots];
  int          record_first_edge[Slots];
  int          record_ack_edge[Slots];
  int          record_raise_cycle[Slots];
  int          record_ack_cycle[Slots];
  realtime     record_ack_time[Slots];
  logic [31:0] record_rdata[Slots];
  logic        extra_read;

  // Clear the bench state between runs
  task automatic clear();
    errors = 0;
    messages.delete();
    command_cycles.delete();
    command_bits.delete();
    window_cycles.delete();
    window_addrs.delete();
    monitor_on = 1'b0;
    access_open = 1'b0;
    access_read = 1'b0;
    rdata_changed = 1'b0;
    ack_rises = 0;
    mode = ModeNone;
    critical = 0;
    fall_cycle = 0;
    release_cycle = 0;
    fall_time = 0.0;
    reset_over = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'd0;
    cfg_wdata = 32'd0;
    for (int slot = 0; slot < Slots; slot++) begin
      record_outcome[slot] = OutcomeHung;
      record_write[slot] = 1'b0;
      record_addr[slot] = 12'd0;
      record_first_edge[slot] = 0;
      record_ack_edge[slot] = 0;
      record_raise_cycle[slot] = 0;
      record_ack_cycle[slot] = 0;
      record_ack_time[slot] = 0.0;
      record_rdata[slot] = 32'd0;
    end
  endtask

  // One four-phase access. A register reset ends it without an acknowledge, and the
  // requester then lets go of cfg_req.
  task automatic do_access(input int slot, input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    @(posedge clk_cfg);
    while (cfg_ack) begin
      @(posedge clk_cfg);
    end
    #(DriveDelay);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    access_open = 1'b1;
    access_read = !write;
    record_write[slot] = write;
    record_addr[slot] = addr;
    record_raise_cycle[slot] = core_cycle;
    record_first_edge[slot] = cfg_edge + 1;
    record_outcome[slot] = OutcomeHung;
    forever begin
      @(posedge clk_cfg);
      #1;
      if (cfg_ack) begin
        record_outcome[slot] = OutcomeAcked;
        record_ack_edge[slot] = cfg_edge;
        record_ack_time[slot] = $realtime - 1.0;
        record_ack_cycle[slot] = core_cycle;
        record_rdata[slot] = cfg_rdata;
        break;
      end
      if (!rst_cfg_n) begin
        record_outcome[slot] = OutcomeAbandoned;
        break;
      end
      if (cfg_edge - record_first_edge[slot] > AckTimeout) begin
        fail($sformatf("%s: no acknowledge within %0d cycles", access_name(write, addr), AckTimeout));
        break;
      end
    end
    #(DriveDelay - 1.0);
    cfg_req = 1'b0;
    access_open = 1'b0;
  endtask

  // The accesses of one run
  task automatic run_program(input logic test_write, input logic [11:0] test_addr, input logic [31:0] test_wdata,
                             input logic [11:0] previous_addr, input logic [11:0] again_addr,
                             input logic [31:0] again_wdata);
    wait (rst_cfg_n && rst_core_n);
    repeat (4) @(posedge clk_cfg);
    monitor_on = 1'b1;
    if (extra_read) begin
      do_access(SlotExtra, 1'b0, AddrStatus, 32'd0);
    end
    do_access(SlotFirst, 1'b0, AddrResultLo, 32'd0);
    do_access(SlotPrevious, 1'b0, previous_addr, 32'd0);
    do_access(SlotTest, test_write, test_addr, test_wdata);

    // Wait for the reset to end, and after a register reset make the access once more
    if (mode != ModeNone) begin
      wait (reset_over);
    end
    if (mode == ModeCfg) begin
      wait (cfg_rst_n);
      repeat (3) @(posedge clk_cfg);
      do_access(SlotAgain, test_write, again_addr, again_wdata);
    end else if (mode == ModeCore) begin
      repeat (8) @(posedge clk_cfg);
    end
    do_access(SlotLast, 1'b0, AddrStatus, 32'd0);
    repeat (3) @(posedge clk_cfg);
    monitor_on = 1'b0;

    check_run(test_write, test_addr, test_wdata[3:0], again_addr, again_wdata[3:0]);
  endtask

  // Check a plain access. A window read also waits for the window server's answer.
  function automatic void check_round_trip(input int slot);
    string name;
    int    cycles;
    int    longest;
    name = access_name(record_write[slot], record_addr[slot]);
    cycles = record_ack_edge[slot] - record_first_edge[slot];
    longest = (!record_write[slot] && record_addr[slot][11]) ? RoundTrip + WindowWait : RoundTrip;
    if (record_outcome[slot] != OutcomeAcked) begin
      fail($sformatf("%s was not acknowledged", name));
    end else if (cycles < RoundTrip || cycles > longest) begin
      fail($sformatf("%s took %0d cycles, not %0d to %0d", name, cycles, RoundTrip, longest));
    end
  endfunction

  // Give the edge that loaded the word a read returned, after checking that it is a whole
  // answer of this read, or -1
  function automatic int answer_cycle(input int slot);
    string name;
    int    cycle;
    name = access_name(1'b0, record_addr[slot]);
    cycle = word_cycle(record_addr[slot], record_rdata[slot]);
    if (cycle < 0) begin
      fail($sformatf("%s acknowledged at edge %0d gave %08h, which no source of %03h held",
                     name, record_ack_edge[slot], record_rdata[slot], record_addr[slot]));
      return -1;
    end
    if (cycle < record_raise_cycle[slot]) begin
      fail($sformatf("%s acknowledged at edge %0d gave %08h, loaded on clk_core edge %0d, before the read began on %0d",
                     name, record_ack_edge[slot], record_rdata[slot], cycle, record_raise_cycle[slot]));
      return -1;
    end
    return cycle;
  endfunction

  // Check the access under test against the core reset. An answer from before the reset may
  // be acknowledged on the critical edge, or within the grace after it. Any later
  // acknowledge must carry the answer of the access repeated after the reset.
  function automatic void check_core_reset_answer(input int slot, input logic [31:0] held, input logic [3:0] bits);
    string name;
    int    cycle;
    int    pre_reset;
    int    post_reset;
    int    between;
    int    late;
    bit    window;
    name = access_name(record_write[slot], record_addr[slot]);
    window = record_ack_edge[slot] <= critical + answer_grace;
    if (record_outcome[slot] != OutcomeAcked) begin
      fail($sformatf("%s was not acknowledged", name));
      return;
    end
    if (record_ack_edge[slot] < critical) begin
      check_round_trip(slot);
    end

    // Reads
    if (!record_write[slot] && record_addr[slot] == AddrResultHi) begin
      if (record_rdata[slot] == held) begin
        if (!window) begin
          fail($sformatf("%s acknowledged at edge %0d gave the half held before the core reset at edge %0d",
                         name, record_ack_edge[slot], critical));
        end
      end else if (record_rdata[slot] != 32'd0 || record_ack_edge[slot] < critical) begin
        fail($sformatf("%s acknowledged at edge %0d gave %08h, neither the held half %08h nor 0 after the core reset",
                       name, record_ack_edge[slot], record_rdata[slot], held));
      end
    end else if (!record_write[slot]) begin
      cycle = answer_cycle(slot);
      if (cycle >= 0 && cycle < fall_cycle && !window) begin
        fail($sformatf("%s acknowledged at edge %0d gave %08h, an answer from before the core reset at edge %0d",
                       name, record_ack_edge[slot], record_rdata[slot], critical));
      end else if (cycle >= fall_cycle && cycle < release_cycle) begin
        fail($sformatf("%s gave %08h, loaded on clk_core edge %0d while the core was in reset",
                       name, record_rdata[slot], cycle));
      end
    end

    // Commands: at most one before the reset and one after it, and the acknowledge goes with one of them
    if (record_write[slot]) begin
      pre_reset = 0;
      post_reset = 0;
      between = 0;
      late = 0;
      foreach (command_cycles[i]) begin
        if (command_bits[i] != bits) begin
          continue;
        end
        if (command_cycles[i] <= fall_cycle) begin
          pre_reset++;
        end else if (command_cycles[i] <= release_cycle) begin
          between++;
        end else begin
          post_reset++;
        end
        if (command_cycles[i] > record_ack_cycle[slot]) begin
          late++;
        end
      end
      if (between != 0) begin
        fail($sformatf("%s applied while the core was in reset", name));
      end
      if (pre_reset > 1 || post_reset > 1) begin
        fail($sformatf("%s applied twice in one core epoch (%0d before the reset, %0d after it)", name, pre_reset, post_reset));
      end
      if (late != 0) begin
        fail($sformatf("%s applied after its acknowledge at edge %0d", name, record_ack_edge[slot]));
      end
      if (record_ack_edge[slot] < critical && (pre_reset != 1 || post_reset != 0)) begin
        fail($sformatf("%s acknowledged at edge %0d before the reset with %0d commands", name, record_ack_edge[slot], pre_reset + post_reset));
      end else if (record_ack_edge[slot] >= critical && window && (pre_reset != 1 || post_reset != 0)) begin
        fail($sformatf("%s acknowledged at edge %0d, at the core reset, without a command from before it (%0d before, %0d after)",
                       name, record_ack_edge[slot], pre_reset, post_reset));
      end else if (!window && post_reset != 1) begin
        fail($sformatf("%s acknowledged at edge %0d without a command since the core reset", name, record_ack_edge[slot]));
      end
    end
  endfunction

  // Count the commands of one access and the commands of no access
  function automatic void check_commands(input logic test_write, input logic [3:0] test_bits, input logic [3:0] again_bits);
    int test_count;
    int again_count;
    test_count = 0;
    again_count = 0;
    foreach (command_cycles[i]) begin
      if (test_write && command_bits[i] == test_bits) begin
        test_count++;
        if (mode == ModeCfg && record_outcome[SlotTest] != OutcomeAcked && command_cycles[i] > critical + 1 + serve_grace) begin
          fail($sformatf("CTRL write abandoned by the register reset before clk_core edge %0d applied on edge %0d",
                         critical, command_cycles[i]));
        end
      end else if (test_write && mode == ModeCfg && command_bits[i] == again_bits) begin
        again_count++;
        if (command_cycles[i] <= record_raise_cycle[SlotAgain] || command_cycles[i] > record_ack_cycle[SlotAgain]) begin
          fail($sformatf("CTRL write after the register reset applied on clk_core edge %0d, outside the access", command_cycles[i]));
        end
      end else begin
        fail($sformatf("command %h applied on clk_core edge %0d, which no access sent", command_bits[i], command_cycles[i]));
      end
    end
    if (!test_write) begin
      return;
    end
    if (mode == ModeNone && test_count != 1) begin
      fail($sformatf("CTRL write applied %0d times", test_count));
    end
    if (mode == ModeCfg) begin
      if (record_outcome[SlotTest] == OutcomeAcked && test_count != 1) begin
        fail($sformatf("CTRL write acknowledged before the register reset applied %0d times", test_count));
      end
      if (test_count > 1) begin
        fail($sformatf("CTRL write abandoned by the register reset applied %0d times", test_count));
      end
      if (again_count != 1) begin
        fail($sformatf("CTRL write after the register reset applied %0d times", again_count));
      end
    end
  endfunction

  // Check the window requests the core side raised
  function automatic void check_window_requests(input logic [11:0] test_addr, input logic [11:0] again_addr);
    int test_before;
    int test_after;
    int again_count;
    test_before = 0;
    test_after = 0;
    again_count = 0;
    foreach (window_cycles[i]) begin
      if (test_addr[11] && window_addrs[i] == test_addr[10:0]) begin
        if (mode == ModeCore && window_cycles[i] > fall_cycle) begin
          test_after++;
          if (window_cycles[i] <= release_cycle) begin
            fail($sformatf("window request raised on clk_core edge %0d, in the core reset", window_cycles[i]));
          end
        end else begin
          test_before++;
        end
        if (mode == ModeCfg && record_outcome[SlotTest] != OutcomeAcked && window_cycles[i] > critical + 1 + serve_grace) begin
          fail($sformatf("window read abandoned by the register reset before clk_core edge %0d raised on edge %0d",
                         critical, window_cycles[i]));
        end
      end else if (mode == ModeCfg && again_addr[11] && window_addrs[i] == again_addr[10:0]) begin
        again_count++;
        if (window_cycles[i] <= record_raise_cycle[SlotAgain]) begin
          fail($sformatf("window request for %03h raised on clk_core edge %0d, before it was sent", again_addr, window_cycles[i]));
        end
      end else begin
        fail($sformatf("window request for %03h raised on clk_core edge %0d, which no access sent", window_addrs[i], window_cycles[i]));
      end
    end
    if (!test_addr[11]) begin
      return;
    end
    if (test_before > 1 || test_after > 1) begin
      fail($sformatf("window read raised %0d requests before the reset and %0d after", test_before, test_after));
    end
    if (mode == ModeNone && test_before != 1) begin
      fail($sformatf("window read raised %0d requests", test_before));
    end
    if (mode == ModeCfg && again_count != 1) begin
      fail($sformatf("window read after the register reset raised %0d requests", again_count));
    end
  endfunction

  // Check the whole run
  function automatic void check_run(input logic test_write, input logic [11:0] test_addr, input logic [3:0] test_bits,
                                    input logic [11:0] again_addr, input logic [3:0] again_bits);
    logic [31:0] held;
    int          acked;

    // The accesses before the reset
    if (extra_read) begin
      check_round_trip(SlotExtra);
      void'(answer_cycle(SlotExtra));
    end
    check_round_trip(SlotFirst);
    void'(answer_cycle(SlotFirst));
    check_round_trip(SlotPrevious);
    void'(answer_cycle(SlotPrevious));
    held = {8'h50, record_rdata[SlotFirst][23:0]};

    // The access under test
    case (mode)
      ModeCore: check_core_reset_answer(SlotTest, held, test_bits);
      ModeCfg: begin
        if (record_outcome[SlotTest] == OutcomeAcked) begin
          if (record_ack_time[SlotTest] > fall_time) begin
            fail($sformatf("%s acknowledged at edge %0d, after the register reset", access_name(test_write, test_addr),
                           record_ack_edge[SlotTest]));
          end
          check_round_trip(SlotTest);
        end else if (record_outcome[SlotTest] != OutcomeAbandoned) begin
          fail($sformatf("%s neither acknowledged nor ended by the register reset", access_name(test_write, test_addr)));
        end
      end
      default: check_round_trip(SlotTest);
    endcase
    if (mode != ModeCore && !test_write && record_outcome[SlotTest] == OutcomeAcked) begin
      if (test_addr == AddrResultHi) begin
        if (record_rdata[SlotTest] != held) begin
          fail($sformatf("RESULT_HI read gave %08h, not the held half %08h", record_rdata[SlotTest], held));
        end
      end else begin
        void'(answer_cycle(SlotTest));
      end
    end

    // The access made again after a register reset
    if (mode == ModeCfg) begin
      check_round_trip(SlotAgain);
      if (!test_write && record_outcome[SlotAgain] == OutcomeAcked) begin
        if (again_addr == AddrResultHi) begin
          if (record_rdata[SlotAgain] != held) begin
            fail($sformatf("RESULT_HI read after the register reset gave %08h, not the held half %08h",
                           record_rdata[SlotAgain], held));
          end
        end else begin
          void'(answer_cycle(SlotAgain));
        end
      end
    end

    // The last read, once the reset is over
    check_round_trip(SlotLast);
    void'(answer_cycle(SlotLast));

    // What the core side did, and one acknowledge for each access
    check_commands(test_write, test_bits, again_bits);
    check_window_requests(test_addr, again_addr);
    acked = 0;
    for (int slot = 0; slot < Slots; slot++) begin
      if (record_outcome[slot] == OutcomeAcked) begin
        acked++;
      end
    end
    if (acked != ack_rises) begin
      fail($sformatf("%0d acknowledges for %0d acknowledged accesses", ack_rises, acked));
    end
  endfunction

endmodule
