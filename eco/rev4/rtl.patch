--- a/rtl/mgw_apb.sv
+++ b/rtl/mgw_apb.sv
@@ -33,7 +33,7 @@
   input  logic [15:0] snap_err
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D475703;
+  localparam logic [31:0] ID_VALUE = 32'h4D475704;
 
   // register decode
   logic [9:0] word;
