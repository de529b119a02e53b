--- a/rtl/dwe_top.sv
+++ b/rtl/dwe_top.sv
@@ -138,6 +138,7 @@
   logic [6:0]  tile_column_max;
   logic [7:0]  tile_row_max;
   logic [3:0]  part_enable;
+  logic        mesh_signed;
 
   logic        frame_done;
   logic [15:0] tiles_written;
@@ -172,7 +173,8 @@
     .dst_stride         (dst_stride),
     .tile_column_max    (tile_column_max),
     .tile_row_max       (tile_row_max),
-    .part_enable        (part_enable)
+    .part_enable        (part_enable),
+    .mesh_signed        (mesh_signed)
   );
 
   dwe_top_status u_status (
@@ -234,6 +236,7 @@
     .dst_stride        (dst_stride),
     .tile_column_max   (tile_column_max),
     .tile_row_max      (tile_row_max),
+    .mesh_signed       (mesh_signed),
     .mesh_rows_ready   (mesh_rows_ready),
     .tile_row_read     (tile_row_read),
     .mesh_read_enable  (mesh_read_enable),
--- a/rtl/dwe_top_decoder.sv
+++ b/rtl/dwe_top_decoder.sv
@@ -34,7 +34,8 @@
   output logic [11:0] dst_stride,
   output logic [6:0]  tile_column_max,
   output logic [7:0]  tile_row_max,
-  output logic [3:0]  part_enable
+  output logic [3:0]  part_enable,
+  output logic        mesh_signed
 );
 
   // --------------------------------------------------------------------------
@@ -208,7 +209,7 @@
           endcase
         end
         PACKET_VALUE: begin
-          if (register_index > 8'd6) begin
+          if (register_index > 8'd7) begin
             error_valid  = 1'b1;
             error_code   = ERROR_INDEX;
             error_detail = {8'd0, register_index};
@@ -352,6 +353,7 @@
   logic [6:0]  tile_column_register;
   logic [7:0]  tile_row_register;
   logic [3:0]  part_enable_register;
+  logic        mesh_format_register;
 
   logic [15:0] value_low;
   logic [15:0] value_high;
@@ -379,6 +381,7 @@
       tile_column_register <= '0;
       tile_row_register    <= '0;
       part_enable_register <= 4'hF;
+      mesh_format_register <= 1'b0;
       register_faults      <= RESET_FAULTS;
     end else if (register_write) begin
       case (register_index[2:0])
@@ -408,10 +411,13 @@
           tile_row_register    <= value_high[11:4] - 8'd1;
           register_faults[5]   <= output_size_fault;
         end
-        default: begin
+        3'd6: begin
           part_enable_register <= input_word[3:0];
           register_faults[6]   <= input_word[3:0] == 4'd0;
         end
+        default: begin
+          mesh_format_register <= input_word[0];
+        end
       endcase
     end
   end
@@ -431,6 +437,7 @@
       tile_column_max <= '0;
       tile_row_max    <= '0;
       part_enable     <= '0;
+      mesh_signed     <= 1'b0;
     end else if (start_accepted) begin
       src_base        <= src_base_register;
       src_stride      <= src_stride_register;
@@ -441,6 +448,7 @@
       tile_column_max <= tile_column_register;
       tile_row_max    <= tile_row_register;
       part_enable     <= part_enable_register;
+      mesh_signed     <= mesh_format_register;
     end
   end
 
--- a/rtl/dwe_top_walker.sv
+++ b/rtl/dwe_top_walker.sv
@@ -16,6 +16,7 @@
   input  logic [11:0] dst_stride,
   input  logic [6:0]  tile_column_max,
   input  logic [7:0]  tile_row_max,
+  input  logic        mesh_signed,
 
   input  logic        mesh_rows_ready,
   output logic        tile_row_read,
@@ -153,17 +154,29 @@
   logic [15:0] y_limit;
   logic [15:0] clamped_x;
   logic [15:0] clamped_y;
+  logic        x_negative;
+  logic        y_negative;
 
   assign x_limit = {src_width_max, 4'd0};
   assign y_limit = {src_height_max, 4'd0};
 
+  // negative signed points
+  assign x_negative = mesh_signed & point[15];
+  assign y_negative = mesh_signed & point[31];
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       clamped_x <= '0;
       clamped_y <= '0;
     end else begin
-      clamped_x <= (point[15:0] > x_limit) ? x_limit : point[15:0];
-      clamped_y <= (point[31:16] > y_limit) ? y_limit : point[31:16];
+      if (x_negative)
+        clamped_x <= '0;
+      else
+        clamped_x <= (point[15:0] > x_limit) ? x_limit : point[15:0];
+      if (y_negative)
+        clamped_y <= '0;
+      else
+        clamped_y <= (point[31:16] > y_limit) ? y_limit : point[31:16];
     end
   end
 
