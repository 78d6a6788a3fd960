--- a/tests/formal/reg_port_probe.sv
+++ b/tests/formal/reg_port_probe.sv
@@ -40,12 +40,13 @@
   output logic [31:0] failed_blocks,
   output logic        corrected_clear,
   output logic        failed_clear,
-  output logic [31:0] blocks
+  output logic [31:0] blocks,
+  output logic        last_fail,
+  output logic        busy_level
 );
 
   logic       status_busy;
   logic       status_fail;
-  logic       busy_level;
   logic       flip_peak_clear;
   logic [2:0] iterations;
 
@@ -123,5 +124,6 @@
   assign corrected_clear = u_file.corrected_clear;
   assign failed_clear = u_file.failed_clear;
   assign blocks = u_file.blocks;
+  assign last_fail = u_file.last_fail;
 
 endmodule
--- a/tests/formal/reg_port_props.sv
+++ b/tests/formal/reg_port_props.sv
@@ -60,6 +60,8 @@
   logic        corrected_clear;
   logic        failed_clear;
   logic [31:0] blocks;
+  logic        last_fail;
+  logic        busy_level;
 
   reg_port_probe u_probe (
     .clk_dec         (clk_dec),
@@ -102,7 +104,9 @@
     .failed_blocks   (failed_blocks),
     .corrected_clear (corrected_clear),
     .failed_clear    (failed_clear),
-    .blocks          (blocks)
+    .blocks          (blocks),
+    .last_fail       (last_fail),
+    .busy_level      (busy_level)
   );
 
   // STEP HISTORY
@@ -354,6 +358,15 @@
   logic [31:0] blocks_before;
   logic        blocks_cleared;
   logic        block_done_before;
+  logic        block_failed_before;
+  logic        last_fail_before;
+  logic        last_fail_reset;
+  logic        level_written;       // a write of STATUS, FAILED_BLOCKS or BLOCKS was carried out
+  logic        status_access;       // a read of STATUS is carried out in this cycle
+  logic        status_read;
+  logic [2:0]  status_before;
+
+  assign status_access = command_valid & ~rst_dec & ~command_fields[36] & (command_fields[35:32] == 4'd1);
 
   always_ff @(posedge clk_dec) begin
     counters_known <= 1'b1;
@@ -369,6 +382,13 @@
     // Taken from the command rather than the file's own decode, so the address of BLOCKS is checked too
     blocks_cleared <= rst_dec | (command_valid & command_fields[36] & (command_fields[35:32] == 4'd5));
     block_done_before <= block_done;
+    block_failed_before <= block_failed;
+    last_fail_before <= last_fail;
+    last_fail_reset <= rst_dec;
+    level_written <= command_valid & ~rst_dec & command_fields[36]
+                   & (command_fields[35:32] == 4'd1 | command_fields[35:32] == 4'd3 | command_fields[35:32] == 4'd5);
+    status_read <= status_access;
+    status_before <= {last_fail, fail_level, busy_level};
 
     if (counters_known) begin
       if (corrected_cleared) begin
@@ -406,6 +426,20 @@
       end else begin
         assert (blocks == blocks_before);
       end
+
+      // last_fail takes the fail flag of every block end, whatever was written in that cycle
+      if (last_fail_reset) begin
+        assert (~last_fail);
+      end else if (block_done_before) begin
+        assert (last_fail == block_failed_before);
+      end else begin
+        assert (last_fail == last_fail_before);
+      end
+
+      // A STATUS read returns the levels of the cycle in which it is carried out
+      if (status_read) begin
+        assert (ans_rdata == {29'd0, status_before});
+      end
     end
 
     if (counters_reset) begin
@@ -420,6 +454,17 @@
       cover (block_done_before & ~block_failed & ~blocks_cleared);
       cover (block_done_before & blocks_cleared & ~rst_dec);
     end
+
+    // last_fail cases once both resets have acted
+    if (started) begin
+      cover (block_done_before & block_failed_before & ~last_fail_before & ~last_fail_reset);
+      cover (block_done_before & ~block_failed_before & last_fail_before & ~last_fail_reset);
+      cover (block_done_before & level_written & (last_fail != last_fail_before) & ~last_fail_reset);
+      cover (~block_done_before & level_written & last_fail_before & ~last_fail_reset);
+      cover (last_fail_reset & last_fail_before);
+      cover (status_access & block_done & (block_failed != last_fail));
+      cover (status_access & block_done_before & (last_fail != last_fail_before));
+    end
   end
 
 `endif
--- a/tests/unit/reg_port_tb.sv
+++ b/tests/unit/reg_port_tb.sv
@@ -163,6 +163,8 @@
   logic [31:0] model_corrected = 32'd0;
   logic [31:0] model_failed = 32'd0;
   logic [31:0] model_blocks = 32'd0;
+  logic        model_last_fail = 1'b0;
+  logic        last_fail_turned = 1'b0;   // at the last clk_dec edge
   logic        model_busy = 1'b0;
   logic        check_answer = 1'b0;
   logic [31:0] expected_answer;
@@ -173,12 +175,16 @@
   int          exec_count = 0;
   int          clear_collisions = 0;
   int          blocks_collisions = 0;
+  int          end_reads_set = 0;        // STATUS read in the cycle of a block end that sets last_fail
+  int          end_reads_cleared = 0;
+  int          after_end_reads = 0;      // STATUS read in the cycle after a block end that turned it over
+  int          end_writes = 0;           // STATUS, FAILED_BLOCKS or BLOCKS written at such a block end
   int          dec_reset_count = 0;
 
   function automatic logic [31:0] model_read(input logic [3:0] addr);
     case (addr)
       4'd0:    return {29'd0, model_iterations};
-      4'd1:    return {30'd0, model_failed != 0, model_busy};
+      4'd1:    return {29'd0, model_last_fail, model_failed != 0, model_busy};
       4'd2:    return model_corrected;
       4'd3:    return model_failed;
       4'd4:    return {27'd0, flip_peak};
@@ -231,6 +237,8 @@
       model_corrected <= 32'd0;
       model_failed <= 32'd0;
       model_blocks <= 32'd0;
+      model_last_fail <= 1'b0;
+      last_fail_turned <= 1'b0;
       model_busy <= 1'b0;
     end else begin
       model_busy <= busy;
@@ -277,6 +285,24 @@
       end else if (block_done) begin
         model_blocks <= saturating_add(model_blocks, 32'd1);
       end
+
+      // last_fail follows every block end and no write
+      if (block_done) begin
+        model_last_fail <= block_failed;
+      end
+      last_fail_turned <= block_done && block_failed != model_last_fail;
+      if (exec && block_done && block_failed != model_last_fail) begin
+        if (!exec_write && exec_addr == 4'd1) begin
+          end_reads_set += block_failed;
+          end_reads_cleared += !block_failed;
+        end
+        if (exec_write && (exec_addr == 4'd1 || exec_addr == 4'd3 || exec_addr == 4'd5)) begin
+          end_writes++;
+        end
+      end
+      if (exec && !exec_write && exec_addr == 4'd1 && last_fail_turned) begin
+        after_end_reads++;
+      end
     end
   end
 
@@ -284,12 +310,18 @@
   int traffic_percent = 0;   // chance of a flips pulse in a cycle
   logic flips_every_cycle = 1'b0;
   logic blocks_every_cycle = 1'b0;
+  logic block_end_at_access = 1'b0;
 
   always @(posedge clk_dec) begin
     flips_valid <= flips_every_cycle || ($urandom_range(99) < traffic_percent);
     flips <= 5'($urandom_range(31));
     block_done <= blocks_every_cycle || ($urandom_range(99) < traffic_percent / 4);
     block_failed <= $urandom_range(1);
+    // a block end that turns last_fail over, in the cycle in which the access is carried out
+    if (block_end_at_access && u_file.capture) begin
+      block_done <= 1'b1;
+      block_failed <= ~model_last_fail;
+    end
     if (flip_peak_clear) begin
       flip_peak <= 5'd0;
     end else if (traffic_percent > 0 && flip_peak != 5'd24 && $urandom_range(15) == 0) begin
@@ -643,7 +675,7 @@
     if (status_fail !== (model_failed != 0)) begin
       fail("status_fail does not follow FAILED_BLOCKS");
     end
-    read_expect(4'd1, {30'd0, model_failed != 0, model_busy}, "STATUS");
+    read_expect(4'd1, {29'd0, model_last_fail, model_failed != 0, model_busy}, "STATUS");
     write_register(4'd3, 32'd0);
     read_expect(4'd3, 32'd0, "FAILED_BLOCKS after clear");
     read_expect(4'd5, model_blocks, "BLOCKS after FAILED_BLOCKS was cleared");
@@ -672,7 +704,7 @@
     if (status_busy !== 1'b1) begin
       fail("status_busy does not follow busy");
     end
-    read_expect(4'd1, {30'd0, model_failed != 0, 1'b1}, "STATUS busy");
+    read_expect(4'd1, {29'd0, model_last_fail, model_failed != 0, 1'b1}, "STATUS busy");
     busy = 1'b0;
     repeat (4) @(posedge clk_cfg);
     if (status_busy !== 1'b0) begin
@@ -680,6 +712,46 @@
     end
   endtask
 
+  task automatic test_last_fail();
+    logic [31:0] rdata;
+    logic done;
+
+    // Reads and writes in the cycle of a block end; each end turns last_fail over
+    block_end_at_access = 1'b1;
+    for (int round = 0; round < 8; round++) begin
+      access(1'b0, 4'd1, 32'd0, rdata, done);
+    end
+    for (int round = 0; round < 9; round++) begin
+      access(1'b1, round % 3 == 0 ? 4'd1 : (round % 3 == 1 ? 4'd3 : 4'd5), $urandom, rdata, done);
+      access(1'b0, 4'd1, 32'd0, rdata, done);
+    end
+    block_end_at_access = 1'b0;
+
+    // A block end in every cycle, failed or not at random
+    blocks_every_cycle = 1'b1;
+    for (int round = 0; round < 16; round++) begin
+      access(1'b0, 4'd1, 32'd0, rdata, done);
+      if (round % 4 == 3) begin
+        write_register(4'($urandom_range(3, 5)), $urandom);
+      end
+    end
+    blocks_every_cycle = 1'b0;
+    quiet_decoder();
+
+    // A clk_dec reset with last_fail set
+    if (!model_last_fail) begin
+      block_end_at_access = 1'b1;
+      access(1'b0, 4'd1, 32'd0, rdata, done);
+      block_end_at_access = 1'b0;
+    end
+    read_expect(4'd1, {29'd0, 1'b1, model_failed != 0, model_busy}, "STATUS before a clk_dec reset");
+    rst_dec_n = 1'b0;
+    #3000;
+    rst_dec_n = 1'b1;
+    @(posedge clk_cfg);
+    read_expect(4'd1, 32'd0, "STATUS after a clk_dec reset with last_fail set");
+  endtask
+
   // clk_dec reset at many points of a handshake, with back-to-back accesses around it
   task automatic test_dec_reset_sweep(input int rounds);
     logic [31:0] rdata;
@@ -814,6 +886,8 @@
     test_counters();
     phase = "test_status";
     test_status();
+    phase = "test_last_fail";
+    test_last_fail();
     phase = "test_dec_reset_sweep";
     test_dec_reset_sweep(40);
     phase = "test_cfg_reset_sweep";
@@ -822,13 +896,16 @@
     test_first_cycle_after_reset();
 
     if (clear_collisions == 0 || blocks_collisions == 0 || withdrawn == 0 || answers_before_reset == 0
-        || late_execs == 0) begin
+        || late_execs == 0 || end_reads_set == 0 || end_reads_cleared == 0 || after_end_reads == 0
+        || end_writes == 0) begin
       fail("a reset or collision case was not reached");
     end
     $display("accesses %0d, abandoned %0d, acknowledges %0d, clear collisions %0d (BLOCKS %0d), clk_dec resets %0d",
              accesses, abandoned, ack_rises, clear_collisions, blocks_collisions, dec_reset_count);
     $display("withdrawn %0d, answers accepted before a clk_dec reset %0d, abandoned requests carried out %0d",
              withdrawn, answers_before_reset, late_execs);
+    $display("STATUS reads at a block end setting last_fail %0d, clearing it %0d, in the cycle after %0d, writes %0d",
+             end_reads_set, end_reads_cleared, after_end_reads, end_writes);
     if (errors == 0) begin
       $display("REG_PORT PASS");
     end else begin
