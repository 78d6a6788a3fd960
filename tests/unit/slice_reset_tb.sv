`timescale 1ns/1ps

module slice_reset_tb;
  import fec_slice_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk_dec = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_dec_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  // LINE PORTS
  logic        line_in_valid;
  logic        line_in_ready;
  logic [63:0] line_in_data;
  logic        line_out_valid;
  logic        line_out_ready;
  logic [63:0] line_out_data;
  logic        line_out_last;

  // REGISTER PORT
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        status_busy;
  logic        status_fail;

  // SCAN
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  // REGISTER ADDRESSES
  localparam logic [3:0] ITERATIONS = 4'd0;
  localparam logic [3:0] CORRECTED_BITS = 4'd2;
  localparam logic [3:0] FAILED_BLOCKS = 4'd3;

  localparam real DEC_DRIVE_NS = 0.1;
  localparam real CFG_DRIVE_NS = 0.3;
  localparam real PULSE_OFFSET_NS = 0.130;   // from the clk_dec edge that opens the read cycle
  localparam real SHORT_PULSE_NS = 0.130;
  localparam real LONG_PULSE_PERIODS = 1.5;
  localparam int READ_SETTLE = 150;          // decode cycles before a pulse may be placed
  localparam int READ_WATCHDOG = 20000;
  localparam longint BLOCK_WATCHDOG = 12000;
  localparam int QUIET_CYCLES = 600;
  localparam longint RUN_WATCHDOG = 80000;

  // CASE BLOCKS
  // Blocks 4 to 7 of case posting keep the flip buffer busy with write-backs, so they are the ones
  // cut short. Case workload gives the blocks before and after each reset.
  localparam int POSTING_FIRST = 4;
  localparam int POSTING_BLOCKS = 4;
  localparam int WORKLOAD_BLOCKS = 8;

  fec_slice dut (
    .clk_dec        (clk_dec),
    .rst_dec_n      (rst_dec_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .line_in_valid  (line_in_valid),
    .line_in_ready  (line_in_ready),
    .line_in_data   (line_in_data),
    .line_out_valid (line_out_valid),
    .line_out_ready (line_out_ready),
    .line_out_data  (line_out_data),
    .line_out_last  (line_out_last),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .status_busy    (status_busy),
    .status_fail    (status_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  line_source u_source (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .valid (line_in_valid),
    .ready (line_in_ready),
    .data  (line_in_data)
  );

  line_sink u_sink (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .valid (line_out_valid),
    .ready (line_out_ready),
    .data  (line_out_data),
    .last  (line_out_last)
  );

  cfg_master u_cfg (
    .clk     (clk_cfg),
    .rst_n   (rst_cfg_n),
    .req     (cfg_req),
    .write   (cfg_write),
    .address (cfg_addr),
    .wdata   (cfg_wdata),
    .ack     (cfg_ack),
    .rdata   (cfg_rdata)
  );

  real period_ns;
  string cases_dir = "";
  string scenario = "";
  logic [64:0] load_buffer [MAX_LINES];
  int posting_first = 0;
  int workload_first = 0;
  bit finishing = 1'b0;

  // CLOCK GENERATION
  initial begin
    int period_ps;
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high = (period_ps / 2) * 1ps;
    low = (period_ps - period_ps / 2) * 1ps;
    #1.0;
    forever begin
      clk_dec = 1'b1;
      #(high);
      clk_dec = 1'b0;
      #(low);
    end
  end

  // clk_cfg starts at an odd phase against clk_dec
  initial begin
    #0.613;
    forever begin
      clk_cfg = 1'b1;
      #2.0;
      clk_cfg = 1'b0;
      #2.0;
    end
  end

  always @(posedge clk_dec) begin
    dec_cycle++;
  end

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk_dec);
      if (dec_cycle > RUN_WATCHDOG) begin
        report_error($sformatf("watchdog: run not done after %0d clk_dec cycles (%0d blocks in, %0d out)",
                               RUN_WATCHDOG, source_blocks_accepted, sink_blocks_done));
        finish_run();
      end
      if (error_count >= MAX_ERRORS || cfg_stuck) begin
        finish_run();
      end
    end
  end

  // The simulation stops only at the end of the time step, so the caller is held here, and the
  // verdict stays the last line.
  task automatic finish_run();
    if (!finishing) begin
      finishing = 1'b1;
      $display("scenario %s: %0d blocks in, %0d blocks out, %0d clk_dec cycles, %0d errors",
               scenario, source_blocks_accepted, sink_blocks_done, dec_cycle, error_count);
      if (error_count == 0) begin
        $display("SLICE_RESET PASS");
      end else begin
        $display("SLICE_RESET FAIL");
      end
      $finish;
    end
    forever @(posedge clk_dec);
  endtask

  // CASE FILES
  // Loads blocks first to first + count - 1 of a case, with their ITERATIONS 4 results, behind those
  // already loaded. Bit 64 marks a line that the file did not fill.
  task automatic load_blocks(input string name, input int first, input int count, output int loaded_first);
    string file;
    int lines;
    int wanted;
    int line;
    int source_line;
    loaded_first = block_count;
    if (block_count + count > MAX_BLOCKS) begin
      report_error($sformatf("case %s: %0d blocks do not fit behind %0d", name, count, block_count));
      finish_run();
    end
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: file = $sformatf("%s/%s_in.hex", cases_dir, name);
        1: file = $sformatf("%s/%s_out_it4.hex", cases_dir, name);
        default: file = $sformatf("%s/%s_cnt_it4.hex", cases_dir, name);
      endcase
      foreach (load_buffer[index]) begin
        load_buffer[index] = {1'b1, 64'h0};
      end
      $readmemh(file, load_buffer);
      lines = 0;
      while (lines < MAX_LINES && !load_buffer[lines][64]) begin
        lines++;
      end
      wanted = kind == 2 ? 2 * (first + count) : TILES * (first + count);
      if (lines < wanted) begin
        report_error($sformatf("case file %s holds %0d lines, fewer than %0d", file, lines, wanted));
        finish_run();
      end
      for (int block = 0; block < count; block++) begin
        line = (block_count + block) * TILES;
        source_line = (first + block) * TILES;
        if (kind == 2) begin
          expected_counts[3][2 * (block_count + block)] = load_buffer[2 * (first + block)];
          expected_counts[3][2 * (block_count + block) + 1] = load_buffer[2 * (first + block) + 1];
        end else begin
          for (int tile = 0; tile < TILES; tile++) begin
            if (kind == 0) begin
              input_tiles[line + tile] = load_buffer[source_line + tile];
            end else begin
              expected_tiles[3][line + tile] = load_buffer[source_line + tile];
            end
          end
        end
      end
    end
    for (int block = 0; block < count; block++) begin
      block_name[block_count + block] = $sformatf("%s block %0d", name, first + block);
    end
    block_count += count;
  endtask

  // BLOCK QUEUE
  function automatic int enqueue_block(input int block);
    int serial;
    serial = sequence_next;
    sequence_next++;
    sequence_block[serial] = block;
    sequence_iterations[serial] = 4;
    send_queue.push_back(serial);
    return serial;
  endfunction

  task automatic flush_line_state();
    send_queue.delete();
    expect_queue.delete();
    source_tile = 0;
    sink_tile = 0;
  endtask

  task automatic wait_dec_cycles(input int cycles);
    repeat (cycles) @(posedge clk_dec);
  endtask

  // REGISTER ACCESS
  function automatic void reg_check(input logic [3:0] address, input logic [31:0] expected, input string what);
    cfg_request_t request;
    request.write = 1'b0;
    request.check = 1'b1;
    request.address = address;
    request.data = 32'h0;
    request.expected = expected;
    cfg_queue.push_back(request);
    cfg_messages.push_back(what);
  endfunction

  task automatic reg_wait();
    while (cfg_queue.size() != 0 || cfg_busy) begin
      @(posedge clk_cfg);
    end
  endtask

  // RESET AT START
  task automatic initial_reset();
    #0.05;
    rst_dec_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_dec_cycles(24);
    @(posedge clk_cfg);
    #(CFG_DRIVE_NS);
    rst_cfg_n = 1'b1;
    @(posedge clk_dec);
    #(DEC_DRIVE_NS);
    rst_dec_n = 1'b1;
  endtask

  // SLICE OBSERVATION
  // Read only: the reads the bank store presents to its SRAMs in the current cycle, and the
  // entries of the flip buffer.
  function automatic logic [7:0] decode_reads();
    logic [7:0] presented;
    presented = dut.u_bank_store.sram_ce & ~dut.u_bank_store.sram_we;
    return presented & {8{dut.u_bank_store.a_dec & ~dut.u_bank_store.drop}};
  endfunction

  function automatic logic [7:0] write_back_reads();
    logic [7:0] presented;
    presented = dut.u_bank_store.sram_ce & ~dut.u_bank_store.sram_we;
    return presented & dut.u_bank_store.a_wb;
  endfunction

  function automatic int flip_entries();
    return $countones(dut.fb_valid);
  endfunction

  // RESET PULSE IN A READ CYCLE
  // Waits for a cycle in which the wanted kind of read is presented while the flip buffer holds
  // entries, at least READ_SETTLE cycles after the first decode read of the block, and drops rst_dec_n
  // PULSE_OFFSET_NS into it.
  task automatic pulse_in_read_cycle(input bit write_back, input real width_ns, input int fresh_block);
    int decode_cycles;
    int waited;
    int entries;
    logic [7:0] decode_banks;
    logic [7:0] write_back_banks;
    logic [7:0] wanted;
    int high_edges;
    int reset_edges;
    longint fall_cycle;
    string kind;
    kind = "decode";
    if (write_back) begin
      kind = "write-back";
    end

    // FIND THE CYCLE
    decode_cycles = -1;
    waited = 0;
    forever begin
      @(posedge clk_dec);
      #(PULSE_OFFSET_NS);
      decode_banks = decode_reads();
      write_back_banks = write_back_reads();
      entries = flip_entries();
      if (decode_cycles < 0 && decode_banks != 0) begin
        decode_cycles = 0;
      end
      wanted = write_back ? write_back_banks : decode_banks;
      if (decode_cycles >= READ_SETTLE && wanted != 0 && entries != 0) begin
        break;
      end
      if (decode_cycles >= 0) begin
        decode_cycles++;
      end
      waited++;
      if (waited > READ_WATCHDOG) begin
        report_error($sformatf("watchdog: no %s read presented with flip entries held within %0d cycles",
                               kind, READ_WATCHDOG));
        finish_run();
      end
    end

    // PULSE
    rst_dec_n = 1'b0;
    fall_cycle = dec_cycle;
    flush_line_state();
    void'(enqueue_block(fresh_block));
    $display("[%0t] rst_dec_n fell %0d ps into cycle %0d, decode cycle %0d, for %0d ps with %s reads presented",
             $realtime, $rtoi(PULSE_OFFSET_NS * 1000.0 + 0.5), fall_cycle, decode_cycles,
             $rtoi(width_ns * 1000.0 + 0.5), kind);
    $display("[%0t] by bank 7 to 0: decode %08b, write-back %08b, write-back in S %08b and R %08b, drop %b, %0d flips",
             $realtime, decode_banks, write_back_banks, dut.u_bank_store.s_wb, dut.u_bank_store.r_wb,
             dut.u_bank_store.drop, entries);
    fork
      begin
        #(width_ns);
        rst_dec_n = 1'b1;
      end
    join_none
    #0.001;
    if (line_in_ready !== 1'b0 || line_out_valid !== 1'b0) begin
      report_error($sformatf("line_in_ready %b line_out_valid %b just after rst_dec_n fell", line_in_ready,
                             line_out_valid));
    end

    // INTERNAL RESET WINDOW
    // No transfer up to the second edge with rst_dec_n high; line_out_last is cleared at the first
    // edge of the reset.
    high_edges = 0;
    reset_edges = 0;
    while (high_edges < 2) begin
      @(posedge clk_dec);
      reset_edges++;
      if (rst_dec_n) begin
        high_edges++;
      end
      if (line_in_ready !== 1'b0 || line_out_valid !== 1'b0) begin
        report_error($sformatf("line_in_ready %b line_out_valid %b at clk_dec edge %0d of the reset",
                               line_in_ready, line_out_valid, reset_edges));
      end
      if (reset_edges >= 2 && line_out_last !== 1'b0) begin
        report_error($sformatf("line_out_last %b at clk_dec edge %0d of the reset", line_out_last, reset_edges));
      end
    end
    @(posedge clk_dec);
    if (line_in_ready !== 1'b1) begin
      report_error("line_in_ready not high in the first cycle after the internal reset");
    end
    $display("[%0t] internal reset over after %0d clk_dec edges", $realtime, reset_edges);
  endtask

  task automatic wait_block_out(input int block, input int done_before);
    longint start_cycle;
    start_cycle = dec_cycle;
    while (sink_blocks_done == done_before) begin
      @(posedge clk_dec);
      if (dec_cycle - start_cycle > BLOCK_WATCHDOG) begin
        report_error($sformatf("watchdog: %s not out after %0d cycles (input tile %0d, output tile %0d)",
                               block_name[block], BLOCK_WATCHDOG, source_tile, sink_tile));
        finish_run();
      end
    end
    $display("[%0t] %s out after %0d cycles", $realtime, block_name[block], dec_cycle - start_cycle);
  endtask

  // SCENARIO
  // A lead block leaves first, so line_out_last is high before the reset. The next block is cut short
  // by the pulse while it decodes, and the block offered from tile 0 as the pulse falls must then come
  // out alone and bit-exact.
  task automatic run_scenario(input string name, input int index, input bit write_back, input bit long_pulse);
    int lead;
    int interrupted;
    int fresh;
    int fresh_serial;
    int accepted_before;
    int done_before;
    int errors_before;
    int last_out;
    longint received_before;
    real width_ns;
    string kind;
    logic [31:0] corrected;
    logic [31:0] failed;
    lead = workload_first + 4 + index;
    interrupted = posting_first + index;
    fresh = workload_first + index;
    errors_before = error_count;
    width_ns = long_pulse ? LONG_PULSE_PERIODS * period_ns : SHORT_PULSE_NS;
    kind = "decode";
    if (write_back) begin
      kind = "write-back";
    end
    if (!long_pulse && PULSE_OFFSET_NS + SHORT_PULSE_NS >= period_ns) begin
      report_error($sformatf("a %0.3f ns pulse at %0.3f ns does not fit in a %0.3f ns period", SHORT_PULSE_NS,
                             PULSE_OFFSET_NS, period_ns));
      finish_run();
    end
    $display("scenario %s: %s, then %s cut short by a %0d ps pulse with %s reads in flight, then %s",
             name, block_name[lead], block_name[interrupted], $rtoi(width_ns * 1000.0 + 0.5), kind,
             block_name[fresh]);

    // LEAD BLOCK
    done_before = sink_blocks_done;
    void'(enqueue_block(lead));
    wait_block_out(lead, done_before);
    wait_dec_cycles(8);
    if (line_out_last !== 1'b1) begin
      report_error($sformatf("line_out_last %b after the lead block, not held from its last tile", line_out_last));
    end

    // INTERRUPTED BLOCK
    accepted_before = source_blocks_accepted;
    void'(enqueue_block(interrupted));
    while (source_blocks_accepted == accepted_before) begin
      @(posedge clk_dec);
    end

    pulse_in_read_cycle(write_back, width_ns, fresh);
    fresh_serial = sequence_next - 1;
    done_before = sink_blocks_done;
    received_before = sink_tiles_received;

    // FRESH BLOCK
    wait_block_out(fresh, done_before);
    wait_dec_cycles(QUIET_CYCLES);
    if (sink_tiles_received - received_before != longint'(TILES)) begin
      report_error($sformatf("%0d tiles out after the reset, expected the %0d of %s",
                             sink_tiles_received - received_before, TILES, block_name[fresh]));
    end
    last_out = sink_done_sequence.size() > 0 ? sink_done_sequence[sink_done_sequence.size() - 1] : -1;
    if (last_out != fresh_serial) begin
      report_error($sformatf("the block out after the reset is not block %0d, %s", fresh_serial, block_name[fresh]));
    end
    if (sink_tile != 0 || expect_queue.size() != 0 || send_queue.size() != 0) begin
      report_error($sformatf("after %s: output tile %0d, %0d blocks expected, %0d to send", block_name[fresh],
                             sink_tile, expect_queue.size(), send_queue.size()));
    end

    // COUNTERS
    // The reset cleared them, so they hold the fresh block alone
    corrected = 32'(expected_counts[3][2 * fresh][63:0]);
    failed = 32'(expected_counts[3][2 * fresh + 1][63:0] != 0);
    reg_check(CORRECTED_BITS, corrected, {name, " CORRECTED_BITS"});
    reg_check(FAILED_BLOCKS, failed, {name, " FAILED_BLOCKS"});
    reg_check(ITERATIONS, 32'd4, {name, " ITERATIONS"});
    reg_wait();
    if (error_count == errors_before) begin
      $display("scenario %s: %s out alone and bit-exact, CORRECTED_BITS %0d and FAILED_BLOCKS %0d as expected",
               name, block_name[fresh], corrected, failed);
    end else begin
      $display("scenario %s: %0d errors", name, error_count - errors_before);
    end
  endtask

  // MAIN
  initial begin
    static string names [4] = '{"short_decode", "short_write_back", "long_decode", "long_write_back"};
    bit matched;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "all";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    load_blocks("posting", POSTING_FIRST, POSTING_BLOCKS, posting_first);
    load_blocks("workload", 0, WORKLOAD_BLOCKS, workload_first);

    source_on = 1'b1;
    initial_reset();
    reg_check(ITERATIONS, 32'd4, "ITERATIONS after reset");
    reg_wait();

    matched = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (scenario == "all" || scenario == names[index]) begin
        matched = 1'b1;
        run_scenario(names[index], index, index % 2 == 1, index >= 2);
      end
    end
    if (!matched) begin
      report_error($sformatf("unknown scenario %s", scenario));
    end
    finish_run();
  end

endmodule
