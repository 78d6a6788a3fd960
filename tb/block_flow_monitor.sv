// Prints the cycle of each step of every block's way through the slice, for the derived one-bank
// rate (fec_slice specification, section Bank budget). Blocks are numbered from 0 after reset in
// the order in which they fill, decode and drain, which is one order. Cycles count clk_dec edges
// from the first edge with the reset low. scripts/block_flow.py reads the lines.
`timescale 1ns/1ps

module block_flow_monitor
  import fec_pkg::*;
(
  input logic clk,
  input logic rst,
  input slot_state_t slot_state [2],
  input logic fill_grant,
  input logic [6:0] fill_group,
  input logic drain_start,
  input logic drain_busy,
  input logic [1:0] slot_busy,
  input logic [1:0] slot_wb_busy,
  input logic line_out_valid,
  input logic line_out_ready,
  input logic line_out_last
);

  longint cycle = 0;
  slot_state_t state_before [2];
  bit drain_busy_before = 1'b0;
  bit wait_clear [2];                       // block done, slot entries or write-backs still there
  int done_block [2];                       // number of the block done in the slot
  int fill_starts = 0;
  int fulls = 0;
  int decodes = 0;
  int dones = 0;
  int drains = 0;
  int drain_ends = 0;
  int lasts = 0;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      cycle = 0;
      fill_starts = 0;
      fulls = 0;
      decodes = 0;
      dones = 0;
      drains = 0;
      drain_ends = 0;
      lasts = 0;
      for (int s = 0; s < 2; s++) begin
        state_before[s] = SLOT_EMPTY;
        wait_clear[s] = 1'b0;
      end
      drain_busy_before = 1'b0;
    end else begin
      // Each line names the cycle in which the registered state first shows the step, or the
      // cycle of the handshake.
      if (fill_grant === 1'b1 && fill_group == 7'd0) begin
        $display("FLOW fill_start %0d %0d", fill_starts++, cycle);
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_state[s] !== state_before[s]) begin
          case (slot_state[s])
            SLOT_FULL: $display("FLOW full %0d %0d", fulls++, cycle);
            SLOT_DECODING: $display("FLOW decode_start %0d %0d", decodes++, cycle);
            SLOT_DONE: begin
              $display("FLOW decode_end %0d %0d", dones, cycle);
              done_block[s] = dones;
              dones++;
              wait_clear[s] = 1'b1;
            end
            default: ;
          endcase
        end
        if (wait_clear[s] && slot_busy[s] === 1'b0 && slot_wb_busy[s] === 1'b0) begin
          // the later block of the two slots can reach this first
          $display("FLOW clear %0d %0d", done_block[s], cycle);
          wait_clear[s] = 1'b0;
        end
        state_before[s] = slot_state[s];
      end
      if (drain_start === 1'b1) begin
        $display("FLOW drain_start %0d %0d", drains++, cycle);
      end
      if (drain_busy_before && drain_busy === 1'b0) begin
        $display("FLOW drain_end %0d %0d", drain_ends++, cycle);
      end
      drain_busy_before = drain_busy === 1'b1;
      if (line_out_valid === 1'b1 && line_out_ready === 1'b1 && line_out_last === 1'b1) begin
        $display("FLOW last_tile %0d %0d", lasts++, cycle);
      end
      cycle++;
    end
  end

endmodule

// Sign-off builds the bench without this file, since its bench may not reach inside the design.
bind fec_slice block_flow_monitor u_block_flow_monitor (
  .clk            (clk_dec),
  .rst            (rst),
  .slot_state     (u_sweep_control.slot_state),
  .fill_grant     (fill_grant),
  .fill_group     (fill_group),
  .drain_start    (drain_start),
  .drain_busy     (drain_busy),
  .slot_busy      (slot_busy),
  .slot_wb_busy   (slot_wb_busy),
  .line_out_valid (line_out_valid),
  .line_out_ready (line_out_ready),
  .line_out_last  (line_out_last)
);
