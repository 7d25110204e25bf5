--- a/tb/mgw_ref.sv
+++ b/tb/mgw_ref.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_DROP_COUNT = 12'h010;
   localparam logic [11:0] REG_ERR_COUNT = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4D475703;
+  localparam logic [31:0] ID_VALUE = 32'h4D475704;
 
   // axi ids
   localparam int RD_TAGS = 16;
--- a/tb/mgw_tb.sv
+++ b/tb/mgw_tb.sv
@@ -2466,8 +2466,8 @@
 
     // identity
     u_apb.read(REG_ID, value);
-    if (value !== 32'h4D47_5703)
-      fail($sformatf("ID reads %h, expected 4d475703 (revision 3)", value));
+    if (value !== 32'h4D47_5704)
+      fail($sformatf("ID reads %h, expected 4d475704 (revision 4)", value));
     u_apb.expect_read(REG_ID, ID_VALUE);
     u_apb.access(REG_ID, 1'b1, 32'h1234_5678, 4'hF, value, error);
     u_apb.expect_read(REG_ID, ID_VALUE);
