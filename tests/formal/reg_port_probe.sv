// Register bridge and register file joined for the proof, with their inner signals brought out.
module reg_port_probe (
  input  logic        clk_dec,
  input  logic        clk_cfg,
  input  logic        rst_dec_n,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        flips_valid,
  input  logic [4:0]  flips,
  input  logic        block_done,
  input  logic        block_failed,
  input  logic        busy,
  input  logic [4:0]  flip_peak,
  output logic        rst_dec,
  output logic        rst_cfg,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        ans,
  output logic [31:0] ans_rdata,
  output logic        ready,
  output logic        fail_level,
  output logic        forward,
  output logic        request_clk,
  output logic        read_data_clk,
  output logic        command_clk,
  output logic        answer_clk,
  output logic        accept,
  output logic        withdraw,
  output logic        capture,
  output logic        command_valid,
  output logic [36:0] command_fields,
  output logic [31:0] corrected_bits,
  output logic [31:0] failed_blocks,
  output logic        corrected_clear,
  output logic        failed_clear
);

  logic       status_busy;
  logic       status_fail;
  logic       busy_level;
  logic       flip_peak_clear;
  logic [2:0] iterations;

  reset_sync u_reset_dec (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .rst   (rst_dec)
  );

  reset_sync u_reset_cfg (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  reg_bridge u_bridge (
    .clk         (clk_cfg),
    .rst         (rst_cfg),
    .scan_en     (1'b0),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .dec_ready   (ready),
    .ans         (ans),
    .ans_rdata   (ans_rdata),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .busy_level  (busy_level),
    .fail_level  (fail_level),
    .status_busy (status_busy),
    .status_fail (status_fail)
  );

  reg_file u_file (
    .clk             (clk_dec),
    .rst             (rst_dec),
    .scan_en         (1'b0),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ans             (ans),
    .ans_rdata       (ans_rdata),
    .ready           (ready),
    .flips_valid     (flips_valid),
    .flips           (flips),
    .block_done      (block_done),
    .block_failed    (block_failed),
    .busy            (busy),
    .flip_peak       (flip_peak),
    .flip_peak_clear (flip_peak_clear),
    .iterations      (iterations),
    .busy_level      (busy_level),
    .fail_level      (fail_level)
  );

  // INNER SIGNALS
  assign forward = u_bridge.forward;
  assign request_clk = u_bridge.request_clk;
  assign read_data_clk = u_bridge.read_data_clk;
  assign command_clk = u_file.command_clk;
  assign answer_clk = u_file.answer_clk;
  assign accept = u_bridge.accept;
  assign withdraw = u_bridge.withdraw;
  assign capture = u_file.capture;
  assign command_valid = u_file.command_valid;
  assign command_fields = {u_file.command_write, u_file.command_addr, u_file.command_wdata};
  assign corrected_bits = u_file.corrected_bits;
  assign failed_blocks = u_file.failed_blocks;
  assign corrected_clear = u_file.corrected_clear;
  assign failed_clear = u_file.failed_clear;

endmodule
