--- a/tb/mgw_ref.sv
+++ b/tb/mgw_ref.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_DROP_COUNT = 12'h010;
   localparam logic [11:0] REG_ERR_COUNT = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4D475702;
+  localparam logic [31:0] ID_VALUE = 32'h4D475703;
 
   // axi ids
   localparam int RD_TAGS = 16;
@@ -44,6 +44,9 @@
 
   localparam longint STAGING_KEY = 64'h1_0000_0000_0000;
 
+  // scale byte of a transform pair with a read error on either beat, the E8M0 NaN
+  localparam logic [7:0] ERROR_SCALE = 8'hFF;
+
   function automatic logic [11:0] aperture_register(int n);
     return 12'h040 + 12'(4 * n);
   endfunction
@@ -438,6 +441,47 @@
     string text;
   endclass
 
+  // pairing of descriptor parts in the mover queue: each call returns the drops that the part adds
+  class part_pairing;
+    bit taken_waits;
+    bit refused_waits;
+    logic [7:0] waiting_source;
+    logic [3:0] waiting_id;
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      taken_waits = 1'b0;
+      refused_waits = 1'b0;
+      waiting_source = 8'h00;
+      waiting_id = 4'h0;
+    endfunction
+
+    // a taken part 0 that still waits is replaced and counted, a refused one is not
+    function int part0(logic [7:0] source, logic [3:0] id, bit queue_full);
+      int drops;
+      drops = taken_waits ? 1 : 0;
+      taken_waits = !queue_full;
+      refused_waits = queue_full;
+      waiting_source = source;
+      waiting_id = id;
+      return drops;
+    endfunction
+
+    // a part 1 of the waiting part's source ends the wait, and is counted unless its id matches
+    function int part1(logic [7:0] source, logic [3:0] id);
+      if ((taken_waits || refused_waits) && waiting_source == source) begin
+        taken_waits = 1'b0;
+        refused_waits = 1'b0;
+        if (waiting_id == id)
+          return 0;
+      end
+      return 1;
+    endfunction
+  endclass
+
   // the reference model: configuration, memory, staging and predictions
   class mgw_model;
     logic [7:0] node_id;
@@ -768,6 +812,8 @@
                 first_error(result, first_status);
                 first_error(result, second_status);
                 transform_pair(first_data, second_data, output_granule, scale_byte);
+                if (first_status != STATUS_OK || second_status != STATUS_OK)
+                  scale_byte = ERROR_SCALE;
                 put_destination(result, destination, output_index, output_granule,
                                 (first_mask == '1 && second_mask == '1) ? '1 : '0,
                                 first_status != STATUS_OK || second_status != STATUS_OK, '1);
--- a/tb/mgw_tb.sv
+++ b/tb/mgw_tb.sv
@@ -327,6 +327,16 @@
   bit history_printed;
   real noc_release_time;
 
+  // flits to one node kept for the directed checks: MV_DATA by granule address, RD_DATA by index
+  bit capture_on;
+  logic [7:0] capture_node;
+  logic [39:0] capture_run;
+  logic [255:0] captured [longint];
+
+  // pairing of descriptor parts as the reference model has it, and the drops that it counts
+  part_pairing pairing;
+  int modelled_drops;
+
   // read addresses refused in stretches of a few cycles
   bit stretch_reads;
   prng stretch_random;
@@ -358,6 +368,11 @@
     measure_reads = 1'b0;
     first_mover_data_time = 0.0;
     history_printed = 1'b0;
+    capture_on = 1'b0;
+    capture_node = 8'h00;
+    capture_run = '0;
+    pairing = new();
+    modelled_drops = 0;
     for (int i = 0; i < 16; i++) begin
       descriptor_id_busy[i] = 1'b0;
       last_flit_time[i] = 0.0;
@@ -458,6 +473,13 @@
       read_flit_times.push_back($realtime);
     if (first_mover_data_time == 0.0 && flit[287:284] == TYPE_MV_DATA)
       first_mover_data_time = $realtime;
+    if (capture_on && flit[283:276] == capture_node)
+      case (flit[287:284])
+        TYPE_MV_RUN: capture_run = flit[39:0];
+        TYPE_MV_DATA: captured[longint'(capture_run[39:5]) + longint'(flit[263:256])] = flit[255:0];
+        TYPE_RD_DATA: captured[longint'(flit[263:256])] = flit[255:0];
+        default: ;
+      endcase
     done = u_scoreboard.take(flit);
     case (done.kind)
       DONE_READ: begin
@@ -1821,6 +1843,173 @@
     finish_test();
   endtask
 
+  // lone parts of descriptors, told to the pairing model as well
+  function automatic void push_part(logic [7:0] source, descriptor_t d, logic [3:0] id, bit second,
+                                    bit queue_full = 1'b0);
+    u_router.push(source, make_flit(TYPE_MV_CMD, gateway, source, {second, 7'h0, id},
+                                    second ? descriptor_part1(d) : descriptor_part0(d)));
+    if (second)
+      modelled_drops += pairing.part1(source, id);
+    else
+      modelled_drops += pairing.part0(source, id, queue_full);
+  endfunction
+
+  // a whole descriptor that must complete
+  task automatic send_pair(logic [7:0] source, descriptor_t d);
+    int id;
+    id = send_descriptor(source, d);
+    while (id < 0) begin
+      cycles(20);
+      id = send_descriptor(source, d);
+    end
+    modelled_drops += pairing.part0(source, 4'(id), 1'b0);
+    modelled_drops += pairing.part1(source, 4'(id));
+  endtask
+
+  // a part 0 that the full queue must refuse with MV_DONE QUEUE_FULL
+  task automatic push_refused(logic [7:0] source, descriptor_t d, logic [3:0] id);
+    descriptor_result result;
+    longint start_cycle;
+    result = new();
+    result.id = id;
+    result.completion_node = d.completion_node;
+    result.destination_node = d.destination_node;
+    result.to_node = d.to_node;
+    result.status = STATUS_QUEUE_FULL;
+    result.alternate = STATUS_QUEUE_FULL;
+    u_scoreboard.expect_descriptor(result);
+    push_part(source, d, id, 1'b0, 1'b1);
+    start_cycle = noc_cycle;
+    while (u_scoreboard.descriptor_busy(d.completion_node, id) && noc_cycle - start_cycle < 5000)
+      cycles(1);
+    if (u_scoreboard.descriptor_busy(d.completion_node, id))
+      fail($sformatf("no QUEUE_FULL refusal of the part 0 from %02h", source));
+  endtask
+
+  task automatic flits_sent(logic [7:0] source);
+    while (u_router.queued_from(source) != 0)
+      cycles(1);
+  endtask
+
+  // DROP_COUNT and the pairing model against a count typed in from the specification; with descriptors
+  // held in the queue only the inbound flits are waited for
+  task automatic expect_drops(int expected, string what, bit held = 1'b0);
+    logic [31:0] value;
+    if (held) begin
+      while (u_router.queued() != 0 || u_router.in_flight() != 0)
+        cycles(1);
+      cycles(100);
+    end else begin
+      wait_quiet(20000, what);
+    end
+    if (modelled_drops != expected)
+      fail($sformatf("reference model drops after %s: %0d, expected %0d", what, modelled_drops, expected));
+    u_apb.read(REG_DROP_COUNT, value);
+    if (value[15:0] != 16'(expected))
+      fail($sformatf("DROP_COUNT after %s: %0d, expected %0d", what, value[15:0], expected));
+    expected_drops = expected;
+  endtask
+
+  task automatic start_drop_case();
+    wait_quiet(20000, "the traffic before a drop case");
+    clear_counters();
+    pairing.clear();
+    modelled_drops = 0;
+  endtask
+
+  // part 0s that are discarded complete nowhere, so they name a node that expects nothing
+  function automatic descriptor_t lost_descriptor(longint granule);
+    return plain_descriptor(axi_address(granule), axi_address(granule + 1000), 4, 8'h2D);
+  endfunction
+
+  // revision 3 counts a taken part 0 that a newer part 0 replaces, once, and never a refused one
+  task automatic replaced_part0_cases();
+    descriptor_t d;
+    longint base;
+    base = DIRECT_BASE + 180000;
+
+    // replaced by a newer part 0 of the same source
+    start_drop_case();
+    push_part(8'h12, lost_descriptor(base), 4'h3, 1'b0);
+    send_pair(8'h12, plain_descriptor(axi_address(base + 10), axi_address(base + 2010), 4, CONTROL));
+    expect_drops(1, "a taken part 0 replaced by a part 0 of the same source");
+
+    // replaced by a part 0 of another source, whose part 1 then matches nothing
+    start_drop_case();
+    d = lost_descriptor(base + 20);
+    push_part(8'h13, d, 4'h5, 1'b0);
+    flits_sent(8'h13);
+    send_pair(8'h14, plain_descriptor(axi_address(base + 30), axi_address(base + 2030), 4, CONTROL));
+    expect_drops(1, "a taken part 0 replaced by a part 0 of another source");
+    push_part(8'h13, d, 4'h5, 1'b1);
+    expect_drops(2, "the part 1 of a part 0 that another source replaced");
+
+    // a part 1 with the id of the replaced part 0: one count, and the part 0 that it clears is not counted
+    start_drop_case();
+    push_part(8'h19, lost_descriptor(base + 40), 4'h6, 1'b0);
+    push_part(8'h19, lost_descriptor(base + 50), 4'h7, 1'b0);
+    expect_drops(1, "a part 0 replaced before its part 1");
+    push_part(8'h19, lost_descriptor(base + 40), 4'h6, 1'b1);
+    expect_drops(2, "a part 1 with a wrong id");
+    push_part(8'h19, lost_descriptor(base + 50), 4'h7, 1'b1);
+    expect_drops(3, "the part 1 of the part 0 that a wrong id cleared");
+    send_pair(8'h19, plain_descriptor(axi_address(base + 60), axi_address(base + 2060), 4, CONTROL));
+    expect_drops(3, "a descriptor after a part 0 cleared by a wrong id");
+
+    // refused part 0s replaced by a refused and by a taken part 0, which a third replaces
+    start_drop_case();
+    u_axi.hold_ar = 1'b1;
+    for (int i = 0; i < 9; i++)
+      send_pair(CONTROL, plain_descriptor(axi_address(base + 100 + 8 * i), axi_address(base + 2100 + 8 * i), 4,
+                                          CONTROL));
+    cycles(200);
+    push_refused(8'h15, lost_descriptor(base + 200), 4'h8);
+    push_refused(8'h16, lost_descriptor(base + 210), 4'h9);
+    expect_drops(0, "a refused part 0 replaced by a refused one", 1'b1);
+    u_axi.hold_ar = 1'b0;
+    wait_quiet(20000, "the descriptors that filled the queue");
+    push_part(8'h17, lost_descriptor(base + 220), 4'hA, 1'b0);
+    expect_drops(0, "a refused part 0 replaced by a taken one");
+    flits_sent(8'h17);
+    send_pair(8'h18, plain_descriptor(axi_address(base + 230), axi_address(base + 2230), 4, CONTROL));
+    expect_drops(1, "the taken part 0 that replaced a refused one, replaced in turn");
+  endtask
+
+  // the drop counter saturates at 0xFFFF, replaced part 0s included, and a write clears it
+  task automatic drop_count_saturation();
+    string ordinal [3];
+    longint base;
+    ordinal = '{"first", "second", "third"};
+    base = DIRECT_BASE + 190000;
+    start_drop_case();
+    for (int k = 0; k < 65533; k++)
+      u_router.push(8'(1 + k % 15), make_flit(TYPE_RD_REQ, gateway ^ 8'h80, 8'(1 + k % 15), 12'h0,
+                                              read_request_payload(axi_address(0), 8'(1 + k % 15))));
+    modelled_drops = 65533;
+    wait_quiet(100000, "the flits to another node");
+    expect_drops(65533, "65533 flits to another node");
+    for (int k = 0; k < 3; k++) begin
+      push_part(8'h1A, lost_descriptor(base + 10 * k), 4'(k), 1'b0);
+      send_pair(8'h1A, plain_descriptor(axi_address(base + 100 + 10 * k), axi_address(base + 2100 + 10 * k), 4,
+                                        CONTROL));
+      if (modelled_drops > 65535)
+        modelled_drops = 65535;
+      expect_drops((k == 0) ? 65534 : 65535, $sformatf("a %s replaced part 0 at 65533", ordinal[k]));
+    end
+    u_router.push(8'h1B, make_flit(TYPE_RD_REQ, gateway ^ 8'h80, 8'h1B, 12'h0, read_request_payload(axi_address(0), 8'h1B)));
+    modelled_drops = 65535;
+    expect_drops(65535, "a flit to another node at 65535");
+
+    // a write of any value clears it
+    u_apb.write(REG_DROP_COUNT, 32'h0000_5A5A);
+    pairing.clear();
+    modelled_drops = 0;
+    expect_drops(0, "the clear at saturation");
+    push_part(8'h1A, lost_descriptor(base + 40), 4'h4, 1'b0);
+    send_pair(8'h1A, plain_descriptor(axi_address(base + 140), axi_address(base + 2140), 4, CONTROL));
+    expect_drops(1, "a replaced part 0 after the clear");
+  endtask
+
   task automatic test_errors();
     descriptor_t d;
     logic [255:0] data [4];
@@ -1970,6 +2159,7 @@
     u_apb.read(REG_STATUS, value);
     if (value[12] != 1'b0 || value[20:16] != 5'd0)
       fail($sformatf("STATUS %h with the queue drained", value));
+    replaced_part0_cases();
     finish_test();
   endtask
 
@@ -2270,14 +2460,14 @@
     logic [31:0] value;
     logic error;
     logic [11:0] missing [10];
-    time_limit = 100000.0;
+    time_limit = 200000.0;
     start();
     u_apb.protection = 3'b101;
 
     // identity
     u_apb.read(REG_ID, value);
-    if (value !== 32'h4D47_5702)
-      fail($sformatf("ID reads %h, expected 4d475702 (revision 2)", value));
+    if (value !== 32'h4D47_5703)
+      fail($sformatf("ID reads %h, expected 4d475703 (revision 3)", value));
     u_apb.expect_read(REG_ID, ID_VALUE);
     u_apb.access(REG_ID, 1'b1, 32'h1234_5678, 4'hF, value, error);
     u_apb.expect_read(REG_ID, ID_VALUE);
@@ -2333,6 +2523,7 @@
     u_apb.expect_read(REG_ERR_COUNT, 32'h0, 32'hFFFF);
     expected_drops = 0;
     error_base = u_scoreboard.error_flits;
+    drop_count_saturation();
 
     // offsets that do not exist
     missing = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h040, 12'h060, 12'h064, 12'h100, 12'h800, 12'hFFC};
@@ -2581,6 +2772,132 @@
     end
   endtask
 
+  // A walk of six pairs whose reads fail on the second beat, on both and on the first, between pairs that
+  // read 1.0, 2.0 and 4.0 (scale bytes 77, 78 and 79, every code 0x78). The good beat of a failed pair holds
+  // exponent 200, whose scale byte would be c0.
+  localparam int ERROR_PAIRS = 6;
+  localparam logic [5:0] FAILED_PAIRS = 6'b001110;
+  localparam logic [7:0] ERROR_PAIR_SCALE [ERROR_PAIRS] = '{8'h77, ERROR_SCALE, ERROR_SCALE, ERROR_SCALE, 8'h78,
+                                                             8'h79};
+  string error_pair_what [ERROR_PAIRS];
+
+  function automatic descriptor_t error_pair_walk(logic [39:0] destination, logic [39:0] scale);
+    descriptor_t d;
+    longint first;
+    first = SLVERR_GRANULE - 2001;
+    error_pair_what = '{"computed", "error on the second beat", "error on both beats", "error on the first beat",
+                        "computed", "computed"};
+    preload(first, {16{16'h3F80}});
+    preload(first + 1, {16{16'h3F80}});
+    preload(SLVERR_GRANULE - 1, {16{16'h6400}});
+    preload(SLVERR_GRANULE + 4096, {16{16'h6400}});
+    preload(first + 8096, {16{16'h4000}});
+    preload(first + 8097, {16{16'h4000}});
+    preload(first + 10096, {16{16'h4080}});
+    preload(first + 10097, {16{16'h4080}});
+    d = plain_descriptor(axi_address(first), destination, 2, CONTROL);
+    d.mode = 4'd5;
+    d.scale = scale;
+    d.count1 = 3;
+    d.count2 = 2;
+    d.source_stride1 = 2000;
+    d.source_stride2 = 6096;
+    return d;
+  endfunction
+
+  // a failed pair's output keeps the old granule (every strobe off), or is zeros to a node
+  task automatic check_error_pairs(string where, logic [255:0] outputs [ERROR_PAIRS],
+                                   logic [255:0] old_outputs [ERROR_PAIRS], logic [255:0] scales,
+                                   logic [255:0] old_scales, bit to_node);
+    logic [255:0] expected;
+    for (int j = 0; j < ERROR_PAIRS; j++) begin
+      if (FAILED_PAIRS[j])
+        expected = to_node ? '0 : old_outputs[j];
+      else
+        expected = {32{8'h78}};
+      if (outputs[j] !== expected)
+        fail($sformatf("error pairs %s: output granule %0d (%s) is %h, expected %h", where, j, error_pair_what[j],
+                       outputs[j], expected));
+      if (scales[8*j +: 8] !== ERROR_PAIR_SCALE[j])
+        fail($sformatf("error pairs %s: scale byte %0d (%s) is %h, expected %h", where, j, error_pair_what[j],
+                       scales[8*j +: 8], ERROR_PAIR_SCALE[j]));
+    end
+    expected = to_node ? '0 : old_scales;
+    if (scales[255:8*ERROR_PAIRS] !== expected[255:8*ERROR_PAIRS])
+      fail($sformatf("error pairs %s: scale granule above byte %0d is %h, expected %h", where, ERROR_PAIRS - 1,
+                     scales[255:8*ERROR_PAIRS], expected[255:8*ERROR_PAIRS]));
+  endtask
+
+  // revision 3: the scale byte of a pair with a read error on either beat is 0xFF, among computed ones
+  task automatic error_pair_scales();
+    descriptor_t d;
+    descriptor_result predicted;
+    logic [255:0] outputs [ERROR_PAIRS];
+    logic [255:0] old_outputs [ERROR_PAIRS];
+    logic [255:0] scales;
+    logic [255:0] old_scales;
+    longint output_base;
+    longint scale_base;
+    wait_quiet(20000, "the transforms before the error pairs");
+
+    // to memory
+    output_base = DIRECT_BASE + 170000;
+    scale_base = DIRECT_BASE + 171000;
+    for (int j = 0; j < ERROR_PAIRS; j++)
+      old_outputs[j] = u_axi.peek(output_base + j);
+    old_scales = u_axi.peek(scale_base);
+    send_until(CONTROL, error_pair_walk(axi_address(output_base), axi_address(scale_base)));
+    wait_quiet(20000, "the error pairs to memory");
+    for (int j = 0; j < ERROR_PAIRS; j++)
+      outputs[j] = u_axi.peek(output_base + j);
+    check_error_pairs("to memory", outputs, old_outputs, u_axi.peek(scale_base), old_scales, 1'b0);
+
+    // to staging over known data, read back through the mesh
+    for (int i = 0; i < 4; i++)
+      void'(send_write(8'h05, 8'h05, staging_address(160 + 4 * i), 4, 0, 31));
+    wait_quiet(20000, "the staging fill under the error pairs");
+    for (int j = 0; j < ERROR_PAIRS; j++)
+      old_outputs[j] = model.staging[160 + j];
+    old_scales = model.staging[170];
+    send_until(CONTROL, error_pair_walk(staging_address(160), staging_address(170)));
+    wait_quiet(20000, "the error pairs to staging");
+    captured.delete();
+    capture_node = 8'h3D;
+    capture_on = 1'b1;
+    void'(send_read(8'h3D, 8'h3D, staging_address(160), 11));
+    wait_quiet(20000, "the read-back of the error pairs");
+    capture_on = 1'b0;
+    for (int j = 0; j < ERROR_PAIRS; j++)
+      outputs[j] = captured.exists(j) ? captured[j] : 'x;
+    scales = captured.exists(10) ? captured[10] : 'x;
+    check_error_pairs("to staging", outputs, old_outputs, scales, old_scales, 1'b0);
+
+    // to a node, with the reference model's scale run held to the same bytes
+    d = error_pair_walk(40'h09_0000_0000, 40'h0A_0000_0000);
+    d.to_node = 1'b1;
+    d.destination_node = 8'h0C;
+    model.dry_run = 1'b1;
+    predicted = model.predict_descriptor(d, 4'h0);
+    model.dry_run = 1'b0;
+    if (predicted.runs.size() == 0 || !predicted.runs[$].scale)
+      fail("reference model: no scale run after the error pairs");
+    else
+      for (int j = 0; j < ERROR_PAIRS; j++)
+        if (predicted.runs[$].data[0][8*j +: 8] !== ERROR_PAIR_SCALE[j])
+          fail($sformatf("reference model: scale byte %0d (%s) is %h, expected %h", j, error_pair_what[j],
+                         predicted.runs[$].data[0][8*j +: 8], ERROR_PAIR_SCALE[j]));
+    captured.delete();
+    capture_node = 8'h0C;
+    capture_on = 1'b1;
+    send_until(CONTROL, d);
+    wait_quiet(20000, "the error pairs to a node");
+    capture_on = 1'b0;
+    for (int j = 0; j < ERROR_PAIRS; j++)
+      outputs[j] = captured.exists((40'h09_0000_0000 >> 5) + j) ? captured[(40'h09_0000_0000 >> 5) + j] : 'x;
+    scales = captured.exists(40'h0A_0000_0000 >> 5) ? captured[40'h0A_0000_0000 >> 5] : 'x;
+    check_error_pairs("to a node", outputs, old_outputs, scales, old_scales, 1'b1);
+  endtask
+
   task automatic test_transform();
     descriptor_t d;
     logic [255:0] first;
@@ -2701,6 +3018,7 @@
     d.mode = 4'd5;
     d.scale = axi_address(DIRECT_BASE + 133000);
     send_until(CONTROL, d);
+    error_pair_scales();
     finish_test();
   endtask
 
