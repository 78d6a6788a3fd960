// Counts the drain's group reads that land and those dropped on waiting tiles.
`timescale 1ns/1ps

module drain_monitor
  import fec_slice_tb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic land,
  input logic drop
);

  initial begin
    drain_monitor_on = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && land) begin
      drain_groups_landed++;
    end
    if (!rst && drop) begin
      drain_groups_dropped++;
    end
  end

endmodule

// Sign-off builds the bench without this file, since its bench may not reach inside the design.
bind line_drain drain_monitor u_drain_monitor (
  .clk  (clk),
  .rst  (rst),
  .land (land),
  .drop (drop)
);
