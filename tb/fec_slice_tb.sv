// Self-checking top-level testbench of the product-code decoder slice.
`timescale 1ns/1ps

module fec_slice_tb;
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
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] CORRECTED_BITS = 4'd2;
  localparam logic [3:0] FAILED_BLOCKS = 4'd3;
  localparam logic [3:0] FLIP_PEAK = 4'd4;

  localparam real DEC_DRIVE_NS = 0.1;
  localparam real CFG_DRIVE_NS = 0.3;
  localparam int MAX_CYCLES_PER_BLOCK = 2048;
  // stated rates of the one-bank patterns at the default of 12 entries, in steady state
  localparam int ONEBANK_CYCLES_PER_BLOCK = 2876;
  localparam int BANKBURST_CYCLES_PER_BLOCK = 2545;
  localparam int PROGRESS_LIMIT = 40000;
  // The row sweep of the lone block in test rst_dec posts nothing, so its first column sweep
  // reads bands 0 to 7 from about 150 to 180 cycles after its last tile is taken.
  localparam int COLUMN_SWEEP_RESET = 165;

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
  realtime dec_high = 0.0;
  realtime dec_low = 0.0;
  string test_name = "";
  string cases_dir = "";
  string sink_mode = "";
  int seed = 0;
  int passes = 1;                // passes over the case blocks in a rate run
  int onebank_limit = ONEBANK_CYCLES_PER_BLOCK;      // stated rates, set by plusarg at other sizes
  int bankburst_limit = BANKBURST_CYCLES_PER_BLOCK;
  longint cycle_limit = 0;
  logic [64:0] load_buffer [MAX_LINES];
  int count_from = 0;            // first entry of sink_done_sequence that the counters hold
  bit dec_started = 1'b0;           // first reset applied and released
  bit cfg_started = 1'b0;
  int dec_run_cycles = 0;
  int dec_reset_cycles = 0;      // clk_dec edges since rst_dec_n fell
  logic out_last_held = 1'b0;    // line_out_last of the last tile taken, 0 after a reset
  int cfg_reset_edges = 0;
  int dec_reset_edges = 0;       // clk_cfg edges since rst_dec_n fell
  realtime ack_rise_time = 0.0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] ack_data;
  bit request_acked = 1'b0;
  bit busy_seen = 1'b0;
  int checked_sink_blocks = 0;
  int posting_first = 0;         // first block of case posting in run rst_dec

  // FLIP MONITOR
  // Filled only where tb/flip_monitor.sv is bound into the slice, which the sign-off runs leave out.
  bit flip_monitor_on = 1'b0;
  int post_latency_max = -1;     // bands without contention, -1 until one has posted
  int post_latency_case_max = -1;
  int post_latency_contended_max = -1;
  longint flip_bands_measured = 0;
  longint flip_bands_contended = 0;
  longint flip_bands_unposted = 0;
  longint flip_full_cycles = 0;
  longint engine_refusals = 0;
  longint post_wait_cycles = 0;

  // CLOCK GENERATION
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    dec_high = (period_ps / 2) * 1ps;
    dec_low = (period_ps - period_ps / 2) * 1ps;
    #1.0;
    forever begin
      clk_dec = 1'b1;
      #(dec_high);
      clk_dec = 1'b0;
      #(dec_low);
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

  // LINE PORT MONITOR
  always @(posedge clk_dec) begin
    if (!rst_dec_n) begin
      dec_run_cycles = 0;
      dec_reset_cycles++;
      if (line_in_valid && line_in_ready) begin
        report_error("line input transfer while rst_dec_n is asserted");
      end
      if (line_out_valid && line_out_ready) begin
        report_error("line output transfer while rst_dec_n is asserted");
      end
      // the first edge of the reset clears line_out_last
      if (dec_started && dec_reset_cycles > 1 && line_out_last !== 1'b0) begin
        report_error("line_out_last not cleared by rst_dec_n");
      end
      out_last_held = 1'b0;
    end else begin
      dec_reset_cycles = 0;
      dec_run_cycles++;
      if (dec_started && dec_run_cycles > 2) begin
        if ($isunknown(line_in_ready) || $isunknown(line_out_valid)) begin
          report_error("line_in_ready or line_out_valid unknown after reset");
        end
        if (line_out_valid === 1'b1 && ($isunknown(line_out_data) || $isunknown(line_out_last))) begin
          report_error("line_out_data or line_out_last unknown while line_out_valid");
        end
        if (line_out_valid === 1'b0 && line_out_last !== out_last_held) begin
          report_error($sformatf("line_out_last is %b while line_out_valid is low, not %b as with the last tile taken",
                                 line_out_last, out_last_held));
        end
      end
      if (line_out_valid === 1'b1 && line_out_ready === 1'b1) begin
        out_last_held = line_out_last;
      end
    end
  end

  // REGISTER PORT MONITOR
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_edges++;
    end else begin
      cfg_reset_edges = 0;
    end
    if (!rst_dec_n) begin
      dec_reset_edges++;
    end else begin
      dec_reset_edges = 0;
    end
    if (cfg_req === 1'b1 && req_before !== 1'b1) begin
      request_acked = 1'b0;
    end
    // the first edge of a reset may still show cfg_ack from before it, or a random start
    if (cfg_ack === 1'b1 && ack_before !== 1'b1 && (cfg_started || cfg_reset_edges >= 2)) begin
      if (!rst_cfg_n && cfg_reset_edges >= 2) begin
        report_error("cfg_ack rose while rst_cfg_n is asserted");
      end
      // an answer already crossing when rst_dec_n fell may still arrive in the first edges
      if (!rst_dec_n && dec_reset_edges > 4) begin
        report_error("cfg_ack rose while rst_dec_n is asserted");
      end
      ack_rise_time = $realtime;
      if (!cfg_req) begin
        report_error("cfg_ack rose with no request open");
      end
      if (request_acked) begin
        report_error("cfg_ack rose twice for one request");
      end
      request_acked = 1'b1;
    end
    if (!rst_cfg_n && cfg_reset_edges >= 2 && cfg_ack !== 1'b0) begin
      report_error("cfg_ack not low while rst_cfg_n is asserted");
    end
    if (rst_cfg_n && cfg_ack === 1'b1 && ack_before === 1'b1 && cfg_rdata !== ack_data) begin
      report_error("cfg_rdata changed while cfg_ack is high");
    end
    if (cfg_started && rst_cfg_n) begin
      if ($isunknown(cfg_ack) || $isunknown(status_busy) || $isunknown(status_fail)) begin
        report_error("cfg_ack, status_busy or status_fail unknown after reset");
      end
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
        report_error("cfg_rdata unknown while cfg_ack is high");
      end
    end
    if (status_busy === 1'b1) begin
      busy_seen = 1'b1;
    end
    ack_before = cfg_ack;
    req_before = cfg_req;
    ack_data = cfg_rdata;
  end

  // FAIL STATUS AT BLOCK END
  // A block's fail flag reaches FAILED_BLOCKS when its decode ends, at least a drain of
  // 128 groups before its last tile leaves, so status_fail is settled by then.
  always @(posedge clk_dec) begin
    int serial;
    int block;
    int iterations;
    if (sink_done_sequence.size() > checked_sink_blocks) begin
      serial = sink_done_sequence[checked_sink_blocks];
      block = sequence_block[serial];
      iterations = sequence_iterations[serial];
      checked_sink_blocks++;
      if (iterations >= 1 && iterations <= 4 && checked_sink_blocks > count_from) begin
        if (expected_counts[iterations-1][2*block+1][63:0] != 0 && status_fail !== 1'b1) begin
          report_error($sformatf("status_fail low after failed block %0d left", serial));
        end
      end
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk_dec);
      if (cycle_limit > 0 && dec_cycle > cycle_limit) begin
        report_error($sformatf("watchdog: test %s not done after %0d clk_dec cycles (%0d blocks in, %0d out)",
                               test_name, cycle_limit, source_blocks_accepted, sink_blocks_done));
        finish_run();
      end
      if (dec_cycle - progress_cycle > PROGRESS_LIMIT) begin
        report_error($sformatf("watchdog: no transfer on any port for %0d cycles (%0d blocks in, %0d out)",
                               PROGRESS_LIMIT, source_blocks_accepted, sink_blocks_done));
        finish_run();
      end
      if (error_count >= MAX_ERRORS || cfg_stuck) begin
        finish_run();
      end
    end
  end

  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (drain_monitor_on) begin
      $display("drain: %0d group reads landed, %0d dropped", drain_groups_landed, drain_groups_dropped);
      $display("FIGURE drain_drops %0d", drain_groups_dropped);
    end
    if (flip_monitor_on) begin
      if (flip_bands_contended > 0) begin
        $display("posting: %0d bands without contention, %0d with (longest %0d cycles), %0d without flips",
                 flip_bands_measured, flip_bands_contended, post_latency_contended_max, flip_bands_unposted);
      end else begin
        $display("posting: %0d bands without contention, none with, %0d without flips", flip_bands_measured,
                 flip_bands_unposted);
      end
      flip_figures("", post_latency_max, flip_full_cycles, engine_refusals, post_wait_cycles);
    end
    $display("FIGURE cycles %0d", dec_cycle);
    $display("test %s: %0d blocks in, %0d blocks out, %0d clk_dec cycles, %0d errors",
             test_name, source_blocks_accepted, sink_blocks_done, dec_cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  // A run without a band that posted free of contention has no latency figure.
  function automatic void flip_figures(input string prefix, input int latency, input longint full,
                                       input longint refusals, input longint waits);
    if (latency >= 0) begin
      $display("FIGURE %spost_latency_max %0d", prefix, latency);
    end else begin
      $display("posting: no band posted without contention, no figure %spost_latency_max", prefix);
    end
    $display("FIGURE %sflip_full_cycles %0d", prefix, full);
    $display("FIGURE %sengine_refusals %0d", prefix, refusals);
    $display("FIGURE %spost_wait_cycles %0d", prefix, waits);
  endfunction

  // CASE FILES
  // Files are read in the order input, then output and counts for each ITERATIONS value needed.
  // With append the blocks of the case follow those already loaded.
  task automatic load_case(input string name, input bit [4:1] iterations_needed, input bit append = 1'b0);
    int lines;
    int wanted;
    int k;
    int first;
    int blocks;
    string file;
    first = append ? block_count : 0;
    blocks = 0;
    case_name = append ? {case_name, " and ", name} : name;
    for (int index = 0; index < 9; index++) begin
      k = (index + 1) / 2;
      if (index == 0 || iterations_needed[k]) begin
        if (index == 0) begin
          file = $sformatf("%s/%s_in.hex", cases_dir, name);
        end else if (index % 2 == 1) begin
          file = $sformatf("%s/%s_out_it%0d.hex", cases_dir, name, k);
        end else begin
          file = $sformatf("%s/%s_cnt_it%0d.hex", cases_dir, name, k);
        end
        foreach (load_buffer[line]) begin
          load_buffer[line] = {1'b1, 64'h0};
        end
        $readmemh(file, load_buffer);
        lines = 0;
        while (lines < MAX_LINES && !load_buffer[lines][64]) begin
          lines++;
        end
        if (index == 0) begin
          blocks = lines / TILES;
          wanted = lines % TILES == 0 && first + blocks <= MAX_BLOCKS ? lines : -1;
        end else begin
          wanted = index % 2 == 1 ? blocks * TILES : 2 * blocks;
        end
        if (lines == 0 || lines != wanted) begin
          report_error($sformatf("case file %s holds %0d lines, not whole blocks or not %0d", file, lines, wanted));
          blocks = 0;
        end
        for (int line = 0; line < blocks * TILES; line++) begin
          if (index == 0) begin
            input_tiles[first * TILES + line] = load_buffer[line];
          end else if (index % 2 == 1) begin
            expected_tiles[k-1][first * TILES + line] = load_buffer[line];
          end else if (line < 2 * blocks) begin
            expected_counts[k-1][2 * first + line] = load_buffer[line];
          end
        end
      end else if (index % 2 == 1) begin
        for (int line = 0; line < blocks * TILES; line++) begin
          expected_tiles[k-1][first * TILES + line] = {1'b1, 64'h0};
        end
      end
    end
    for (int block = 0; block < blocks; block++) begin
      block_name[first + block] = $sformatf("%s block %0d", name, block);
    end
    block_count = first + blocks;
    $display("case %s: %0d blocks", name, blocks);
    if (blocks == 0 || error_count > 0) begin
      finish_run();
    end
  endtask

  // BLOCK QUEUE
  function automatic int enqueue_block(input int block, input int iterations);
    int serial;
    serial = sequence_next;
    sequence_next++;
    sequence_block[serial] = block;
    sequence_iterations[serial] = iterations;
    send_queue.push_back(serial);
    return serial;
  endfunction

  task automatic flush_line_state();
    send_queue.delete();
    expect_queue.delete();
    source_tile = 0;
    sink_tile = 0;
  endtask

  task automatic wait_blocks_out(input int target);
    while (sink_blocks_done < target) begin
      @(posedge clk_dec);
    end
  endtask

  task automatic wait_dec_cycles(input int cycles);
    repeat (cycles) @(posedge clk_dec);
  endtask

  // REGISTER ACCESS
  // Accesses are queued to the master and run back to back in order.
  function automatic void reg_access(input bit write, input bit check, input logic [3:0] address,
                                     input logic [31:0] data, input string what);
    cfg_request_t request;
    request.write = write;
    request.check = check;
    request.address = address;
    request.data = write ? data : 32'h0;
    request.expected = data;
    cfg_queue.push_back(request);
    cfg_messages.push_back(what);
  endfunction

  function automatic void reg_write(input logic [3:0] address, input logic [31:0] data);
    reg_access(1'b1, 1'b0, address, data, "");
  endfunction

  function automatic void reg_check(input logic [3:0] address, input logic [31:0] expected, input string what);
    reg_access(1'b0, 1'b1, address, expected, what);
  endfunction

  task automatic reg_wait();
    while (cfg_queue.size() != 0 || cfg_busy) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] data);
    reg_access(1'b0, 1'b0, address, 32'h0, "");
    reg_wait();
    data = cfg_read_data;
  endtask

  // COUNTER CHECK
  // Only at rest: every block sent has left, so the counters hold exactly those blocks.
  // The check runs in one process, which each caller starts and waits for.
  string counter_check_what = "";
  bit counter_check_done = 1'b0;
  event counter_check_start;

  task automatic check_counters(input string what);
    counter_check_what = what;
    counter_check_done = 1'b0;
    -> counter_check_start;
    wait (counter_check_done);
  endtask

  initial forever begin
    longint corrected;
    longint failed;
    int serial;
    int block;
    int iterations;
    string what;
    @(counter_check_start);
    what = counter_check_what;
    corrected = 0;
    failed = 0;
    for (int n = count_from; n < sink_done_sequence.size(); n++) begin
      serial = sink_done_sequence[n];
      block = sequence_block[serial];
      iterations = sequence_iterations[serial];
      corrected += expected_counts[iterations-1][2*block][63:0];
      failed += expected_counts[iterations-1][2*block+1][63:0] != 0;
    end
    reg_check(CORRECTED_BITS, 32'(corrected), {what, " CORRECTED_BITS"});
    reg_check(FAILED_BLOCKS, 32'(failed), {what, " FAILED_BLOCKS"});
    reg_check(STATUS, {30'h0, failed != 0, 1'b0}, {what, " STATUS at rest"});
    reg_wait();
    if (status_fail !== (failed != 0) || status_busy !== 1'b0) begin
      report_error($sformatf("%s: status_fail %b status_busy %b at rest with %0d failed blocks",
                             what, status_fail, status_busy, failed));
    end
    $display("%s: CORRECTED_BITS %0d FAILED_BLOCKS %0d expected", what, corrected, failed);
    counter_check_done = 1'b1;
  end

  // Rate between two entries of last_tile_cycles, rounded up.
  function automatic int cycles_per_block(input int start, input int stop);
    return int'((last_tile_cycles[stop] - last_tile_cycles[start] + stop - start - 1) / (stop - start));
  endfunction

  // RESETS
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
    dec_started = 1'b1;
    cfg_started = 1'b1;
  endtask

  // Hold rst_cfg_n, then release it at a drive point so that a queued access starts in the
  // first clk_cfg cycle after the reset.
  task automatic cfg_reset_window(input string what);
    longint transfers;
    transfers = source_tiles_accepted + sink_tiles_received;
    $display("rst_cfg: %s at cycle %0d", what, dec_cycle);
    repeat (6) @(posedge clk_cfg);
    if (source_tiles_accepted + sink_tiles_received == transfers) begin
      report_error($sformatf("%s: line traffic stopped during rst_cfg_n", what));
    end
    @(posedge clk_cfg);
    #(CFG_DRIVE_NS);
    rst_cfg_n = 1'b1;
  endtask

  // STREAM RUNS
  // From reset, the source offers tile 0 through the reset, so the reset check sees a real offer.
  // A negative count streams every block from first on, and a stream of total blocks repeats them.
  task automatic stream_case(input string name, input int iterations, input bit from_reset,
                             input int first = 0, input int count = -1, input int total = -1);
    int base;
    int blocks;
    int streamed;
    blocks = count < 0 ? block_count - first : count;
    streamed = total < 0 ? blocks : total;
    if (sequence_next + streamed > MAX_SEQUENCE) begin
      report_error($sformatf("%s: %0d blocks to stream after %0d, over the %0d serial numbers", name, streamed,
                             sequence_next, MAX_SEQUENCE));
      finish_run();
    end
    base = sink_blocks_done;
    cycle_limit = dec_cycle + 20000 + 6000 * streamed;
    source_on = 1'b0;
    for (int serial = 0; serial < streamed; serial++) begin
      void'(enqueue_block(first + serial % blocks, iterations));
    end
    if (from_reset) begin
      source_on = 1'b1;
      initial_reset();
    end else begin
      reg_write(ITERATIONS, iterations);
      reg_wait();
      source_on = 1'b1;
    end
    reg_check(ITERATIONS, iterations, {name, " ITERATIONS"});
    wait_blocks_out(base + streamed);
    // let the status levels settle
    wait_dec_cycles(64);
  endtask

  // A stream run plays each case of a comma-separated test list in turn at ITERATIONS 4, the first
  // from reset and the others from rest. workload and wbstress must hold the block rate, also at the
  // half-rate sink, which alone takes 2,048 cycles a block; onebank and bankburst must hold their
  // stated rates. With that sink every case reports its rate under its own name.
  string stream_cases [$];
  int stream_first [$];      // first case block of each

  function automatic bit is_stream_case(input string name);
    case (name)
      "workload", "wbstress", "onebank", "bankburst", "stalls", "short": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_rate_case(input string name);
    case (name)
      "workload", "wbstress", "onebank", "bankburst": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // comma-separated names
  function automatic void split_stream_cases(input string text);
    int start;
    start = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text[n] == ",") begin
        stream_cases.push_back(text.substr(start, n - 1));
        start = n + 1;
      end
    end
  endfunction

  task automatic test_stream();
    int count;
    for (int k = 0; k < stream_cases.size(); k++) begin
      count = k + 1 < stream_cases.size() ? stream_first[k+1] - stream_first[k] : block_count - stream_first[k];
      stream_pass(stream_cases[k], stream_first[k], count, k == 0);
    end
  endtask

  // RATE WINDOW
  // A rate case streams its blocks over and over, N = passes x count + 5 blocks in all. The first
  // two carry the pipeline start, and the last two decode and drain with nothing filling behind
  // them, so the rate is taken from the end of stream block 2 to the end of block N - 3, which spans
  // whole passes. A case streamed once leaves out only its first interval.
  task automatic stream_pass(input string name, input int first, input int count, input bit from_reset);
    int rate;
    int measured;
    int blocks;
    int total;
    int start;
    int stop;
    longint landed;
    longint dropped;
    longint full;
    longint refusals;
    longint waits;
    string prefix;
    logic [31:0] peak;
    if (name == "stalls") begin
      set_stalls();
    end
    // the flip peak of this case alone
    if (!from_reset) begin
      reg_write(FLIP_PEAK, 32'h0);
    end
    measured = last_tile_cycles.size();
    landed = drain_groups_landed;
    dropped = drain_groups_dropped;
    full = flip_full_cycles;
    refusals = engine_refusals;
    waits = post_wait_cycles;
    post_latency_case_max = -1;
    total = is_rate_case(name) ? passes * count + 5 : count;
    stream_case(name, 4, from_reset, first, count, total);
    check_counters(name);
    if (drain_monitor_on) begin
      $display("%s: %0d drain group reads landed, %0d dropped", name, drain_groups_landed - landed,
               drain_groups_dropped - dropped);
    end
    if (flip_monitor_on && stream_cases.size() > 1) begin
      prefix = {name, "_"};
      if (sink_half_rate) begin
        prefix = {name, "_half_"};
      end
      flip_figures(prefix, post_latency_case_max, flip_full_cycles - full, engine_refusals - refusals,
                   post_wait_cycles - waits);
    end
    if (!busy_seen) begin
      report_error("status_busy never seen high during decode");
    end
    blocks = last_tile_cycles.size() - measured;
    for (int n = 1; n < blocks; n++) begin
      $display("%s block %0d left %0d cycles after block %0d", name, n,
               last_tile_cycles[measured+n] - last_tile_cycles[measured+n-1], n - 1);
    end
    if (is_rate_case(name)) begin
      start = measured + 2;
      stop = measured + total - 3;
      $display("%s: rate from the end of block 2 to the end of block %0d, +passes=%0d, cycles %0d to %0d", name,
               total - 3, passes, last_tile_cycles[start], last_tile_cycles[stop]);
    end else begin
      start = total >= 3 ? measured + 1 : measured;
      stop = measured + total - 1;
    end
    rate = stop > start ? cycles_per_block(start, stop) : 0;
    if (sink_half_rate) begin
      $display("FIGURE %s_half_cycles_per_block %0d", name, rate);
    end else if (name == "workload") begin
      $display("FIGURE cycles_per_block %0d", rate);
      // the window over which the rate was measured, for activity
      $display("FIGURE steady_start_ns %0d", longint'(last_tile_times[start]));
      $display("FIGURE steady_end_ns %0d", longint'(last_tile_times[stop]));
    end else if (name == "wbstress" || name == "onebank" || name == "bankburst") begin
      $display("FIGURE %s_cycles_per_block %0d", name, rate);
    end
    if ((name == "workload" || name == "wbstress") && rate > MAX_CYCLES_PER_BLOCK) begin
      report_error($sformatf("%s: %0d cycles per block, over %0d", name, rate, MAX_CYCLES_PER_BLOCK));
    end
    if (!sink_half_rate && name == "onebank" && rate > onebank_limit) begin
      report_error($sformatf("onebank: %0d cycles per block, over the stated %0d", rate, onebank_limit));
    end
    if (!sink_half_rate && name == "bankburst" && rate > bankburst_limit) begin
      report_error($sformatf("bankburst: %0d cycles per block, over the stated %0d", rate, bankburst_limit));
    end
    if (name == "workload") begin
      reg_read(FLIP_PEAK, peak);
      // One literal per line, because a conditional of string literals is padded to the longer one.
      if (sink_half_rate) begin
        $display("FIGURE workload_half_flip_peak %0d", peak);
      end else begin
        $display("FIGURE flip_peak %0d", peak);
      end
      if (peak < 1 || peak > 24) begin
        report_error($sformatf("FLIP_PEAK %0d outside 1 to 24 after the workload", peak));
      end
    end
  endtask

  // seed 1 stalls both ports often and briefly, seed 2 adds long output stalls that fill both slots,
  // and both hold back the last two tiles of every block
  function automatic void set_stalls();
    u_source.seed(seed);
    u_sink.seed(seed);
    sink_end_stall = 3;
    if (seed % 2 == 1) begin
      source_gap_percent = 30;
      source_long_gap_permille = 2;
      source_long_gap_max = 200;
      sink_stall_percent = 35;
      sink_long_stall_permille = 2;
      sink_long_stall_max = 300;
    end else begin
      source_gap_percent = 10;
      source_long_gap_permille = 1;
      source_long_gap_max = 600;
      sink_stall_percent = 15;
      sink_long_stall_permille = 1;
      sink_long_stall_max = 1500;
    end
  endfunction

  // REGISTER SCRIPT
  // Each step is {write, address, value}, and a read expects its value.
  logic [36:0] register_script [$];

  function automatic void script_step(input bit write, input int address, input logic [31:0] value);
    register_script.push_back({write, 4'(address), value});
  endfunction

  function automatic void build_register_script();
    logic [31:0] illegal [7] = '{32'd0, 32'd5, 32'd6, 32'd7, 32'd8, 32'h8000_0001, 32'hFFFF_FFFF};

    // reset values, unused addresses read 0
    for (int address = 0; address < 16; address++) begin
      script_step(1'b0, address, address == 0 ? 32'd4 : 32'd0);
    end

    // legal ITERATIONS values, each read back at once
    for (int value = 1; value <= 4; value++) begin
      script_step(1'b1, ITERATIONS, value);
      script_step(1'b0, ITERATIONS, value);
    end

    // illegal values leave ITERATIONS as it was
    script_step(1'b1, ITERATIONS, 32'd2);
    foreach (illegal[n]) begin
      script_step(1'b1, ITERATIONS, illegal[n]);
      script_step(1'b0, ITERATIONS, 32'd2);
    end

    // STATUS and unused addresses ignore writes, FLIP_PEAK clears to 0
    script_step(1'b1, STATUS, 32'hFFFF_FFFF);
    script_step(1'b1, FLIP_PEAK, 32'hFFFF_FFFF);
    for (int address = 5; address < 16; address++) begin
      script_step(1'b1, address, 32'hA5A5_0000 | address);
    end
    for (int address = 0; address < 16; address++) begin
      script_step(1'b0, address, address == 0 ? 32'd2 : 32'd0);
    end

    // back-to-back writes and reads of changing values
    script_step(1'b1, ITERATIONS, 32'd1);
    script_step(1'b1, ITERATIONS, 32'd3);
    script_step(1'b0, ITERATIONS, 32'd3);
    script_step(1'b1, ITERATIONS, 32'd4);
    script_step(1'b0, ITERATIONS, 32'd4);
    script_step(1'b0, 7, 32'd0);
    script_step(1'b0, ITERATIONS, 32'd4);
  endfunction

  // REGISTER MAP
  task automatic test_regs();
    logic [31:0] data;
    int failing;
    int edges;
    bit busy_read;
    initial_reset();
    build_register_script();
    foreach (register_script[step]) begin
      reg_access(register_script[step][36], !register_script[step][36], register_script[step][35:32],
                 register_script[step][31:0], $sformatf("register script step %0d", step));
    end
    reg_wait();

    // counters, STATUS and FLIP_PEAK with the failing block that has the most corrections
    failing = -1;
    for (int block = 0; block < block_count; block++) begin
      if (expected_counts[3][2*block+1][63:0] != 0
          && (failing < 0 || expected_counts[3][2*block][63:0] > expected_counts[3][2*failing][63:0])) begin
        failing = block;
      end
    end
    if (failing < 0) begin
      report_error("case fail holds no failing block at ITERATIONS 4");
      finish_run();
    end
    cycle_limit = dec_cycle + 40000;
    void'(enqueue_block(failing, 4));
    source_on = 1'b1;
    busy_read = 1'b0;
    while (sink_blocks_done < 1) begin
      reg_read(STATUS, data);
      if (data[0]) begin
        busy_read = 1'b1;
      end
      if (data[31:2] != 0) begin
        report_error($sformatf("STATUS reads %0h, bits 31 to 2 set", data));
      end
    end
    if (!busy_read || !busy_seen) begin
      report_error($sformatf("busy not seen while a block decodes (STATUS bit 0 %b, status_busy %b)",
                             busy_read, busy_seen));
    end
    wait_dec_cycles(64);
    check_counters("regs");
    reg_read(FLIP_PEAK, data);
    if (expected_counts[3][2*failing][63:0] != 0 && (data < 1 || data > 24)) begin
      report_error($sformatf("FLIP_PEAK %0d after a block with corrections", data));
    end

    // any write clears a counter
    reg_write(CORRECTED_BITS, 32'h1234_5678);
    reg_check(CORRECTED_BITS, 32'd0, "CORRECTED_BITS after a write");
    reg_check(FAILED_BLOCKS, 32'd1, "FAILED_BLOCKS after a write to CORRECTED_BITS");
    reg_check(STATUS, 32'd2, "STATUS with FAILED_BLOCKS 1");
    reg_wait();
    if (status_fail !== 1'b1) begin
      report_error("status_fail low with FAILED_BLOCKS 1");
    end
    reg_write(FAILED_BLOCKS, 32'hFFFF_FFFF);
    reg_check(FAILED_BLOCKS, 32'd0, "FAILED_BLOCKS after a write");
    reg_check(STATUS, 32'd0, "STATUS after FAILED_BLOCKS was cleared");
    reg_write(FLIP_PEAK, 32'h0);
    reg_check(FLIP_PEAK, 32'd0, "FLIP_PEAK after a write at rest");
    reg_check(ITERATIONS, 32'd4, "ITERATIONS after the counter writes");
    reg_wait();
    edges = 0;
    while (status_fail !== 1'b0 && edges < 8) begin
      @(posedge clk_cfg);
      edges++;
    end
    if (status_fail !== 1'b0) begin
      report_error("status_fail high after FAILED_BLOCKS was cleared");
    end

    // the counters and FLIP_PEAK count again after being cleared
    count_from = sink_done_sequence.size();
    void'(enqueue_block(failing, 4));
    wait_blocks_out(2);
    wait_dec_cycles(64);
    check_counters("regs after the clear");
    reg_read(FLIP_PEAK, data);
    if (expected_counts[3][2*failing][63:0] != 0 && (data < 1 || data > 24)) begin
      report_error($sformatf("FLIP_PEAK %0d after it was cleared and a block was corrected", data));
    end
  endtask

  // FAILING COMPONENTS
  task automatic test_fail();
    logic [31:0] data;
    fork
      stream_case("fail", 4, 1'b1);
      begin
        wait (dec_started);
        repeat (8) @(posedge clk_cfg);
        if (status_fail !== 1'b0) begin
          report_error("status_fail high before any block has failed");
        end
      end
    join
    check_counters("fail K=4");
    reg_read(FAILED_BLOCKS, data);
    if (data == 0) begin
      report_error("case fail has no failing block at ITERATIONS 4");
    end

    // clear, then the same blocks with one iteration
    reg_write(CORRECTED_BITS, 32'h0);
    reg_write(FAILED_BLOCKS, 32'h0);
    reg_check(CORRECTED_BITS, 32'd0, "CORRECTED_BITS after a write");
    reg_check(FAILED_BLOCKS, 32'd0, "FAILED_BLOCKS after a write");
    reg_check(STATUS, 32'd0, "STATUS after the counters were cleared");
    reg_wait();
    count_from = sink_done_sequence.size();
    wait_dec_cycles(32);
    if (status_fail !== 1'b0) begin
      report_error("status_fail high after FAILED_BLOCKS was cleared");
    end
    stream_case("fail", 1, 1'b0);
    check_counters("fail K=1");
    reg_read(FAILED_BLOCKS, data);
    if (data == 0) begin
      report_error("case fail has no failing block at ITERATIONS 1");
    end
  endtask

  // ITERATIONS CHANGED BETWEEN BLOCKS
  // A block starts decoding only after its tile 1023 is accepted, and only once the block
  // before it has finished decoding. The source withholds tile 1023 of block n until the
  // write of its ITERATIONS value has been acknowledged, which the register file does only
  // after the write took effect, so block n samples the new value. The write is issued only
  // after block n-1 has started decoding: block n-2 has left the line output (so it finished
  // decoding long before), block n-1 is fully accepted, and status_busy is high (only block
  // n-1 can be decoding then) or block n-1 has left too. So block n-1 keeps the old value.
  task automatic test_iters();
    int schedule [4] = '{3, 1, 4, 2};
    int first;
    if (block_count < 4) begin
      report_error("case iters needs 4 blocks");
      finish_run();
    end
    cycle_limit = dec_cycle + 60000;
    initial_reset();
    reg_write(ITERATIONS, schedule[0]);
    reg_check(ITERATIONS, schedule[0], "ITERATIONS before traffic");
    reg_wait();
    first = sequence_next;
    for (int block = 0; block < 4; block++) begin
      void'(enqueue_block(block, block == 0 ? schedule[0] : 0));
    end
    source_hold_sequence = first + 1;
    source_on = 1'b1;
    for (int n = 1; n < 4; n++) begin
      while (!(sink_blocks_done >= n - 1 && source_blocks_accepted >= n
               && (status_busy === 1'b1 || sink_blocks_done >= n))) begin
        @(posedge clk_cfg);
      end
      $display("iters: ITERATIONS %0d for block %0d written at cycle %0d (input tile %0d of block %0d, %0d blocks out)",
               schedule[n], n, dec_cycle, source_tile, source_blocks_accepted, sink_blocks_done);
      reg_write(ITERATIONS, schedule[n]);
      reg_wait();
      sequence_iterations[first + n] = schedule[n];
      source_hold_sequence = n < 3 ? first + n + 1 : -1;
    end
    wait_blocks_out(4);
    wait_dec_cycles(64);
    check_counters("iters");
    reg_check(ITERATIONS, schedule[3], "ITERATIONS at the end");
  endtask

  // DECODER CLOCK RESET
  task automatic test_rst_dec();
    logic [31:0] data;
    int first;
    int base;
    longint accepted_before;
    longint release_cycle;
    realtime release_time;
    if (block_count < 4) begin
      report_error("case iters needs 4 blocks");
      finish_run();
    end
    cycle_limit = dec_cycle + 100000;
    initial_reset();
    reg_write(ITERATIONS, 32'd2);
    reg_check(ITERATIONS, 32'd2, "ITERATIONS before traffic");
    reg_wait();
    for (int block = 0; block < 4; block++) begin
      void'(enqueue_block(block, 2));
    end
    source_on = 1'b1;

    // mid-block on both line ports
    while (!(sink_blocks_done >= 1 && sink_tile >= 200 && source_tile >= 100 && source_tile <= 1000)) begin
      @(posedge clk_dec);
    end
    $display("rst_dec: reset at output tile %0d of block %0d, input tile %0d of block %0d",
             sink_tile, sink_blocks_done, source_tile, source_blocks_accepted);

    // a read of ITERATIONS opens just before rst_dec_n falls, so no answer can precede the reset
    fork
      reg_read(ITERATIONS, data);
      begin
        wait (cfg_req === 1'b1);
        #0.2;
        rst_dec_n = 1'b0;
        flush_line_state();
        for (int block = 0; block < 4; block++) begin
          void'(enqueue_block(block, 4));
        end
        wait_dec_cycles(40);
        #(DEC_DRIVE_NS);
        rst_dec_n = 1'b1;
        release_time = $realtime;
        count_from = sink_done_sequence.size();
      end
    join
    if (data !== 32'd4) begin
      report_error($sformatf("read open across rst_dec_n returned %0h, expected ITERATIONS 4 after reset", data));
    end
    if (ack_rise_time < release_time) begin
      report_error("read open across rst_dec_n answered before the reset ended");
    end
    for (int address = 1; address < 5; address++) begin
      reg_check(address, 32'd0, "value after rst_dec_n");
    end
    base = sink_blocks_done;
    wait_blocks_out(base + 4);
    wait_dec_cycles(64);
    check_counters("rst_dec after the first reset");

    // second reset with nothing open, then a line transfer and a register write at once
    void'(enqueue_block(0, 4));
    void'(enqueue_block(1, 4));
    base = source_blocks_accepted;
    while (!(source_blocks_accepted == base + 1 && source_tile >= 100 && source_tile <= 1000)) begin
      @(posedge clk_dec);
    end
    #0.37;
    rst_dec_n = 1'b0;
    flush_line_state();
    first = enqueue_block(2, 0);
    void'(enqueue_block(3, 0));
    source_hold_sequence = first;
    wait_dec_cycles(25);
    #(DEC_DRIVE_NS);
    rst_dec_n = 1'b1;
    release_cycle = dec_cycle;
    accepted_before = source_tiles_accepted;
    count_from = sink_done_sequence.size();
    base = sink_blocks_done;
    // queued now, the write starts in the first clk_cfg cycle after the release
    reg_write(ITERATIONS, 32'd3);
    fork
      begin
        reg_wait();
        sequence_iterations[first] = 3;
        sequence_iterations[first + 1] = 3;
        source_hold_sequence = -1;
      end
      begin
        while (source_tiles_accepted == accepted_before) begin
          @(posedge clk_dec);
        end
        $display("rst_dec: first line input transfer %0d cycles after the release", dec_cycle - release_cycle);
      end
    join
    reg_check(ITERATIONS, 32'd3, "ITERATIONS written right after rst_dec_n");
    wait_blocks_out(base + 2);
    wait_dec_cycles(64);
    check_counters("rst_dec after the second reset");

    // third reset in the first column sweep of a lone block, the last of case posting, while the
    // engines hold syndromes of its tile row 0; the next block fills the same slot and must not
    // see any of the lone block's corrections
    base = source_blocks_accepted;
    void'(enqueue_block(block_count - 1, 3));
    while (source_blocks_accepted == base) begin
      @(posedge clk_dec);
    end
    wait_dec_cycles(COLUMN_SWEEP_RESET);
    #0.37;
    rst_dec_n = 1'b0;
    flush_line_state();
    void'(enqueue_block(0, 4));
    wait_dec_cycles(20);
    #(DEC_DRIVE_NS);
    rst_dec_n = 1'b1;
    count_from = sink_done_sequence.size();
    base = sink_blocks_done;
    wait_blocks_out(base + 1);
    wait_dec_cycles(64);
    check_counters("rst_dec after a reset in a column sweep");

    // Fourth reset at rest, after a block whose last column band posts in seven of the eight
    // engines at ITERATIONS 1. The engines leave the reset empty, so nothing is posted after it.
    reg_write(ITERATIONS, 32'd1);
    reg_wait();
    base = sink_blocks_done;
    void'(enqueue_block(posting_first + 1, 1));
    wait_blocks_out(base + 1);
    wait_dec_cycles(64);
    check_counters("rst_dec before a reset at rest");
    #0.37;
    rst_dec_n = 1'b0;
    flush_line_state();
    wait_dec_cycles(8);
    #(DEC_DRIVE_NS);
    rst_dec_n = 1'b1;
    count_from = sink_done_sequence.size();
    for (int address = 1; address < 5; address++) begin
      reg_check(address, 32'd0, "value after a reset at rest");
    end
    reg_check(ITERATIONS, 32'd4, "ITERATIONS after a reset at rest");
    reg_wait();

    // short resets at changing phases under back-to-back reads; ITERATIONS is 4 before and
    // after each reset, so every read has one right answer, and a repeated or stale answer
    // shows as the other register's value
    reg_write(ITERATIONS, 32'd4);
    reg_wait();
    for (int n = 0; n < 48; n++) begin
      reg_check(n % 2 == 0 ? ITERATIONS : 4'd6, n % 2 == 0 ? 32'd4 : 32'd0, "back-to-back read across rst_dec_n");
    end
    for (int n = 0; n < 10; n++) begin
      #(23.7 + 0.9 * n);
      rst_dec_n = 1'b0;
      #(2.3);
      rst_dec_n = 1'b1;
    end
    reg_wait();
  endtask

  // REGISTER CLOCK RESET
  task automatic test_rst_cfg();
    cycle_limit = dec_cycle + 60000;
    for (int block = 0; block < 4 && block < block_count; block++) begin
      void'(enqueue_block(block, 4));
    end
    source_on = 1'b1;
    initial_reset();
    while (source_tiles_accepted < 300) begin
      @(posedge clk_dec);
    end

    // reset one cycle into a read of an unused address, then read ITERATIONS at once
    reg_access(1'b0, 1'b0, 4'd9, 32'h0, "");
    wait (cfg_req === 1'b1);
    @(posedge clk_cfg);
    #1.13;
    rst_cfg_n = 1'b0;
    reg_check(ITERATIONS, 32'd4, "first read after rst_cfg_n during a request");
    cfg_reset_window("reset during a request");
    reg_wait();

    // reset while cfg_ack is high, then read an unused address at once
    wait_dec_cycles(500);
    reg_access(1'b0, 1'b0, ITERATIONS, 32'h0, "");
    wait (cfg_req === 1'b1);
    do begin
      @(posedge clk_cfg);
    end while (cfg_ack !== 1'b1);
    #0.1;
    rst_cfg_n = 1'b0;
    reg_check(4'd6, 32'd0, "first read after rst_cfg_n with cfg_ack high");
    cfg_reset_window("reset with cfg_ack high");
    reg_wait();

    // reset in the middle of a write that leaves ITERATIONS as it was, then write and read
    wait_dec_cycles(500);
    reg_write(ITERATIONS, 32'd4);
    wait (cfg_req === 1'b1);
    repeat (2) @(posedge clk_cfg);
    #2.71;
    rst_cfg_n = 1'b0;
    reg_write(4'd11, 32'd3);
    reg_check(ITERATIONS, 32'd4, "ITERATIONS after rst_cfg_n during a write");
    cfg_reset_window("reset during a write");
    reg_wait();
    if (cfg_abandoned != 3) begin
      report_error($sformatf("%0d of 3 accesses abandoned by rst_cfg_n", cfg_abandoned));
    end

    wait_blocks_out(4);
    wait_dec_cycles(64);
    check_counters("rst_cfg");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "short";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if ($value$plusargs("sink=%s", sink_mode)) begin
      if (sink_mode == "half") begin
        sink_half_rate = 1'b1;
      end else begin
        report_error($sformatf("unknown sink %s", sink_mode));
        finish_run();
      end
    end
    void'($value$plusargs("onebank_limit=%d", onebank_limit));
    void'($value$plusargs("bankburst_limit=%d", bankburst_limit));
    if ($value$plusargs("passes=%d", passes) && passes < 1) begin
      report_error($sformatf("passes %0d, must be 1 or more", passes));
      finish_run();
    end
    cycle_limit = 200000;
    source_on = 1'b0;
    count_from = 0;
    case (test_name)
      // one pass over both cases
      "parity": begin
        load_case("parity", 4'b1000);
        load_case("posting", 4'b1000, 1'b1);
        stream_cases.push_back("parity");
        stream_first.push_back(0);
      end
      "regs": load_case("fail", 4'b1000);
      "fail": load_case("fail", 4'b1001);
      "iters": load_case("iters", 4'b1111);
      "rst_dec": begin
        load_case("iters", 4'b1110);
        posting_first = block_count;
        load_case("posting", 4'b1001, 1'b1);
      end
      "rst_cfg": load_case("workload", 4'b1000);
      default: begin
        split_stream_cases(test_name);
        foreach (stream_cases[k]) begin
          if (!is_stream_case(stream_cases[k])) begin
            report_error($sformatf("unknown test %s in %s", stream_cases[k], test_name));
            finish_run();
          end
          if (stream_cases[k] == "stalls" && stream_cases.size() > 1) begin
            report_error("test stalls runs alone");
            finish_run();
          end
          stream_first.push_back(block_count);
          load_case(stream_cases[k], 4'b1000, k > 0);
        end
      end
    endcase
    case (test_name)
      "regs": test_regs();
      "fail": test_fail();
      "iters": test_iters();
      "rst_dec": test_rst_dec();
      "rst_cfg": test_rst_cfg();
      default: test_stream();
    endcase
    reg_wait();
    finish_run();
  end

endmodule
