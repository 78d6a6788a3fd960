// Synchronizer ports only, replaced in the proof by its metastable model.
(* blackbox *)
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule
