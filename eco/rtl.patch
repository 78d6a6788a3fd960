--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -27,6 +27,7 @@
   localparam logic [3:0] ADDR_CORRECTED_BITS = 4'd2;
   localparam logic [3:0] ADDR_FAILED_BLOCKS = 4'd3;
   localparam logic [3:0] ADDR_FLIP_PEAK = 4'd4;
+  localparam logic [3:0] ADDR_BLOCKS = 4'd5;
 
   logic        request_sync;
   logic        ready_reg;
@@ -49,6 +50,10 @@
   logic [31:0] failed_blocks;
   logic [32:0] failed_sum;
   logic        failed_clk;
+  logic        blocks_clear;
+  logic [31:0] blocks;
+  logic [32:0] blocks_sum;
+  logic        blocks_clk;
 
   // REQUEST CROSSING
   sync_cell u_sync_request (
@@ -104,6 +109,7 @@
   assign corrected_clear = write_strobe & (command_addr == ADDR_CORRECTED_BITS);
   assign failed_clear = write_strobe & (command_addr == ADDR_FAILED_BLOCKS);
   assign flip_peak_clear = write_strobe & (command_addr == ADDR_FLIP_PEAK);
+  assign blocks_clear = write_strobe & (command_addr == ADDR_BLOCKS);
 
   always_comb begin
     case (command_addr)
@@ -112,6 +118,7 @@
       ADDR_CORRECTED_BITS: read_value = corrected_bits;
       ADDR_FAILED_BLOCKS:  read_value = failed_blocks;
       ADDR_FLIP_PEAK:      read_value = {27'd0, flip_peak};
+      ADDR_BLOCKS:         read_value = blocks;
       default:             read_value = 32'd0;
     endcase
   end
@@ -176,6 +183,25 @@
     end
   end
 
+  // BLOCKS
+  // Counts at the same block end as FAILED_BLOCKS, failed or not
+  assign blocks_sum = {1'b0, blocks} + 33'd1;
+
+  clock_gate u_cg_blocks (
+    .clk         (clk),
+    .enable      (rst | blocks_clear | block_done),
+    .test_enable (scan_en),
+    .gated_clk   (blocks_clk)
+  );
+
+  always_ff @(posedge blocks_clk) begin
+    if (rst | blocks_clear) begin
+      blocks <= '0;
+    end else begin
+      blocks <= blocks_sum[31:0] | {32{blocks_sum[32]}};
+    end
+  end
+
   // STATUS LEVELS
   // fail_level equals FAILED_BLOCKS != 0, kept as its own register to feed a synchronizer
   always_ff @(posedge clk) begin
