// Lane unit testbench

module lane_tb #(
  parameter int Latency = 5
);

  localparam int RandomVectors = 200000;
  localparam real Pi = 3.14159265358979323846;

  typedef struct {
    int          due_edge;
    int          mode;
    bit          halve;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] twiddle;
    logic [31:0] out_a;
    logic [31:0] out_b;
    bit          top_bit;
    int          saturations;
  } expect_t;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [1:0]  in_mode;
  logic        in_halve;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_twiddle;
  logic        use_table;
  logic [31:0] free_twiddle;
  logic        out_valid;
  logic [31:0] out_a;
  logic [31:0] out_b;
  logic        out_top_bit;
  logic [1:0]  out_saturations;
  logic [4:0]  twiddle_index;
  logic [31:0] twiddle_value;

  rcor_lane u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_mode         (in_mode),
    .in_halve        (in_halve),
    .in_a            (in_a),
    .in_b            (in_b),
    .in_twiddle      (in_twiddle),
    .out_valid       (out_valid),
    .out_a           (out_a),
    .out_b           (out_b),
    .out_top_bit     (out_top_bit),
    .out_saturations (out_saturations)
  );

  rcor_twiddle u_twiddle (
    .index (twiddle_index),
    .value (twiddle_value)
  );

  assign in_twiddle = use_table ? twiddle_value : free_twiddle;

  expect_t     pending[$];
  logic [31:0] reference_table[32];
  int          edge_count;
  int          vectors;
  int          checked;
  int          errors;
  int          lost;

  // Count what the stimulus reached, so that a missed corner fails
  int hit_product_saturation;
  int hit_butterfly_saturation;
  int hit_double_saturation;
  int hit_negated_difference;
  int hit_inverse_index0;
  int hit_inverse_index16;
  int hit_top_bit_set;
  int hit_top_bit_clear;
  int hit_bubble;

  // Reference arithmetic, written from the plan's formulas
  function automatic longint part(input logic [31:0] word, input bit imaginary);
    logic signed [15:0] value;
    value = imaginary ? word[15:0] : word[31:16];
    return longint'(value);
  endfunction

  function automatic longint round_half_up(input longint value, input int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint clamp(input longint value, inout int saturations);
    if (value > 32767) begin
      saturations++;
      return 32767;
    end
    if (value < -32768) begin
      saturations++;
      return -32768;
    end
    return value;
  endfunction

  function automatic bit outside_half_range(input longint value);
    return value < -16384 || value > 16383;
  endfunction

  function automatic logic [31:0] pack(input longint real_part, input longint imaginary_part);
    logic [15:0] re;
    logic [15:0] im;
    re = 16'(real_part);
    im = 16'(imaginary_part);
    return {re, im};
  endfunction

  // Multiply d by w in mode 0 (twiddle), 1 (conjugate twiddle) or 2 (product)
  function automatic void multiply(input longint dr, input longint di, input longint wr, input longint wi,
                                   input int mode, output longint product_re, output longint product_im,
                                   inout int saturations);
    longint real_sum;
    longint imaginary_sum;
    int     bits;
    if (mode == 0) begin
      real_sum = dr * wr - di * wi;
      imaginary_sum = dr * wi + di * wr;
    end else begin
      real_sum = dr * wr + di * wi;
      imaginary_sum = di * wr - dr * wi;
    end
    bits = (mode == 2) ? 16 : 15;
    product_re = clamp(round_half_up(real_sum, bits), saturations);
    product_im = clamp(round_half_up(imaginary_sum, bits), saturations);
  endfunction

  function automatic void reference(inout expect_t item);
    longint ur;
    longint ui;
    longint vr;
    longint vi;
    longint sr;
    longint si;
    longint er;
    longint ei;
    longint product_re;
    longint product_im;
    int     saturations;
    saturations = 0;
    ur = part(item.a, 0);
    ui = part(item.a, 1);
    vr = part(item.b, 0);
    vi = part(item.b, 1);
    if (item.mode == 2) begin
      multiply(ur, ui, vr, vi, 2, product_re, product_im, saturations);
      item.out_a = pack(product_re, product_im);
      item.out_b = 'x;
      item.top_bit = outside_half_range(product_re) || outside_half_range(product_im);
    end else begin
      if (item.halve) begin
        sr = (ur + vr + 1) >>> 1;
        si = (ui + vi + 1) >>> 1;
        er = (ur - vr + 1) >>> 1;
        ei = (ui - vi + 1) >>> 1;
      end else begin
        sr = ur + vr;
        si = ui + vi;
        er = ur - vr;
        ei = ui - vi;
      end
      if (er == 32768 || ei == 32768) begin
        hit_negated_difference++;
      end
      multiply(er, ei, part(item.twiddle, 0), part(item.twiddle, 1), item.mode, product_re, product_im, saturations);
      item.out_a = pack(sr, si);
      item.out_b = pack(product_re, product_im);
      item.top_bit = outside_half_range(sr) || outside_half_range(si)
                  || outside_half_range(product_re) || outside_half_range(product_im);
    end
    item.saturations = saturations;
  endfunction

  // Build the table independently from W64^k
  function automatic logic [31:0] twiddle_of(input int k);
    real    angle;
    longint wr;
    longint wi;
    int     ignored;
    ignored = 0;
    angle = 2.0 * Pi * k / 64.0;
    wr = clamp(longint'($floor(32768.0 * $cos(angle) + 0.5)), ignored);
    wi = clamp(longint'($floor(-32768.0 * $sin(angle) + 0.5)), ignored);
    return pack(wr, wi);
  endfunction

  // Random stimulus
  function automatic logic [15:0] random_part(input bit half_range);
    int choice;
    choice = $urandom_range(0, 7);
    if (half_range) begin
      case (choice)
        0: return 16'(-16384);
        1: return 16'(16383);
        default: return 16'($urandom_range(0, 32767)) - 16'd16384;
      endcase
    end
    case (choice)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h8001;
      3: return 16'(-16385);
      4: return 16'(16384);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] random_sample(input bit half_range);
    return {random_part(half_range), random_part(half_range)};
  endfunction

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_mode = 2'($urandom);
    in_halve = 1'($urandom);
    in_a = $urandom;
    in_b = $urandom;
    use_table = 1'($urandom);
    free_twiddle = $urandom;
    twiddle_index = 5'($urandom);
  endtask

  // Compare the outputs of this edge with the oldest pending vector
  task automatic check_outputs();
    expect_t item;
    bit      due;
    bit      mismatch;
    due = pending.size() > 0 && pending[0].due_edge == edge_count;
    if (out_valid !== 1'b1) begin
      if (due) begin
        errors++;
        $display("lane_tb: ERROR edge %0d: out_valid low, vector due", edge_count);
        void'(pending.pop_front());
      end else if (out_valid !== 1'b0) begin
        errors++;
        $display("lane_tb: ERROR edge %0d: out_valid is %b", edge_count, out_valid);
      end
      return;
    end
    if (!due) begin
      errors++;
      $display("lane_tb: ERROR edge %0d: out_valid high, no vector due", edge_count);
      return;
    end
    item = pending.pop_front();
    checked++;
    mismatch = out_a !== item.out_a;
    mismatch |= item.mode != 2 && out_b !== item.out_b;
    mismatch |= out_top_bit !== item.top_bit;
    mismatch |= out_saturations !== 2'(item.saturations);
    if (mismatch) begin
      errors++;
      if (errors <= 20) begin
        $display("lane_tb: ERROR edge %0d: mode %0d halve %0d a %h b %h w %h", edge_count, item.mode,
                 item.halve, item.a, item.b, item.twiddle);
        $display("lane_tb:   got  out_a %h out_b %h top %b sat %0d", out_a, out_b, out_top_bit, out_saturations);
        $display("lane_tb:   want out_a %h out_b %h top %b sat %0d", item.out_a, item.out_b, item.top_bit,
                 item.saturations);
      end
    end
  endtask

  // Drive one vector for the next edge, with a free twiddle when the index is negative
  task automatic drive(input int mode, input bit halve, input logic [31:0] a, input logic [31:0] b,
                       input int index, input logic [31:0] twiddle);
    expect_t item;
    item.due_edge = edge_count + 1 + Latency;
    item.mode = mode;
    item.halve = halve;
    item.a = a;
    item.b = b;
    in_valid = 1'b1;
    in_mode = 2'(mode);
    in_a = a;
    in_b = b;
    if (mode == 2) begin
      in_halve = 1'($urandom);
      use_table = 1'($urandom);
      twiddle_index = 5'($urandom);
      free_twiddle = $urandom;
      item.twiddle = 'x;
    end else if (index >= 0) begin
      in_halve = halve;
      use_table = 1'b1;
      twiddle_index = 5'(index);
      item.twiddle = reference_table[index];
      if (mode == 1 && index == 0) begin
        hit_inverse_index0++;
      end
      if (mode == 1 && index == 16) begin
        hit_inverse_index16++;
      end
    end else begin
      in_halve = halve;
      use_table = 1'b0;
      twiddle_index = 5'($urandom);
      free_twiddle = twiddle;
      item.twiddle = twiddle;
    end
    reference(item);
    if (item.saturations > 0 && mode == 2) begin
      hit_product_saturation++;
    end
    if (item.saturations > 0 && mode != 2) begin
      hit_butterfly_saturation++;
    end
    if (item.saturations == 2) begin
      hit_double_saturation++;
    end
    if (item.top_bit) begin
      hit_top_bit_set++;
    end else begin
      hit_top_bit_clear++;
    end
    pending.push_back(item);
    vectors++;
  endtask

  // Advance one cycle: edge, then check and leave the inputs idle
  task automatic step();
    @(posedge clk);
    edge_count++;
    #1;
    check_outputs();
    idle_inputs();
  endtask

  task automatic drive_step(input int mode, input bit halve, input logic [31:0] a, input logic [31:0] b,
                            input int index, input logic [31:0] twiddle);
    drive(mode, halve, a, b, index, twiddle);
    step();
  endtask

  task automatic drain();
    repeat (Latency + 2) begin
      step();
    end
    if (pending.size() != 0) begin
      errors++;
      $display("lane_tb: ERROR %0d vectors never came out", pending.size());
      pending.delete();
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  initial begin
    #50ms;
    $display("lane_tb: watchdog expired at edge %0d", edge_count);
    $display("FAIL lane_tb: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] full_scale[6];
    int          index;

    edge_count = 0;
    vectors = 0;
    checked = 0;
    errors = 0;
    lost = 0;
    hit_product_saturation = 0;
    hit_butterfly_saturation = 0;
    hit_double_saturation = 0;
    hit_negated_difference = 0;
    hit_inverse_index0 = 0;
    hit_inverse_index16 = 0;
    hit_top_bit_set = 0;
    hit_top_bit_clear = 0;
    hit_bubble = 0;
    full_scale = '{32'h7fff7fff, 32'h80008000, 32'h7fff8000, 32'h80007fff, 32'h80010000, 32'h00008001};

    // Check the twiddle table
    $display("lane_tb: checking the twiddle table");
    for (int k = 0; k < 32; k++) begin
      reference_table[k] = twiddle_of(k);
      twiddle_index = 5'(k);
      #1;
      if (twiddle_value !== reference_table[k]) begin
        errors++;
        $display("lane_tb: ERROR twiddle %0d is %h, want %h", k, twiddle_value, reference_table[k]);
      end
    end
    if (reference_table[0] !== 32'h7fff0000 || reference_table[16] !== 32'h00008000) begin
      errors++;
      $display("lane_tb: ERROR reference table entries 0 and 16 are %h and %h", reference_table[0],
               reference_table[16]);
    end

    // Offer vectors in reset and expect none out
    $display("lane_tb: reset");
    rst_n = 1'b0;
    idle_inputs();
    in_valid = 1'b1;
    repeat (8) begin
      @(posedge clk);
      #1;
      if (out_valid !== 1'b0) begin
        errors++;
        $display("lane_tb: ERROR out_valid is %b in reset", out_valid);
      end
    end
    @(negedge clk);
    idle_inputs();
    rst_n = 1'b1;
    step();
    step();

    // Full-scale samples into every twiddle, both directions, halving on
    $display("lane_tb: full-scale butterflies");
    for (int mode = 0; mode < 2; mode++) begin
      for (int k = 0; k < 32; k++) begin
        for (int i = 0; i < 6; i++) begin
          for (int j = 0; j < 6; j++) begin
            drive_step(mode, 1'b1, full_scale[i], full_scale[j], k, 32'd0);
          end
        end
      end
    end

    // Largest differences, inverse twiddles 0 and 16
    $display("lane_tb: inverse twiddles 0 and 16");
    for (int halve = 0; halve < 2; halve++) begin
      for (int i = 0; i < 200; i++) begin
        index = (i % 2 == 0) ? 0 : 16;
        if (halve == 1) begin
          drive_step(1, 1'b1, (i < 8) ? 32'h7fff7fff : random_sample(0), (i < 8) ? 32'h80008000 : random_sample(0),
                     index, 32'd0);
        end else begin
          drive_step(1, 1'b0, random_sample(1), random_sample(1), index, 32'd0);
        end
      end
    end

    // Halving off, inputs within the half range
    $display("lane_tb: butterflies without halving");
    for (int i = 0; i < 2000; i++) begin
      drive_step(i % 2, 1'b0, random_sample(1), random_sample(1), $urandom_range(0, 31), 32'd0);
    end

    // Product mode at full scale
    $display("lane_tb: product mode at full scale");
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        drive_step(2, 1'b0, full_scale[i], full_scale[j], -1, 32'd0);
      end
    end
    for (int i = 0; i < 2000; i++) begin
      drive_step(2, 1'b0, random_sample(0), random_sample(0), -1, 32'd0);
    end

    // Reach two saturations with a difference of -32768, which no pass produces
    $display("lane_tb: two saturations");
    for (int mode = 0; mode < 2; mode++) begin
      drive_step(mode, 1'b0, 32'h80008000, 32'h00000000, -1, 32'h80000000);
      drive_step(mode, 1'b0, 32'h80008000, 32'h00000000, -1, 32'h80008000);
      drive_step(mode, 1'b0, 32'h80008000, 32'h00000000, -1, 32'h00008000);
    end
    drain();

    // Random mix with bubbles and free twiddles
    $display("lane_tb: %0d random vectors", RandomVectors);
    for (int i = 0; i < RandomVectors; i++) begin
      int mode;
      bit halve;
      if ($urandom_range(0, 9) == 0) begin
        hit_bubble++;
        step();
      end
      mode = $urandom_range(0, 2);
      halve = 1'($urandom);
      if ($urandom_range(0, 1) == 0) begin
        drive_step(mode, halve, random_sample(!halve), random_sample(!halve), $urandom_range(0, 31), 32'd0);
      end else begin
        drive_step(mode, halve, random_sample(!halve), random_sample(!halve), -1, random_sample(0));
      end
      if ((i + 1) % 50000 == 0) begin
        $display("lane_tb:   %0d vectors, %0d errors", i + 1, errors);
      end
    end

    drain();

    // Reset with the pipeline full, so the vectors in flight are lost
    $display("lane_tb: reset with vectors in flight");
    for (int i = 0; i < 3; i++) begin
      drive_step(0, 1'b1, random_sample(0), random_sample(0), 5, 32'd0);
    end
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (out_valid !== 1'b0) begin
      errors++;
      $display("lane_tb: ERROR out_valid is %b after reset", out_valid);
    end
    lost = pending.size();
    pending.delete();
    idle_inputs();
    @(negedge clk);
    rst_n = 1'b1;
    step();
    for (int i = 0; i < 100; i++) begin
      drive_step(1, 1'b1, random_sample(0), random_sample(0), $urandom_range(0, 31), 32'd0);
    end
    drain();

    $display("lane_tb: stimulus reached: product saturations %0d, butterfly saturations %0d, two saturations %0d",
             hit_product_saturation, hit_butterfly_saturation, hit_double_saturation);
    $display("lane_tb: stimulus reached: difference +32768 %0d, inverse index 0 %0d, inverse index 16 %0d",
             hit_negated_difference, hit_inverse_index0, hit_inverse_index16);
    $display("lane_tb: stimulus reached: top bit set %0d, clear %0d, bubbles %0d", hit_top_bit_set,
             hit_top_bit_clear, hit_bubble);
    if (hit_product_saturation == 0 || hit_butterfly_saturation == 0 || hit_double_saturation == 0
        || hit_negated_difference == 0 || hit_inverse_index0 == 0 || hit_inverse_index16 == 0
        || hit_top_bit_set == 0 || hit_top_bit_clear == 0 || hit_bubble == 0) begin
      errors++;
      $display("lane_tb: ERROR a stimulus class was never reached");
    end
    if (lost != 3 || checked != vectors - lost) begin
      errors++;
      $display("lane_tb: ERROR %0d vectors driven, %0d checked, %0d lost in reset", vectors, checked, lost);
    end

    if (errors == 0) begin
      $display("PASS lane_tb: %0d vectors checked", checked);
    end else begin
      $display("FAIL lane_tb: %0d errors in %0d vectors checked", errors, checked);
    end
    $finish;
  end

endmodule
