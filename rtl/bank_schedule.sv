// Bank port arbitration with registered SRAM inputs.
module bank_schedule (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic drop,                        // decode chunks refused by the engines
  input  logic post_wait,                   // posts refused by the flip buffer

  // decode reads
  input  logic dec_req,
  input  logic dec_dir,
  input  logic [4:0] dec_band,
  input  logic [1:0] dec_chunk,
  input  logic dec_slot,
  output logic dec_grant,

  // fill writes
  input  logic fill_req,
  input  logic fill_writable,
  input  logic fill_slot,
  input  logic [6:0] fill_group,
  output logic fill_grant,

  // drain reads
  input  logic drain_req,
  input  logic drain_slot,
  input  logic [6:0] drain_group,
  output logic drain_grant,

  // write-back reads
  input  logic [7:0] wb_req,
  input  logic [7:0] wb_staged,             // wb_req without the late cancel
  input  logic [7:0][7:0] wb_addr,
  input  logic urgent,
  input  logic offer_valid,                 // the flip buffer has an entry to stage
  output logic [7:0] wb_grant,

  // write-back writes reserved by reads in stage R
  input  logic [7:0] wr_resv,
  input  logic [7:0][7:0] wr_addr,

  // SRAM inputs
  output logic [7:0] sram_ce,
  output logic [7:0] sram_we,
  output logic sram_fill,                   // write data from the fill registers
  output logic [7:0][7:0] sram_addr,

  // stage A tags
  output logic a_dec,
  output logic a_drain,
  output logic [7:0] a_wb,
  output logic a_dir,
  output logic [4:0] a_band,
  output logic [1:0] a_chunk,
  output logic a_slot
);

  // GRANTS
  // Write-back reads also go first in the cycle after refused posts. The engines
  // wait for free entries then. The refusal is taken from a register to keep the
  // post grant off the address path.
  //
  // A write-back read costs decode two cycles, its read and its write, whatever the
  // number of banks in it. So with the buffer over half full, write-back reads go
  // first only as a batch of three banks or more, or once the flip buffer had no
  // entry left to stage, which means that every bank with work is already staged.
  // The batch is counted from registers, without the late cancel of a pending tile,
  // to keep the count off the grant path.
  logic wait_seen;
  logic offer_seen;
  logic [3:0] wb_count;
  logic wb_batch;
  logic first_wb;
  logic any_resv;
  logic fill_go;
  logic all_bank_wait;
  logic [7:0] wb_ok;
  logic wb_wanted;
  logic wb_allowed;

  assign any_resv = |wr_resv;
  assign fill_go = fill_req & fill_writable;
  assign all_bank_wait = fill_go | drain_req;
  assign wb_ok = wb_req & ~wr_resv;
  assign wb_wanted = |wb_ok;

  always_comb begin
    wb_count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      wb_count = wb_count + 4'(wb_staged[b] & ~wr_resv[b]);
    end
  end

  assign wb_batch = wb_count >= 4'd3 || !offer_seen;
  assign first_wb = wait_seen | (urgent & wb_batch);

  assign fill_grant = fill_go & ~any_resv;
  assign drain_grant = drain_req & ~any_resv & ~fill_go;
  assign dec_grant = dec_req & ~any_resv & ~all_bank_wait & ~(first_wb & wb_wanted);

  // other write-back reads only in cycles without a decode request
  assign wb_allowed = ~all_bank_wait & (first_wb | ~dec_req);
  assign wb_grant = wb_allowed ? wb_ok : 8'd0;

  // ADDRESSES
  logic [7:0][7:0] dec_addr;
  logic [7:0] fill_addr;
  logic [7:0] drain_addr;

  assign fill_addr = {fill_slot, fill_group};
  assign drain_addr = {drain_slot, drain_group};

  // a column chunk reads tile row 8q + (b - j) mod 8 in bank b
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (dec_dir) begin
        dec_addr[b] = {dec_slot, dec_chunk, 3'(b) - dec_band[2:0], dec_band[4:3]};
      end else begin
        dec_addr[b] = {dec_slot, dec_band, dec_chunk};
      end
    end
  end

  // NEXT SRAM INPUTS
  logic [7:0] ce_next;
  logic [7:0] we_next;
  logic [7:0][7:0] addr_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ce_next[b] = wr_resv[b] | fill_grant | drain_grant | wb_grant[b] | dec_grant;
      we_next[b] = wr_resv[b] | fill_grant;
      addr_next[b] = ({8{wr_resv[b]}} & wr_addr[b])
                   | ({8{fill_grant}} & fill_addr)
                   | ({8{drain_grant}} & drain_addr)
                   | ({8{wb_grant[b]}} & wb_addr[b])
                   | ({8{dec_grant}} & dec_addr[b]);
    end
  end

  // STAGE A REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= '0;
      sram_we <= '0;
      sram_fill <= 1'b0;
      wait_seen <= 1'b0;
      offer_seen <= 1'b0;
      a_dec <= 1'b0;
      a_drain <= 1'b0;
      a_wb <= '0;
    end else begin
      sram_ce <= ce_next;
      sram_we <= we_next;
      sram_fill <= fill_grant;
      wait_seen <= post_wait;
      offer_seen <= offer_valid;
      a_dec <= dec_grant & ~drop;
      a_drain <= drain_grant;
      a_wb <= wb_grant;
    end
  end

  // addresses, gated per bank
  for (genvar b = 0; b < 8; b++) begin : g_addr
    logic addr_clk;
    logic [7:0] addr;

    clock_gate u_cg_addr (
      .clk(clk),
      .enable(ce_next[b]),
      .test_enable(scan_en),
      .gated_clk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= addr_next[b];
    end

    assign sram_addr[b] = addr;

    // one user per bank and cycle
    assert property (@(posedge clk) disable iff (rst)
      $onehot0({wr_resv[b], fill_grant, drain_grant, wb_grant[b], dec_grant}));
  end

  // chunk tag
  logic tag_clk;

  clock_gate u_cg_tag (
    .clk(clk),
    .enable(dec_grant),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    a_dir <= dec_dir;
    a_band <= dec_band;
    a_chunk <= dec_chunk;
    a_slot <= dec_slot;
  end

endmodule
