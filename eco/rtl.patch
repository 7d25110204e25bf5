--- a/rtl/mgw_apb.sv
+++ b/rtl/mgw_apb.sv
@@ -33,7 +33,7 @@
   input  logic [15:0] snap_err
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D475701;
+  localparam logic [31:0] ID_VALUE = 32'h4D475702;
 
   // register decode
   logic [9:0] word;
--- a/rtl/mgw_xform_e4m3.sv
+++ b/rtl/mgw_xform_e4m3.sv
@@ -49,8 +49,9 @@
       magnitude = {3'b000, tiny};
     end
 
+    // infinity saturates to the largest finite code, NaN stays 0x7F
     if (&field) begin
-      magnitude = 7'h7F;
+      magnitude = {6'h3F, |mantissa};
     end else if (field == 8'd0) begin
       magnitude = 7'h00;
     end
