// Collects line tiles into eight fill registers, one group of eight at a time.
module line_fill (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // line input
  input  logic line_in_valid,
  input  logic [63:0] line_in_data,
  output logic line_in_ready,

  // group write
  output logic fill_req,
  output logic fill_slot,
  output logic [6:0] fill_group,
  input  logic fill_grant,
  output logic [7:0][63:0] fill_data
);

  // TILE COUNT
  logic [9:0] tile_count;                   // next tile, 32 i + j
  logic block_slot;
  logic ready;
  logic accept;
  logic group_end;
  logic [2:0] bank;

  assign line_in_ready = ready & ~rst;
  assign accept = line_in_valid & line_in_ready;
  assign group_end = tile_count[2:0] == 3'd7;

  // tile (i, j) goes to bank (i + j) mod 8
  assign bank = tile_count[7:5] + tile_count[2:0];

  logic count_clk;

  clock_gate u_cg_count (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      tile_count <= 10'd0;
      block_slot <= 1'b0;
    end else begin
      tile_count <= tile_count + 10'd1;
      if (tile_count == 10'd1023) begin
        block_slot <= ~block_slot;
      end
    end
  end

  // GROUP REQUEST
  // the line stalls while a full group waits for its write
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req <= 1'b0;
      ready <= 1'b1;
    end else if (fill_req) begin
      fill_req <= ~fill_grant;
      ready <= fill_grant;
    end else begin
      fill_req <= accept & group_end;
      ready <= ~(accept & group_end);
    end
  end

  logic group_clk;

  clock_gate u_cg_group (
    .clk(clk),
    .enable(accept & group_end),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    fill_group <= tile_count[9:3];
    fill_slot <= block_slot;
  end

  // FILL REGISTERS
  logic [7:0] load;

  for (genvar b = 0; b < 8; b++) begin : g_fill
    logic fill_clk;
    logic [63:0] fill_tile;

    assign load[b] = accept & (bank == 3'(b));

    clock_gate u_cg_fill (
      .clk(clk),
      .enable(load[b]),
      .test_enable(scan_en),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_tile <= line_in_data;
    end

    assign fill_data[b] = fill_tile;
  end

  // CHECKS
  // a group is written in the cycle after its grant
  logic writing;
  logic [7:0] unwritten;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      unwritten <= '0;
    end else begin
      writing <= fill_grant;
      unwritten <= load | (unwritten & ~{8{writing}});
    end
  end

  // no fill register is overwritten before its group is written
  assert property (@(posedge clk) disable iff (rst) (load & unwritten & ~{8{writing}}) == '0);
  assert property (@(posedge clk) disable iff (rst) fill_grant |-> fill_req);

endmodule
