// Proof model of the two-flop synchronizer whose first stage takes any value when its input just moved.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic d_before;
  logic settled_value;

  assign settled_value = $anyseq;

  // An input that changed in the last time step is caught late or early, so stage1 gets either value
  always_ff @($global_clock) begin
    d_before <= d;
  end

  always_ff @(posedge clk) begin
    stage1 <= (d != d_before) ? settled_value : d;
    q <= stage1;
  end

endmodule
