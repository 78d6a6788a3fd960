// Line input driver that offers the queued blocks in tile order.
`timescale 1ns/1ps

module line_source
  import fec_slice_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data
);

  int unsigned random_state = 32'h1234_5678;
  int gap_left = 0;
  bit accepted = 1'b0;

  function automatic bit draw(input int percent);
    random_state = random_step(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic bit draw_permille(input int permille);
    random_state = random_step(random_state);
    return (random_state % 1000) < permille;
  endfunction

  function automatic logic [63:0] current_tile();
    int line;
    if (send_queue.size() == 0) begin
      return '0;
    end
    line = sequence_block[send_queue[0]] * TILES + source_tile;
    return input_tiles[line][63:0];
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = value * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
    gap_left = 0;
    forever begin
      @(posedge clk);

      // ACCEPT
      accepted = valid && ready && rst_n;
      if (accepted) begin
        progress_cycle = dec_cycle;
        source_tiles_accepted++;
        if (source_tile == 0) begin
          expect_queue.push_back(send_queue[0]);
        end
        if (source_tile == TILES - 1) begin
          void'(send_queue.pop_front());
          source_tile = 0;
          source_blocks_accepted++;
        end else begin
          source_tile++;
        end
      end

      // OFFER
      #0.1;
      if (valid && !accepted && send_queue.size() > 0) begin
        // an offered tile stays until it is taken
        data = current_tile();
      end else if (!source_on || send_queue.size() == 0) begin
        valid = 1'b0;
      end else if (source_tile == TILES - 1 && send_queue[0] == source_hold_sequence) begin
        valid = 1'b0;
      end else if (gap_left > 0) begin
        gap_left--;
        valid = 1'b0;
      end else if (draw_permille(source_long_gap_permille)) begin
        random_state = random_step(random_state);
        gap_left = random_state % (source_long_gap_max + 1);
        valid = 1'b0;
      end else if (draw(source_gap_percent)) begin
        valid = 1'b0;
      end else begin
        valid = 1'b1;
        data = current_tile();
      end
    end
  end

endmodule
