// Register port bridge from the four-phase handshake on clk_cfg to the register file on clk_dec.
module reg_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        dec_ready,
  input  logic        ans,
  input  logic [31:0] ans_rdata,
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        busy_level,
  input  logic        fail_level,
  output logic        status_busy,
  output logic        status_fail
);

  logic       ready_sync;
  logic       ans_sync;
  logic [1:0] request_low;   // req low at the last two edges
  logic       ack;
  logic       decoder_idle;
  logic       forward;
  logic       accept;
  logic       withdraw;
  logic       request_clk;
  logic       read_data_clk;

  // SYNCHRONIZERS
  sync_cell u_sync_ready (
    .clk (clk),
    .d   (dec_ready),
    .q   (ready_sync)
  );

  sync_cell u_sync_ans (
    .clk (clk),
    .d   (ans),
    .q   (ans_sync)
  );

  sync_cell u_sync_busy (
    .clk (clk),
    .d   (busy_level),
    .q   (status_busy)
  );

  sync_cell u_sync_fail (
    .clk (clk),
    .d   (fail_level),
    .q   (status_fail)
  );

  // HANDSHAKE
  // The next request waits until req has been low for two edges, so that the synchronized levels
  // come from a sample taken after req fell and at least two clk_cfg periods after it rose. A request
  // withdrawn or abandoned early has by then been answered or will never be acted on (with crossing
  // delays within one clk_dec period), so a late answer is never taken for the next request.
  assign decoder_idle = ready_sync & ~ans_sync & request_low[1] & request_low[0];
  assign forward = cfg_req & ~req & ~ack & decoder_idle;
  assign accept = req & ready_sync & ans_sync;
  assign withdraw = req & ~ready_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_low <= 2'b00;
      req <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_low <= {request_low[0], ~req};

      // Withdrawn during a clk_dec reset, forwarded again once the decoder side is ready
      if (forward) begin
        req <= 1'b1;
      end else if (accept | withdraw) begin
        req <= 1'b0;
      end

      if (accept) begin
        ack <= 1'b1;
      end else if (~cfg_req) begin
        ack <= 1'b0;
      end
    end
  end

  // No acknowledge leaves the port while clk_cfg is in reset
  assign cfg_ack = ack & ~rst;

  // REQUEST REGISTERS
  // No reset, so that these change only when a request is forwarded
  clock_gate u_cg_request (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= cfg_write;
    req_addr <= cfg_addr;
    req_wdata <= cfg_wdata;
  end

  // READ DATA
  clock_gate u_cg_read_data (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= ans_rdata;
    end
  end

endmodule
