// Read-modify-write of tiles that hold pending flips, one per bank at a time.
module write_back #(
  parameter int FB_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // flip-buffer offer
  input  logic offer_valid,
  input  logic [4:0] offer_index,
  input  logic [7:0] offer_addr,
  input  logic [2:0] offer_bank,
  output logic [7:0] bank_free,

  // bank schedule
  output logic [7:0] wb_req,
  output logic [7:0] wb_staged,             // pending and not in flight, from registers
  output logic [7:0][7:0] wb_addr,
  input  logic [7:0] wb_grant,
  input  logic [7:0] wr_resv,               // write decided this cycle

  // stage M results
  input  logic [7:0] m_wb,
  input  logic [7:0][FB_ENTRIES-1:0] m_match,

  // frees
  output logic [FB_ENTRIES-1:0] free_mask,
  output logic [FB_ENTRIES-1:0] dying,
  output logic [1:0] slot_wb_busy
);

  // MERGED ENTRIES
  // entries merged by a write-back are freed at the end of the cycle after its write
  logic [FB_ENTRIES-1:0] merged;

  always_comb begin
    merged = '0;
    for (int b = 0; b < 8; b++) begin
      merged = merged | ({FB_ENTRIES{m_wb[b]}} & m_match[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_mask <= '0;
    end else begin
      free_mask <= merged;
    end
  end

  assign dying = merged | free_mask;

  // PENDING AND IN FLIGHT
  logic [7:0] pending;
  logic [7:0][4:0] pending_index;
  logic [7:0] inflight;
  logic [7:0] inflight_slot;
  logic [7:0] load;
  logic [7:0] cancel;

  assign bank_free = ~pending;
  assign wb_staged = pending & ~inflight;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic pending_clk;
    logic [31:0] match_wide;
    logic [7:0] addr;
    logic [4:0] index;

    assign match_wide = 32'(m_match[b]);

    assign load[b] = offer_valid & (offer_bank == 3'(b));

    // another write-back of the same tile has merged the pending entry
    assign cancel[b] = pending[b] & m_wb[b] & match_wide[pending_index[b]];

    assign wb_req[b] = pending[b] & ~inflight[b] & ~cancel[b];

    clock_gate u_cg_pending (
      .clk(clk),
      .enable(load[b]),
      .test_enable(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      index <= offer_index;
      addr <= offer_addr;
    end

    assign pending_index[b] = index;
    assign wb_addr[b] = addr;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[b] <= 1'b0;
        inflight[b] <= 1'b0;
        inflight_slot[b] <= 1'b0;
      end else begin
        if (load[b]) begin
          pending[b] <= 1'b1;
        end else if (wb_grant[b] | cancel[b]) begin
          pending[b] <= 1'b0;
        end
        if (wb_grant[b]) begin
          inflight[b] <= 1'b1;
          inflight_slot[b] <= wb_addr[b][7];
        end else if (wr_resv[b]) begin
          inflight[b] <= 1'b0;
        end
      end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (rst) wb_grant[b] |-> pending[b] && !inflight[b]);
    assert property (@(posedge clk) disable iff (rst) load[b] |-> !pending[b]);
  end

  // SLOT ACTIVITY
  always_comb begin
    slot_wb_busy = 2'b00;
    for (int b = 0; b < 8; b++) begin
      slot_wb_busy[0] = slot_wb_busy[0] | (pending[b] & ~wb_addr[b][7]) | (inflight[b] & ~inflight_slot[b]);
      slot_wb_busy[1] = slot_wb_busy[1] | (pending[b] & wb_addr[b][7]) | (inflight[b] & inflight_slot[b]);
    end
  end

endmodule
