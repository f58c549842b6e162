// Reset capture unit testbench

`timescale 1ns / 1ps

module capture_tb;

  import capture_pkg::*;

  localparam longint CfgHalf = 10000;
  localparam longint Skew = 2;
  localparam longint Settle = 5;
  localparam longint Clearance = 10;
  localparam longint PowerUp = 104300;
  localparam longint ResetWidth = 61700;
  localparam int     Enumerated = 8;
  localparam int     Samples = 256;
  localparam int     ModeNone = 0;
  localparam int     ModeCore = 1;
  localparam int     ModeCfg = 2;
  localparam int     Kinds = 8;
  localparam int     PrintedErrors = 12;

  // Clocks, restarted with a fixed phase for every run. Times are in picoseconds.
  longint core_period;
  longint core_half;
  longint core_phase;
  longint run_start;
  logic   clk_cfg = 1'b0;
  logic   clk_core = 1'b0;
  int     cfg_edge;
  int     core_cycle;
  int     clock_run;
  int     run_number;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now_ps()) begin
      #(real'(time_ps - now_ps()) / 1000.0);
    end
  endtask

  task automatic start_clocks(input int run);
    fork
      begin
        forever begin
          #(real'(CfgHalf) / 1000.0);
          if (clock_run != run) begin
            break;
          end
          if (!clk_cfg) begin
            cfg_edge++;
          end
          clk_cfg = !clk_cfg;
        end
      end
      begin
        #(real'(core_phase) / 1000.0);
        forever begin
          if (clock_run != run) begin
            break;
          end
          if (!clk_core) begin
            core_cycle++;
          end
          clk_core = !clk_core;
          #(real'(core_half) / 1000.0);
        end
      end
    join_none
  endtask

  function automatic longint cfg_edge_time(input int edge_number);
    return run_start + CfgHalf * (2 * edge_number - 1);
  endfunction

  function automatic longint core_edge_time(input int cycle);
    return run_start + core_phase + core_period * (cycle - 1);
  endfunction

  longint requester_offsets[2] = '{1000, 3000};

  // Give the distance from a reset edge to the nearest toggle of the clocks it may meet, and
  // to the requester's sampling and drive instants, which must not fall between two copies'
  // resets. A reset aimed at a clock's edge is not measured against that clock.
  function automatic longint clearance(input longint time_ps, input bit cfg_clock, input bit core_clock,
                                       input bit requester);
    longint offset;
    longint best;
    longint rest;
    offset = time_ps - run_start;
    best = CfgHalf;
    if (cfg_clock) begin
      rest = offset % CfgHalf;
      best = rest < CfgHalf - rest ? rest : CfgHalf - rest;
    end
    foreach (requester_offsets[i]) begin
      if (!requester) begin
        break;
      end
      rest = (offset - CfgHalf - requester_offsets[i]) % (2 * CfgHalf);
      if (rest < 0) begin
        rest += 2 * CfgHalf;
      end
      rest = rest < 2 * CfgHalf - rest ? rest : 2 * CfgHalf - rest;
      best = rest < best ? rest : best;
    end
    if (core_clock) begin
      if (offset < core_phase) begin
        rest = core_phase - offset;
      end else begin
        rest = (offset - core_phase) % core_half;
        rest = rest < core_half - rest ? rest : core_half - rest;
      end
      best = rest < best ? rest : best;
    end
    return best;
  endfunction

  // Register sources of the core, shared by the copies
  logic [31:0] status_word;
  logic [63:0] last_result;
  logic [31:0] exponents_word;
  logic [15:0] saturation_count;
  logic [15:0] frame_count;

  task automatic load_sources(input int cycle);
    status_word = wide_word(4'h1, cycle);
    last_result = {wide_word(4'h5, cycle), wide_word(4'h4, cycle)};
    exponents_word = wide_word(4'h6, cycle);
    saturation_count = 16'(narrow_word(4'h7, cycle));
    frame_count = 16'(narrow_word(4'h8, cycle));
  endtask

  always @(posedge clk_core) begin
    status_word <= wide_word(4'h1, core_cycle);
    last_result <= {wide_word(4'h5, core_cycle), wide_word(4'h4, core_cycle)};
    exponents_word <= wide_word(4'h6, core_cycle);
    saturation_count <= 16'(narrow_word(4'h7, core_cycle));
    frame_count <= 16'(narrow_word(4'h8, core_cycle));
  end

  // Three copies. A sees the reset fall just before the critical edge and B just after it.
  // C follows A up to that edge and then takes each differing capture point from A or B.
  logic [2:0] rst_cfg_n_copy;
  logic [2:0] rst_core_n_copy;

  capture_copy copy_a (
    .clk_cfg          (clk_cfg),
    .clk_core         (clk_core),
    .rst_cfg_n        (rst_cfg_n_copy[0]),
    .rst_core_n       (rst_core_n_copy[0]),
    .cfg_edge         (cfg_edge),
    .core_cycle       (core_cycle),
    .status_word      (status_word),
    .last_result      (last_result),
    .exponents_word   (exponents_word),
    .saturation_count (saturation_count),
    .frame_count      (frame_count)
  );

  capture_copy copy_b (
    .clk_cfg          (clk_cfg),
    .clk_core         (clk_core),
    .rst_cfg_n        (rst_cfg_n_copy[1]),
    .rst_core_n       (rst_core_n_copy[1]),
    .cfg_edge         (cfg_edge),
    .core_cycle       (core_cycle),
    .status_word      (status_word),
    .last_result      (last_result),
    .exponents_word   (exponents_word),
    .saturation_count (saturation_count),
    .frame_count      (frame_count)
  );

  capture_copy copy_c (
    .clk_cfg          (clk_cfg),
    .clk_core         (clk_core),
    .rst_cfg_n        (rst_cfg_n_copy[2]),
    .rst_core_n       (rst_core_n_copy[2]),
    .cfg_edge         (cfg_edge),
    .core_cycle       (core_cycle),
    .status_word      (status_word),
    .last_result      (last_result),
    .exponents_word   (exponents_word),
    .saturation_count (saturation_count),
    .frame_count      (frame_count)
  );

  `include "state_access.svh"

  // An extra read first makes the toggles flip from 1 to 0 in the access under test, so
  // that a reset clears them to the value they take anyway
  logic extra_read;

  // Timing rules. A crossing that feeds the received reset straight to its capture points
  // takes a reset on the first edge after it falls, or on the second when it falls in that
  // edge's setup window. The repaired crossing registers the received reset once more, and
  // each side then takes it one edge later.
  int answer_grace;
  int serve_grace;

  // Errors of the testbench itself and of copy C. Each message is also counted under its
  // check, the message with every word that holds a digit replaced by #.
  int    errors;
  int    printed;
  int    printed_limit;
  int    failed_runs;
  string context_text;
  string check_names[$];
  int    check_counts[$];
  string sweep_checks[$];

  function automatic string check_of(input string message);
    string result;
    string word;
    bit    digit;
    result = "";
    word = "";
    digit = 1'b0;
    for (int i = 0; i <= message.len(); i++) begin
      if (i == message.len() || message[i] == " ") begin
        if (result.len() != 0) begin
          result = {result, " "};
        end
        if (digit) begin
          result = {result, "#"};
        end else begin
          result = {result, word};
        end
        word = "";
        digit = 1'b0;
      end else begin
        word = $sformatf("%s%c", word, message[i]);
        digit = digit || (message[i] >= "0" && message[i] <= "9");
      end
    end
    return result;
  endfunction

  // Count an error, and print it if its check is new to this sweep
  function automatic bit report(input string message);
    string check;
    bit    known;
    errors++;
    check = check_of(message);
    known = 1'b0;
    foreach (check_names[i]) begin
      if (check_names[i] == check) begin
        check_counts[i]++;
        known = 1'b1;
      end
    end
    if (!known) begin
      check_names.push_back(check);
      check_counts.push_back(1);
    end
    foreach (sweep_checks[i]) begin
      if (sweep_checks[i] == check) begin
        return 1'b0;
      end
    end
    sweep_checks.push_back(check);
    if (printed >= printed_limit) begin
      return 1'b0;
    end
    printed++;
    $display("ERROR %s: %s", context_text, message);
    return 1'b1;
  endfunction

  // Accesses under test, each with the previous read and the access made after a register reset
  logic        kind_write[Kinds];
  logic [11:0] kind_addr[Kinds];
  logic [31:0] kind_wdata[Kinds];
  logic [11:0] kind_previous[Kinds];
  logic [11:0] kind_again_addr[Kinds];
  logic [31:0] kind_again_wdata[Kinds];

  task automatic set_kind(input int kind, input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [11:0] previous, input logic [11:0] again_addr, input logic [31:0] again_wdata);
    kind_write[kind] = write;
    kind_addr[kind] = addr;
    kind_wdata[kind] = wdata;
    kind_previous[kind] = previous;
    kind_again_addr[kind] = again_addr;
    kind_again_wdata[kind] = again_wdata;
  endtask

  // Capture units of one branch: a bit of a flop, or a gate latch with the flops behind it
  int    unit_element[$];
  int    unit_bit[$];
  string unit_label[$];
  string branch_key;
  string branch_signature;

  function automatic string element_label(input int element, input int position);
    if (position < 0) begin
      return $sformatf("%s (gate)", state_name(element));
    end
    if (state_width(element) == 1) begin
      return state_name(element);
    end
    return $sformatf("%s[%0d]", state_name(element), position);
  endfunction

  // Compare A and B just after the critical edge, then set C's units from B where the mask says so
  task automatic branch(input int receiving, input logic [63:0] mask);
    logic [63:0] value_a;
    logic [63:0] value_b;
    logic [63:0] value_c;
    logic [63:0] member_a;
    logic [63:0] member_b;
    bit          differs;
    unit_element.delete();
    unit_bit.delete();
    unit_label.delete();
    branch_key = "";
    branch_signature = "";

    // Find the units
    for (int element = 0; element < StateCount; element++) begin
      state_get(0, element, value_a);
      state_get(1, element, value_b);
      state_get(2, element, value_c);
      if (value_c !== value_a) begin
        void'(report($sformatf("bench: copy C left copy A at %s before the branch", state_name(element))));
      end
      if (state_group(element) != element) begin
        continue;
      end
      if (state_is_latch(element) != 0) begin
        differs = value_a !== value_b;
        for (int member = 0; member < StateCount; member++) begin
          if (member != element && state_group(member) == element) begin
            state_get(0, member, member_a);
            state_get(1, member, member_b);
            differs = differs || member_a !== member_b;
          end
        end
        if (differs) begin
          unit_element.push_back(element);
          unit_bit.push_back(-1);
        end
      end else begin
        for (int position = 0; position < state_width(element); position++) begin
          if (value_a[position] !== value_b[position]) begin
            unit_element.push_back(element);
            unit_bit.push_back(position);
          end
        end
      end
    end

    // Only the receiving domain may differ
    foreach (unit_element[unit]) begin
      unit_label.push_back(element_label(unit_element[unit], unit_bit[unit]));
      state_get(0, unit_element[unit], value_a);
      state_get(1, unit_element[unit], value_b);
      branch_key = {branch_key, $sformatf(" %s:%h:%h", unit_label[unit], value_a, value_b)};
      if (state_domain(unit_element[unit]) != receiving) begin
        void'(report($sformatf("bench: copies A and B differ at %s, outside the receiving domain", unit_label[unit])));
      end
    end
    if (unit_element.size() > 63) begin
      void'(report($sformatf("bench: %0d capture units, more than the mask holds", unit_element.size())));
      return;
    end

    // Set the latches first. A latch opened while its clock is high loads the flops behind
    // it, so they are set again once that edge has settled.
    foreach (unit_element[unit]) begin
      if (mask[unit] && unit_bit[unit] < 0) begin
        state_get(1, unit_element[unit], value_b);
        state_set(2, unit_element[unit], value_b);
      end
    end
    #0.001;
    foreach (unit_element[unit]) begin
      if (!mask[unit]) begin
        continue;
      end
      if (unit_bit[unit] < 0) begin
        for (int member = 0; member < StateCount; member++) begin
          if (member != unit_element[unit] && state_group(member) == unit_element[unit]) begin
            state_get(1, member, member_b);
            state_set(2, member, member_b);
          end
        end
      end else begin
        state_get(1, unit_element[unit], value_b);
        state_get(2, unit_element[unit], value_c);
        value_c[unit_bit[unit]] = value_b[unit_bit[unit]];
        state_set(2, unit_element[unit], value_c);
      end
    end

    // Name the state C now holds
    foreach (unit_element[unit]) begin
      state_get(2, unit_element[unit], value_c);
      branch_signature = {branch_signature, $sformatf(" %s=%0d", unit_label[unit],
                                                      unit_bit[unit] < 0 ? int'(value_c[0]) : int'(value_c[unit_bit[unit]]))};
    end
  endtask

  // Set the reset context of every copy
  task automatic set_fall(input int mode, input int critical);
    copy_a.answer_grace = answer_grace;
    copy_b.answer_grace = answer_grace;
    copy_c.answer_grace = answer_grace;
    copy_a.serve_grace = serve_grace;
    copy_b.serve_grace = serve_grace;
    copy_c.serve_grace = serve_grace;
    copy_a.mode = mode;
    copy_b.mode = mode;
    copy_c.mode = mode;
    copy_a.critical = critical;
    copy_b.critical = critical;
    copy_c.critical = critical;
  endtask

  task automatic set_fall_cycle(input int cycle, input realtime fall_time);
    copy_a.fall_cycle = cycle;
    copy_b.fall_cycle = cycle;
    copy_c.fall_cycle = cycle;
    copy_a.fall_time = fall_time;
    copy_b.fall_time = fall_time;
    copy_c.fall_time = fall_time;
  endtask

  task automatic set_release(input int cycle);
    copy_a.release_cycle = cycle;
    copy_b.release_cycle = cycle;
    copy_c.release_cycle = cycle;
    copy_a.reset_over = 1'b1;
    copy_b.reset_over = 1'b1;
    copy_c.reset_over = 1'b1;
  endtask

  // Release a reset at least ResetWidth after it fell, and clear of both clocks' edges
  function automatic longint release_time(input longint critical_time);
    longint result;
    result = critical_time + ResetWidth;
    while (clearance(result, 1'b1, 1'b1, 1'b0) <= Clearance) begin
      result += 500;
    end
    return result;
  endfunction

  // Drive the resets of one run
  task automatic drive_resets(input int mode, input int critical, input logic [63:0] mask);
    longint critical_time;
    wait_until(run_start + PowerUp);
    rst_cfg_n_copy = 3'b111;
    rst_core_n_copy = 3'b111;
    if (mode == ModeNone) begin
      return;
    end
    critical_time = mode == ModeCore ? cfg_edge_time(critical) : core_edge_time(critical);
    wait_until(critical_time - Skew);
    // Drop the reset of A and C just before the critical edge, and of B just after it
    if (mode == ModeCore) begin
      rst_core_n_copy = 3'b010;
    end else begin
      rst_cfg_n_copy = 3'b010;
    end
    set_fall_cycle(core_cycle, $realtime);
    wait_until(critical_time + Skew);
    if (mode == ModeCore) begin
      rst_core_n_copy = 3'b000;
    end else begin
      rst_cfg_n_copy = 3'b000;
    end
    wait_until(critical_time + Settle);
    branch(mode == ModeCore ? 0 : 1, mask);
    wait_until(release_time(critical_time));
    rst_cfg_n_copy = 3'b111;
    rst_core_n_copy = 3'b111;
    set_release(core_cycle);
  endtask

  // One run from power-up
  task automatic run_once(input int mode, input int kind, input int critical, input logic [63:0] mask);
    logic [63:0] zero;
    bit          shown;
    zero = '0;
    branch_signature = "";

    // Stop the clocks and bring every copy to one known state
    clock_run = -1;
    #50;
    clk_cfg = 1'b0;
    clk_core = 1'b0;
    rst_cfg_n_copy = 3'b000;
    rst_core_n_copy = 3'b000;
    #1;
    for (int copy = 0; copy < 3; copy++) begin
      for (int element = 0; element < StateCount; element++) begin
        state_set(copy, element, zero);
      end
    end
    copy_a.clear();
    copy_b.clear();
    copy_c.clear();
    copy_a.extra_read = extra_read;
    copy_b.extra_read = extra_read;
    copy_c.extra_read = extra_read;
    set_fall(mode, critical);
    core_cycle = 0;
    cfg_edge = 0;
    load_sources(0);
    #1;

    // Run the accesses with the resets
    run_number++;
    run_start = now_ps();
    clock_run = run_number;
    start_clocks(run_number);
    fork
      copy_a.run_program(kind_write[kind], kind_addr[kind], kind_wdata[kind], kind_previous[kind],
                         kind_again_addr[kind], kind_again_wdata[kind]);
      copy_b.run_program(kind_write[kind], kind_addr[kind], kind_wdata[kind], kind_previous[kind],
                         kind_again_addr[kind], kind_again_wdata[kind]);
      copy_c.run_program(kind_write[kind], kind_addr[kind], kind_wdata[kind], kind_previous[kind],
                         kind_again_addr[kind], kind_again_wdata[kind]);
      drive_resets(mode, critical, mask);
    join

    // Report copy C, with the state it took at the branch
    if (copy_c.errors != 0) begin
      failed_runs++;
    end
    shown = 1'b0;
    for (int i = 0; i < copy_c.messages.size(); i++) begin
      shown = report(copy_c.messages[i]) || shown;
    end
    if (shown && mode != ModeNone) begin
      $display("ERROR %s: copy C took%s", context_text, branch_signature);
    end
  endtask

  // Check that C, with every unit on one side, ran exactly as that side's copy
  `define CAPTURE_OUTCOME(function_name, copy) \
  function automatic string function_name(); \
    string text; \
    text = ""; \
    for (int slot = 0; slot < 6; slot++) begin \
      text = {text, $sformatf(" %0d:%0d:%h", copy.record_outcome[slot], copy.record_ack_edge[slot], copy.record_rdata[slot])}; \
    end \
    for (int i = 0; i < copy.command_cycles.size(); i++) begin \
      text = {text, $sformatf(" command %h@%0d", copy.command_bits[i], copy.command_cycles[i])}; \
    end \
    for (int i = 0; i < copy.window_cycles.size(); i++) begin \
      text = {text, $sformatf(" window %h@%0d", copy.window_addrs[i], copy.window_cycles[i])}; \
    end \
    return text; \
  endfunction

  `CAPTURE_OUTCOME(outcome_of_a, copy_a)
  `CAPTURE_OUTCOME(outcome_of_b, copy_b)
  `CAPTURE_OUTCOME(outcome_of_c, copy_c)

  int side_checks;

  function automatic void check_sides(input logic [63:0] mask, input logic [63:0] full);
    if (mask == 64'd0) begin
      side_checks++;
      if (outcome_of_c() != outcome_of_a()) begin
        void'(report($sformatf("bench: copy C with every unit from A ran%s, copy A ran%s", outcome_of_c(), outcome_of_a())));
      end
    end
    if (mask == full) begin
      side_checks++;
      if (outcome_of_c() != outcome_of_b()) begin
        void'(report($sformatf("bench: copy C with every unit from B ran%s, copy B ran%s", outcome_of_c(), outcome_of_b())));
      end
    end
  endfunction

  // Statistics, with each new mixed state also written to a file
  int mixed_file;
  int runs;
  int configurations;
  int differing_configurations;
  int sampled_configurations;
  int mixed_runs[3];
  int distinct_mixed[3];
  string mixed_seen[$];
  string unit_names[$];
  int    unit_configurations[$];

  // Count the critical edges at which a capture point differed
  function automatic void note_label(input string label);
    foreach (unit_names[i]) begin
      if (unit_names[i] == label) begin
        unit_configurations[i]++;
        return;
      end
    end
    unit_names.push_back(label);
    unit_configurations.push_back(1);
  endfunction

  // Tell whether a mixed state is new
  function automatic bit note_mixed(input string signature);
    foreach (mixed_seen[i]) begin
      if (mixed_seen[i] == signature) begin
        return 1'b0;
      end
    end
    mixed_seen.push_back(signature);
    $fdisplay(mixed_file, "%s", signature);
    return 1'b1;
  endfunction

  logic [63:0] masks_used[$];
  int          sample_seed = 7;

  function automatic bit mask_used(input logic [63:0] mask);
    foreach (masks_used[i]) begin
      if (masks_used[i] == mask) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Sweep one reset kind over the critical edges of one access
  task automatic sweep(input int mode, input int kind);
    int          first_edge;
    int          ack_edge;
    int          first_critical;
    int          last_critical;
    int          units;
    int          combinations;
    string       key;
    string       name;
    string       reset_name;
    string       edge_name;
    logic [63:0] mask;
    logic [63:0] full;
    int          kind_runs;
    int          kind_mixed;
    int          kind_differing;
    int          critical_count;

    name = access_name(kind_write[kind], kind_addr[kind]);
    sweep_checks.delete();
    if (mode == ModeCore) begin
      reset_name = "core reset";
      edge_name = "clk_cfg edge";
    end else begin
      reset_name = "register reset";
      edge_name = "clk_core edge";
    end

    // Time the access without a reset
    context_text = $sformatf("%s without a reset, clk_core phase %0.3f ns, toggles to %0d", name,
                             real'(core_phase) / 1000.0, extra_read ? 0 : 1);
    run_once(ModeNone, kind, 0, '0);
    runs++;
    first_edge = copy_c.record_first_edge[2];
    ack_edge = copy_c.record_ack_edge[2];
    if (copy_c.record_outcome[2] != 0) begin
      void'(report("bench: the access under test was not acknowledged without a reset"));
      return;
    end
    if (mode == ModeCore) begin
      first_critical = first_edge;
      last_critical = ack_edge + 1;
    end else begin
      first_critical = 1;
      while (core_edge_time(first_critical) <= cfg_edge_time(first_edge)) begin
        first_critical++;
      end
      last_critical = first_critical;
      while (core_edge_time(last_critical) <= cfg_edge_time(ack_edge + 1)) begin
        last_critical++;
      end
    end

    kind_runs = 0;
    kind_mixed = 0;
    kind_differing = 0;
    critical_count = 0;
    for (int critical = first_critical; critical <= last_critical; critical++) begin
      longint critical_time;
      critical_time = mode == ModeCore ? cfg_edge_time(critical) : core_edge_time(critical);
      context_text = $sformatf("%s at %s %0d of %s, clk_core phase %0.3f ns, toggles to %0d", reset_name, edge_name,
                               critical, name, real'(core_phase) / 1000.0, extra_read ? 0 : 1);
      if (clearance(critical_time, mode != ModeCore, mode != ModeCfg, 1'b1) <= Clearance) begin
        void'(report($sformatf("bench: the reset edges come within %0d ps of a clock or requester event", Clearance)));
        continue;
      end
      configurations++;
      critical_count++;

      // Find the units with C on A's side throughout
      run_once(mode, kind, critical, '0);
      runs++;
      kind_runs++;
      units = unit_element.size();
      key = branch_key;
      full = units >= 64 ? '1 : (64'd1 << units) - 64'd1;
      check_sides('0, full);
      foreach (unit_label[unit]) begin
        note_label(unit_label[unit]);
      end
      if (units == 0) begin
        continue;
      end
      differing_configurations++;
      kind_differing++;

      // Every choice of side, or a sample of them when there are too many
      masks_used.delete();
      if (units <= Enumerated) begin
        combinations = (1 << units) - 1;
      end else begin
        combinations = Samples - 1;
        sampled_configurations++;
      end
      for (int choice = 1; choice <= combinations; choice++) begin
        if (units <= Enumerated) begin
          mask = 64'(choice);
        end else if (choice == 1) begin
          mask = full;
        end else begin
          do begin
            mask = {$urandom(sample_seed), $urandom(sample_seed)} & full;
          end while (mask == 64'd0 || mask_used(mask));
        end
        masks_used.push_back(mask);
        run_once(mode, kind, critical, mask);
        runs++;
        kind_runs++;
        check_sides(mask, full);
        if (branch_key != key) begin
          void'(report($sformatf("bench: the copies differ from the first run of this edge:%s against%s", branch_key, key)));
        end
        if (mask != full) begin
          mixed_runs[mode]++;
          kind_mixed++;
          if (note_mixed({reset_name, branch_signature})) begin
            distinct_mixed[mode]++;
          end
        end
      end
    end
    $display("reset_capture: %s over %0d edges of %s, clk_core phase %0.3f ns, toggles to %0d: %0d with differing capture points, %0d runs, %0d mixed, %0d errors so far",
             reset_name, critical_count, name, real'(core_phase) / 1000.0, extra_read ? 0 : 1, kind_differing, kind_runs,
             kind_mixed, errors);
  endtask

  // Watchdog
  initial begin
    #(50ms);
    $display("FAIL reset_capture: watchdog");
    $finish;
  end

  // Test sequence, for one reset and one clock phase
  initial begin
    real   period;
    real   phase;
    string reset_arg;
    string mixed_path;
    string slice;
    int    mode;
    int    toggle;
    errors = 0;
    printed = 0;
    run_number = 0;
    clock_run = -1;
    if (!$value$plusargs("printed_errors=%d", printed_limit)) begin
      printed_limit = PrintedErrors;
    end
    if (!$value$plusargs("core_period=%f", period)) begin
      period = 7.518;
    end
    if (!$value$plusargs("reset=%s", reset_arg) || !(reset_arg == "core" || reset_arg == "register")
        || !$value$plusargs("phase=%f", phase) || !$value$plusargs("mixed_file=%s", mixed_path)
        || !$value$plusargs("toggle=%d", toggle) || toggle > 1) begin
      $display("FAIL reset_capture: give +reset=core or +reset=register, +phase=, +toggle=0 or 1 and +mixed_file=");
      $finish;
    end
    extra_read = toggle == 0;
    core_period = longint'(period * 1000.0);
    core_half = core_period / 2;
    core_phase = longint'(phase * 1000.0);
    if (core_half * 2 != core_period) begin
      $display("FAIL reset_capture: clk_core period %0d ps is not an even number of picoseconds", core_period);
      $finish;
    end
    mode = reset_arg == "core" ? ModeCore : ModeCfg;
    slice = $sformatf("%s reset, clk_core period %0.3f ns, phase %0.3f ns, toggles to %0d", reset_arg, period, phase, toggle);
    mixed_file = $fopen(mixed_path, "w");
    if (mixed_file == 0) begin
      $display("FAIL reset_capture: cannot write %s", mixed_path);
      $finish;
    end
    if ($test$plusargs("released_timing")) begin
      answer_grace = 0;
      serve_grace = 0;
      $display("reset_capture: %s, timing rules of releases 1.0 to 1.3, an answer or a request in flight completes on the critical edge at the latest",
               slice);
    end else begin
      answer_grace = 1;
      serve_grace = 1;
      $display("reset_capture: %s, timing rules of the repaired crossing, an answer or a request in flight may complete one edge after the critical edge",
               slice);
    end

    set_kind(0, 1'b0, AddrStatus, 32'd0, AddrResultLo, AddrStatus, 32'd0);
    set_kind(1, 1'b0, AddrResultLo, 32'd0, AddrStatus, AddrResultLo, 32'd0);
    set_kind(2, 1'b0, AddrResultHi, 32'd0, AddrStatus, AddrResultHi, 32'd0);
    set_kind(3, 1'b0, AddrExponents, 32'd0, AddrStatus, AddrExponents, 32'd0);
    set_kind(4, 1'b0, AddrSatCount, 32'd0, AddrStatus, AddrSatCount, 32'd0);
    set_kind(5, 1'b0, AddrFrameCount, 32'd0, AddrStatus, AddrFrameCount, 32'd0);
    set_kind(6, 1'b0, 12'h9A5, 32'd0, AddrStatus, 12'hB3C, 32'd0);
    set_kind(7, 1'b1, AddrCtrl, 32'h0000_0005, AddrStatus, AddrCtrl, 32'h0000_000A);
    for (int kind = 0; kind < Kinds; kind++) begin
      sweep(mode, kind);
    end

    // What the run reached
    $display("reset_capture: %s: %0d runs over %0d critical edges, %0d of them with differing capture points, %0d sampled",
             slice, runs, configurations, differing_configurations, sampled_configurations);
    $display("reset_capture: %s: %0d runs with every unit on one side ran as that side's copy", slice, side_checks);
    $display("reset_capture: %s: %0d mixed runs, %0d distinct mixed states", slice, mixed_runs[mode], distinct_mixed[mode]);
    foreach (unit_names[i]) begin
      $display("reset_capture: %s: capture point %s differed at %0d critical edges", slice, unit_names[i], unit_configurations[i]);
    end
    if (configurations == 0 || side_checks == 0 || distinct_mixed[mode] == 0) begin
      void'(report("bench: no mixed state was exercised"));
    end
    foreach (check_names[i]) begin
      $display("reset_capture: %s: failed %0d times: %s", slice, check_counts[i], check_names[i]);
    end
    $fclose(mixed_file);

    if (errors == 0) begin
      $display("PASS reset_capture: %s, %0d runs, %0d distinct mixed states", slice, runs, distinct_mixed[mode]);
    end else begin
      $display("FAIL reset_capture: %s, %0d errors in %0d failing runs", slice, errors, failed_runs);
    end
    $finish;
  end

endmodule
