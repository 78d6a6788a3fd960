// Applies the pending flips of one bank tile in a single cycle.
module tile_merge #(
  parameter int FB_ENTRIES = 16
) (
  input  logic clk,
  input  logic scan_en,

  // stage R tile
  input  logic r_valid,
  input  logic [63:0] r_data,
  input  logic [10:0] r_tile,

  // flip-buffer entries
  input  logic [FB_ENTRIES-1:0] fb_valid,
  input  logic [FB_ENTRIES-1:0][10:0] fb_tile,
  input  logic [FB_ENTRIES-1:0][63:0] fb_mask,

  // stage M
  output logic [63:0] m_data,
  output logic [FB_ENTRIES-1:0] m_match
);

  // LOOKUP
  logic [FB_ENTRIES-1:0] match;

  for (genvar e = 0; e < FB_ENTRIES; e++) begin : g_lookup
    assign match[e] = fb_valid[e] & (fb_tile[e] == r_tile);
  end

  // MERGE
  // matching masks of one tile are XORed together
  logic [63:0] flips;

  for (genvar k = 0; k < 64; k++) begin : g_merge
    logic [FB_ENTRIES-1:0] masked;

    for (genvar e = 0; e < FB_ENTRIES; e++) begin : g_entry
      assign masked[e] = fb_mask[e][k] & match[e];
    end

    assign flips[k] = ^masked;
  end

  // STAGE M REGISTERS
  logic m_clk;

  clock_gate u_cg_m (
    .clk(clk),
    .enable(r_valid),
    .test_enable(scan_en),
    .gated_clk(m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_data <= r_data ^ flips;
    m_match <= match;
  end

endmodule
