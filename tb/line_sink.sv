// Line output receiver that checks every tile against the expected block.
`timescale 1ns/1ps

module line_sink
  import fec_slice_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [63:0] data,
  input  logic        last
);

  int unsigned random_state = 32'h0BAD_F00D;
  int stall_left = 0;
  bit waiting = 1'b0;                // valid without ready at the last edge
  logic [63:0] waiting_data;
  logic waiting_last;
  int mismatches = 0;
  int end_stall_tile = -1;           // tile of the block end that had its stall
  bit half_phase = 1'b0;

  function automatic bit draw(input int percent);
    random_state = random_step(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic bit draw_permille(input int permille);
    random_state = random_step(random_state);
    return (random_state % 1000) < permille;
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = value * 32'h85EB_CA6B + 32'h2545_F491;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  task automatic check_tile();
    int serial;
    logic [63:0] expected;
    if (expect_queue.size() == 0) begin
      report_error($sformatf("output tile %0h with no block accepted for it", data));
      return;
    end
    serial = expect_queue[0];
    if (sequence_iterations[serial] < 1 || sequence_iterations[serial] > 4) begin
      report_error($sformatf("block %0d left before its ITERATIONS was known", serial));
      return;
    end
    if (expected_tiles[sequence_iterations[serial]-1][sequence_block[serial]*TILES + sink_tile][64]) begin
      report_error($sformatf("no expected data for case block %0d at ITERATIONS %0d",
                             sequence_block[serial], sequence_iterations[serial]));
      return;
    end
    expected = expected_tile(serial, sink_tile);
    if (data !== expected) begin
      mismatches++;
      if (mismatches <= 8) begin
        report_error($sformatf("block %0d (%s, K=%0d) tile %0d: got %016h expected %016h diff %016h",
                               serial, block_name[sequence_block[serial]], sequence_iterations[serial],
                               sink_tile, data, expected, data ^ expected));
      end else begin
        error_count++;
      end
    end
    if (last !== (sink_tile == TILES - 1)) begin
      report_error($sformatf("block %0d tile %0d: line_out_last is %b", serial, sink_tile, last));
    end
  endtask

  initial begin
    ready = 1'b0;
    stall_left = 0;
    waiting = 1'b0;
    mismatches = 0;
    forever begin
      @(posedge clk);

      // PROTOCOL
      if (!rst_n) begin
        waiting = 1'b0;
      end else if (waiting) begin
        if (!valid) begin
          report_error($sformatf("line_out_valid dropped without a transfer at output tile %0d", sink_tile));
        end else if (data !== waiting_data || last !== waiting_last) begin
          report_error($sformatf("line_out_data changed without a transfer at output tile %0d", sink_tile));
        end
      end

      // RECEIVE
      if (rst_n && valid && ready) begin
        progress_cycle = dec_cycle;
        sink_tiles_received++;
        check_tile();
        if (sink_tile == TILES - 1) begin
          last_tile_cycles.push_back(dec_cycle);
          last_tile_times.push_back($realtime);
          if (expect_queue.size() > 0) begin
            sink_done_sequence.push_back(expect_queue.pop_front());
          end
          sink_blocks_done++;
          sink_tile = 0;
        end else begin
          sink_tile++;
        end
      end
      waiting = rst_n && valid && !ready;
      waiting_data = data;
      waiting_last = last;

      // READY
      // the last two tiles of a block wait, so both are held while offered
      #0.1;
      if (sink_tile < TILES - 2) begin
        end_stall_tile = -1;
      end else if (sink_end_stall > 0 && end_stall_tile != sink_tile) begin
        end_stall_tile = sink_tile;
        if (stall_left < sink_end_stall) begin
          stall_left = sink_end_stall;
        end
      end
      if (sink_half_rate) begin
        half_phase = !half_phase;
        ready = half_phase;
      end else if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end else if (draw_permille(sink_long_stall_permille)) begin
        random_state = random_step(random_state);
        stall_left = random_state % (sink_long_stall_max + 1);
        ready = 1'b0;
      end else begin
        ready = !draw(sink_stall_percent);
      end
    end
  end

endmodule
