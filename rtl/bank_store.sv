// Eight tile banks with their read registers and stage tags.
module bank_store (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic drop,                        // decode chunks refused by the engines

  // SRAM inputs
  input  logic [7:0] sram_ce,
  input  logic [7:0] sram_we,
  input  logic sram_fill,
  input  logic [7:0][7:0] sram_addr,
  input  logic [7:0][63:0] fill_data,
  input  logic [7:0][63:0] m_data,

  // stage A tags
  input  logic a_dec,
  input  logic a_drain,
  input  logic [7:0] a_wb,
  input  logic a_dir,
  input  logic [4:0] a_band,
  input  logic [1:0] a_chunk,
  input  logic a_slot,

  // stage R
  output logic [7:0] r_valid,
  output logic [7:0][63:0] r_data,
  output logic [7:0][10:0] r_tile,          // {slot, tile row, tile column}
  output logic [7:0] r_wb,
  output logic [7:0][7:0] r_addr,

  // stage M tags
  output logic m_dec,
  output logic m_drain,
  output logic [7:0] m_wb,
  output logic m_dir,
  output logic [4:0] m_band,
  output logic [1:0] m_chunk,
  output logic m_slot
);

  // BANKS
  logic [7:0][63:0] wdata;
  logic [7:0][63:0] rdata;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign wdata[b] = sram_fill ? fill_data[b] : m_data[b];

    bank_sram u_sram (
      .clk(clk),
      .ce(sram_ce[b]),
      .we(sram_we[b]),
      .addr(sram_addr[b]),
      .wdata(wdata[b]),
      .rdata(rdata[b])
    );
  end

  // STAGE S
  // decode chunks in stages A, S, R and M are dropped when the engines refuse one
  logic s_dec;
  logic s_drain;
  logic [7:0] s_wb;
  logic [7:0] a_read;
  logic [7:0] s_read;

  assign a_read = {8{a_dec & ~drop}} | {8{a_drain}} | a_wb;
  assign s_read = {8{s_dec}} | {8{s_drain}} | s_wb;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_dec <= 1'b0;
      s_drain <= 1'b0;
      s_wb <= '0;
    end else begin
      s_dec <= a_dec & ~drop;
      s_drain <= a_drain;
      s_wb <= a_wb;
    end
  end

  logic [7:0][7:0] s_addr;

  for (genvar b = 0; b < 8; b++) begin : g_stage_s
    logic s_clk;
    logic [7:0] addr;

    clock_gate u_cg_s (
      .clk(clk),
      .enable(a_read[b]),
      .test_enable(scan_en),
      .gated_clk(s_clk)
    );

    always_ff @(posedge s_clk) begin
      addr <= sram_addr[b];
    end

    assign s_addr[b] = addr;
  end

  logic s_dir;
  logic [4:0] s_band;
  logic [1:0] s_chunk;
  logic s_slot;
  logic s_tag_clk;

  clock_gate u_cg_s_tag (
    .clk(clk),
    .enable(a_dec),
    .test_enable(scan_en),
    .gated_clk(s_tag_clk)
  );

  always_ff @(posedge s_tag_clk) begin
    s_dir <= a_dir;
    s_band <= a_band;
    s_chunk <= a_chunk;
    s_slot <= a_slot;
  end

  // STAGE R
  logic r_dec;
  logic r_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_dec <= 1'b0;
      r_drain <= 1'b0;
      r_wb <= '0;
    end else begin
      r_dec <= s_dec & ~drop;
      r_drain <= s_drain;
      r_wb <= s_wb;
    end
  end

  assign r_valid = {8{r_dec}} | {8{r_drain}} | r_wb;

  for (genvar b = 0; b < 8; b++) begin : g_stage_r
    logic r_clk;
    logic [63:0] data;
    logic [7:0] addr;
    logic [2:0] column_low;

    clock_gate u_cg_r (
      .clk(clk),
      .enable(s_read[b]),
      .test_enable(scan_en),
      .gated_clk(r_clk)
    );

    // bank b = (i + j) mod 8 gives the low bits of the tile column
    always_ff @(posedge r_clk) begin
      data <= rdata[b];
      addr <= s_addr[b];
      column_low <= 3'(b) - s_addr[b][4:2];
    end

    assign r_data[b] = data;
    assign r_addr[b] = addr;
    assign r_tile[b] = {addr, column_low};
  end

  logic r_dir;
  logic [4:0] r_band;
  logic [1:0] r_chunk;
  logic r_slot;
  logic r_tag_clk;

  clock_gate u_cg_r_tag (
    .clk(clk),
    .enable(s_dec),
    .test_enable(scan_en),
    .gated_clk(r_tag_clk)
  );

  always_ff @(posedge r_tag_clk) begin
    r_dir <= s_dir;
    r_band <= s_band;
    r_chunk <= s_chunk;
    r_slot <= s_slot;
  end

  // STAGE M
  always_ff @(posedge clk) begin
    if (rst) begin
      m_dec <= 1'b0;
      m_drain <= 1'b0;
      m_wb <= '0;
    end else begin
      m_dec <= r_dec & ~drop;
      m_drain <= r_drain;
      m_wb <= r_wb;
    end
  end

  logic m_tag_clk;

  clock_gate u_cg_m_tag (
    .clk(clk),
    .enable(r_dec),
    .test_enable(scan_en),
    .gated_clk(m_tag_clk)
  );

  always_ff @(posedge m_tag_clk) begin
    m_dir <= r_dir;
    m_band <= r_band;
    m_chunk <= r_chunk;
    m_slot <= r_slot;
  end

  // CHECKS
  // named per bank outside the loop, so that each bank keeps its own past values
  logic [7:0] read_presented;
  logic [7:0] wb_presented;
  logic [7:0] dec_presented;

  assign read_presented = sram_ce & ~sram_we;
  assign wb_presented = read_presented & a_wb;
  assign dec_presented = read_presented & {8{a_dec & ~drop}};

  // The SRAMs still perform a read presented as the reset asserts, while the reset clears its stage
  // tags, so a check that looks back over n edges holds only when none of them saw the reset.
  for (genvar b = 0; b < 8; b++) begin : g_check
    // every merge comes two cycles after its read
    assert property (@(posedge clk) disable iff (rst)
      $past(!rst) && $past(!rst, 2) && r_valid[b]
      |-> $past(read_presented[b], 2) && r_addr[b] == $past(sram_addr[b], 2));

    // write-back reads are never dropped, and write three cycles later
    assert property (@(posedge clk) disable iff (rst)
      $past(!rst) && $past(!rst, 2) && $past(wb_presented[b], 2) |-> r_wb[b]);
    assert property (@(posedge clk) disable iff (rst)
      $past(!rst) && $past(!rst, 2) && $past(!rst, 3) && $past(wb_presented[b], 3)
      |-> sram_ce[b] && sram_we[b] && !sram_fill && sram_addr[b] == $past(sram_addr[b], 3));

    // an undropped decode read is merged two cycles later
    assert property (@(posedge clk) disable iff (rst)
      $past(!rst) && $past(!rst, 2) && $past(dec_presented[b], 2) && $past(!drop) |-> r_dec);

    // one read-modify-write per bank in flight
    assert property (@(posedge clk) disable iff (rst)
      $onehot0({wb_presented[b], s_wb[b], r_wb[b]}));
  end

endmodule
