// Input stream formatter

module rcor_formatter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pair_start,
  input  logic             pair_abandon,
  input  logic             meas_valid,
  output logic             meas_ready,
  input  logic             meas_first,
  input  logic [31:0]      meas_data,
  input  logic             ref_valid,
  output logic             ref_ready,
  input  logic             ref_first,
  input  logic [31:0]      ref_data,
  output logic [1:0]       framing,
  output logic             beat_taken,
  output logic             any_taken,
  output logic             complete,
  output logic [1:0]       top_bit,
  output logic [1:0]       write_valid,
  output logic [1:0][1:0]  write_bank,
  output logic [1:0][7:0]  write_word,
  output logic [1:0][31:0] write_data,
  output logic             clock_enable
);

  // Stream 0 is the measurement tile, stream 1 the reference tile
  logic [1:0]       valid;
  logic [1:0]       first;
  logic [1:0][31:0] data;

  assign valid = {ref_valid, meas_valid};
  assign first = {ref_first, meas_first};
  assign data = {ref_data, meas_data};

  logic             loading_q;
  logic [1:0]       ready_q;
  logic [1:0]       started_q;
  logic [1:0]       done_q;
  logic [1:0][9:0]  count_q;
  logic [1:0]       beat_valid_q;
  logic [1:0][1:0]  beat_bank_q;
  logic [1:0][7:0]  beat_word_q;
  logic [1:0][31:0] beat_data_q;
  logic [1:0]       top_bit_q;

  // Find framing events among the beats taken
  logic [1:0] accept;
  logic [1:0] good;
  logic       drop;

  assign accept = valid & ready_q;
  assign framing = accept & ~(first ^ started_q);
  assign drop = (|framing) | pair_abandon;
  assign good = accept & {2{~drop}};

  // Find the bank of each stream's next beat
  logic [1:0][1:0] count_bank;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      count_bank[s][0] = ^count_q[s];
      count_bank[s][1] = count_q[s][0] ^ count_q[s][2] ^ count_q[s][4] ^ count_q[s][6] ^ count_q[s][8];
    end
  end

  // Count beats and drop ready on the last beat or on a framing event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      ready_q <= '0;
      started_q <= '0;
      done_q <= '0;
      count_q <= '0;
      beat_valid_q <= '0;
      top_bit_q <= '0;
    end else if (pair_start) begin
      loading_q <= 1'b1;
      ready_q <= 2'b11;
      started_q <= '0;
      done_q <= '0;
      count_q <= '0;
      beat_valid_q <= '0;
      top_bit_q <= '0;
    end else begin
      beat_valid_q <= good;
      // Count on every beat taken, since the counts of an abandoned pair are never used
      for (int s = 0; s < 2; s++) begin
        if (accept[s]) begin
          count_q[s] <= count_q[s] + 10'd1;
          started_q[s] <= 1'b1;
        end
        if (accept[s] && (count_q[s] == 10'd1023)) begin
          done_q[s] <= 1'b1;
          ready_q[s] <= 1'b0;
        end
        if (beat_valid_q[s]) begin
          top_bit_q[s] <= top_bit_q[s] | (beat_data_q[s][31] ^ beat_data_q[s][30]) | (beat_data_q[s][15] ^ beat_data_q[s][14]);
        end
      end
      if (drop) begin
        loading_q <= 1'b0;
        ready_q <= '0;
      end else if (complete) begin
        loading_q <= 1'b0;
      end
    end
  end

  // Hold each beat for its bank write
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (accept[s]) begin
        beat_bank_q[s] <= count_bank[s];
        beat_word_q[s] <= count_q[s][9:2];
        beat_data_q[s] <= data[s];
      end
    end
  end

  assign meas_ready = ready_q[0];
  assign ref_ready = ready_q[1];
  assign beat_taken = |accept;
  assign any_taken = |started_q;
  assign complete = loading_q & (&done_q) & ~(|beat_valid_q);
  assign top_bit = top_bit_q;
  assign write_valid = beat_valid_q;
  assign write_bank = beat_bank_q;
  assign write_word = beat_word_q;
  assign write_data = beat_data_q;
  assign clock_enable = pair_start | loading_q;

endmodule
