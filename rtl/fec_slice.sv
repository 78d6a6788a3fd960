// Iterative product-code decoder slice.
module fec_slice #(
  parameter int FB_ENTRIES = 12
) (
  // clocks and resets
  input  logic clk_dec,
  input  logic rst_dec_n,
  input  logic clk_cfg,
  input  logic rst_cfg_n,

  // line input
  input  logic line_in_valid,
  output logic line_in_ready,
  input  logic [63:0] line_in_data,

  // line output
  output logic line_out_valid,
  input  logic line_out_ready,
  output logic [63:0] line_out_data,
  output logic line_out_last,

  // register port
  input  logic cfg_req,
  output logic cfg_ack,
  input  logic cfg_write,
  input  logic [3:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // status
  output logic status_busy,
  output logic status_fail,

  // scan
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic rst;
  logic rst_cfg;

  reset_sync u_reset_dec (
    .clk(clk_dec),
    .rst_n(rst_dec_n),
    .rst(rst)
  );

  reset_sync u_reset_cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .rst(rst_cfg)
  );

  // SCAN
  // chains are stitched in the layout flow, so scan_in has no load here
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_in_unused = scan_in;
  assign scan_out = 16'd0;

  // REGISTERS
  logic req;
  logic req_write;
  logic [3:0] req_addr;
  logic [31:0] req_wdata;
  logic ans;
  logic [31:0] ans_rdata;
  logic dec_ready;
  logic busy_level;
  logic fail_level;
  logic flips_valid;
  logic [4:0] flips;
  logic block_done;
  logic block_failed;
  logic busy;
  logic [4:0] flip_peak;
  logic flip_peak_clear;
  logic [2:0] iterations;

  reg_bridge u_reg_bridge (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .dec_ready(dec_ready),
    .ans(ans),
    .ans_rdata(ans_rdata),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .busy_level(busy_level),
    .fail_level(fail_level),
    .status_busy(status_busy),
    .status_fail(status_fail)
  );

  reg_file u_reg_file (
    .clk(clk_dec),
    .rst(rst),
    .scan_en(scan_en),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ans(ans),
    .ans_rdata(ans_rdata),
    .ready(dec_ready),
    .flips_valid(flips_valid),
    .flips(flips),
    .block_done(block_done),
    .block_failed(block_failed),
    .busy(busy),
    .flip_peak(flip_peak),
    .flip_peak_clear(flip_peak_clear),
    .iterations(iterations),
    .busy_level(busy_level),
    .fail_level(fail_level)
  );

  // LINE FILL
  logic fill_req;
  logic fill_slot;
  logic [6:0] fill_group;
  logic fill_grant;
  logic fill_writable;
  logic [7:0][63:0] fill_data;

  line_fill u_line_fill (
    .clk(clk_dec),
    .rst(rst),
    .scan_en(scan_en),
    .line_in_valid(line_in_valid),
    .line_in_data(line_in_data),
    .line_in_ready(line_in_ready),
    .fill_req(fill_req),
    .fill_slot(fill_slot),
    .fill_group(fill_group),
    .fill_grant(fill_grant),
    .fill_data(fill_data)
  );

  // BANK SCHEDULE
  logic drop;
  logic post_wait;
  logic dec_req;
  logic dec_dir;
  logic [4:0] dec_band;
  logic [1:0] dec_chunk;
  logic dec_slot;
  logic dec_grant;
  logic drain_req;
  logic drain_slot;
  logic [6:0] drain_group;
  logic drain_grant;
  logic [7:0] wb_req;
  logic [7:0] wb_staged;
  logic [7:0][7:0] wb_addr;
  logic [7:0] wb_grant;
  logic over_half;
  logic offer_valid;
  logic [7:0] r_wb;
  logic [7:0][7:0] r_addr;
  logic [7:0] sram_ce;
  logic [7:0] sram_we;
  logic sram_fill;
  logic [7:0][7:0] sram_addr;
  logic a_dec;
  logic a_drain;
  logic [7:0] a_wb;
  logic a_dir;
  logic [4:0] a_band;
  logic [1:0] a_chunk;
  logic a_slot;

  bank_schedule u_bank_schedule (
    .clk(clk_dec),
    .rst(rst),
    .scan_en(scan_en),
    .drop(drop),
    .post_wait(post_wait),
    .dec_req(dec_req),
    .dec_dir(dec_dir),
    .dec_band(dec_band),
    .dec_chunk(dec_chunk),
    .dec_slot(dec_slot),
    .dec_grant(dec_grant),
    .fill_req(fill_req),
    .fill_writable(fill_writable),
    .fill_slot(fill_slot),
    .fill_group(fill_group),
    .fill_grant(fill_grant),
    .drain_req(drain_req),
    .drain_slot(drain_slot),
    .drain_group(drain_group),
    .drain_grant(drain_grant),
    .wb_req(wb_req),
    .wb_staged(wb_staged),
    .wb_addr(wb_addr),
    .urgent(over_half),
    .offer_valid(offer_valid),
    .wb_grant(wb_grant),
    .wr_resv(r_wb),
    .wr_addr(r_addr),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_fill(sram_fill),
    .sram_addr(sram_addr),
    .a_dec(a_dec),
    .a_drain(a_drain),
    .a_wb(a_wb),
    .a_dir(a_dir),
    .a_band(a_band),
    .a_chunk(a_chunk),
    .a_slot(a_slot)
  );

  // BANK STORE
  logic [7:0][63:0] m_data;
  logic [7:0] r_valid;
  logic [7:0][63:0] r_data;
  logic [7:0][10:0] r_tile;
  logic m_dec;
  logic m_drain;
  logic [7:0] m_wb;
  logic m_dir;
  logic [4:0] m_band;
  logic [1:0] m_chunk;
  logic m_slot;

  bank_store u_bank_store (
    .clk(clk_dec),
    .rst(rst),
    .scan_en(scan_en),
    .drop(drop),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_fill(sram_fill),
    .sram_addr(sram_addr),
    .fill_data(fill_data),
    .m_data(m_data),
    .a_dec(a_dec),
    .a_drain(a_drain),
    .a_wb(a_wb),
    .a_dir(a_dir),
    .a_band(a_band),
    .a_chunk(a_chunk),
    .a_slot(a_slot),
    .r_valid(r_valid),
    .r_data(r_data),
    .r_tile(r_tile),
    .r_wb(r_wb),
    .r_addr(r_addr),
    .m_dec(m_dec),
    .m_drain(m_drain),
    .m_wb(m_wb),
    .m_dir(m_dir),
    .m_band(m_band),
    .m_chunk(m_chunk),
    .m_slot(m_slot)
  );

  // MERGE
  logic [FB_ENTRIES-1:0] fb_valid;
  logic [FB_ENTRIES-1:0][10:0] fb_tile;
  logic [FB_ENTRIES-1:0][63:0] fb_mask;
  logic [7:0][FB_ENTRIES-1:0] m_match;

  for (genvar b = 0; b < 8; b++) begin : g_merge
    tile_merge #(
      .FB_ENTRIES(FB_ENTRIES)
    ) u_tile_merge (
      .clk(clk_dec),
      .scan_en(scan_en),
      .r_valid(r_valid[b]),
      .r_data(r_data[b]),
      .r_tile(r_tile[b]),
      .fb_valid(fb_valid),
      .fb_tile(fb_tile),
      .fb_mask(fb_mask),
      .m_data(m_data[b]),
      .m_match(m_match[b])
    );
  end

  // TRANSPOSE
  logic [7:0][63:0] engine_word;

  transpose u_transpose (
    .tile(m_data),
    .dir(m_dir),
    .rotate(m_band[2:0]),
    .word(engine_word)
  );

  // ENGINES
  logic [7:0] post_valid;
  logic [7:0] post_slot;
  logic [7:0][4:0] post_ti;
  logic [7:0][4:0] post_tj;
  logic [7:0][63:0] post_mask;
  logic [7:0][10:0] post_tile;
  logic [7:0] report_valid;
  logic [7:0] report_fail;
  logic [7:0][1:0] report_flips;
  logic [7:0] idle;
  logic [7:0] in_ready;
  logic post_grant;

  // The engines stall only when the flip buffer refuses posts. A chunk that the
  // engines refuse is dropped with every decode chunk behind it and read again.
  assign post_wait = ~post_grant;
  assign drop = m_dec & ~in_ready[0];

  for (genvar e = 0; e < 8; e++) begin : g_engine
    bch_engine #(
      .ENGINE(e)
    ) u_bch_engine (
      .clk(clk_dec),
      .rst(rst),
      .scan_en(scan_en),
      .post_grant(post_grant),
      .in_valid(m_dec),
      .in_data(engine_word[e]),
      .in_chunk(m_chunk),
      .in_dir(m_dir),
      .in_band(m_band),
      .in_slot(m_slot),
      .in_ready(in_ready[e]),
      .post_valid(post_valid[e]),
      .post_slot(post_slot[e]),
      .post_ti(post_ti[e]),
      .post_tj(post_tj[e]),
      .post_mask(post_mask[e]),
      .report_valid(report_valid[e]),
      .report_fail(report_fail[e]),
      .report_flips(report_flips[e]),
      .idle(idle[e])
    );

    assign post_tile[e] = {post_slot[e], post_ti[e], post_tj[e]};
  end

  // engines run in lockstep
  assert property (@(posedge clk_dec) disable iff (rst) report_valid == '0 || report_valid == '1);
  assert property (@(posedge clk_dec) disable iff (rst) in_ready == '0 || in_ready == '1);

  // FLIP BUFFER
  logic [7:0] bank_free;
  logic [FB_ENTRIES-1:0] dying;
  logic [4:0] offer_index;
  logic [7:0] offer_addr;
  logic [2:0] offer_bank;
  logic [FB_ENTRIES-1:0] free_mask;
  logic [1:0] slot_busy;
  logic [4:0] free_count;
  logic [3:0] post_count;

  flip_buffer #(
    .FB_ENTRIES(FB_ENTRIES)
  ) u_flip_buffer (
    .clk(clk_dec),
    .rst(rst),
    .scan_en(scan_en),
    .post_valid(post_valid),
    .post_tile(post_tile),
    .post_mask(post_mask),
    .post_grant(post_grant),
    .fb_valid(fb_valid),
    .fb_tile(fb_tile),
    .fb_mask(fb_mask),
    .bank_free(bank_free),
    .dying(dying),
    .offer_valid(offer_valid),
    .offer_index(offer_index),
    .offer_addr(offer_addr),
    .offer_bank(offer_bank),
    .free_mask(free_mask),
    .slot_busy(slot_busy),
    .over_half(over_half),
    .peak(flip_peak),
    .peak_clear(flip_peak_clear),
    .free_count(free_count),
    .post_count(post_count)
  );

  // WRITE-BACK
  logic [1:0] slot_wb_busy;

  write_back #(
    .FB_ENTRIES(FB_ENTRIES)
  ) u_write_back (
    .clk(clk_dec),
    .rst(rst),
    .scan_en(scan_en),
    .offer_valid(offer_valid),
    .offer_index(offer_index),
    .offer_addr(offer_addr),
    .offer_bank(offer_bank),
    .bank_free(bank_free),
    .wb_req(wb_req),
    .wb_staged(wb_staged),
    .wb_addr(wb_addr),
    .wb_grant(wb_grant),
    .wr_resv(r_wb),
    .m_wb(m_wb),
    .m_match(m_match),
    .free_mask(free_mask),
    .dying(dying),
    .slot_wb_busy(slot_wb_busy)
  );

  // LINE DRAIN
  logic drain_start;
  logic drain_start_slot;
  logic drain_busy;
  logic [7:0] drain_count;

  line_drain u_line_drain (
    .clk(clk_dec),
    .rst(rst),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .drain_start_slot(drain_start_slot),
    .drain_busy(drain_busy),
    .drain_count(drain_count),
    .drain_req(drain_req),
    .drain_slot(drain_slot),
    .drain_group(drain_group),
    .drain_grant(drain_grant),
    .m_drain(m_drain),
    .m_data(m_data),
    .line_out_ready(line_out_ready),
    .line_out_valid(line_out_valid),
    .line_out_data(line_out_data),
    .line_out_last(line_out_last)
  );

  // SWEEP CONTROL
  sweep_control u_sweep_control (
    .clk(clk_dec),
    .rst(rst),
    .scan_en(scan_en),
    .iterations(iterations),
    .drop(drop),
    .post_wait(post_wait),
    .engines_idle(&idle),
    .report_valid(report_valid[0]),
    .report_fail(report_fail),
    .report_flips(report_flips),
    .dec_req(dec_req),
    .dec_dir(dec_dir),
    .dec_band(dec_band),
    .dec_chunk(dec_chunk),
    .dec_slot(dec_slot),
    .dec_grant(dec_grant),
    .m_dec(m_dec),
    .m_band(m_band),
    .m_chunk(m_chunk),
    .fill_grant(fill_grant),
    .fill_slot(fill_slot),
    .fill_group(fill_group),
    .fill_writable(fill_writable),
    .drain_busy(drain_busy),
    .drain_count(drain_count),
    .drain_grant(drain_grant),
    .drain_slot(drain_slot),
    .drain_start(drain_start),
    .drain_start_slot(drain_start_slot),
    .slot_busy(slot_busy),
    .slot_wb_busy(slot_wb_busy),
    .flips_valid(flips_valid),
    .flips(flips),
    .block_done(block_done),
    .block_failed(block_failed),
    .busy(busy),
    .free_count(free_count),
    .post_count(post_count)
  );

endmodule
