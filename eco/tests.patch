--- a/tests/formal/reg_port_probe.sv
+++ b/tests/formal/reg_port_probe.sv
@@ -39,7 +39,8 @@
   output logic [31:0] corrected_bits,
   output logic [31:0] failed_blocks,
   output logic        corrected_clear,
-  output logic        failed_clear
+  output logic        failed_clear,
+  output logic [31:0] blocks
 );
 
   logic       status_busy;
@@ -121,5 +122,6 @@
   assign failed_blocks = u_file.failed_blocks;
   assign corrected_clear = u_file.corrected_clear;
   assign failed_clear = u_file.failed_clear;
+  assign blocks = u_file.blocks;
 
 endmodule
--- a/tests/formal/reg_port_props.sv
+++ b/tests/formal/reg_port_props.sv
@@ -59,6 +59,7 @@
   logic [31:0] failed_blocks;
   logic        corrected_clear;
   logic        failed_clear;
+  logic [31:0] blocks;
 
   reg_port_probe u_probe (
     .clk_dec         (clk_dec),
@@ -100,7 +101,8 @@
     .corrected_bits  (corrected_bits),
     .failed_blocks   (failed_blocks),
     .corrected_clear (corrected_clear),
-    .failed_clear    (failed_clear)
+    .failed_clear    (failed_clear),
+    .blocks          (blocks)
   );
 
   // STEP HISTORY
@@ -349,6 +351,9 @@
   logic        flips_before;
   logic [4:0]  flips_count_before;
   logic        failed_increment_before;
+  logic [31:0] blocks_before;
+  logic        blocks_cleared;
+  logic        block_done_before;
 
   always_ff @(posedge clk_dec) begin
     counters_known <= 1'b1;
@@ -360,6 +365,10 @@
     flips_before <= flips_valid;
     flips_count_before <= flips;
     failed_increment_before <= block_done & block_failed;
+    blocks_before <= blocks;
+    // Taken from the command rather than the file's own decode, so the address of BLOCKS is checked too
+    blocks_cleared <= rst_dec | (command_valid & command_fields[36] & (command_fields[35:32] == 4'd5));
+    block_done_before <= block_done;
 
     if (counters_known) begin
       if (corrected_cleared) begin
@@ -385,6 +394,18 @@
       end else begin
         assert (failed_blocks == failed_before);
       end
+
+      if (blocks_cleared) begin
+        assert (blocks == 32'd0);
+      end else if (block_done_before) begin
+        if (blocks_before == 32'hffff_ffff) begin
+          assert (blocks == 32'hffff_ffff);
+        end else begin
+          assert (blocks == blocks_before + 32'd1);
+        end
+      end else begin
+        assert (blocks == blocks_before);
+      end
     end
 
     if (counters_reset) begin
@@ -396,6 +417,8 @@
       cover (flips_before & ~corrected_cleared & flips_count_before != 5'd0);
       cover (failed_increment_before & ~failed_cleared);
       cover (flips_before & corrected_cleared & ~rst_dec);
+      cover (block_done_before & ~block_failed & ~blocks_cleared);
+      cover (block_done_before & blocks_cleared & ~rst_dec);
     end
   end
 
--- a/tests/unit/reg_port_tb.sv
+++ b/tests/unit/reg_port_tb.sv
@@ -162,6 +162,7 @@
   logic [2:0]  model_iterations = 3'd4;
   logic [31:0] model_corrected = 32'd0;
   logic [31:0] model_failed = 32'd0;
+  logic [31:0] model_blocks = 32'd0;
   logic        model_busy = 1'b0;
   logic        check_answer = 1'b0;
   logic [31:0] expected_answer;
@@ -171,6 +172,7 @@
   logic [31:0] last_exec_wdata;
   int          exec_count = 0;
   int          clear_collisions = 0;
+  int          blocks_collisions = 0;
   int          dec_reset_count = 0;
 
   function automatic logic [31:0] model_read(input logic [3:0] addr);
@@ -180,6 +182,7 @@
       4'd2:    return model_corrected;
       4'd3:    return model_failed;
       4'd4:    return {27'd0, flip_peak};
+      4'd5:    return model_blocks;
       default: return 32'd0;
     endcase
   endfunction
@@ -197,6 +200,7 @@
     logic [31:0] exec_wdata;
     logic clear_corrected;
     logic clear_failed;
+    logic clear_blocks;
 
     exec = u_file.command_valid & ~rst_dec;
     exec_write = u_file.command_write;
@@ -226,11 +230,13 @@
       model_iterations <= 3'd4;
       model_corrected <= 32'd0;
       model_failed <= 32'd0;
+      model_blocks <= 32'd0;
       model_busy <= 1'b0;
     end else begin
       model_busy <= busy;
       clear_corrected = exec && exec_write && exec_addr == 4'd2;
       clear_failed = exec && exec_write && exec_addr == 4'd3;
+      clear_blocks = exec && exec_write && exec_addr == 4'd5;
 
       if (exec) begin
         exec_count++;
@@ -262,17 +268,27 @@
       end else if (block_done && block_failed) begin
         model_failed <= saturating_add(model_failed, 32'd1);
       end
+
+      if (clear_blocks) begin
+        model_blocks <= 32'd0;
+        if (block_done) begin
+          blocks_collisions++;
+        end
+      end else if (block_done) begin
+        model_blocks <= saturating_add(model_blocks, 32'd1);
+      end
     end
   end
 
   // DECODER STIMULUS (clk_dec)
   int traffic_percent = 0;   // chance of a flips pulse in a cycle
   logic flips_every_cycle = 1'b0;
+  logic blocks_every_cycle = 1'b0;
 
   always @(posedge clk_dec) begin
     flips_valid <= flips_every_cycle || ($urandom_range(99) < traffic_percent);
     flips <= 5'($urandom_range(31));
-    block_done <= ($urandom_range(99) < traffic_percent / 4);
+    block_done <= blocks_every_cycle || ($urandom_range(99) < traffic_percent / 4);
     block_failed <= $urandom_range(1);
     if (flip_peak_clear) begin
       flip_peak <= 5'd0;
@@ -553,6 +569,7 @@
     read_expect(4'd2, 32'd0, "CORRECTED_BITS after reset");
     read_expect(4'd3, 32'd0, "FAILED_BLOCKS after reset");
     read_expect(4'd4, 32'd0, "FLIP_PEAK after reset");
+    read_expect(4'd5, 32'd0, "BLOCKS after reset");
   endtask
 
   task automatic test_iterations();
@@ -573,15 +590,15 @@
   endtask
 
   task automatic test_unused_addresses();
-    logic [31:0] previous_values [5];
-    for (int addr = 0; addr < 5; addr++) begin
+    logic [31:0] previous_values [6];
+    for (int addr = 0; addr < 6; addr++) begin
       previous_values[addr] = model_read(4'(addr));
     end
-    for (int addr = 5; addr < 16; addr++) begin
+    for (int addr = 6; addr < 16; addr++) begin
       write_register(4'(addr), $urandom);
       read_expect(4'(addr), 32'd0, $sformatf("unused address %0d", addr));
     end
-    for (int addr = 0; addr < 5; addr++) begin
+    for (int addr = 0; addr < 6; addr++) begin
       read_expect(4'(addr), previous_values[addr], $sformatf("register %0d after writes to unused addresses", addr));
     end
     write_register(4'd1, 32'hffff_ffff);
@@ -595,9 +612,9 @@
     // Counters under traffic, with clears landing on increments
     traffic_percent = 60;
     for (int round = 0; round < 40; round++) begin
-      access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
+      access(1'b0, 4'($urandom_range(5)), 32'd0, rdata, done);
       if ($urandom_range(3) == 0) begin
-        write_register(4'($urandom_range(2, 4)), $urandom);
+        write_register(4'($urandom_range(2, 5)), $urandom);
       end
     end
 
@@ -608,11 +625,19 @@
     end
     flips_every_cycle = 1'b0;
 
+    blocks_every_cycle = 1'b1;
+    for (int round = 0; round < 8; round++) begin
+      write_register(4'd5, $urandom);
+      access(1'b0, 4'd5, 32'd0, rdata, done);
+    end
+    blocks_every_cycle = 1'b0;
+
     // Many failed blocks, then a clear
     traffic_percent = 100;
     repeat (200) @(posedge clk_dec);
     quiet_decoder();
     read_expect(4'd3, model_failed, "FAILED_BLOCKS");
+    read_expect(4'd5, model_blocks, "BLOCKS");
     read_expect(4'd2, model_corrected, "CORRECTED_BITS");
     repeat (4) @(posedge clk_cfg);
     if (status_fail !== (model_failed != 0)) begin
@@ -621,6 +646,9 @@
     read_expect(4'd1, {30'd0, model_failed != 0, model_busy}, "STATUS");
     write_register(4'd3, 32'd0);
     read_expect(4'd3, 32'd0, "FAILED_BLOCKS after clear");
+    read_expect(4'd5, model_blocks, "BLOCKS after FAILED_BLOCKS was cleared");
+    write_register(4'd5, 32'hffff_ffff);
+    read_expect(4'd5, 32'd0, "BLOCKS after clear");
     repeat (4) @(posedge clk_cfg);
     if (status_fail !== 1'b0) begin
       fail("status_fail high after FAILED_BLOCKS was cleared");
@@ -668,13 +696,13 @@
       offset_ps = 200 + round * 613;
       width_ps = (round % 3 == 0) ? 150 : $urandom_range(300, 20000);
       write = $urandom_range(1);
-      addr = write ? 4'd0 : 4'($urandom_range(4));
+      addr = write ? 4'd0 : 4'($urandom_range(5));
       fork
         pulse_dec_reset(offset_ps, width_ps);
         begin
           access(write, addr, 32'd1, rdata, done);
-          access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
-          access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
+          access(1'b0, 4'($urandom_range(5)), 32'd0, rdata, done);
+          access(1'b0, 4'($urandom_range(5)), 32'd0, rdata, done);
         end
       join
       quiet_decoder();
@@ -697,19 +725,19 @@
       offset_ps = 300 + round * 911;
       width_ps = (round % 3 == 0) ? 200 : $urandom_range(300, 20000);
       write = $urandom_range(1);
-      addr = write ? 4'($urandom_range(4)) : 4'($urandom_range(4));
+      addr = write ? 4'($urandom_range(5)) : 4'($urandom_range(5));
       fork
         pulse_cfg_reset(offset_ps, width_ps);
         begin
           access(write, addr, 32'($urandom_range(1, 4)), rdata, done);
           if (done) begin
-            access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
+            access(1'b0, 4'($urandom_range(5)), 32'd0, rdata, done);
           end
           // First cycle after the reset ends
           while (!rst_cfg_n) begin
             @(posedge clk_cfg);
           end
-          access(1'b0, 4'($urandom_range(4)), 32'd0, rdata, done);
+          access(1'b0, 4'($urandom_range(5)), 32'd0, rdata, done);
         end
       join
       quiet_decoder();
@@ -793,11 +821,12 @@
     phase = "test_first_cycle_after_reset";
     test_first_cycle_after_reset();
 
-    if (clear_collisions == 0 || withdrawn == 0 || answers_before_reset == 0 || late_execs == 0) begin
+    if (clear_collisions == 0 || blocks_collisions == 0 || withdrawn == 0 || answers_before_reset == 0
+        || late_execs == 0) begin
       fail("a reset or collision case was not reached");
     end
-    $display("accesses %0d, abandoned %0d, acknowledges %0d, clear collisions %0d, clk_dec resets %0d",
-             accesses, abandoned, ack_rises, clear_collisions, dec_reset_count);
+    $display("accesses %0d, abandoned %0d, acknowledges %0d, clear collisions %0d (BLOCKS %0d), clk_dec resets %0d",
+             accesses, abandoned, ack_rises, clear_collisions, blocks_collisions, dec_reset_count);
     $display("withdrawn %0d, answers accepted before a clk_dec reset %0d, abandoned requests carried out %0d",
              withdrawn, answers_before_reset, late_execs);
     if (errors == 0) begin
