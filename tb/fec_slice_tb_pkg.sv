// Case data, scoreboard and shared controls of the fec_slice testbench.
`timescale 1ns/1ps

package fec_slice_tb_pkg;

  localparam int TILES = 1024;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_LINES = TILES * MAX_BLOCKS;
  localparam int MAX_SEQUENCE = 256;
  localparam int MAX_ERRORS = 10;

  // CASE DATA
  // Bit 64 marks a line that no file filled.
  logic [64:0] input_tiles [MAX_LINES];
  logic [64:0] expected_tiles [4][MAX_LINES];
  logic [64:0] expected_counts [4][2*MAX_BLOCKS];
  int block_count = 0;
  string case_name = "";
  string block_name [MAX_BLOCKS];         // case file and block within it

  // BLOCK SEQUENCE
  // Every block offered on the line input gets the next serial number.
  int sequence_block [MAX_SEQUENCE];      // block of the case file
  int sequence_iterations [MAX_SEQUENCE]; // ITERATIONS in force at its decode start, 0 unknown
  int sequence_next = 0;

  // SCOREBOARD
  int send_queue [$];    // serial numbers still to be offered
  int expect_queue [$];  // serial numbers accepted, in output order

  // REGISTER MASTER
  typedef struct packed {
    logic        write;
    logic        check;
    logic [3:0]  address;
    logic [31:0] data;
    logic [31:0] expected;
  } cfg_request_t;

  cfg_request_t cfg_queue [$];
  string cfg_messages [$];
  bit cfg_busy = 1'b0;
  bit cfg_stuck = 1'b0;
  int cfg_abandoned = 0;
  logic [31:0] cfg_read_data;

  // LINE SOURCE CONTROL
  bit source_on = 1'b0;
  int source_gap_percent = 0;
  int source_long_gap_permille = 0;
  int source_long_gap_max = 0;
  int source_hold_sequence = -1;  // tile 1023 of this block is not offered
  int source_tile = 0;
  int source_blocks_accepted = 0;
  longint source_tiles_accepted = 0;

  // LINE SINK CONTROL
  int sink_stall_percent = 0;
  int sink_long_stall_permille = 0;
  int sink_long_stall_max = 0;
  int sink_end_stall = 0;                 // ready low for this many cycles before tiles 1022 and 1023
  bit sink_half_rate = 1'b0;              // ready on every other clk_dec edge, no other stall
  int sink_tile = 0;
  int sink_blocks_done = 0;
  longint sink_tiles_received = 0;
  longint last_tile_cycles [$];
  realtime last_tile_times [$];
  int sink_done_sequence [$];

  // DRAIN MONITOR
  // Filled only where a monitor is bound into the drain, which the sign-off runs leave out.
  bit drain_monitor_on = 1'b0;
  longint drain_groups_landed = 0;
  longint drain_groups_dropped = 0;

  // RUN STATE
  longint dec_cycle = 0;
  longint progress_cycle = 0;
  int error_count = 0;
  string first_error = "";

  function automatic void report_error(input string message);
    $display("[%0t] ERROR: %s", $time, message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
  endfunction

  function automatic int unsigned random_step(input int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [63:0] expected_tile(input int serial, input int tile);
    int iterations;
    int line;
    iterations = sequence_iterations[serial];
    line = sequence_block[serial] * TILES + tile;
    return expected_tiles[iterations-1][line][63:0];
  endfunction

endpackage
