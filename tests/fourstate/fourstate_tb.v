// Four-state reset testbench

`timescale 1ns / 1ps

module fourstate_tb;

  localparam CoreHalf = 3.759;
  localparam CfgHalf = 10.0;
  localparam ResetAssert = 25.0;
  localparam ResetLength = 60.0;
  localparam RunCoreCycles = 600;
  localparam AckTimeout = 64;
  localparam ReadyTimeout = 32;
  localparam Beats = 8;
  localparam StatusExpected = 32'h0000_0003;
  localparam ReportLimit = 10;

  localparam [11:0] AddrCtrl = 12'h000;
  localparam [11:0] AddrStatus = 12'h001;
  localparam [31:0] CommandStart = 32'h0000_0001;

  // Ports
  reg         clk_core = 1'b0;
  reg         clk_cfg = 1'b0;
  reg         rst_core_n = 1'b1;
  reg         rst_cfg_n = 1'b1;
  reg         meas_valid = 1'b0;
  reg         meas_first = 1'b0;
  reg  [31:0] meas_data = 32'd0;
  reg         ref_valid = 1'b0;
  reg         ref_first = 1'b0;
  reg  [31:0] ref_data = 32'd0;
  reg         res_ready = 1'b0;
  reg         cfg_req = 1'b0;
  reg         cfg_write = 1'b0;
  reg  [11:0] cfg_addr = 12'd0;
  reg  [31:0] cfg_wdata = 32'd0;
  reg         scan_enable = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [3:0]  scan_in = 4'd0;
  wire        meas_ready;
  wire        ref_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [3:0]  scan_out;

  rcor dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .meas_valid  (meas_valid),
    .meas_ready  (meas_ready),
    .meas_first  (meas_first),
    .meas_data   (meas_data),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_first   (ref_first),
    .ref_data    (ref_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Start each clock at its own phase
  integer core_phase_ps;
  integer cfg_phase_ps;

  initial begin
    if (!$value$plusargs("core_phase_ps=%d", core_phase_ps)) core_phase_ps = 1300;
    if (!$value$plusargs("cfg_phase_ps=%d", cfg_phase_ps)) cfg_phase_ps = 6700;
  end

  initial begin
    #0;
    #(core_phase_ps / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(CoreHalf);
      clk_core = 1'b0;
      #(CoreHalf);
    end
  end

  initial begin
    #0;
    #(cfg_phase_ps / 1000.0);
    forever begin
      clk_cfg = 1'b1;
      #(CfgHalf);
      clk_cfg = 1'b0;
      #(CfgHalf);
    end
  end

  // Count the checks and the errors
  reg     checking = 1'b0;
  reg     in_reset = 1'b0;
  reg     expect_idle = 1'b0;
  integer unknown_count = 0;
  integer rdata_unknown_count = 0;
  integer idle_value_count = 0;
  integer protocol_count = 0;
  integer reset_checks = 0;
  integer core_checks = 0;
  integer cfg_checks = 0;
  integer change_checks = 0;
  integer rdata_checks = 0;
  integer rdata_elsewhere_unknown = 0;
  integer res_data_unknown = 0;

  task check_controls;
    input [8*20-1:0] where;
    begin
      if (in_reset) reset_checks = reset_checks + 1;
      if (^{meas_ready, ref_ready, res_valid, cfg_ack, scan_out} === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= ReportLimit)
          $display("fourstate: ERROR at %0.3f ns (%0s): meas_ready=%b ref_ready=%b res_valid=%b cfg_ack=%b scan_out=%b",
                   $realtime, where, meas_ready, ref_ready, res_valid, cfg_ack, scan_out);
      end
      if (cfg_ack === 1'b1) begin
        rdata_checks = rdata_checks + 1;
        if (^cfg_rdata === 1'bx) begin
          rdata_unknown_count = rdata_unknown_count + 1;
          if (rdata_unknown_count <= ReportLimit)
            $display("fourstate: ERROR at %0.3f ns (%0s): cfg_ack high with cfg_rdata=%h",
                     $realtime, where, cfg_rdata);
        end
      end else if (^cfg_rdata === 1'bx) begin
        rdata_elsewhere_unknown = rdata_elsewhere_unknown + 1;
      end
      if (^res_data === 1'bx) res_data_unknown = res_data_unknown + 1;
      if (expect_idle && {meas_ready, ref_ready, res_valid, cfg_ack, scan_out} !== 8'd0) begin
        idle_value_count = idle_value_count + 1;
        if (idle_value_count <= ReportLimit)
          $display("fourstate: ERROR at %0.3f ns (%0s): outputs not at their reset values, meas_ready=%b ref_ready=%b res_valid=%b cfg_ack=%b scan_out=%b",
                   $realtime, where, meas_ready, ref_ready, res_valid, cfg_ack, scan_out);
      end
    end
  endtask

  // Check on both edges of both clocks, after rising edges once the flops have settled
  always @(posedge clk_core) if (checking) begin
    #0.5;
    core_checks = core_checks + 1;
    check_controls("clk_core rise");
  end

  always @(negedge clk_core) if (checking) begin
    core_checks = core_checks + 1;
    check_controls("clk_core fall");
  end

  always @(posedge clk_cfg) if (checking) begin
    #0.5;
    cfg_checks = cfg_checks + 1;
    check_controls("clk_cfg rise");
  end

  always @(negedge clk_cfg) if (checking) begin
    cfg_checks = cfg_checks + 1;
    check_controls("clk_cfg fall");
  end

  // Check every change of a control output between edges too
  always @(meas_ready or ref_ready or res_valid or cfg_ack or scan_out) if (checking) begin
    #0.001;
    change_checks = change_checks + 1;
    check_controls("output change");
  end

  // Make one four-phase register access
  reg [31:0] access_data;
  integer    access_cycles;

  task cfg_access;
    input        write;
    input [11:0] addr;
    input [31:0] wdata;
    integer      count;
    begin
      @(posedge clk_cfg);
      #2;
      cfg_write = write;
      cfg_addr = addr;
      cfg_wdata = wdata;
      cfg_req = 1'b1;
      count = 0;
      @(negedge clk_cfg);
      while (cfg_ack !== 1'b1 && count < AckTimeout) begin
        @(negedge clk_cfg);
        count = count + 1;
      end
      access_cycles = count;
      access_data = cfg_rdata;
      if (cfg_ack !== 1'b1) begin
        protocol_count = protocol_count + 1;
        $display("fourstate: ERROR no cfg_ack within %0d clk_cfg cycles for address 0x%h", AckTimeout, addr);
      end
      @(posedge clk_cfg);
      #2;
      cfg_req = 1'b0;
      count = 0;
      @(negedge clk_cfg);
      while (cfg_ack !== 1'b0 && count < AckTimeout) begin
        @(negedge clk_cfg);
        count = count + 1;
      end
      if (cfg_ack !== 1'b0) begin
        protocol_count = protocol_count + 1;
        $display("fourstate: ERROR cfg_ack did not fall after cfg_req was lowered (address 0x%h)", addr);
      end
      cfg_write = 1'b0;
      cfg_addr = 12'd0;
      cfg_wdata = 32'd0;
    end
  endtask

  // Offer beats on both streams, sampling ready at the falling edge before each rising edge
  integer meas_taken;
  integer ref_taken;

  task offer_beats;
    input integer count;
    integer cycles;
    reg     meas_ready_seen;
    reg     ref_ready_seen;
    begin
      meas_taken = 0;
      ref_taken = 0;
      cycles = 0;
      @(posedge clk_core);
      #1;
      meas_valid = 1'b1;
      meas_first = 1'b1;
      meas_data = 32'h0100_0200;
      ref_valid = 1'b1;
      ref_first = 1'b1;
      ref_data = 32'h0300_0400;
      while ((meas_taken < count || ref_taken < count) && cycles < 4 * count) begin
        @(negedge clk_core);
        meas_ready_seen = meas_ready;
        ref_ready_seen = ref_ready;
        @(posedge clk_core);
        cycles = cycles + 1;
        #1;
        if (meas_valid && meas_ready_seen === 1'b1) begin
          meas_taken = meas_taken + 1;
          meas_first = 1'b0;
          meas_data = meas_data + 32'h0001_0001;
          if (meas_taken == count) meas_valid = 1'b0;
        end
        if (ref_valid && ref_ready_seen === 1'b1) begin
          ref_taken = ref_taken + 1;
          ref_first = 1'b0;
          ref_data = ref_data + 32'h0001_0001;
          if (ref_taken == count) ref_valid = 1'b0;
        end
      end
      meas_valid = 1'b0;
      ref_valid = 1'b0;
      meas_first = 1'b0;
      ref_first = 1'b0;
      meas_data = 32'd0;
      ref_data = 32'd0;
      if (meas_taken != count || ref_taken != count) begin
        protocol_count = protocol_count + 1;
        $display("fourstate: ERROR only %0d measurement and %0d reference beats of %0d taken in %0d cycles",
                 meas_taken, ref_taken, count, cycles);
      end
    end
  endtask

  // Run the sequence
  realtime release_time;
  integer  ready_wait;
  integer  core_cycles;
  integer  errors;

  initial begin
    #0;
    $display("fourstate: clk_core %0.3f ns from %0.3f ns, clk_cfg %0.3f ns from %0.3f ns",
             2.0 * CoreHalf, core_phase_ps / 1000.0, 2.0 * CfgHalf, cfg_phase_ps / 1000.0);
    $display("fourstate: inputs idle (valid, cfg_req, res_ready, scan_mode, scan_enable low), all state unknown");

    // Assert both resets between clock edges
    #(ResetAssert - 0.1);
    $display("fourstate: before reset meas_ready=%b ref_ready=%b res_valid=%b cfg_ack=%b scan_out=%b",
             meas_ready, ref_ready, res_valid, cfg_ack, scan_out);
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("fourstate: resets asserted at %0.3f ns, held %0.1f ns", $realtime, ResetLength);
    #0.1;
    in_reset = 1'b1;
    expect_idle = 1'b1;
    checking = 1'b1;
    check_controls("reset assertion");
    #(ResetLength - 0.1);
    in_reset = 1'b0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    release_time = $realtime;
    $display("fourstate: resets released at %0.3f ns, %0d checks while held", $realtime, reset_checks);

    // Let the synchronizers release
    repeat (4) @(posedge clk_cfg);

    // Write START to CTRL
    expect_idle = 1'b0;
    cfg_access(1'b1, AddrCtrl, CommandStart);
    $display("fourstate: CTRL write (START) acknowledged after %0d clk_cfg cycles", access_cycles);

    // Wait for both ready outputs
    ready_wait = 0;
    while (!(meas_ready === 1'b1 && ref_ready === 1'b1) && ready_wait < ReadyTimeout) begin
      @(negedge clk_core);
      ready_wait = ready_wait + 1;
    end
    if (meas_ready === 1'b1 && ref_ready === 1'b1) begin
      $display("fourstate: meas_ready and ref_ready high %0d clk_core cycles after the acknowledge", ready_wait);
    end else begin
      protocol_count = protocol_count + 1;
      $display("fourstate: ERROR ready outputs not both high within %0d clk_core cycles of START (meas_ready=%b ref_ready=%b)",
               ReadyTimeout, meas_ready, ref_ready);
    end

    // Offer a few beats
    offer_beats(Beats);
    $display("fourstate: %0d measurement and %0d reference beats taken", meas_taken, ref_taken);

    // Read STATUS
    cfg_access(1'b0, AddrStatus, 32'd0);
    $display("fourstate: STATUS read 0x%h after %0d clk_cfg cycles (expected 0x%h, armed and loading)",
             access_data, access_cycles, StatusExpected);
    if (access_data !== StatusExpected) begin
      protocol_count = protocol_count + 1;
      $display("fourstate: ERROR STATUS 0x%h, expected 0x%h", access_data, StatusExpected);
    end

    // Run on to the end of the window
    core_cycles = $rtoi(($realtime - release_time) / (2.0 * CoreHalf));
    while (core_cycles < RunCoreCycles) begin
      @(posedge clk_core);
      core_cycles = core_cycles + 1;
    end
    #1;
    checking = 1'b0;

    // Report
    $display("fourstate: checked meas_ready, ref_ready, res_valid, cfg_ack and scan_out[3:0] from reset assertion to %0.3f ns",
             $realtime);
    $display("fourstate: %0d clk_core edges, %0d clk_cfg edges, %0d output changes checked (%0d clk_core cycles after release)",
             core_checks, cfg_checks, change_checks, core_cycles);
    $display("fourstate: %0d checks of cfg_rdata with cfg_ack high", rdata_checks);
    $display("fourstate: unknown control outputs %0d, unknown cfg_rdata under cfg_ack %0d, outputs off their reset values %0d, handshake errors %0d",
             unknown_count, rdata_unknown_count, idle_value_count, protocol_count);
    $display("fourstate: note, not checked: cfg_rdata unknown outside cfg_ack on %0d checks, res_data unknown on %0d checks",
             rdata_elsewhere_unknown, res_data_unknown);
    errors = unknown_count + rdata_unknown_count + idle_value_count + protocol_count;
    if (reset_checks == 0 || core_checks == 0 || cfg_checks == 0 || rdata_checks == 0) begin
      $display("FAIL fourstate: a check did not run (reset %0d, clk_core %0d, clk_cfg %0d, cfg_rdata %0d)",
               reset_checks, core_checks, cfg_checks, rdata_checks);
    end else if (errors != 0) begin
      $display("FAIL fourstate: %0d errors", errors);
    end else begin
      $display("PASS fourstate");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("FAIL fourstate: time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
