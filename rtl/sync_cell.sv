// Two-flop synchronizer for a level from another clock domain.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;  // may go metastable, feeds only the second stage

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
