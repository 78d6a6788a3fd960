// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;

  // The only asynchronous reset of the design, so that rst rises as soon as rst_n falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      rst <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      rst <= stage1;
    end
  end

endmodule
