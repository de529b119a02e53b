diff -ruN a/rtl/dwe_top_decoder.sv b/rtl/dwe_top_decoder.sv
--- a/rtl/dwe_top_decoder.sv
+++ b/rtl/dwe_top_decoder.sv
@@ -105,6 +105,7 @@
   logic [1:0]    rows_buffered;
   logic [1:0]    row_slot;
   logic [6:0]    register_faults;
+  logic [6:0]    rule_faults;
 
   logic [7:0]    word_type;
   logic [8:0]    rows_expected;
@@ -195,10 +196,10 @@
                 error_valid  = 1'b1;
                 error_code   = ERROR_ROWS;
                 error_detail = {7'd0, rows_received};
-              end else if (register_faults != 7'd0) begin
+              end else if (rule_faults != 7'd0) begin
                 error_valid  = 1'b1;
                 error_code   = ERROR_RULE;
-                error_detail = {9'd0, register_faults};
+                error_detail = {9'd0, rule_faults};
               end else begin
                 start_accepted = 1'b1;
               end
@@ -423,6 +424,22 @@
   end
 
   // --------------------------------------------------------------------------
+  // Rules that join two registers
+  // --------------------------------------------------------------------------
+
+  // DST_STRIDE must be at least the OUT_SIZE width (release 1.3.1). Both are
+  // read in the form stored above: the stride in 16-byte units (its low bits
+  // dropped) and the width in tiles less one, so the stride is short when its
+  // units do not exceed that count. An OUT_SIZE that breaks its own rule
+  // gives no width to compare with, and then only bit 5 reports it. The rule
+  // is judged from the registers at each frame start, so it holds in either
+  // write order and in the cycle right after a write.
+  logic stride_short;
+
+  assign stride_short = ~register_faults[5] & (dst_stride_register <= {5'd0, tile_column_register});
+  assign rule_faults  = register_faults | {2'b00, stride_short, 4'b0000};
+
+  // --------------------------------------------------------------------------
   // Working set
   // --------------------------------------------------------------------------
 
