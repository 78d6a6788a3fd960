--- a/tb/fec_slice_tb.sv
+++ b/tb/fec_slice_tb.sv
@@ -40,6 +40,7 @@
   localparam logic [3:0] CORRECTED_BITS = 4'd2;
   localparam logic [3:0] FAILED_BLOCKS = 4'd3;
   localparam logic [3:0] FLIP_PEAK = 4'd4;
+  localparam logic [3:0] BLOCKS = 4'd5;
 
   localparam real DEC_DRIVE_NS = 0.1;
   localparam real CFG_DRIVE_NS = 0.3;
@@ -503,6 +504,7 @@
   initial forever begin
     longint corrected;
     longint failed;
+    longint blocks;
     int serial;
     int block;
     int iterations;
@@ -520,13 +522,15 @@
     end
     reg_check(CORRECTED_BITS, 32'(corrected), {what, " CORRECTED_BITS"});
     reg_check(FAILED_BLOCKS, 32'(failed), {what, " FAILED_BLOCKS"});
+    blocks = sink_done_sequence.size() - count_from;
+    reg_check(BLOCKS, 32'(blocks), {what, " BLOCKS"});
     reg_check(STATUS, {30'h0, failed != 0, 1'b0}, {what, " STATUS at rest"});
     reg_wait();
     if (status_fail !== (failed != 0) || status_busy !== 1'b0) begin
       report_error($sformatf("%s: status_fail %b status_busy %b at rest with %0d failed blocks",
                              what, status_fail, status_busy, failed));
     end
-    $display("%s: CORRECTED_BITS %0d FAILED_BLOCKS %0d expected", what, corrected, failed);
+    $display("%s: CORRECTED_BITS %0d FAILED_BLOCKS %0d BLOCKS %0d expected", what, corrected, failed, blocks);
     counter_check_done = 1'b1;
   end
 
@@ -793,10 +797,11 @@
       script_step(1'b0, ITERATIONS, 32'd2);
     end
 
-    // STATUS and unused addresses ignore writes, FLIP_PEAK clears to 0
+    // STATUS and unused addresses ignore writes, FLIP_PEAK and BLOCKS clear to 0
     script_step(1'b1, STATUS, 32'hFFFF_FFFF);
     script_step(1'b1, FLIP_PEAK, 32'hFFFF_FFFF);
-    for (int address = 5; address < 16; address++) begin
+    script_step(1'b1, BLOCKS, 32'hFFFF_FFFF);
+    for (int address = 6; address < 16; address++) begin
       script_step(1'b1, address, 32'hA5A5_0000 | address);
     end
     for (int address = 0; address < 16; address++) begin
@@ -867,6 +872,7 @@
     reg_write(CORRECTED_BITS, 32'h1234_5678);
     reg_check(CORRECTED_BITS, 32'd0, "CORRECTED_BITS after a write");
     reg_check(FAILED_BLOCKS, 32'd1, "FAILED_BLOCKS after a write to CORRECTED_BITS");
+    reg_check(BLOCKS, 32'd1, "BLOCKS after a write to CORRECTED_BITS");
     reg_check(STATUS, 32'd2, "STATUS with FAILED_BLOCKS 1");
     reg_wait();
     if (status_fail !== 1'b1) begin
@@ -874,7 +880,10 @@
     end
     reg_write(FAILED_BLOCKS, 32'hFFFF_FFFF);
     reg_check(FAILED_BLOCKS, 32'd0, "FAILED_BLOCKS after a write");
+    reg_check(BLOCKS, 32'd1, "BLOCKS after a write to FAILED_BLOCKS");
     reg_check(STATUS, 32'd0, "STATUS after FAILED_BLOCKS was cleared");
+    reg_write(BLOCKS, 32'hFFFF_FFFF);
+    reg_check(BLOCKS, 32'd0, "BLOCKS after a write of all ones");
     reg_write(FLIP_PEAK, 32'h0);
     reg_check(FLIP_PEAK, 32'd0, "FLIP_PEAK after a write at rest");
     reg_check(ITERATIONS, 32'd4, "ITERATIONS after the counter writes");
@@ -887,6 +896,10 @@
     if (status_fail !== 1'b0) begin
       report_error("status_fail high after FAILED_BLOCKS was cleared");
     end
+    // BLOCKS, already 0, is written last, so an access carried out again with no request would
+    // clear the next count
+    reg_write(BLOCKS, 32'h0);
+    reg_wait();
 
     // the counters and FLIP_PEAK count again after being cleared
     count_from = sink_done_sequence.size();
@@ -898,6 +911,68 @@
     if (expected_counts[3][2*failing][63:0] != 0 && (data < 1 || data > 24)) begin
       report_error($sformatf("FLIP_PEAK %0d after it was cleared and a block was corrected", data));
     end
+
+    // a BLOCKS write of other data clears it alone
+    reg_write(BLOCKS, 32'h1234_5678);
+    reg_check(BLOCKS, 32'd0, "BLOCKS after a write");
+    reg_check(FAILED_BLOCKS, 32'd1, "FAILED_BLOCKS after a write to BLOCKS");
+    reg_check(CORRECTED_BITS, 32'(expected_counts[3][2*failing][63:0]), "CORRECTED_BITS after a write to BLOCKS");
+    reg_check(STATUS, 32'd2, "STATUS after a write to BLOCKS");
+    reg_wait();
+  endtask
+
+  // FAILED_BLOCKS AGAINST BLOCKS
+  // Pairs of reads, FAILED_BLOCKS first, from the first block taken in until every block of the
+  // pass has left. Both counters start the pass cleared together, so FAILED_BLOCKS never exceeds
+  // BLOCKS, and BLOCKS lies between the blocks already out and the blocks taken in.
+  task automatic watch_block_counts(input string what, input int blocks);
+    logic [31:0] failed;
+    logic [31:0] counted;
+    logic [31:0] failed_before;
+    logic [31:0] counted_before;
+    int in_base;
+    int out_base;
+    int out_at_read;
+    int in_at_read;
+    int pairs;
+    int pairs_failed;
+    in_base = source_blocks_accepted;
+    out_base = sink_blocks_done;
+    failed_before = 32'd0;
+    counted_before = 32'd0;
+    pairs = 0;
+    pairs_failed = 0;
+    while (source_blocks_accepted == in_base) begin
+      @(posedge clk_dec);
+    end
+    reg_wait();
+    while (sink_blocks_done < out_base + blocks) begin
+      out_at_read = sink_blocks_done - out_base;
+      reg_read(FAILED_BLOCKS, failed);
+      reg_read(BLOCKS, counted);
+      in_at_read = source_blocks_accepted - in_base;
+      if (failed > counted) begin
+        report_error($sformatf("%s: FAILED_BLOCKS %0d above BLOCKS %0d read after it", what, failed, counted));
+      end
+      if (counted < out_at_read || counted > in_at_read) begin
+        report_error($sformatf("%s: BLOCKS %0d with %0d blocks out and %0d taken in", what, counted, out_at_read,
+                               in_at_read));
+      end
+      if (failed < failed_before || counted < counted_before) begin
+        report_error($sformatf("%s: FAILED_BLOCKS %0d and BLOCKS %0d after %0d and %0d", what, failed, counted,
+                               failed_before, counted_before));
+      end
+      failed_before = failed;
+      counted_before = counted;
+      pairs++;
+      if (failed != 0) begin
+        pairs_failed++;
+      end
+    end
+    $display("%s: %0d read pairs of FAILED_BLOCKS and BLOCKS, %0d with failed blocks", what, pairs, pairs_failed);
+    if (pairs_failed < 4) begin
+      report_error($sformatf("%s: only %0d of %0d read pairs with failed blocks", what, pairs_failed, pairs));
+    end
   endtask
 
   // FAILING COMPONENTS
@@ -912,6 +987,7 @@
           report_error("status_fail high before any block has failed");
         end
       end
+      watch_block_counts("fail K=4", block_count);
     join
     check_counters("fail K=4");
     reg_read(FAILED_BLOCKS, data);
@@ -919,11 +995,13 @@
       report_error("case fail has no failing block at ITERATIONS 4");
     end
 
-    // clear, then the same blocks with one iteration
+    // clear at rest, then the same blocks with one iteration
     reg_write(CORRECTED_BITS, 32'h0);
     reg_write(FAILED_BLOCKS, 32'h0);
+    reg_write(BLOCKS, 32'h0);
     reg_check(CORRECTED_BITS, 32'd0, "CORRECTED_BITS after a write");
     reg_check(FAILED_BLOCKS, 32'd0, "FAILED_BLOCKS after a write");
+    reg_check(BLOCKS, 32'd0, "BLOCKS after a write of 0");
     reg_check(STATUS, 32'd0, "STATUS after the counters were cleared");
     reg_wait();
     count_from = sink_done_sequence.size();
@@ -931,7 +1009,10 @@
     if (status_fail !== 1'b0) begin
       report_error("status_fail high after FAILED_BLOCKS was cleared");
     end
-    stream_case("fail", 1, 1'b0);
+    fork
+      stream_case("fail", 1, 1'b0);
+      watch_block_counts("fail K=1", block_count);
+    join
     check_counters("fail K=1");
     reg_read(FAILED_BLOCKS, data);
     if (data == 0) begin
@@ -1005,6 +1086,14 @@
     end
     source_on = 1'b1;
 
+    // BLOCKS counts before the first reset
+    wait_blocks_out(1);
+    reg_read(BLOCKS, data);
+    if (data < 1 || data > source_blocks_accepted) begin
+      report_error($sformatf("BLOCKS %0d before rst_dec_n with 1 block out and %0d taken in", data,
+                             source_blocks_accepted));
+    end
+
     // mid-block on both line ports
     while (!(sink_blocks_done >= 1 && sink_tile >= 200 && source_tile >= 100 && source_tile <= 1000)) begin
       @(posedge clk_dec);
@@ -1036,7 +1125,7 @@
     if (ack_rise_time < release_time) begin
       report_error("read open across rst_dec_n answered before the reset ended");
     end
-    for (int address = 1; address < 5; address++) begin
+    for (int address = 1; address <= BLOCKS; address++) begin
       reg_check(address, 32'd0, "value after rst_dec_n");
     end
     base = sink_blocks_done;
@@ -1102,6 +1191,8 @@
     #(DEC_DRIVE_NS);
     rst_dec_n = 1'b1;
     count_from = sink_done_sequence.size();
+    // queued now, the read starts in the first clk_cfg cycle after the release
+    reg_check(BLOCKS, 32'd0, "BLOCKS read right after a reset in a column sweep");
     base = sink_blocks_done;
     wait_blocks_out(base + 1);
     wait_dec_cycles(64);
@@ -1123,7 +1214,7 @@
     #(DEC_DRIVE_NS);
     rst_dec_n = 1'b1;
     count_from = sink_done_sequence.size();
-    for (int address = 1; address < 5; address++) begin
+    for (int address = 1; address <= BLOCKS; address++) begin
       reg_check(address, 32'd0, "value after a reset at rest");
     end
     reg_check(ITERATIONS, 32'd4, "ITERATIONS after a reset at rest");
@@ -1148,6 +1239,7 @@
 
   // REGISTER CLOCK RESET
   task automatic test_rst_cfg();
+    logic [31:0] counted;
     cycle_limit = dec_cycle + 60000;
     for (int block = 0; block < 4 && block < block_count; block++) begin
       void'(enqueue_block(block, 4));
@@ -1192,8 +1284,30 @@
     reg_check(ITERATIONS, 32'd4, "ITERATIONS after rst_cfg_n during a write");
     cfg_reset_window("reset during a write");
     reg_wait();
-    if (cfg_abandoned != 3) begin
-      report_error($sformatf("%0d of 3 accesses abandoned by rst_cfg_n", cfg_abandoned));
+
+    // reset two cycles into a read of BLOCKS while the second block leaves, then read BLOCKS at
+    // once; the count goes on through the reset
+    while (!(sink_blocks_done >= 1 && sink_tile >= 100 && sink_tile <= 800)) begin
+      @(posedge clk_dec);
+    end
+    reg_read(BLOCKS, counted);
+    if (counted < 1) begin
+      report_error("BLOCKS 0 after a block has left");
+    end
+    reg_access(1'b0, 1'b0, BLOCKS, 32'h0, "");
+    wait (cfg_req === 1'b1);
+    repeat (2) @(posedge clk_cfg);
+    #0.87;
+    rst_cfg_n = 1'b0;
+    reg_access(1'b0, 1'b0, BLOCKS, 32'h0, "");
+    cfg_reset_window("reset during a read of BLOCKS");
+    reg_wait();
+    if (cfg_read_data < counted || cfg_read_data > source_blocks_accepted) begin
+      report_error($sformatf("BLOCKS %0d after rst_cfg_n, %0d before it with %0d blocks taken in", cfg_read_data,
+                             counted, source_blocks_accepted));
+    end
+    if (cfg_abandoned != 4) begin
+      report_error($sformatf("%0d of 4 accesses abandoned by rst_cfg_n", cfg_abandoned));
     end
 
     wait_blocks_out(4);
