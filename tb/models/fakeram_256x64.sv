// Simulation model of the kit's 256x64 single-port SRAM macro.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Read data registered, the old word on a write cycle, unknown after a cycle without ce_in.
  // An unknown write enable or address spoils the whole array, as a real macro would.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int index = 0; index < 256; index++) begin
          memory[index] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
