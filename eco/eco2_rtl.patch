--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -54,6 +54,7 @@
   logic [31:0] blocks;
   logic [32:0] blocks_sum;
   logic        blocks_clk;
+  logic        last_fail;
 
   // REQUEST CROSSING
   sync_cell u_sync_request (
@@ -114,7 +115,7 @@
   always_comb begin
     case (command_addr)
       ADDR_ITERATIONS:     read_value = {29'd0, iterations};
-      ADDR_STATUS:         read_value = {30'd0, fail_level, busy_level};
+      ADDR_STATUS:         read_value = {29'd0, last_fail, fail_level, busy_level};
       ADDR_CORRECTED_BITS: read_value = corrected_bits;
       ADDR_FAILED_BLOCKS:  read_value = failed_blocks;
       ADDR_FLIP_PEAK:      read_value = {27'd0, flip_peak};
@@ -212,6 +213,16 @@
     end
   end
 
+  // LAST BLOCK
+  // Whether the last block counted in BLOCKS failed, taken at the same block end
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_fail <= 1'b0;
+    end else if (block_done) begin
+      last_fail <= block_failed;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       busy_level <= 1'b0;
