--- tb/rcor_tb.sv
+++ tb/rcor_tb.sv
@@ -34,6 +34,9 @@
   localparam int PAIR_WORDS = 4100;
   localparam int MAX_PAIRS = 8;
   localparam int CASE_WORDS = 3 + MAX_PAIRS * PAIR_WORDS;
+  localparam int PRODUCT_STEPS = 512;
+  localparam int STEP_WORDS = PRODUCT_STEPS + 2;
+  localparam int STEP_TABLE_WORDS = 1 + MAX_PAIRS * STEP_WORDS;
   localparam logic [31:0] UNFILLED = 32'hDEAD_BEEF;
 
   // Timing and limits
@@ -47,6 +50,11 @@
   // The schedule gives 8,312 cycles of passes after a load, so readies back within 8,000 cycles are early.
   localparam int PASS_GAP_MIN = 8000;
   localparam int NEXT_LOAD_LEAD = 19;
+  // A command acts on the fifth clk_core edge after K1. Product step s loads its read address on the
+  // 5,134 + s-th edge after the pair's last beat, and its clamped parts are counted at the bank write.
+  localparam int COMMAND_LEAD = 5;
+  localparam int PRODUCT_READ_LEAD = 5134;
+  localparam int PASS_LATENCY = 11;
   localparam int TILE_CYCLE_LIMIT = 9800;
   localparam int CORE_TRIP_LIMIT = 12;
   localparam int WINDOW_WAIT_LIMIT = 4000;
@@ -135,6 +143,8 @@
   real core_period;
   real core_half;
   real cfg_offset;
+  real cfg_period;
+  real cfg_stretch;
   real watchdog_ns = 1.0e6;
   bit clocks_ready = 1'b0;
   int errors = 0;
@@ -156,6 +166,7 @@
   bit set_load_centre;
   logic [9:0] set_centre;
   int chain_pair;
+  logic [31:0] steps [STEP_TABLE_WORDS];
 
   // Core-side monitor state
   bit monitor_on = 1'b0;
@@ -177,6 +188,8 @@
   bit expect_ready_low;
   int framing_cycles;
   int last_framing_streams;
+  longint last_framing_edge;
+  longint last_load_edge;
   int frame_events;
   bit framing_flag;
   int results_loaded;
@@ -290,11 +303,22 @@
     return cases[pair_base(pair) + 3076 + address];
   endfunction
 
+  // Read the vector sets from tests/cases beside the bench's own folder, which is where a patched copy keeps its
+  // generated sets
+  function automatic string case_folder();
+    string bench_file;
+    bench_file = `__FILE__;
+    for (int i = bench_file.len() - 1; i >= 0; i--) begin
+      if (bench_file[i] == "/") return {bench_file.substr(0, i), "../tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_set(input string name);
     string path;
     int fd;
     int last;
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_folder(), name, ".hex"};
     fd = $fopen(path, "r");
     if (fd == 0) fatal($sformatf("cannot open %s", path));
     $fclose(fd);
@@ -314,6 +338,42 @@
                    set_centre[9:6], set_centre[5:0]));
   endtask
 
+  // Saturations by product step, for sets that have a table
+  task automatic load_steps(input string name);
+    string path;
+    int fd;
+    int total;
+    path = {case_folder(), name, "_steps.hex"};
+    fd = $fopen(path, "r");
+    if (fd == 0) fatal($sformatf("cannot open %s", path));
+    $fclose(fd);
+    for (int i = 0; i < STEP_TABLE_WORDS; i++) steps[i] = UNFILLED;
+    $readmemh(path, steps);
+    if (int'(steps[0]) != set_pairs) fatal($sformatf("%s gives %0d pairs, the set %0d", path, steps[0], set_pairs));
+    for (int pair = 0; pair < set_pairs; pair++) begin
+      total = int'(steps[1 + pair * STEP_WORDS]) + inverse_saturations(pair);
+      for (int s = 0; s < PRODUCT_STEPS; s++) total += step_clamps(pair, s);
+      if (total != pair_sats(pair))
+        fatal($sformatf("%s gives %0d saturations for pair %0d, the set %0d", path, total, pair, pair_sats(pair)));
+    end
+  endtask
+
+  function automatic int step_clamps(input int pair, input int step);
+    return int'(steps[2 + pair * STEP_WORDS + step]);
+  endfunction
+
+  function automatic int inverse_saturations(input int pair);
+    return int'(steps[2 + pair * STEP_WORDS + PRODUCT_STEPS]);
+  endfunction
+
+  // Saturations counted from the edge that counts product step `step` to the end of the pair
+  function automatic int saturations_from(input int pair, input int step);
+    int total;
+    total = inverse_saturations(pair);
+    for (int s = step; s < PRODUCT_STEPS; s++) total += step_clamps(pair, s);
+    return total;
+  endfunction
+
   // Clock generators
   initial begin : clock_core
     wait (clocks_ready);
@@ -329,18 +389,23 @@
     end
   end
 
+  // A stretch set while clk_cfg is high lengthens the low phase that follows
   initial begin : clock_cfg
+    real low;
     wait (clocks_ready);
     #(cfg_offset);
+    low = cfg_period / 2.0;
     forever begin
-      #(CFG_PERIOD / 2.0 - SAMPLE_LEAD);
+      #(low - SAMPLE_LEAD);
       ->cfg_sample;
       #(SAMPLE_LEAD);
       clk_cfg = 1'b1;
       cfg_cycle++;
       last_cfg_rise = $realtime;
-      #(CFG_PERIOD / 2.0);
+      #(cfg_period / 2.0);
       clk_cfg = 1'b0;
+      low = cfg_period / 2.0 + cfg_stretch;
+      cfg_stretch = 0.0;
     end
   end
 
@@ -488,6 +553,7 @@
     results_loaded++;
     loaded_since_clear++;
     if (results_pending > 0) results_pending--;
+    last_load_edge = core_cycle;
     if (lead_open) begin
       lead = int'(core_cycle - lead_rise_edge);
       lead_log.push_back(lead);
@@ -548,6 +614,7 @@
     if (events > 0) begin
       framing_cycles++;
       last_framing_streams = events;
+      last_framing_edge = edge_index;
       frame_events = (frame_events + events > 65535) ? 65535 : frame_events + events;
       framing_flag = 1'b1;
       if (!framing_quiet)
@@ -658,7 +725,7 @@
     if (cfg_drive_now) cfg_drive_now = 1'b0;
     else if ($realtime != cfg_bfm_time) @(negedge clk_cfg);
     resets_before = core_resets + cfg_resets;
-    timed = $realtime - reset_release_time > 5.0 * CFG_PERIOD && rst_core_n && rst_cfg_n;
+    timed = $realtime - reset_release_time > 5.0 * cfg_period && rst_core_n && rst_cfg_n;
     acks_before = cfg_ack_rises;
     cfg_req = 1'b1;
     cfg_write = write;
@@ -673,7 +740,7 @@
                                   address, CFG_TIMEOUT));
     rdata = cfg_rdata;
     access_cycles = cycles;
-    access_ack_time = $realtime - CFG_PERIOD / 2.0;
+    access_ack_time = $realtime - cfg_period / 2.0;
     access_ack_edge = cfg_cycle;
 
     // Hold the request a few cycles in slow mode, with acknowledge and data steady
@@ -748,6 +815,43 @@
     sat_total = 0;
   endtask
 
+  // Send a command that acts on the given clk_core edge (K6). C1 must fall a quarter period after the clk_core
+  // edge ahead of K1, so the low phase before C0 is stretched by whole clk_core periods, which keeps clk_cfg
+  // in its phase to clk_core.
+  task automatic command_on_edge(input longint edge_index, input logic [31:0] bits);
+    real wanted;
+    real slack;
+    real first;
+    int periods;
+    if (job_pending || cfg_req) fatal("a register access is in flight where a placed command must go");
+    forever begin
+      @(posedge clk_cfg);
+      wanted = last_core_rise + (edge_index - COMMAND_LEAD - 1 - core_cycle) * core_period + 0.25 * core_period;
+      slack = wanted - ($realtime + 2.0 * cfg_period);
+      if (slack < -0.01) fatal($sformatf("too late to place a command on clk_core edge %0d", edge_index));
+      if (slack < cfg_period - 0.01) break;
+    end
+    periods = int'($floor(slack / core_period + 0.5));
+    cfg_stretch = periods * core_period;
+    first = $realtime + cfg_period + cfg_stretch;
+    fork
+      write_reg(ADDR_CTRL, bits);
+      check_command_edges(first, edge_index);
+    join
+  endtask
+
+  task automatic check_command_edges(input real first, input longint edge_index);
+    @(posedge clk_cfg);
+    if ($realtime - first > 0.002 || first - $realtime > 0.002 || !cfg_req)
+      fail($sformatf("placed command: C0 at %0.3f ns with cfg_req %b, expected at %0.3f ns", $realtime, cfg_req,
+                     first));
+    @(posedge clk_cfg);
+    if (core_cycle != edge_index - COMMAND_LEAD - 1 || $realtime - last_core_rise < EDGE_MARGIN ||
+        last_core_rise + core_period - $realtime < EDGE_MARGIN)
+      fail($sformatf("placed command: C1 at %0.3f ns, %0.3f ns after clk_core edge %0d, is not ahead of K1 = %0d",
+                     $realtime, $realtime - last_core_rise, core_cycle, edge_index - COMMAND_LEAD));
+  endtask
+
   // Drive resets clear of the sampling points of both clocks
   task automatic clear_of_edges();
     real now;
@@ -758,7 +862,7 @@
       core_distance = now - last_core_rise;
       if (last_core_rise + core_period - now < core_distance) core_distance = last_core_rise + core_period - now;
       cfg_distance = now - last_cfg_rise;
-      if (last_cfg_rise + CFG_PERIOD - now < cfg_distance) cfg_distance = last_cfg_rise + CFG_PERIOD - now;
+      if (last_cfg_rise + cfg_period - now < cfg_distance) cfg_distance = last_cfg_rise + cfg_period - now;
       if (core_distance >= EDGE_MARGIN && cfg_distance >= EDGE_MARGIN) break;
       #(EDGE_MARGIN + 0.05);
     end
@@ -776,8 +880,8 @@
     real cfg_phase;
     core_phase = (at - last_core_rise) - core_period * $floor((at - last_core_rise) / core_period);
     if (core_period - core_phase < core_phase) core_phase = core_period - core_phase;
-    cfg_phase = (at - last_cfg_rise) - CFG_PERIOD * $floor((at - last_cfg_rise) / CFG_PERIOD);
-    if (CFG_PERIOD - cfg_phase < cfg_phase) cfg_phase = CFG_PERIOD - cfg_phase;
+    cfg_phase = (at - last_cfg_rise) - cfg_period * $floor((at - last_cfg_rise) / cfg_period);
+    if (cfg_period - cfg_phase < cfg_phase) cfg_phase = cfg_period - cfg_phase;
     return (core_phase < cfg_phase) ? core_phase : cfg_phase;
   endfunction
 
@@ -831,7 +935,7 @@
     forever begin
       @(posedge clk_core);
       #(1.0);
-      next_cfg_rise = last_cfg_rise + CFG_PERIOD;
+      next_cfg_rise = last_cfg_rise + cfg_period;
       if ($realtime - last_cfg_rise >= EDGE_MARGIN && next_cfg_rise - ($realtime + length) >= EDGE_MARGIN) break;
     end
     rst_cfg_n = 1'b0;
@@ -1960,6 +2064,103 @@
     check_core_registers("after STOP during the passes");
   endtask
 
+  function automatic string shift_name(input int offset);
+    string side;
+    if (offset == 0) return "";
+    side = (offset < 0) ? "early" : "late";
+    if (offset == 1 || offset == -1) return {", one edge ", side};
+    return $sformatf(", %0d edges %s", offset < 0 ? -offset : offset, side);
+  endfunction
+
+  // CLEAR in the cycle of a product step's saturations, and in the cycle of a result load with a framing event
+  task automatic clear_round(input int pair, input int step, input int offset);
+    longint edge_index;
+    longint result_edge;
+    int saturations;
+    int base;
+    string where;
+
+    // Run the pair alone with TILES = 0
+    base = pairs_loaded;
+    push_pair(pair);
+    expect_pair(pair);
+    command(CMD_START);
+    wait_loaded(base + 1, 4000);
+
+    // Clear on the edge that counts the step's clamped parts, moved by the offset
+    edge_index = pair_loaded_edge + PRODUCT_READ_LEAD + step + PASS_LATENCY + offset;
+    where = $sformatf("%s pair %0d, CLEAR on edge %0d after the last beat (product step %0d%s)", set_name, pair,
+                      edge_index - pair_loaded_edge, step, shift_name(offset));
+    command_on_edge(edge_index, CMD_CLEAR);
+    saturations = saturations_from(pair, step + offset);
+    note($sformatf("%s: SAT_COUNT %0d expected", where, saturations));
+    check_reg(ADDR_SAT_COUNT, saturations, {where, ": SAT_COUNT"});
+    check_status(ST_ENGINE | ST_FRAMING | ST_SATURATED | 32'hFFFF_0000,
+                 ST_ARMED | ST_RUNNING | (saturations != 0 ? ST_SATURATED : 32'h0), {where, ": after CLEAR"});
+    check_reg(ADDR_FRAME_COUNT, 0, {where, ": FRAME_COUNT"});
+    frame_events = 0;
+    framing_flag = 1'b0;
+    loaded_since_clear = 0;
+
+    // Take beat 0 of the next pair with first clear on both streams on the edge that loads the result
+    wait (lead_open);
+    result_edge = lead_rise_edge + NEXT_LOAD_LEAD;
+    where = $sformatf("%s pair %0d, CLEAR on the result and framing edge%s", set_name, pair, shift_name(offset));
+    fork
+      begin
+        while (core_cycle < result_edge - 1) @(posedge clk_core);
+        source_queue[0].push_back({1'b0, 32'h0});
+        source_queue[1].push_back({1'b0, 32'h0});
+      end
+      command_on_edge(result_edge + offset, CMD_CLEAR);
+    join
+    if (last_load_edge != result_edge || last_framing_edge != result_edge || last_framing_streams != 2)
+      fail($sformatf("%s: result loaded on edge %0d and framing on %0d streams on edge %0d, expected both on %0d",
+                     where, last_load_edge, last_framing_streams, last_framing_edge, result_edge));
+
+    // The counters restart from the events of the clear's own cycle
+    wait_core(20);
+    frame_events = (offset <= 0) ? 2 : 0;
+    framing_flag = offset <= 0;
+    loaded_since_clear = (offset <= 0) ? 1 : 0;
+    sat_total = 0;
+    note($sformatf("%s: FRAME_COUNT %0d and PAIRS %0d expected", where, frame_events, loaded_since_clear));
+    check_core_registers(where);
+    flush_sources();
+  endtask
+
+  task automatic test_clear();
+    int step;
+    begin_set("clear");
+    load_steps("clear");
+    if (set_pairs < 3) fatal($sformatf("clear set has %0d pairs, 3 are needed", set_pairs));
+    gap_percent[0] = 0;
+    gap_percent[1] = 0;
+
+    // Take the last product step that clamps parts of the first pair, which must follow a step that clamps too
+    step = -1;
+    for (int s = 0; s < PRODUCT_STEPS; s++) if (step_clamps(0, s) != 0) step = s;
+    if (step < 1 || step + 1 >= PRODUCT_STEPS || step_clamps(0, step - 1) == 0)
+      fatal("the clear set has no two product steps in a row that clamp parts");
+    for (int pair = 0; pair < set_pairs; pair++) begin
+      if (inverse_saturations(pair) != 0) fatal($sformatf("clear set pair %0d saturates in the inverse passes", pair));
+    end
+    note($sformatf("product step %0d clamps %0d parts, step %0d clamps %0d and no later step clamps any", step - 1,
+                   step_clamps(0, step - 1), step, step_clamps(0, step)));
+
+    // Leave a framing event in FRAME_COUNT before the first CLEAR, and run until stopped
+    write_reg(ADDR_TILES, 0);
+    source_queue[0].push_back({1'b0, 32'h0});
+    command(CMD_START);
+    while (source_queue[0].size() != 0) @(posedge clk_core);
+    wait_core(4);
+
+    // CLEAR on the edges themselves, one edge late and one edge early
+    clear_round(0, step, 0);
+    clear_round(1, step, 1);
+    clear_round(2, step, -1);
+  endtask
+
   // Run setup and test selection
   initial begin : main
     errors = 0;
@@ -1987,6 +2188,8 @@
     pair_loaded_edge = 0;
     framing_cycles = 0;
     last_framing_streams = 0;
+    last_framing_edge = -1;
+    last_load_edge = -1;
     results_loaded = 0;
     results_sent = 0;
     measure_cycles = 1'b0;
@@ -2023,16 +2226,25 @@
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.518;
     core_half = core_period / 2.0;
     cfg_offset = 2.0 + $urandom_range(19999) / 1000.0;
+    cfg_period = CFG_PERIOD;
+    cfg_stretch = 0.0;
+
+    // Lock clk_cfg to whole clk_core periods, with each of its edges a quarter period from a clk_core edge
+    if (test_name == "clear") begin
+      cfg_period = $ceil(CFG_PERIOD / core_period) * core_period;
+      cfg_offset = core_half + 0.25 * core_period - cfg_period / 2.0;
+      cfg_offset -= core_period * $floor(cfg_offset / core_period);
+    end
 
     // Place the edge before each clock's first, so that resets before it are placed clear of the real edges
     last_core_rise = core_half - core_period;
-    last_cfg_rise = cfg_offset + CFG_PERIOD / 2.0 - CFG_PERIOD;
+    last_cfg_rise = cfg_offset - cfg_period / 2.0;
     case (test_name)
       "random", "fullscale", "resets": watchdog_ns = 6.0e6;
       default: watchdog_ns = 2.0e6;
     endcase
-    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_cfg 20 ns from %0.3f ns", test_name, seed,
-                   core_period, cfg_offset));
+    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_cfg %0.3f ns from %0.3f ns", test_name, seed,
+                   core_period, cfg_period, cfg_offset));
     clocks_ready = 1'b1;
 
     // Assert both resets before the first clock edge
@@ -2053,6 +2265,7 @@
       "resets": test_resets();
       "regs": test_regs();
       "centre": test_centre();
+      "clear": test_clear();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     wait_core(200);
