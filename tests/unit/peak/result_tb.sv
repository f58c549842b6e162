// Result register unit testbench

`timescale 1ns/1ps

module result_tb #(
  // 1 for the rule of releases 1.1 and 1.2: a CLEAR restarts SAT_COUNT, PAIRS and SATURATED from
  // that cycle's saturations and load, while its framing events reach the counter a cycle later
  parameter bit CLEAR_KEEPS_EVENTS = 1'b0
);

  localparam real PERIOD_NS = 7.518;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load = 1'b0;
  logic [63:0] load_word = '0;
  logic [4:0]  load_exponent_m = '0;
  logic [4:0]  load_exponent_r = '0;
  logic [4:0]  load_exponent_i = '0;
  logic        busy;
  logic        res_ready = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        clear = 1'b0;
  logic [2:0]  saturation_events = '0;
  logic [1:0]  framing_events = '0;
  logic [63:0] last_result;
  logic [31:0] exponents_word;
  logic [15:0] saturation_count;
  logic [15:0] frame_count;
  logic [15:0] pair_count;
  logic        framing_flag;
  logic        saturated_flag;

  rcor_result dut (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .load_word(load_word),
    .load_exponent_m(load_exponent_m),
    .load_exponent_r(load_exponent_r),
    .load_exponent_i(load_exponent_i),
    .busy(busy),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .clear(clear),
    .saturation_events(saturation_events),
    .framing_events(framing_events),
    .last_result(last_result),
    .exponents_word(exponents_word),
    .saturation_count(saturation_count),
    .frame_count(frame_count),
    .pair_count(pair_count),
    .framing_flag(framing_flag),
    .saturated_flag(saturated_flag)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int errors = 0;
  int loaded = 0;
  int sent = 0;
  int cycles = 0;
  logic [63:0] words [$];

  // Expected state
  bit          model_valid = 1'b0;
  logic [63:0] model_last = '0;
  logic [31:0] model_exponents = '0;
  int          model_saturations = 0;
  int          model_frames = 0;
  int          model_pairs = 0;
  bit          model_framing = 1'b0;
  bit          model_saturated = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  // Check the outputs against the model, then apply one edge to both
  task automatic step(input int ready_mode, input int load_percent, input int clear_percent, input int event_mode);
    logic [63:0] seen_data;
    @(negedge clk);
    cycles++;
    seen_data = res_data;
    if (res_valid !== model_valid || busy !== model_valid) begin
      fail($sformatf("res_valid %b busy %b, expected %b", res_valid, busy, model_valid));
    end
    if (res_data !== model_last || last_result !== model_last) begin
      fail($sformatf("res_data %016h last_result %016h, expected %016h", res_data, last_result, model_last));
    end
    if (exponents_word !== model_exponents) begin
      fail($sformatf("exponents %08h, expected %08h", exponents_word, model_exponents));
    end
    if (saturation_count !== 16'(model_saturations) || frame_count !== 16'(model_frames) || pair_count !== 16'(model_pairs)) begin
      fail($sformatf("counts %0d %0d %0d, expected %0d %0d %0d", saturation_count, frame_count, pair_count,
                     model_saturations, model_frames, model_pairs));
    end
    if (framing_flag !== model_framing || saturated_flag !== model_saturated) begin
      fail($sformatf("flags %b %b, expected %b %b", framing_flag, saturated_flag, model_framing, model_saturated));
    end

    // Drive the next cycle; the core loads only while the register is empty
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = 1'($urandom_range(1));
      default: res_ready = $urandom_range(9) == 0;
    endcase
    load = !busy && int'($urandom_range(99)) < load_percent;
    load_word = {$urandom, $urandom};
    load_exponent_m = 5'($urandom);
    load_exponent_r = 5'($urandom);
    load_exponent_i = 5'($urandom);
    clear = int'($urandom_range(999)) < clear_percent;
    case (event_mode)
      0: begin
        saturation_events = $urandom_range(9) < 2 ? 3'($urandom_range(4)) : 3'd0;
        framing_events = $urandom_range(19) == 0 ? 2'($urandom_range(2)) : 2'd0;
      end
      1: begin
        saturation_events = 3'd4;
        framing_events = 2'd2;
      end
      default: begin
        saturation_events = 3'd0;
        framing_events = 2'd0;
      end
    endcase

    // Model the coming edge
    if (model_valid && res_ready) begin
      sent++;
      if (words.size() == 0) begin
        fail("word sent that was never loaded");
      end else if (words[0] !== seen_data) begin
        fail($sformatf("sent %016h, expected %016h", seen_data, words[0]));
        void'(words.pop_front());
      end else begin
        void'(words.pop_front());
      end
    end
    if (load) begin
      loaded++;
      words.push_back(load_word);
      model_valid = 1'b1;
      model_last = load_word;
      model_exponents = {11'd0, load_exponent_i, 3'd0, load_exponent_r, 3'd0, load_exponent_m};
    end else if (res_ready) begin
      model_valid = 1'b0;
    end
    if (clear && CLEAR_KEEPS_EVENTS) begin
      model_saturations = int'(saturation_events);
      model_frames = 0;
      model_pairs = load ? 1 : 0;
      model_framing = 1'b0;
      model_saturated = saturation_events != 3'd0;
    end else if (clear) begin
      model_saturations = 0;
      model_frames = 0;
      model_pairs = 0;
      model_framing = 1'b0;
      model_saturated = 1'b0;
    end else begin
      model_saturations = model_saturations + int'(saturation_events) > 65535 ? 65535 : model_saturations + int'(saturation_events);
      model_frames = model_frames + int'(framing_events) > 65535 ? 65535 : model_frames + int'(framing_events);
      model_pairs = load ? (model_pairs + 1) % 65536 : model_pairs;
      model_framing = model_framing || framing_events != 2'd0;
      model_saturated = model_saturated || saturation_events != 3'd0;
    end
  endtask

  initial begin
    #(PERIOD_NS * 400000);
    $display("ERROR watchdog expired");
    $display("FAIL");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("result_tb: seed %0d", seed);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("result_tb: res_ready tied high");
    repeat (5000) step(0, 60, 2, 0);

    $display("result_tb: res_ready random");
    repeat (5000) step(1, 60, 2, 0);

    $display("result_tb: res_ready mostly low");
    repeat (5000) step(2, 80, 2, 0);

    $display("result_tb: counters held at 0xFFFF");
    repeat (40000) step(0, 0, 0, 1);
    if (saturation_count !== 16'hFFFF || frame_count !== 16'hFFFF) begin
      fail("counters not held at 0xFFFF");
    end

    $display("result_tb: clear with events in the same cycle");
    repeat (3000) step(1, 30, 100, 1);

    $display("result_tb: pair count wraps");
    repeat (140000) step(0, 100, 0, 2);
    if (model_pairs >= loaded) begin
      fail("pair count did not wrap");
    end

    $display("result_tb: drain");
    repeat (5) step(0, 0, 0, 2);
    if (words.size() != 0) begin
      fail($sformatf("%0d words never sent", words.size()));
    end
    if (model_framing == 1'b0 || model_saturated == 1'b0) begin
      fail("flags were never set at the end");
    end

    $display("result_tb: %0d cycles, %0d words loaded, %0d sent", cycles, loaded, sent);
    if (errors == 0 && loaded == sent && loaded > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
