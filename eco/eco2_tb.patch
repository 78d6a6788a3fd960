--- a/tb/fec_slice_tb.sv
+++ b/tb/fec_slice_tb.sv
@@ -133,7 +133,9 @@
   bit request_acked = 1'b0;
   bit busy_seen = 1'b0;
   int checked_sink_blocks = 0;
+  int level_from = 0;            // first entry of sink_done_sequence after the last clk_dec reset
   int posting_first = 0;         // first block of case posting in run rst_dec
+  int fail_first = 0;            // first block of case fail in run rst_cfg
 
   // FLIP MONITOR
   // Filled only where tb/flip_monitor.sv is bound into the slice, which the sign-off runs leave out.
@@ -197,6 +199,7 @@
         report_error("line_out_last not cleared by rst_dec_n");
       end
       out_last_held = 1'b0;
+      level_from = sink_done_sequence.size();
     end else begin
       dec_reset_cycles = 0;
       dec_run_cycles++;
@@ -487,6 +490,19 @@
     data = cfg_read_data;
   endtask
 
+  // LAST BLOCK FAILED
+  function automatic bit block_fails(input int serial);
+    return expected_counts[sequence_iterations[serial]-1][2*sequence_block[serial]+1][63:0] != 0;
+  endfunction
+
+  // At rest the last block to end is the last one out, unless a clk_dec reset came after it
+  function automatic bit last_fail_at_rest();
+    if (sink_done_sequence.size() <= level_from) begin
+      return 1'b0;
+    end
+    return block_fails(sink_done_sequence[sink_done_sequence.size()-1]);
+  endfunction
+
   // COUNTER CHECK
   // Only at rest: every block sent has left, so the counters hold exactly those blocks.
   // The check runs in one process, which each caller starts and waits for.
@@ -505,6 +521,7 @@
     longint corrected;
     longint failed;
     longint blocks;
+    bit last_fail;
     int serial;
     int block;
     int iterations;
@@ -524,13 +541,15 @@
     reg_check(FAILED_BLOCKS, 32'(failed), {what, " FAILED_BLOCKS"});
     blocks = sink_done_sequence.size() - count_from;
     reg_check(BLOCKS, 32'(blocks), {what, " BLOCKS"});
-    reg_check(STATUS, {30'h0, failed != 0, 1'b0}, {what, " STATUS at rest"});
+    last_fail = last_fail_at_rest();
+    reg_check(STATUS, {29'h0, last_fail, failed != 0, 1'b0}, {what, " STATUS at rest"});
     reg_wait();
     if (status_fail !== (failed != 0) || status_busy !== 1'b0) begin
       report_error($sformatf("%s: status_fail %b status_busy %b at rest with %0d failed blocks",
                              what, status_fail, status_busy, failed));
     end
-    $display("%s: CORRECTED_BITS %0d FAILED_BLOCKS %0d BLOCKS %0d expected", what, corrected, failed, blocks);
+    $display("%s: CORRECTED_BITS %0d FAILED_BLOCKS %0d BLOCKS %0d last_fail %0d expected", what, corrected, failed,
+             blocks, last_fail);
     counter_check_done = 1'b1;
   end
 
@@ -822,6 +841,7 @@
   task automatic test_regs();
     logic [31:0] data;
     int failing;
+    int good;
     int edges;
     bit busy_read;
     initial_reset();
@@ -853,8 +873,13 @@
       if (data[0]) begin
         busy_read = 1'b1;
       end
-      if (data[31:2] != 0) begin
-        report_error($sformatf("STATUS reads %0h, bits 31 to 2 set", data));
+      if (data[31:3] != 0) begin
+        report_error($sformatf("STATUS reads %0h, bits 31 to 3 set", data));
+      end
+      // a lone failed block counts in FAILED_BLOCKS in the cycle that sets last_fail
+      if (data[2] !== data[1]) begin
+        report_error($sformatf("STATUS reads %0h around the end of a lone failed block, expected bit 2 equal to bit 1",
+                               data));
       end
     end
     if (!busy_read || !busy_seen) begin
@@ -868,12 +893,18 @@
       report_error($sformatf("FLIP_PEAK %0d after a block with corrections", data));
     end
 
+    // STATUS ignores writes of ones and of zeros alike
+    reg_write(STATUS, 32'hFFFF_FFFF);
+    reg_check(STATUS, 32'd6, "STATUS after a write of all ones, with a failed block last");
+    reg_write(STATUS, 32'h0);
+    reg_check(STATUS, 32'd6, "STATUS after a write of 0, with a failed block last");
+
     // any write clears a counter
     reg_write(CORRECTED_BITS, 32'h1234_5678);
     reg_check(CORRECTED_BITS, 32'd0, "CORRECTED_BITS after a write");
     reg_check(FAILED_BLOCKS, 32'd1, "FAILED_BLOCKS after a write to CORRECTED_BITS");
     reg_check(BLOCKS, 32'd1, "BLOCKS after a write to CORRECTED_BITS");
-    reg_check(STATUS, 32'd2, "STATUS with FAILED_BLOCKS 1");
+    reg_check(STATUS, 32'd6, "STATUS with FAILED_BLOCKS 1 and a failed block last");
     reg_wait();
     if (status_fail !== 1'b1) begin
       report_error("status_fail low with FAILED_BLOCKS 1");
@@ -881,9 +912,10 @@
     reg_write(FAILED_BLOCKS, 32'hFFFF_FFFF);
     reg_check(FAILED_BLOCKS, 32'd0, "FAILED_BLOCKS after a write");
     reg_check(BLOCKS, 32'd1, "BLOCKS after a write to FAILED_BLOCKS");
-    reg_check(STATUS, 32'd0, "STATUS after FAILED_BLOCKS was cleared");
+    reg_check(STATUS, 32'd4, "STATUS after FAILED_BLOCKS was cleared, last_fail kept");
     reg_write(BLOCKS, 32'hFFFF_FFFF);
     reg_check(BLOCKS, 32'd0, "BLOCKS after a write of all ones");
+    reg_check(STATUS, 32'd4, "STATUS after BLOCKS was cleared, last_fail kept");
     reg_write(FLIP_PEAK, 32'h0);
     reg_check(FLIP_PEAK, 32'd0, "FLIP_PEAK after a write at rest");
     reg_check(ITERATIONS, 32'd4, "ITERATIONS after the counter writes");
@@ -917,15 +949,116 @@
     reg_check(BLOCKS, 32'd0, "BLOCKS after a write");
     reg_check(FAILED_BLOCKS, 32'd1, "FAILED_BLOCKS after a write to BLOCKS");
     reg_check(CORRECTED_BITS, 32'(expected_counts[3][2*failing][63:0]), "CORRECTED_BITS after a write to BLOCKS");
-    reg_check(STATUS, 32'd2, "STATUS after a write to BLOCKS");
+    reg_check(STATUS, 32'd6, "STATUS after a write to BLOCKS");
+    reg_wait();
+
+    // a good block after the failed ones clears last_fail, and fail stays set
+    good = -1;
+    for (int block = 0; block < block_count; block++) begin
+      if (expected_counts[3][2*block+1][63:0] == 0
+          && (good < 0 || expected_counts[3][2*block][63:0] < expected_counts[3][2*good][63:0])) begin
+        good = block;
+      end
+    end
+    if (good < 0) begin
+      report_error("case fail holds no good block at ITERATIONS 4");
+      finish_run();
+    end
+    void'(enqueue_block(good, 4));
+    wait_blocks_out(3);
+    wait_dec_cycles(64);
+    reg_check(STATUS, 32'd2, "STATUS after a good block that followed a failed one");
+    reg_check(FAILED_BLOCKS, 32'd1, "FAILED_BLOCKS after a good block");
+    reg_check(BLOCKS, 32'd1, "BLOCKS after a good block");
     reg_wait();
   endtask
 
+  // LAST_FAIL BETWEEN READS OF BLOCKS
+  // BLOCKS n since the counters were cleared stands for serial first + n - 1, and BLOCKS 0 for
+  // serial prior, or for a clk_dec reset when prior is negative.
+  int level_reads = 0;            // STATUS reads with BLOCKS equal before and after
+  int level_reads_near = 0;       // STATUS reads with a block end between the BLOCKS reads
+  int good_after_failed_reads = 0;
+  int failed_after_good_reads = 0;
+
+  function automatic bit level_of(input int count, input int first, input int prior);
+    if (count > 0) begin
+      return block_fails(first + count - 1);
+    end
+    return prior >= 0 && block_fails(prior);
+  endfunction
+
+  function automatic void clear_level_reads();
+    level_reads = 0;
+    level_reads_near = 0;
+    good_after_failed_reads = 0;
+    failed_after_good_reads = 0;
+  endfunction
+
+  // Reads STATUS, FAILED_BLOCKS and BLOCKS. When BLOCKS equals counted_before, read ahead of the
+  // round, no block ended during it, so last_fail is the level of that block and fail follows
+  // FAILED_BLOCKS. One block end between them allows either level.
+  task automatic status_round(input string what, input int first, input int prior,
+                              input logic [31:0] counted_before, output logic [31:0] failed,
+                              output logic [31:0] counted);
+    logic [31:0] status;
+    bit level;
+    bit level_before;
+    reg_read(STATUS, status);
+    reg_read(FAILED_BLOCKS, failed);
+    reg_read(BLOCKS, counted);
+    if (status[31:3] != 0) begin
+      report_error($sformatf("%s: STATUS reads %0h, bits 31 to 3 set", what, status));
+    end
+    if (counted == counted_before) begin
+      level = level_of(counted, first, prior);
+      level_reads++;
+      if (status[2:1] !== {level, failed != 0}) begin
+        report_error($sformatf("%s: STATUS reads %0h with BLOCKS %0d before and after, expected last_fail %0d fail %0d",
+                               what, status, counted, level, failed != 0));
+      end
+      if (counted > 1 || (counted == 1 && prior >= 0)) begin
+        level_before = level_of(counted - 1, first, prior);
+        good_after_failed_reads += level_before && !level;
+        failed_after_good_reads += !level_before && level;
+      end
+    end else if (counted == counted_before + 1) begin
+      level_reads_near++;
+      level = level_of(counted, first, prior);
+      if (level == level_of(counted_before, first, prior) && status[2] !== level) begin
+        report_error($sformatf("%s: STATUS reads %0h while BLOCKS went from %0d to %0d, expected last_fail %0d",
+                               what, status, counted_before, counted, level));
+      end
+    end
+  endtask
+
+  // Every change of level among the blocks counted must have been read
+  function automatic void check_level_reads(input string what, input int first, input int prior, input int blocks);
+    bit good_after_failed;
+    bit failed_after_good;
+    good_after_failed = 1'b0;
+    failed_after_good = 1'b0;
+    for (int count = (prior >= 0 ? 1 : 2); count <= blocks; count++) begin
+      good_after_failed |= level_of(count - 1, first, prior) && !level_of(count, first, prior);
+      failed_after_good |= !level_of(count - 1, first, prior) && level_of(count, first, prior);
+    end
+    $display("%s: %0d STATUS reads between equal reads of BLOCKS, %0d across a block end", what, level_reads,
+             level_reads_near);
+    $display("%s: %0d STATUS reads after a good block that followed a failed one, %0d after the reverse", what,
+             good_after_failed_reads, failed_after_good_reads);
+    if (good_after_failed && good_after_failed_reads == 0) begin
+      report_error($sformatf("%s: no STATUS read after a good block that followed a failed one", what));
+    end
+    if (failed_after_good && failed_after_good_reads == 0) begin
+      report_error($sformatf("%s: no STATUS read after a failed block that followed a good one", what));
+    end
+  endfunction
+
   // FAILED_BLOCKS AGAINST BLOCKS
-  // Pairs of reads, FAILED_BLOCKS first, from the first block taken in until every block of the
-  // pass has left. Both counters start the pass cleared together, so FAILED_BLOCKS never exceeds
-  // BLOCKS, and BLOCKS lies between the blocks already out and the blocks taken in.
-  task automatic watch_block_counts(input string what, input int blocks);
+  // Rounds of status_round from the first block taken in until every block of the pass has left.
+  // Both counters start the pass cleared together, so FAILED_BLOCKS never exceeds BLOCKS, and
+  // BLOCKS lies between the blocks already out and the blocks taken in.
+  task automatic watch_block_counts(input string what, input int blocks, input int first, input int prior);
     logic [31:0] failed;
     logic [31:0] counted;
     logic [31:0] failed_before;
@@ -942,14 +1075,14 @@
     counted_before = 32'd0;
     pairs = 0;
     pairs_failed = 0;
+    clear_level_reads();
     while (source_blocks_accepted == in_base) begin
       @(posedge clk_dec);
     end
     reg_wait();
     while (sink_blocks_done < out_base + blocks) begin
       out_at_read = sink_blocks_done - out_base;
-      reg_read(FAILED_BLOCKS, failed);
-      reg_read(BLOCKS, counted);
+      status_round(what, first, prior, counted_before, failed, counted);
       in_at_read = source_blocks_accepted - in_base;
       if (failed > counted) begin
         report_error($sformatf("%s: FAILED_BLOCKS %0d above BLOCKS %0d read after it", what, failed, counted));
@@ -973,11 +1106,15 @@
     if (pairs_failed < 4) begin
       report_error($sformatf("%s: only %0d of %0d read pairs with failed blocks", what, pairs_failed, pairs));
     end
+    check_level_reads(what, first, prior, blocks);
   endtask
 
   // FAILING COMPONENTS
   task automatic test_fail();
     logic [31:0] data;
+    int first;
+    int prior;
+    first = sequence_next;
     fork
       stream_case("fail", 4, 1'b1);
       begin
@@ -987,7 +1124,7 @@
           report_error("status_fail high before any block has failed");
         end
       end
-      watch_block_counts("fail K=4", block_count);
+      watch_block_counts("fail K=4", block_count, first, -1);
     join
     check_counters("fail K=4");
     reg_read(FAILED_BLOCKS, data);
@@ -1002,16 +1139,18 @@
     reg_check(CORRECTED_BITS, 32'd0, "CORRECTED_BITS after a write");
     reg_check(FAILED_BLOCKS, 32'd0, "FAILED_BLOCKS after a write");
     reg_check(BLOCKS, 32'd0, "BLOCKS after a write of 0");
-    reg_check(STATUS, 32'd0, "STATUS after the counters were cleared");
+    reg_check(STATUS, {29'h0, last_fail_at_rest(), 2'b00}, "STATUS after the counters were cleared");
     reg_wait();
     count_from = sink_done_sequence.size();
     wait_dec_cycles(32);
     if (status_fail !== 1'b0) begin
       report_error("status_fail high after FAILED_BLOCKS was cleared");
     end
+    first = sequence_next;
+    prior = sink_done_sequence[sink_done_sequence.size()-1];
     fork
       stream_case("fail", 1, 1'b0);
-      watch_block_counts("fail K=1", block_count);
+      watch_block_counts("fail K=1", block_count, first, prior);
     join
     check_counters("fail K=1");
     reg_read(FAILED_BLOCKS, data);
@@ -1028,9 +1167,13 @@
   // after block n-1 has started decoding: block n-2 has left the line output (so it finished
   // decoding long before), block n-1 is fully accepted, and status_busy is high (only block
   // n-1 can be decoding then) or block n-1 has left too. So block n-1 keeps the old value.
+  // Rounds of status_round run while the test waits; they only delay the writes.
   task automatic test_iters();
     int schedule [4] = '{3, 1, 4, 2};
     int first;
+    logic [31:0] failed;
+    logic [31:0] counted;
+    logic [31:0] counted_before;
     if (block_count < 4) begin
       report_error("case iters needs 4 blocks");
       finish_run();
@@ -1046,10 +1189,13 @@
     end
     source_hold_sequence = first + 1;
     source_on = 1'b1;
+    clear_level_reads();
+    counted_before = 32'd0;
     for (int n = 1; n < 4; n++) begin
       while (!(sink_blocks_done >= n - 1 && source_blocks_accepted >= n
                && (status_busy === 1'b1 || sink_blocks_done >= n))) begin
-        @(posedge clk_cfg);
+        status_round("iters", first, -1, counted_before, failed, counted);
+        counted_before = counted;
       end
       $display("iters: ITERATIONS %0d for block %0d written at cycle %0d (input tile %0d of block %0d, %0d blocks out)",
                schedule[n], n, dec_cycle, source_tile, source_blocks_accepted, sink_blocks_done);
@@ -1058,7 +1204,11 @@
       sequence_iterations[first + n] = schedule[n];
       source_hold_sequence = n < 3 ? first + n + 1 : -1;
     end
-    wait_blocks_out(4);
+    while (sink_blocks_done < 4) begin
+      status_round("iters", first, -1, counted_before, failed, counted);
+      counted_before = counted;
+    end
+    check_level_reads("iters", first, -1, 4);
     wait_dec_cycles(64);
     check_counters("iters");
     reg_check(ITERATIONS, schedule[3], "ITERATIONS at the end");
@@ -1086,13 +1236,18 @@
     end
     source_on = 1'b1;
 
-    // BLOCKS counts before the first reset
+    // BLOCKS counts before the first reset, and every block fails at ITERATIONS 2
     wait_blocks_out(1);
     reg_read(BLOCKS, data);
     if (data < 1 || data > source_blocks_accepted) begin
       report_error($sformatf("BLOCKS %0d before rst_dec_n with 1 block out and %0d taken in", data,
                              source_blocks_accepted));
     end
+    reg_read(STATUS, data);
+    if (data[2:1] !== 2'b11) begin
+      report_error($sformatf("STATUS reads %0h before rst_dec_n, expected last_fail 1 and fail 1 after failed blocks",
+                             data));
+    end
 
     // mid-block on both line ports
     while (!(sink_blocks_done >= 1 && sink_tile >= 200 && source_tile >= 100 && source_tile <= 1000)) begin
@@ -1191,8 +1346,9 @@
     #(DEC_DRIVE_NS);
     rst_dec_n = 1'b1;
     count_from = sink_done_sequence.size();
-    // queued now, the read starts in the first clk_cfg cycle after the release
+    // queued now, the reads start in the first clk_cfg cycle after the release
     reg_check(BLOCKS, 32'd0, "BLOCKS read right after a reset in a column sweep");
+    reg_check(STATUS, 32'd0, "STATUS read right after a reset in a column sweep");
     base = sink_blocks_done;
     wait_blocks_out(base + 1);
     wait_dec_cycles(64);
@@ -1240,10 +1396,33 @@
   // REGISTER CLOCK RESET
   task automatic test_rst_cfg();
     logic [31:0] counted;
+    int failing;
+    int good;
+    int edges;
+    longint transfers;
     cycle_limit = dec_cycle + 60000;
     for (int block = 0; block < 4 && block < block_count; block++) begin
       void'(enqueue_block(block, 4));
     end
+
+    // then a failed block of case fail, and a good one held at its last tile
+    failing = -1;
+    good = -1;
+    for (int block = fail_first; block < block_count; block++) begin
+      if (expected_counts[3][2*block+1][63:0] != 0 && failing < 0) begin
+        failing = block;
+      end
+      if (expected_counts[3][2*block+1][63:0] == 0
+          && (good < 0 || expected_counts[3][2*block][63:0] < expected_counts[3][2*good][63:0])) begin
+        good = block;
+      end
+    end
+    if (failing < 0 || good < 0) begin
+      report_error("case fail needs a failed and a good block at ITERATIONS 4");
+      finish_run();
+    end
+    void'(enqueue_block(failing, 4));
+    source_hold_sequence = enqueue_block(good, 4);
     source_on = 1'b1;
     initial_reset();
     while (source_tiles_accepted < 300) begin
@@ -1306,11 +1485,43 @@
       report_error($sformatf("BLOCKS %0d after rst_cfg_n, %0d before it with %0d blocks taken in", cfg_read_data,
                              counted, source_blocks_accepted));
     end
-    if (cfg_abandoned != 4) begin
-      report_error($sformatf("%0d of 4 accesses abandoned by rst_cfg_n", cfg_abandoned));
+
+    // the failed block has left and the good one waits for its last tile; rst_cfg_n falls in a
+    // read of STATUS and lasts until the good block has decoded
+    wait_blocks_out(5);
+    reg_check(STATUS, 32'd6, "STATUS after a failed block, with the next block held");
+    reg_wait();
+    reg_access(1'b0, 1'b0, STATUS, 32'h0, "");
+    wait (cfg_req === 1'b1);
+    @(posedge clk_cfg);
+    #1.7;
+    rst_cfg_n = 1'b0;
+    $display("rst_cfg: reset during a read of STATUS at cycle %0d", dec_cycle);
+    transfers = source_tiles_accepted + sink_tiles_received;
+    source_hold_sequence = -1;
+    reg_check(STATUS, 32'd2, "STATUS after rst_cfg_n during a read of STATUS, with a good block ended in the reset");
+    edges = 0;
+    while (status_busy !== 1'b1 && edges < 4000) begin
+      @(posedge clk_cfg);
+      edges++;
+    end
+    while (status_busy !== 1'b0 && edges < 4000) begin
+      @(posedge clk_cfg);
+      edges++;
+    end
+    if (edges >= 4000 || source_tiles_accepted + sink_tiles_received == transfers) begin
+      report_error($sformatf("the held block did not decode during rst_cfg_n (%0d clk_cfg edges, status_busy %b)",
+                             edges, status_busy));
+    end
+    @(posedge clk_cfg);
+    #(CFG_DRIVE_NS);
+    rst_cfg_n = 1'b1;
+    reg_wait();
+    if (cfg_abandoned != 5) begin
+      report_error($sformatf("%0d of 5 accesses abandoned by rst_cfg_n", cfg_abandoned));
     end
 
-    wait_blocks_out(4);
+    wait_blocks_out(6);
     wait_dec_cycles(64);
     check_counters("rst_cfg");
   endtask
@@ -1359,7 +1570,11 @@
         posting_first = block_count;
         load_case("posting", 4'b1001, 1'b1);
       end
-      "rst_cfg": load_case("workload", 4'b1000);
+      "rst_cfg": begin
+        load_case("workload", 4'b1000);
+        fail_first = block_count;
+        load_case("fail", 4'b1000, 1'b1);
+      end
       default: begin
         split_stream_cases(test_name);
         foreach (stream_cases[k]) begin
