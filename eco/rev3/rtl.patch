--- a/rtl/mgw_apb.sv
+++ b/rtl/mgw_apb.sv
@@ -33,7 +33,7 @@
   input  logic [15:0] snap_err
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D475702;
+  localparam logic [31:0] ID_VALUE = 32'h4D475703;
 
   // register decode
   logic [9:0] word;
--- a/rtl/mgw_mv_queue.sv
+++ b/rtl/mgw_mv_queue.sv
@@ -98,7 +98,8 @@
       tail <= 3'd0;
       count <= 5'd0;
     end else begin
-      drop <= take_second && !match && !refused_match;
+      // a taken part 0 that a newer part 0 replaces is counted as well
+      drop <= (take_second && !match && !refused_match) || (take_first && open_valid);
       // a part 1 of another source leaves the waiting part 0 in place
       if (take_first) begin
         open_valid <= !full;
--- a/rtl/mgw_xform.sv
+++ b/rtl/mgw_xform.sv
@@ -244,7 +244,7 @@
       // select at a negative offset, which reads as zero above byte 0
       for (int lane = 0; lane < 32; lane++) begin
         if (scale_count == 5'(lane)) begin
-          scale_data[8*lane +: 8] <= pair_err ? 8'd0 : scale;
+          scale_data[8*lane +: 8] <= pair_err ? 8'hFF : scale;
           scale_strb[lane] <= 1'b1;
         end
       end
