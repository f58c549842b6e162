// Peak tracker unit testbench

`timescale 1ns/1ps

module peak_tb;

  localparam real PERIOD_NS = 7.518;
  localparam int LATENCY_LIMIT = 100;
  localparam int BANK_LATENCY = 4;
  localparam int READS_DONE_CYCLES = 54;
  localparam int RESULT_CYCLES = 73;
  localparam int CASE_WORDS = 4 + 1024;
  localparam int MAX_CASES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [9:0]   centre_in = '0;
  logic         read_valid;
  logic [7:0]   read_group;
  logic [127:0] read_data;
  logic         reads_done;
  logic         result_valid;
  logic [63:0]  result_word;
  logic [9:0]   peak_address;

  rcor_peak dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .centre_in(centre_in),
    .read_valid(read_valid),
    .read_group(read_group),
    .read_data(read_data),
    .reads_done(reads_done),
    .result_valid(result_valid),
    .result_word(result_word),
    .peak_address(peak_address)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Tile M, indexed by sample address
  logic [31:0] surface [1024];

  // Answer group reads as crossbar (+1), bank (+2) and read data register (+3)
  logic       crossbar_valid = 1'b0;
  logic [7:0] crossbar_group;
  logic       bank_valid = 1'b0;
  logic [7:0] bank_group;

  always @(posedge clk) begin
    crossbar_valid <= read_valid;
    crossbar_group <= read_group;
    bank_valid <= crossbar_valid;
    bank_group <= crossbar_group;
    if (bank_valid) begin
      read_data <= {surface[{bank_group, 2'd3}], surface[{bank_group, 2'd2}],
                    surface[{bank_group, 2'd1}], surface[{bank_group, 2'd0}]};
    end else begin
      read_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  int errors = 0;
  int searches = 0;
  int directed = 0;
  int latency_seen = -1;
  int done_seen = -1;
  logic [63:0] held_word;
  logic [9:0]  held_address;
  bit          held = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  // Reference model, sharing nothing with the design
  function automatic longint power_of(input logic [31:0] sample);
    longint re;
    longint im;
    re = longint'(signed'(sample[31:16]));
    im = longint'(signed'(sample[15:0]));
    return re * re + im * im;
  endfunction

  function automatic int wrap(input int value, input int modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  function automatic longint power_at(input int segment, input int bin);
    return power_of(surface[wrap(segment, 16) * 64 + wrap(bin, 64)]);
  endfunction

  function automatic int fit(input longint below, input longint peak, input longint above);
    longint n;
    longint d;
    longint magnitude;
    longint q;
    n = below - above;
    d = 2 * peak - below - above;
    if (d <= 0) begin
      return 0;
    end
    magnitude = n < 0 ? -n : n;
    q = magnitude >= d ? 128 : (128 * magnitude) / d;
    return n > 0 ? -int'(q) : int'(q);
  endfunction

  task automatic reference(input logic [9:0] centre, output logic [63:0] word, output logic [9:0] address);
    int cs;
    int cb;
    int ps;
    int pb;
    int fb;
    int fs;
    int bin;
    int seg;
    longint best;
    longint p;
    cs = int'(centre[9:6]);
    cb = int'(centre[5:0]);
    best = -1;
    ps = 0;
    pb = 0;
    for (int so = -2; so <= 1; so++) begin
      for (int bo = -8; bo <= 7; bo++) begin
        p = power_at(cs + so, cb + bo);
        if (p > best) begin
          best = p;
          ps = wrap(cs + so, 16);
          pb = wrap(cb + bo, 64);
        end
      end
    end
    fb = fit(power_at(ps, pb - 1), best, power_at(ps, pb + 1));
    fs = fit(power_at(ps - 1, pb), best, power_at(ps + 1, pb));
    bin = wrap(pb * 256 + fb, 16384);
    seg = wrap(ps * 256 + fs, 4096);
    word = {best[31:0], 6'd0, bin[13:0], seg[11:0]};
    address = {ps[3:0], pb[5:0]};
  endtask

  // Surfaces
  function automatic logic [31:0] pack(input int re, input int im);
    logic [15:0] r;
    logic [15:0] i;
    r = re[15:0];
    i = im[15:0];
    return {r, i};
  endfunction

  task automatic put(input int segment, input int bin, input int re, input int im);
    surface[wrap(segment, 16) * 64 + wrap(bin, 64)] = pack(re, im);
  endtask

  task automatic fill_constant(input logic [31:0] word);
    for (int a = 0; a < 1024; a++) begin
      surface[a] = word;
    end
  endtask

  task automatic fill_random();
    for (int a = 0; a < 1024; a++) begin
      surface[a] = $urandom;
    end
  endtask

  task automatic fill_levels(input int level);
    for (int a = 0; a < 1024; a++) begin
      surface[a] = pack(int'($urandom_range(2 * level)) - level, int'($urandom_range(2 * level)) - level);
    end
  endtask

  function automatic int extreme_part();
    case ($urandom_range(3))
      0: return -32768;
      1: return 32767;
      2: return -32767;
      default: return int'($urandom_range(65535)) - 32768;
    endcase
  endfunction

  task automatic fill_extreme();
    for (int a = 0; a < 1024; a++) begin
      surface[a] = pack(extreme_part(), extreme_part());
    end
  endtask

  function automatic real circular(input real distance, input real modulus);
    real d;
    d = distance;
    while (d > modulus / 2.0) d = d - modulus;
    while (d < -modulus / 2.0) d = d + modulus;
    return d;
  endfunction

  // Fill a correlation-like peak with noise, and return a centre near it
  task automatic fill_peak(output logic [9:0] centre);
    real peak_segment;
    real peak_bin;
    real width_segment;
    real width_bin;
    real amplitude;
    real phase;
    real ds;
    real db;
    real value;
    int noise;
    int re;
    int im;
    int cs;
    int cb;
    peak_segment = real'($urandom_range(1599)) / 100.0;
    peak_bin = real'($urandom_range(6399)) / 100.0;
    width_segment = 0.5 + real'($urandom_range(200)) / 100.0;
    width_bin = 0.7 + real'($urandom_range(400)) / 100.0;
    amplitude = real'($urandom_range(32000, 200));
    phase = real'($urandom_range(628)) / 100.0;
    noise = int'($urandom_range(int'(amplitude / 20.0) + 1));
    for (int a = 0; a < 1024; a++) begin
      ds = circular(real'(a / 64) - peak_segment, 16.0) / width_segment;
      db = circular(real'(a % 64) - peak_bin, 64.0) / width_bin;
      value = amplitude * $exp(-(ds * ds + db * db));
      re = int'(value * $cos(phase)) + int'($urandom_range(2 * noise)) - noise;
      im = int'(value * $sin(phase)) + int'($urandom_range(2 * noise)) - noise;
      re = re > 32767 ? 32767 : re < -32768 ? -32768 : re;
      im = im > 32767 ? 32767 : im < -32768 ? -32768 : im;
      surface[a] = pack(re, im);
    end
    cs = wrap(int'(peak_segment + 0.5) + int'($urandom_range(2)) - 1, 16);
    cb = wrap(int'(peak_bin + 0.5) + int'($urandom_range(10)) - 5, 64);
    centre = {cs[3:0], cb[5:0]};
  endtask

  // Run one search on the surface and check it
  task automatic run_one(
    input  logic [9:0]  centre,
    input  string       label,
    input  bit          started,
    input  int          intrude_at,
    input  int          next_kind,
    input  logic [9:0]  next_centre,
    output logic [63:0] word,
    output logic [9:0]  address
  );
    logic [63:0] expected_word;
    logic [9:0]  expected_address;
    int reads;
    int last_read;
    int done_at;
    int result_at;
    int k;
    reference(centre, expected_word, expected_address);
    if (held && (result_word !== held_word || peak_address !== held_address)) begin
      fail($sformatf("%s: result word or peak address changed before the next start", label));
    end
    if (!started) begin
      @(negedge clk);
      start = 1'b1;
      centre_in = centre;
    end
    reads = 0;
    last_read = -1;
    done_at = -1;
    result_at = -1;
    word = 'x;
    address = 'x;
    k = 0;
    while (result_at < 0 && k < 4 * LATENCY_LIMIT) begin
      @(negedge clk);
      k++;
      start = 1'b0;
      centre_in = 10'($urandom);
      if (read_valid) begin
        reads++;
        last_read = k;
        if (done_at >= 0) begin
          fail($sformatf("%s: read of group %0d after reads_done", label, read_group));
        end
      end
      if (reads_done) begin
        if (done_at >= 0) begin
          fail($sformatf("%s: second reads_done pulse", label));
        end
        done_at = k;
        if (k != last_read + BANK_LATENCY) begin
          fail($sformatf("%s: reads_done %0d cycles after the last read, expected %0d", label, k - last_read, BANK_LATENCY));
        end
        // Overwrite tile M, as the next load does
        case (next_kind)
          0: fill_random();
          1: fill_levels(2);
          2: fill_extreme();
          default: fill_constant(32'hDEADBEEF);
        endcase
      end
      if (result_valid) begin
        result_at = k;
        word = result_word;
        address = peak_address;
        if (next_kind >= 0 && next_kind <= 2) begin
          start = 1'b1;
          centre_in = next_centre;
        end
      end
      if (k == intrude_at) begin
        start = 1'b1;
        centre_in = ~centre;
      end
    end
    searches++;
    if (result_at < 0) begin
      fail($sformatf("%s: no result_valid within %0d cycles", label, 4 * LATENCY_LIMIT));
      return;
    end
    if (done_at < 0) begin
      fail($sformatf("%s: no reads_done before result_valid", label));
    end
    // Count from the edge that takes start to the edge that raises result_valid
    if (result_at - 1 > LATENCY_LIMIT) begin
      fail($sformatf("%s: latency %0d cycles over %0d", label, result_at - 1, LATENCY_LIMIT));
    end
    if (done_at - 1 != READS_DONE_CYCLES || result_at - 1 != RESULT_CYCLES) begin
      fail($sformatf("%s: reads_done after %0d and result_valid after %0d cycles, expected %0d and %0d",
                     label, done_at - 1, result_at - 1, READS_DONE_CYCLES, RESULT_CYCLES));
    end
    latency_seen = result_at - 1;
    done_seen = done_at - 1;
    if (word !== expected_word || address !== expected_address) begin
      fail($sformatf("%s: centre %03h: got word %016h address %03h, expected %016h %03h",
                     label, centre, word, address, expected_word, expected_address));
    end
    held_word = word;
    held_address = address;
    held = 1'b1;
  endtask

  // Serve search requests from one process, so that Verilator compiles the search once
  logic [9:0]  request_centre;
  string       request_label;
  bit          request_started;
  int          request_intrude;
  int          request_next_kind;
  logic [9:0]  request_next_centre;
  logic [63:0] response_word;
  logic [9:0]  response_address;
  bit          request_pending = 1'b0;
  bit          response_ready = 1'b0;

  initial begin
    forever begin
      wait (request_pending);
      request_pending = 1'b0;
      run_one(request_centre, request_label, request_started, request_intrude, request_next_kind,
              request_next_centre, response_word, response_address);
      response_ready = 1'b1;
    end
  end

  task automatic search(
    input  logic [9:0]  centre,
    input  string       label,
    input  bit          started,
    input  int          intrude_at,
    input  int          next_kind,
    input  logic [9:0]  next_centre,
    output logic [63:0] word,
    output logic [9:0]  address
  );
    request_centre = centre;
    request_label = label;
    request_started = started;
    request_intrude = intrude_at;
    request_next_kind = next_kind;
    request_next_centre = next_centre;
    request_pending = 1'b1;
    wait (response_ready);
    response_ready = 1'b0;
    word = response_word;
    address = response_address;
  endtask

  // Check a directed case against the reference and against values worked out by hand
  task automatic directed_case(
    input string      label,
    input logic [9:0] centre,
    input logic [9:0] address,
    input logic [31:0] power,
    input int         bin_coordinate,
    input int         segment_coordinate
  );
    logic [63:0] word;
    logic [9:0]  seen_address;
    logic [63:0] expected;
    expected = {power, 6'd0, bin_coordinate[13:0], segment_coordinate[11:0]};
    search(centre, label, 1'b0, -1, -1, '0, word, seen_address);
    if (word !== expected || seen_address !== address) begin
      fail($sformatf("%s: got %016h at %03h, worked out %016h at %03h", label, word, seen_address, expected, address));
    end
    directed++;
    $display("case %s: peak %0d/%0d, word %016h", label, seen_address[9:6], seen_address[5:0], word);
  endtask

  // Check that nothing happens for a while
  task automatic expect_quiet(input string label, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      start = 1'b0;
      if (read_valid || reads_done || result_valid) begin
        fail($sformatf("%s: activity without a start", label));
      end
    end
  endtask

  function automatic logic [9:0] address_of(input int segment, input int bin);
    return {4'(segment), 6'(bin)};
  endfunction

  // Cases from the reference model: centre, expected word, expected address, surface
  logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];

  initial begin
    #(PERIOD_NS * 2000000);
    $display("ERROR watchdog expired");
    $display("FAIL");
    $finish;
  end

  initial begin
    int seed;
    int count;
    int base;
    int model_cases;
    string vector_file;
    logic [63:0] word;
    logic [9:0]  address;
    logic [9:0]  centre;
    logic [9:0]  next_centre;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("peak_tb: seed %0d", seed);
    fill_constant('0);

    // Reset
    repeat (5) @(negedge clk);
    if (read_valid || reads_done || result_valid) begin
      fail("outputs active in reset");
    end
    rst_n = 1'b1;
    expect_quiet("after reset", 10);

    $display("peak_tb: directed cases");

    // Flat surface: the first bin of the window wins
    fill_constant('0);
    directed_case("flat zero", address_of(0, 0), address_of(14, 56), 32'd0, 56 * 256, 14 * 256);

    fill_constant(32'h80008000);
    directed_case("flat full scale", address_of(9, 40), address_of(7, 32), 32'h80000000, 32 * 256, 7 * 256);

    // Equal maxima on both sides of the bin wrap
    fill_constant('0);
    put(14, 3, 100, 0);
    put(14, 60, 0, 100);
    directed_case("tie across bin wrap", address_of(0, 0), address_of(14, 60), 32'd10000, 60 * 256, 14 * 256);

    // Equal maxima on both sides of the segment wrap, from different samples
    fill_constant('0);
    put(0, 10, 100, 0);
    put(15, 12, 0, -100);
    put(1, 2, -60, 80);
    directed_case("tie across segment wrap", address_of(0, 10), address_of(15, 12), 32'd10000, 12 * 256, 15 * 256);

    // Tie inside one group, with larger values in the masked bins of the end groups;
    // the equal neighbour above also gives |N| = D, so the fraction is clamped
    fill_constant('0);
    put(3, 24, 200, 0);
    put(3, 26, 60, 80);
    put(3, 27, 100, 0);
    put(3, 41, 300, 0);
    put(2, 30, 1000, 0);
    put(7, 30, 1000, 0);
    directed_case("tie in a group", address_of(5, 33), address_of(3, 26), 32'd10000, 26 * 256 + 128, 3 * 256);

    // Peak on the window corner with larger values just outside, so D < 0 on both axes
    fill_constant('0);
    put(6, 12, 100, 0);
    put(6, 11, 200, 0);
    put(6, 13, 50, 0);
    put(5, 12, 300, 0);
    put(7, 12, 10, 0);
    for (int s = 6; s <= 9; s++) begin
      for (int b = 28; b <= 31; b++) begin
        put(s, b, 500, 0);
      end
    end
    directed_case("edge, D below 0", address_of(8, 20), address_of(6, 12), 32'd10000, 12 * 256, 6 * 256);

    // Peak on the far edge with D = 0 on both axes
    fill_constant('0);
    put(9, 27, 50, 0);
    put(9, 26, 40, 0);
    put(9, 28, 58, 6);
    put(10, 27, 70, 10);
    directed_case("edge, D equal 0", address_of(8, 20), address_of(9, 27), 32'd2500, 27 * 256, 9 * 256);

    // |N| above D, clamped to half a bin
    fill_constant('0);
    put(7, 27, 100, 0);
    put(7, 28, 110, 0);
    directed_case("clamp above", address_of(8, 20), address_of(7, 27), 32'd10000, 27 * 256 + 128, 7 * 256);

    // |N| just below D on both axes, with both signs
    fill_constant('0);
    put(4, 40, 1000, 0);
    put(4, 41, 999, 44);
    put(3, 40, 999, 44);
    directed_case("just below clamp", address_of(4, 38), address_of(4, 40), 32'd1000000, 40 * 256 + 127, 4 * 256 - 127);

    // Coordinates that wrap below 0 on both axes
    fill_constant('0);
    put(0, 0, 1000, 0);
    put(0, 63, 800, 0);
    put(0, 1, 300, 0);
    put(15, 0, 600, 0);
    put(1, 0, 100, 0);
    directed_case("wrap below 0", address_of(0, 4), address_of(0, 0), 32'd1000000, 16384 - 55, 4096 - 27);

    // Full-scale peak and neighbour, so D is close to 2^32
    fill_constant('0);
    put(3, 30, -32768, -32768);
    put(3, 29, 32767, -32768);
    directed_case("full scale", address_of(3, 30), address_of(3, 30), 32'h80000000, 30 * 256 - 127, 3 * 256);

    // Masked bin before the window start in the first group
    fill_constant('0);
    put(0, 56, 100, 0);
    put(0, 57, 0, 100);
    put(0, 0, 80, 60);
    directed_case("masked first bin", address_of(2, 1), address_of(0, 57), 32'd10000, 57 * 256 - 128, 0);

    model_cases = 0;
    if ($value$plusargs("vectors=%s", vector_file)) begin
      $display("peak_tb: model cases from %s", vector_file);
      vectors[0] = '0;
      $readmemh(vector_file, vectors);
      if (vectors[0] == 0 || vectors[0] > MAX_CASES) begin
        fail($sformatf("no usable cases in %s", vector_file));
      end else begin
        for (int c = 0; c < int'(vectors[0]); c++) begin
          base = 1 + c * CASE_WORDS;
          for (int a = 0; a < 1024; a++) begin
            surface[a] = vectors[base + 4 + a];
          end
          search(vectors[base][9:0], "model", 1'b0, -1, -1, '0, word, address);
          if (word !== {vectors[base + 1], vectors[base + 2]} || address !== vectors[base + 3][9:0]) begin
            fail($sformatf("model case %0d: got %016h at %03h, model gives %08h%08h at %03h", c, word, address,
                           vectors[base + 1], vectors[base + 2], vectors[base + 3][9:0]));
          end
          model_cases++;
        end
      end
      $display("peak_tb: %0d model cases compared", model_cases);
    end

    $display("peak_tb: random surfaces");
    for (int kind = 0; kind < 4; kind++) begin
      count = kind == 3 ? 1000 : 500;
      for (int i = 0; i < count; i++) begin
        case (kind)
          0: fill_random();
          1: fill_levels(1 + i % 3);
          2: fill_extreme();
          default: ;
        endcase
        if (kind == 3) begin
          fill_peak(centre);
        end else begin
          centre = 10'($urandom);
        end
        search(centre, $sformatf("random kind %0d", kind), 1'b0, -1, -1, '0, word, address);
        repeat ($urandom_range(3)) @(negedge clk);
      end
    end

    $display("peak_tb: back-to-back searches");
    fill_levels(1);
    centre = 10'($urandom);
    for (int i = 0; i < 60; i++) begin
      next_centre = 10'($urandom);
      search(centre, "back to back", i > 0, -1, i < 59 ? i % 3 : -1, next_centre, word, address);
      centre = next_centre;
    end

    $display("peak_tb: start while busy");
    for (int i = 0; i < 20; i++) begin
      fill_levels(2);
      search(10'($urandom), "start while busy", 1'b0, int'($urandom_range(72, 1)), -1, '0, word, address);
      expect_quiet("start while busy", 2 * LATENCY_LIMIT);
    end

    $display("peak_tb: reset during a search");
    for (int i = 0; i < 10; i++) begin
      fill_random();
      @(negedge clk);
      start = 1'b1;
      centre_in = 10'($urandom);
      repeat ($urandom_range(80, 1)) @(negedge clk);
      start = 1'b0;
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      if (read_valid || reads_done || result_valid) begin
        fail("outputs active in reset");
      end
      rst_n = 1'b1;
      held = 1'b0;
      expect_quiet("after reset", 2 * LATENCY_LIMIT);
      search(10'($urandom), "after reset", 1'b0, -1, -1, '0, word, address);
    end

    $display("peak_tb: %0d searches (%0d directed), reads_done %0d and result_valid %0d cycles after start",
             searches, directed, done_seen, latency_seen);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
