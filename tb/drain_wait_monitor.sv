// Measures how long each done block waits for its drain to start.
`timescale 1ns/1ps

module drain_wait_monitor
  import fec_pkg::*;
(
  input logic clk,
  input logic rst,
  input slot_state_t slot_state [2],
  input logic drain_next,
  input logic drain_busy,
  input logic drain_start,
  input logic drain_start_slot,
  input logic [1:0] slot_busy,
  input logic [1:0] slot_wb_busy
);

  // SLOT RECORDS
  bit open [2];                             // block done, drain not yet started
  int block [2];                            // sequence number of the block in the slot
  longint start_cycles [2];                 // done cycles before the drain start
  longint wait_cycles [2];                  // of those, drain free and next but work pending
  bit done_before [2];

  // RUN MAXIMA
  int blocks_done = 0;                      // blocks that ended decoding, numbered from 0
  int blocks_drained = 0;
  longint start_max = -1;
  longint wait_max = -1;
  int start_max_block = -1;
  int wait_max_block = -1;
  int start_max_slot = -1;
  int wait_max_slot = -1;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      // a reset loses the done blocks
      for (int s = 0; s < 2; s++) begin
        open[s] = 1'b0;
        done_before[s] = 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin

        // DECODE END
        if (slot_state[s] === SLOT_DONE && !done_before[s]) begin
          if (open[s]) begin
            $display("drain wait: slot %0d done again before its drain started", s);
          end
          open[s] = 1'b1;
          block[s] = blocks_done;
          start_cycles[s] = 0;
          wait_cycles[s] = 0;
          blocks_done++;
        end

        // DRAIN START
        // The cycle in which drain_start is high counts in neither figure.
        if (open[s] && drain_start === 1'b1 && drain_start_slot === 1'(s)) begin
          open[s] = 1'b0;
          blocks_drained++;
          if (start_cycles[s] > start_max) begin
            start_max = start_cycles[s];
            start_max_block = block[s];
            start_max_slot = s;
          end
          if (wait_cycles[s] > wait_max) begin
            wait_max = wait_cycles[s];
            wait_max_block = block[s];
            wait_max_slot = s;
          end
        end else if (open[s]) begin
          start_cycles[s]++;
          if (slot_state[s] === SLOT_DONE && drain_next === 1'(s) && drain_busy === 1'b0
              && (slot_busy[s] === 1'b1 || slot_wb_busy[s] === 1'b1)) begin
            wait_cycles[s]++;
          end
        end

        done_before[s] = slot_state[s] === SLOT_DONE;
      end
    end
  end

  // RESULTS
  final begin
    for (int s = 0; s < 2; s++) begin
      if (open[s]) begin
        $display("drain wait: block %0d in slot %0d not drained at the end, %0d cycles done, %0d waiting",
                 block[s], s, start_cycles[s], wait_cycles[s]);
      end
    end
    if (blocks_drained == 0) begin
      $display("drain wait: no block drained, no figure drain_start_max or drain_wait_max");
    end else begin
      $display("drain wait: %0d blocks done, %0d drained", blocks_done, blocks_drained);
      $display("drain wait: drain_start_max %0d cycles at block %0d in slot %0d", start_max, start_max_block,
               start_max_slot);
      $display("drain wait: drain_wait_max %0d cycles at block %0d in slot %0d", wait_max, wait_max_block,
               wait_max_slot);
      $display("FIGURE drain_start_max %0d", start_max);
      $display("FIGURE drain_wait_max %0d", wait_max);
    end
  end

endmodule

// Sign-off builds the bench without this file, since its bench may not reach inside the design.
bind sweep_control drain_wait_monitor u_drain_wait_monitor (
  .clk              (clk),
  .rst              (rst),
  .slot_state       (slot_state),
  .drain_next       (drain_next),
  .drain_busy       (drain_busy),
  .drain_start      (drain_start),
  .drain_start_slot (drain_start_slot),
  .slot_busy        (slot_busy),
  .slot_wb_busy     (slot_wb_busy)
);
