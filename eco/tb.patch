--- a/tb/mgw_ref.sv
+++ b/tb/mgw_ref.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_DROP_COUNT = 12'h010;
   localparam logic [11:0] REG_ERR_COUNT = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4D475701;
+  localparam logic [31:0] ID_VALUE = 32'h4D475702;
 
   // axi ids
   localparam int RD_TAGS = 16;
@@ -331,6 +331,8 @@
     int power;
     int rounded;
     sign = value[15];
+    if (value[14:7] == 8'hFF && value[6:0] == 7'h00)
+      return {sign, 7'h7E};
     if (value[14:7] == 8'hFF)
       return {sign, 7'h7F};
     if (value[14:7] == 8'h00)
--- a/tb/mgw_tb.sv
+++ b/tb/mgw_tb.sv
@@ -2275,6 +2275,9 @@
     u_apb.protection = 3'b101;
 
     // identity
+    u_apb.read(REG_ID, value);
+    if (value !== 32'h4D47_5702)
+      fail($sformatf("ID reads %h, expected 4d475702 (revision 2)", value));
     u_apb.expect_read(REG_ID, ID_VALUE);
     u_apb.access(REG_ID, 1'b1, 32'h1234_5678, 4'hF, value, error);
     u_apb.expect_read(REG_ID, ID_VALUE);
@@ -2457,6 +2460,127 @@
       cycles(20);
   endtask
 
+  // directed transform groups, with codes typed in from the specification so that a fault of the
+  // reference model cannot hide one of the gateway (elements not listed are zeros of alternating sign)
+  logic [15:0] directed_value [5][32];
+  logic [7:0] directed_code [5][32];
+  string directed_what [5][32];
+  logic [7:0] directed_scale [5];
+
+  function automatic void directed(int group, int index, logic [15:0] value, logic [7:0] code, string what);
+    directed_value[group][index] = value;
+    directed_code[group][index] = code;
+    directed_what[group][index] = what;
+  endfunction
+
+  function automatic void directed_groups();
+    for (int j = 0; j < 5; j++)
+      for (int k = 0; k < 32; k++)
+        directed(j, k, k[0] ? 16'h8000 : 16'h0000, k[0] ? 8'h80 : 8'h00, "zero");
+
+    // exponent 255 never sets X, so the code of such an element does not depend on the scale, and it
+    // is placed in groups with S = 0 (no finite element), S = 122, and S = 246 beside saturating neighbours
+    directed_scale[0] = 8'h00;
+    directed(0, 0, 16'h7F80, 8'h7E, "infinity");
+    directed(0, 1, 16'hFF80, 8'hFE, "infinity");
+    directed(0, 2, 16'h7F81, 8'h7F, "NaN");
+    directed(0, 3, 16'hFF81, 8'hFF, "NaN");
+    directed(0, 4, 16'h7FC0, 8'h7F, "NaN");
+    directed(0, 5, 16'hFFC0, 8'hFF, "NaN");
+    directed(0, 6, 16'h7FFF, 8'h7F, "NaN");
+    directed(0, 7, 16'hFFFF, 8'hFF, "NaN");
+    directed(0, 8, 16'h7FAA, 8'h7F, "NaN");
+    directed(0, 9, 16'hFFD5, 8'hFF, "NaN");
+    directed(0, 16, 16'h7F80, 8'h7E, "infinity");
+    directed(0, 31, 16'hFF80, 8'hFE, "infinity");
+
+    // the largest finite bf16 always sets X of its group, so it always saturates
+    directed_scale[1] = 8'hF6;
+    directed(1, 0, 16'h7F7F, 8'h7E, "largest finite");
+    directed(1, 1, 16'hFF7F, 8'hFE, "largest finite");
+    directed(1, 2, 16'h7F80, 8'h7E, "infinity");
+    directed(1, 3, 16'hFF80, 8'hFE, "infinity");
+    directed(1, 4, 16'h7FA5, 8'h7F, "NaN");
+    directed(1, 5, 16'hFFD3, 8'hFF, "NaN");
+    directed(1, 6, 16'h7F00, 8'h78, "finite");
+    directed(1, 7, 16'hFF60, 8'hFE, "round to 448");
+    directed(1, 8, 16'h7F68, 8'h7E, "round to 448");
+    directed(1, 9, 16'hFF69, 8'hFE, "round past 448");
+    directed(1, 10, 16'h7F01, 8'h78, "finite");
+
+    // X is 130 here, and exponent 255 counted in X would give S = 247 and flush the finite elements
+    directed_scale[2] = 8'h7A;
+    directed(2, 0, 16'h4100, 8'h78, "finite");
+    directed(2, 1, 16'h7F80, 8'h7E, "infinity");
+    directed(2, 2, 16'hFF80, 8'hFE, "infinity");
+    directed(2, 3, 16'h7F82, 8'h7F, "NaN");
+    directed(2, 4, 16'hFFFE, 8'hFF, "NaN");
+    directed(2, 5, 16'h3F80, 8'h60, "finite");
+    directed(2, 6, 16'hBFC0, 8'hE4, "finite");
+    directed(2, 17, 16'h7F80, 8'h7E, "infinity");
+
+    // at the top exponent of the group (X = 140), 432 to 464 round to 448 and larger values saturate
+    directed_scale[3] = 8'h84;
+    directed(3, 0, 16'h4600, 8'h78, "finite");
+    directed(3, 1, 16'h4657, 8'h7D, "finite");
+    directed(3, 2, 16'hC658, 8'hFE, "round to 448");
+    directed(3, 3, 16'h4659, 8'h7E, "round to 448");
+    directed(3, 4, 16'hC65F, 8'hFE, "round to 448");
+    directed(3, 5, 16'h4660, 8'h7E, "round to 448");
+    directed(3, 6, 16'hC667, 8'hFE, "round to 448");
+    directed(3, 7, 16'h4668, 8'h7E, "round to 448");
+    directed(3, 8, 16'hC669, 8'hFE, "round past 448");
+    directed(3, 9, 16'h4670, 8'h7E, "round past 448");
+    directed(3, 10, 16'hC677, 8'hFE, "round past 448");
+    directed(3, 11, 16'h4678, 8'h7E, "round past 448");
+    directed(3, 12, 16'hC67F, 8'hFE, "round past 448");
+    directed(3, 13, 16'h467F, 8'h7E, "round past 448");
+    directed(3, 30, 16'hC660, 8'hFE, "round to 448");
+    directed(3, 31, 16'h4670, 8'h7E, "round past 448");
+
+    // the same values one exponent below the top (X = 141) stay finite
+    directed_scale[4] = 8'h85;
+    directed(4, 0, 16'h4680, 8'h78, "finite");
+    directed(4, 1, 16'h4657, 8'h75, "finite");
+    directed(4, 2, 16'hC658, 8'hF6, "round to 448");
+    directed(4, 3, 16'h4659, 8'h76, "round to 448");
+    directed(4, 4, 16'hC65F, 8'hF6, "round to 448");
+    directed(4, 5, 16'h4660, 8'h76, "round to 448");
+    directed(4, 6, 16'hC667, 8'hF6, "round to 448");
+    directed(4, 7, 16'h4668, 8'h76, "round to 448");
+    directed(4, 8, 16'hC669, 8'hF7, "round past 448");
+    directed(4, 9, 16'h4670, 8'h77, "round past 448");
+    directed(4, 10, 16'hC677, 8'hF7, "round past 448");
+    directed(4, 11, 16'h4678, 8'h78, "round past 448");
+    directed(4, 12, 16'hC67F, 8'hF8, "round past 448");
+    directed(4, 13, 16'h467F, 8'h78, "round past 448");
+    directed(4, 30, 16'hC660, 8'hF6, "round to 448");
+    directed(4, 31, 16'h4670, 8'h77, "round past 448");
+  endfunction
+
+  // the reference model is held to the same codes
+  task automatic check_directed(longint output_base, longint scale_granule);
+    logic [255:0] data;
+    logic [255:0] scales;
+    logic [7:0] code;
+    scales = u_axi.peek(scale_granule);
+    for (int j = 0; j < 5; j++) begin
+      if (scales[8*j +: 8] !== directed_scale[j])
+        fail($sformatf("transform scale of directed group %0d: %h, expected %h", j, scales[8*j +: 8],
+                       directed_scale[j]));
+      data = u_axi.peek(output_base + j);
+      for (int k = 0; k < 32; k++) begin
+        if (data[8*k +: 8] !== directed_code[j][k])
+          fail($sformatf("transform code of %s: group %0d element %0d (bf16 %h) gave %h, expected %h",
+                         directed_what[j][k], j, k, directed_value[j][k], data[8*k +: 8], directed_code[j][k]));
+        code = to_e4m3(directed_value[j][k], directed_scale[j]);
+        if (code !== directed_code[j][k])
+          fail($sformatf("reference model code of %s: group %0d element %0d (bf16 %h) gave %h, expected %h",
+                         directed_what[j][k], j, k, directed_value[j][k], code, directed_code[j][k]));
+      end
+    end
+  endtask
+
   task automatic test_transform();
     descriptor_t d;
     logic [255:0] first;
@@ -2465,6 +2589,26 @@
     time_limit = 200000.0;
     start();
 
+    // directed groups first, to memory
+    directed_groups();
+    for (int j = 0; j < 5; j++) begin
+      for (int k = 0; k < 16; k++) begin
+        first[16*k +: 16] = directed_value[j][k];
+        second[16*k +: 16] = directed_value[j][16 + k];
+      end
+      preload(DIRECT_BASE + 160000 + 2 * j, first);
+      preload(DIRECT_BASE + 160000 + 2 * j + 1, second);
+      if (group_scale(first, second) !== directed_scale[j])
+        fail($sformatf("reference model scale of directed group %0d: %h, expected %h", j,
+                       group_scale(first, second), directed_scale[j]));
+    end
+    d = plain_descriptor(axi_address(DIRECT_BASE + 160000), axi_address(DIRECT_BASE + 161000), 10, CONTROL);
+    d.mode = 4'd5;
+    d.scale = axi_address(DIRECT_BASE + 162000);
+    send_until(CONTROL, d);
+    wait_quiet(10000, "the directed transform");
+    check_directed(DIRECT_BASE + 161000, DIRECT_BASE + 162000);
+
     // 37 groups: every special case, then random ones
     source = DIRECT_BASE + 100000;
     for (int j = 0; j < 37; j++) begin
