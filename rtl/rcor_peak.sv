// Peak tracker

module rcor_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [9:0]   centre_in,
  output logic         read_valid,
  output logic [7:0]   read_group,
  input  logic [127:0] read_data,
  output logic         reads_done,
  output logic         result_valid,
  output logic [63:0]  result_word,
  output logic [9:0]   peak_address
);

  localparam logic [4:0] LAST_WINDOW_READ = 5'd19;
  localparam logic [4:0] FIRST_NEIGHBOUR_READ = 5'd20;
  localparam logic [4:0] LAST_READ = 5'd23;
  localparam logic [2:0] LAST_DIVIDE_STEP = 3'd7;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WINDOW,
    STATE_DRAIN,
    STATE_NEIGHBOURS,
    STATE_COLLECT,
    STATE_SETUP,
    STATE_DIVIDE,
    STATE_FINISH
  } state_t;

  // Reads 0 to 19 cover the window, five aligned groups per segment, and
  // reads 20 to 23 fetch the neighbours below and above in bin, then in segment.
  function automatic logic [1:0] window_row(input logic [4:0] index);
    if (index >= 5'd15)
      return 2'd3;
    if (index >= 5'd10)
      return 2'd2;
    if (index >= 5'd5)
      return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic [2:0] window_step(input logic [4:0] index);
    return 3'(index - 5'd5 * {3'd0, window_row(index)});
  endfunction

  function automatic logic [7:0] window_group(
    input logic [4:0] index,
    input logic [3:0] first_segment,
    input logic [3:0] first_group
  );
    logic [3:0] segment;
    logic [3:0] group;
    segment = first_segment + {2'd0, window_row(index)};
    group = first_group + {1'd0, window_step(index)};
    return {segment, group};
  endfunction

  state_t       state_q;
  logic [3:0]   first_segment_q;
  logic [3:0]   first_group_q;
  logic [1:0]   first_offset_q;
  logic         read_valid_q;
  logic [7:0]   read_group_q;
  logic [4:0]   read_index_q;
  logic [2:0]   divide_step_q;
  logic         reads_done_q;
  logic         result_valid_q;

  logic [2:0]   pending_valid_q;
  logic [4:0]   pending_index_q [3];
  logic         capture_valid_q;
  logic         capture_neighbour_q;
  logic [4:0]   capture_index_q;
  logic [3:0]   capture_mask_q;
  logic [1:0]   capture_pick_q;
  logic [127:0] capture_data_q;
  logic         second_half_q;

  logic         product_active_q;
  logic [1:0]   product_candidate_q;
  logic [4:0]   product_index_q;
  logic         product_half_q;

  logic         power_active_q;
  logic [1:0]   power_candidate_q;
  logic [4:0]   power_index_q;
  logic         power_half_q;
  logic [31:0]  power_q [2];
  logic [31:0]  neighbour_power_q [4];
  logic         bin_neighbours_ready_q;

  logic         best_valid_q;
  logic [31:0]  best_power_q;
  logic [9:0]   best_address_q;
  logic         search_done_q;

  logic [13:0]  bin_coordinate_q;
  logic [11:0]  segment_coordinate_q;

  logic [9:0]   neighbour_address [4];
  logic [31:0]  slot_sample [2];
  logic [1:0]   slot_candidate;
  logic [31:0]  slot_power [2];
  logic [3:0]   window_mask;
  logic         capture_window;
  logic         slot1_beats_slot0;
  logic         slot0_beats_best;
  logic         slot1_beats_best;
  logic         winner;
  logic         take_winner;
  logic         fit_axis_q;
  logic         fit_enable;
  logic [34:0]  addend;
  logic [34:0]  trial;
  logic [33:0]  curvature_q;
  logic         fraction_negative_q;
  logic [34:0]  remainder_q;
  logic         remainder_negative_q;
  logic [7:0]   quotient_q;
  logic [8:0]   magnitude;
  logic [8:0]   fraction;
  logic [8:0]   bin_fraction_q;

  assign read_valid = read_valid_q;
  assign read_group = read_group_q;
  assign reads_done = reads_done_q;
  assign result_valid = result_valid_q;
  assign result_word = {best_power_q, 6'd0, bin_coordinate_q, segment_coordinate_q};
  assign peak_address = best_address_q;

  // Address the four neighbours of the peak
  assign neighbour_address[0] = {best_address_q[9:6], best_address_q[5:0] - 6'd1};
  assign neighbour_address[1] = {best_address_q[9:6], best_address_q[5:0] + 6'd1};
  assign neighbour_address[2] = {best_address_q[9:6] - 4'd1, best_address_q[5:0]};
  assign neighbour_address[3] = {best_address_q[9:6] + 4'd1, best_address_q[5:0]};

  // Sequence the reads and the fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      first_segment_q <= '0;
      first_group_q <= '0;
      first_offset_q <= '0;
      read_valid_q <= 1'b0;
      read_group_q <= '0;
      read_index_q <= '0;
      divide_step_q <= '0;
      fit_axis_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      read_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_WINDOW;
            first_segment_q <= centre_in[9:6] - 4'd2;
            first_group_q <= centre_in[5:2] - 4'd2;
            first_offset_q <= centre_in[1:0];
            fit_axis_q <= 1'b0;
            read_valid_q <= 1'b1;
            read_index_q <= '0;
            read_group_q <= {centre_in[9:6] - 4'd2, centre_in[5:2] - 4'd2};
          end
        end
        STATE_WINDOW: begin
          if (read_index_q == LAST_WINDOW_READ) begin
            state_q <= STATE_DRAIN;
          end else if (!read_valid_q) begin
            read_valid_q <= 1'b1;
            read_index_q <= read_index_q + 5'd1;
            read_group_q <= window_group(read_index_q + 5'd1, first_segment_q, first_group_q);
          end
        end
        STATE_DRAIN: begin
          if (search_done_q) begin
            state_q <= STATE_NEIGHBOURS;
            read_valid_q <= 1'b1;
            read_index_q <= FIRST_NEIGHBOUR_READ;
            read_group_q <= neighbour_address[0][9:2];
          end
        end
        STATE_NEIGHBOURS: begin
          if (read_index_q == LAST_READ) begin
            state_q <= STATE_COLLECT;
          end else begin
            read_valid_q <= 1'b1;
            read_index_q <= read_index_q + 5'd1;
            read_group_q <= neighbour_address[read_index_q[1:0] + 2'd1][9:2];
          end
        end
        STATE_COLLECT: begin
          if (bin_neighbours_ready_q) begin
            state_q <= STATE_DIVIDE;
            divide_step_q <= '0;
          end
        end
        STATE_SETUP: begin
          state_q <= STATE_DIVIDE;
          divide_step_q <= '0;
        end
        STATE_DIVIDE: begin
          divide_step_q <= divide_step_q + 3'd1;
          if (divide_step_q == LAST_DIVIDE_STEP) begin
            fit_axis_q <= 1'b1;
            state_q <= fit_axis_q ? STATE_FINISH : STATE_SETUP;
          end
        end
        STATE_FINISH: begin
          state_q <= STATE_IDLE;
          result_valid_q <= 1'b1;
        end
      endcase
    end
  end

  // Mask the bins of the end groups that lie outside the window
  always_comb begin
    window_mask = 4'b1111;
    if (window_step(pending_index_q[2]) == 3'd0) begin
      window_mask = 4'b1111 << first_offset_q;
    end else if (window_step(pending_index_q[2]) == 3'd4) begin
      window_mask = ~(4'b1111 << first_offset_q);
    end
  end

  // Follow each read through the crossbar and the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
      pending_index_q <= '{default: '0};
      capture_valid_q <= 1'b0;
      capture_neighbour_q <= 1'b0;
      capture_index_q <= '0;
      capture_mask_q <= '0;
      capture_pick_q <= '0;
      reads_done_q <= 1'b0;
    end else begin
      pending_valid_q <= {pending_valid_q[1:0], read_valid_q};
      pending_index_q[0] <= read_index_q;
      pending_index_q[1] <= pending_index_q[0];
      pending_index_q[2] <= pending_index_q[1];
      capture_valid_q <= pending_valid_q[2];
      if (pending_valid_q[2]) begin
        capture_neighbour_q <= pending_index_q[2] >= FIRST_NEIGHBOUR_READ;
        capture_index_q <= pending_index_q[2];
        capture_mask_q <= window_mask;
        capture_pick_q <= neighbour_address[pending_index_q[2][1:0]][1:0];
      end
      reads_done_q <= pending_valid_q[2] && pending_index_q[2] == LAST_READ;
    end
  end

  // Capture the group four edges after its read
  always_ff @(posedge clk) begin
    if (pending_valid_q[2]) begin
      capture_data_q <= read_data;
    end
  end

  // Feed bins 0 and 1 of a window group, then bins 2 and 3, or one neighbour
  assign capture_window = capture_valid_q && !capture_neighbour_q;

  always_comb begin
    slot_sample[0] = capture_data_q[31:0];
    slot_sample[1] = capture_data_q[63:32];
    slot_candidate = capture_window ? capture_mask_q[1:0] : 2'b00;
    if (second_half_q) begin
      slot_sample[0] = capture_data_q[95:64];
      slot_sample[1] = capture_data_q[127:96];
      slot_candidate = capture_mask_q[3:2];
    end else if (capture_neighbour_q) begin
      slot_sample[0] = capture_data_q[32 * capture_pick_q +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half_q <= 1'b0;
      product_active_q <= 1'b0;
      product_candidate_q <= '0;
      product_index_q <= '0;
      product_half_q <= 1'b0;
    end else begin
      second_half_q <= capture_window;
      product_active_q <= capture_valid_q || second_half_q;
      product_candidate_q <= slot_candidate;
      product_index_q <= capture_index_q;
      product_half_q <= second_half_q;
    end
  end

  // Square both parts of each sample in byte pieces, with x = 256*h + l
  // giving x^2 = 65536*h^2 + 512*h*l + l^2 (h signed, l unsigned).
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic signed [7:0]  real_high;
    logic signed [7:0]  imaginary_high;
    logic signed [8:0]  real_low;
    logic signed [8:0]  imaginary_low;
    logic [14:0]        real_high_square_q;
    logic [14:0]        imaginary_high_square_q;
    logic signed [16:0] real_cross_q;
    logic signed [16:0] imaginary_cross_q;
    logic [15:0]        real_low_square_q;
    logic [15:0]        imaginary_low_square_q;

    assign real_high = slot_sample[slot][31:24];
    assign imaginary_high = slot_sample[slot][15:8];
    assign real_low = {1'b0, slot_sample[slot][23:16]};
    assign imaginary_low = {1'b0, slot_sample[slot][7:0]};

    always_ff @(posedge clk) begin
      real_high_square_q <= real_high * real_high;
      imaginary_high_square_q <= imaginary_high * imaginary_high;
      real_cross_q <= real_high * real_low;
      imaginary_cross_q <= imaginary_high * imaginary_low;
      real_low_square_q <= real_low * real_low;
      imaginary_low_square_q <= imaginary_low * imaginary_low;
    end

    // Add the pieces, exact in 32 bits because P is at most 2^31
    assign slot_power[slot] = {1'b0, real_high_square_q, 16'd0}
                            + {1'b0, imaginary_high_square_q, 16'd0}
                            + {{6{real_cross_q[16]}}, real_cross_q, 9'd0}
                            + {{6{imaginary_cross_q[16]}}, imaginary_cross_q, 9'd0}
                            + {16'd0, real_low_square_q}
                            + {16'd0, imaginary_low_square_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_active_q <= 1'b0;
      power_candidate_q <= '0;
      power_index_q <= '0;
      power_half_q <= 1'b0;
      bin_neighbours_ready_q <= 1'b0;
    end else begin
      power_active_q <= product_active_q;
      power_candidate_q <= product_candidate_q;
      power_index_q <= product_index_q;
      power_half_q <= product_half_q;
      bin_neighbours_ready_q <= product_active_q && product_index_q == FIRST_NEIGHBOUR_READ + 5'd1;
    end
  end

  // Hold the neighbour powers, moving the segment pair down once the bin fit is done
  always_ff @(posedge clk) begin
    power_q[0] <= slot_power[0];
    power_q[1] <= slot_power[1];
    if (product_active_q && product_index_q >= FIRST_NEIGHBOUR_READ) begin
      neighbour_power_q[product_index_q[1:0]] <= slot_power[0];
    end else if (state_q == STATE_DIVIDE && divide_step_q == LAST_DIVIDE_STEP) begin
      neighbour_power_q[0] <= neighbour_power_q[2];
      neighbour_power_q[1] <= neighbour_power_q[3];
    end
  end

  // Keep the first of equal values, since the bins arrive in window order
  assign slot1_beats_slot0 = power_candidate_q[1] && (!power_candidate_q[0] || power_q[1] > power_q[0]);
  assign slot0_beats_best = power_candidate_q[0] && (!best_valid_q || power_q[0] > best_power_q);
  assign slot1_beats_best = power_candidate_q[1] && (!best_valid_q || power_q[1] > best_power_q);
  assign winner = slot1_beats_slot0;
  assign take_winner = slot0_beats_best || slot1_beats_best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
      best_address_q <= '0;
      search_done_q <= 1'b0;
    end else begin
      search_done_q <= power_active_q && power_index_q == LAST_WINDOW_READ && power_half_q;
      if (state_q == STATE_IDLE && start) begin
        best_valid_q <= 1'b0;
      end else if (take_winner) begin
        best_valid_q <= 1'b1;
        best_address_q <= {window_group(power_index_q, first_segment_q, first_group_q), power_half_q, winner};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_winner) begin
      best_power_q <= power_q[winner];
    end
  end

  // Fit a parabola on one axis at a time, bin first, then segment
  assign fit_enable = !curvature_q[33] && curvature_q[32:0] != 33'd0;

  // Divide without restoring, the first step testing |N| >= D; a negative
  // remainder adds D at the next step, which gives the restoring quotient.
  assign addend = {35{!remainder_negative_q}} ^ {2'd0, curvature_q[32:0]};
  assign trial = remainder_q + addend + {34'd0, !remainder_negative_q};

  always_ff @(posedge clk) begin
    if (state_q == STATE_COLLECT || state_q == STATE_SETUP) begin
      curvature_q <= {1'b0, best_power_q, 1'b0} - {2'd0, neighbour_power_q[0]} - {2'd0, neighbour_power_q[1]};
      fraction_negative_q <= neighbour_power_q[0] > neighbour_power_q[1];
      remainder_q <= {3'd0, neighbour_power_q[0] > neighbour_power_q[1] ? neighbour_power_q[0] - neighbour_power_q[1] : neighbour_power_q[1] - neighbour_power_q[0]};
      remainder_negative_q <= 1'b0;
    end else if (state_q == STATE_DIVIDE) begin
      quotient_q <= {quotient_q[6:0], !trial[34]};
      remainder_q <= trial << 1;
      remainder_negative_q <= trial[34];
    end
  end

  // Clamp to half a bin and apply the sign
  assign magnitude = quotient_q[7] ? 9'd128 : {2'd0, quotient_q[6:0]};
  assign fraction = !fit_enable ? 9'd0 : fraction_negative_q ? -magnitude : magnitude;

  // Form the coordinates with 8 fractional bits
  always_ff @(posedge clk) begin
    if (state_q == STATE_SETUP) begin
      bin_fraction_q <= fraction;
    end
    if (state_q == STATE_FINISH) begin
      bin_coordinate_q <= {best_address_q[5:0], 8'd0} + {{5{bin_fraction_q[8]}}, bin_fraction_q};
      segment_coordinate_q <= {best_address_q[9:6], 8'd0} + {{3{fraction[8]}}, fraction};
    end
  end

endmodule
