// Control and status registers on clk_dec, answering the register bridge.
module reg_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ans,
  output logic [31:0] ans_rdata,
  output logic        ready,
  input  logic        flips_valid,
  input  logic [4:0]  flips,
  input  logic        block_done,
  input  logic        block_failed,
  input  logic        busy,
  input  logic [4:0]  flip_peak,
  output logic        flip_peak_clear,
  output logic [2:0]  iterations,
  output logic        busy_level,
  output logic        fail_level
);

  localparam logic [3:0] ADDR_ITERATIONS = 4'd0;
  localparam logic [3:0] ADDR_STATUS = 4'd1;
  localparam logic [3:0] ADDR_CORRECTED_BITS = 4'd2;
  localparam logic [3:0] ADDR_FAILED_BLOCKS = 4'd3;
  localparam logic [3:0] ADDR_FLIP_PEAK = 4'd4;

  logic        request_sync;
  logic        ready_reg;
  logic        capture;
  logic        command_valid;
  logic        command_write;
  logic [3:0]  command_addr;
  logic [31:0] command_wdata;
  logic        command_clk;
  logic        answer_clk;
  logic [31:0] read_value;
  logic        write_strobe;
  logic        iterations_write;
  logic        corrected_clear;
  logic        failed_clear;
  logic        failed_increment;
  logic [31:0] corrected_bits;
  logic [32:0] corrected_sum;
  logic        corrected_clk;
  logic [31:0] failed_blocks;
  logic [32:0] failed_sum;
  logic        failed_clk;

  // REQUEST CROSSING
  sync_cell u_sync_request (
    .clk (clk),
    .d   (req),
    .q   (request_sync)
  );

  // After a reset, ready rises only once req is seen low. The bridge has then withdrawn any request
  // open across the reset and sends it again as a fresh one, answered with state from after the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else if (~request_sync) begin
      ready_reg <= 1'b1;
    end
  end

  assign ready = ready_reg & ~rst;

  assign capture = request_sync & ready_reg & ~ans & ~command_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      ans <= 1'b0;
    end else begin
      command_valid <= capture;
      ans <= request_sync & (ans | command_valid);
    end
  end

  // Request fields are sampled only once the synchronized request is seen
  clock_gate u_cg_command (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= req_write;
    command_addr <= req_addr;
    command_wdata <= req_wdata;
  end

  // ACCESS
  assign write_strobe = command_valid & command_write;
  assign iterations_write = write_strobe
                          & (command_addr == ADDR_ITERATIONS)
                          & (command_wdata >= 32'd1)
                          & (command_wdata <= 32'd4);
  assign corrected_clear = write_strobe & (command_addr == ADDR_CORRECTED_BITS);
  assign failed_clear = write_strobe & (command_addr == ADDR_FAILED_BLOCKS);
  assign flip_peak_clear = write_strobe & (command_addr == ADDR_FLIP_PEAK);

  always_comb begin
    case (command_addr)
      ADDR_ITERATIONS:     read_value = {29'd0, iterations};
      ADDR_STATUS:         read_value = {30'd0, fail_level, busy_level};
      ADDR_CORRECTED_BITS: read_value = corrected_bits;
      ADDR_FAILED_BLOCKS:  read_value = failed_blocks;
      ADDR_FLIP_PEAK:      read_value = {27'd0, flip_peak};
      default:             read_value = 32'd0;
    endcase
  end

  // ANSWER DATA
  // No reset, so that the data stays put while the bridge may still be sampling it
  clock_gate u_cg_answer (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ans_rdata <= read_value & {32{~command_write}};
  end

  // ITERATIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      iterations <= 3'd4;
    end else if (iterations_write) begin
      iterations <= command_wdata[2:0];
    end
  end

  // CORRECTED_BITS
  // A clearing write wins over an increment in the same cycle
  assign corrected_sum = {1'b0, corrected_bits} + {28'd0, flips};

  clock_gate u_cg_corrected (
    .clk         (clk),
    .enable      (rst | corrected_clear | flips_valid),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (rst | corrected_clear) begin
      corrected_bits <= '0;
    end else begin
      corrected_bits <= corrected_sum[31:0] | {32{corrected_sum[32]}};
    end
  end

  // FAILED_BLOCKS
  assign failed_increment = block_done & block_failed;
  assign failed_sum = {1'b0, failed_blocks} + 33'd1;

  clock_gate u_cg_failed (
    .clk         (clk),
    .enable      (rst | failed_clear | failed_increment),
    .test_enable (scan_en),
    .gated_clk   (failed_clk)
  );

  always_ff @(posedge failed_clk) begin
    if (rst | failed_clear) begin
      failed_blocks <= '0;
    end else begin
      failed_blocks <= failed_sum[31:0] | {32{failed_sum[32]}};
    end
  end

  // STATUS LEVELS
  // fail_level equals FAILED_BLOCKS != 0, kept as its own register to feed a synchronizer
  always_ff @(posedge clk) begin
    if (rst | failed_clear) begin
      fail_level <= 1'b0;
    end else if (failed_increment) begin
      fail_level <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_level <= 1'b0;
    end else begin
      busy_level <= busy;
    end
  end

endmodule
