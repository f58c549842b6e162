// Sequencer with its window address held at zero outside a window request

module window_wrapper #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   command_valid,
  input  logic                   command_start,
  input  logic                   command_stop,
  input  logic                   command_load_centre,
  input  logic                   command_clear,
  input  logic [9:0]             command_centre,
  input  logic [15:0]            command_tiles,
  output logic                   pair_start,
  output logic                   pair_abandon,
  input  logic [1:0]             load_framing,
  input  logic                   load_beat_taken,
  input  logic                   load_any_taken,
  input  logic                   load_complete,
  input  logic [1:0]             load_top_bit,
  input  logic [1:0]             load_ready,
  output logic [3:0]             read_valid,
  output logic [3:0]             read_tile,
  output logic [3:0][1:0]        read_bank,
  output logic [3:0][7:0]        read_word,
  input  logic [31:0]            window_read_data,
  output logic [3:0]             write_valid,
  output logic [3:0]             write_tile,
  output logic [3:0][1:0]        write_bank,
  output logic [3:0][7:0]        write_word,
  output logic [1:0][3:0]        bank_next,
  output logic [LANES-1:0]       lane_valid,
  output logic [1:0]             lane_mode,
  output logic                   lane_halve,
  output logic [LANES-1:0][31:0] lane_twiddle,
  output logic [LANES-1:0]       lane_clock_enable,
  output logic [LANES-1:0][4:0]  twiddle_index,
  input  logic [LANES-1:0][31:0] twiddle_value,
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0]       lane_out_top_bit,
  input  logic [LANES-1:0][1:0]  lane_out_saturations,
  output logic                   peak_start,
  output logic [9:0]             peak_centre,
  output logic                   peak_clock_enable,
  input  logic                   peak_read_valid,
  input  logic [7:0]             peak_read_group,
  input  logic                   peak_reads_done,
  input  logic                   peak_result_valid,
  input  logic [63:0]            peak_result_word,
  input  logic [9:0]             peak_address,
  output logic                   result_load,
  output logic [63:0]            result_word,
  output logic [4:0]             result_exponent_m,
  output logic [4:0]             result_exponent_r,
  output logic [4:0]             result_exponent_i,
  input  logic                   result_busy,
  output logic                   counter_clear,
  output logic [2:0]             saturation_events,
  output logic [1:0]             framing_events,
  input  logic [15:0]            pair_count,
  input  logic                   framing_flag,
  input  logic                   saturated_flag,
  input  logic                   window_request,
  input  logic [10:0]            window_addr,
  output logic                   window_done,
  output logic [31:0]            window_data,
  output logic [31:0]            status_word
);

  logic [10:0] address_seen;

`ifdef WINDOW_MASKED
  assign address_seen = window_request ? window_addr : 11'd0;
`else
  assign address_seen = window_addr;
`endif

  rcor_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .window_addr (address_seen),
    .*
  );

endmodule
