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
@@ -480,6 +480,14 @@
       end
       return 1;
     endfunction
+
+    // any other flit of the waiting part's source discards it without a count
+    function void other_flit(logic [7:0] source);
+      if ((taken_waits || refused_waits) && waiting_source == source) begin
+        taken_waits = 1'b0;
+        refused_waits = 1'b0;
+      end
+    endfunction
   endclass
 
   // the reference model: configuration, memory, staging and predictions
--- a/tb/mgw_tb.sv
+++ b/tb/mgw_tb.sv
@@ -337,6 +337,13 @@
   part_pairing pairing;
   int modelled_drops;
 
+  // mesh read addresses, RD_DATA flits and MV_DONE flits by node, kept for the directed checks
+  bit capture_ar;
+  logic [39:0] mesh_ar [$];
+  int read_data_flits [256];
+  int done_flits [256];
+  logic [2:0] done_status [int];
+
   // read addresses refused in stretches of a few cycles
   bit stretch_reads;
   prng stretch_random;
@@ -371,6 +378,11 @@
     capture_on = 1'b0;
     capture_node = 8'h00;
     capture_run = '0;
+    capture_ar = 1'b0;
+    for (int i = 0; i < 256; i++) begin
+      read_data_flits[i] = 0;
+      done_flits[i] = 0;
+    end
     pairing = new();
     modelled_drops = 0;
     for (int i = 0; i < 16; i++) begin
@@ -406,6 +418,8 @@
   always @(posedge mem_clk) begin
     if (mem_rst_n && axi_arvalid && axi_arready)
       remember($sformatf("%0.3f AR id %0d address %h beats %0d", $realtime, axi_arid, axi_araddr, axi_arlen + 1));
+    if (mem_rst_n && axi_arvalid && axi_arready && capture_ar && axi_arid != MOVER_ARID)
+      mesh_ar.push_back(axi_araddr);
     if (mem_rst_n && axi_rvalid && axi_rready)
       remember($sformatf("%0.3f R  id %0d resp %0d last %b", $realtime, axi_rid, axi_rresp, axi_rlast));
     if (mem_rst_n && axi_awvalid && axi_awready)
@@ -473,6 +487,12 @@
       read_flit_times.push_back($realtime);
     if (first_mover_data_time == 0.0 && flit[287:284] == TYPE_MV_DATA)
       first_mover_data_time = $realtime;
+    if (flit[287:284] == TYPE_RD_DATA)
+      read_data_flits[flit[283:276]]++;
+    if (flit[287:284] == TYPE_MV_DONE) begin
+      done_flits[flit[283:276]]++;
+      done_status[u_scoreboard.descriptor_key(flit[283:276], flit[267:264])] = flit[2:0];
+    end
     if (capture_on && flit[283:276] == capture_node)
       case (flit[287:284])
         TYPE_MV_RUN: capture_run = flit[39:0];
@@ -1542,11 +1562,15 @@
   task automatic noc_reset_assert(int low_cycles, longint old_writes [$]);
     @(posedge noc_clk);
     drive_noc_rst_n <= 1'b0;
+    u_router.drop_unpaused();
+
+    // the ports fall quiet only by the fourth edge after the pin falls, so the flits of
+    // the first three edges are still checked against the open requests
+    cycles(4);
     forget_all();
     foreach (old_writes[i])
       model.mark_unknown(old_writes[i]);
-    u_router.drop_unpaused();
-    cycles(low_cycles);
+    cycles(low_cycles - 4);
     drive_noc_rst_n <= 1'b1;
     noc_release_time = $realtime;
   endtask
@@ -1632,6 +1656,104 @@
                        u_axi.peek(first + g), old_data[g]));
   endtask
 
+  // A reset is synchronized inside and must stay low for 8 cycles of its clock, so the control side knows
+  // within 8 apb_clk cycles that the noc side is in reset and answers from its own copy.
+  localparam int RESET_ACCESS_CYCLES = 8;
+
+  task automatic access_in_noc_reset(string when, string what, logic [11:0] address, bit write, logic [31:0] data,
+                                     output logic [31:0] read_data);
+    real begun;
+    int took;
+    logic error;
+    begun = $realtime;
+    u_apb.access(address, write, data, 4'hF, read_data, error);
+    took = int'($ceil((u_apb.done_time - begun) / apb_period - 0.01)) - 1;
+    if (error !== 1'b0)
+      fail($sformatf("%s %s: PSLVERR", what, when));
+    if (took > RESET_ACCESS_CYCLES)
+      fail($sformatf("%s %s: PREADY after %0d apb_clk cycles of the access phase, expected within %0d from the control side's own copy",
+                     what, when, took, RESET_ACCESS_CYCLES));
+  endtask
+
+  // ID, STATUS and DROP_COUNT read, NODE_ID and APER_3 written, all while the noc side is in reset
+  task automatic reset_accesses(string when, logic [7:0] node, logic [7:0] upper);
+    logic [31:0] value;
+    access_in_noc_reset(when, "ID read", REG_ID, 1'b0, 32'h0, value);
+    if (value !== ID_VALUE)
+      fail($sformatf("ID read %s: %h, expected %h", when, value, ID_VALUE));
+    access_in_noc_reset(when, "STATUS read", REG_STATUS, 1'b0, 32'h0, value);
+    if (value[8] !== 1'b1)
+      fail($sformatf("STATUS read %s: bit 8 (noc side in reset) is %b, expected 1", when, value[8]));
+    access_in_noc_reset(when, "DROP_COUNT read", REG_DROP_COUNT, 1'b0, 32'h0, value);
+    access_in_noc_reset(when, "NODE_ID write", REG_NODE_ID, 1'b1, {24'h0, node}, value);
+    access_in_noc_reset(when, "APER_3 write", aperture_register(3), 1'b1, {16'h0, upper, 7'h0, 1'b1}, value);
+    if (u_router.initial_credits != 0)
+      fail($sformatf("the noc side left reset before the accesses %s completed", when));
+  endtask
+
+  // the noc side takes the values written in its reset when it leaves it
+  task automatic check_reset_writes(string when, logic [7:0] node, logic [7:0] upper);
+    gateway = node;
+    model.node_id = node;
+    u_scoreboard.gateway_node = node;
+    model.aperture_enable[3] = 1'b1;
+    model.aperture_upper[3] = upper;
+    clear_counters();
+    void'(send_read(8'h05, 8'h05, aperture_address(3, 32'h0001_0000), 2));
+    wait_quiet(10000, $sformatf("a read to the NODE_ID and through the APER_3 written %s", when));
+    check_counters();
+    configure();
+  endtask
+
+  // register accesses complete while the noc side is in reset, idle and while it waits for the memory side
+  task automatic accesses_in_noc_reset();
+    longint none [$];
+    longint old_writes [$];
+    bit done;
+    wait_quiet(20000, "the traffic before the accesses in a noc reset");
+
+    // idle, a reset of 4000 cycles with the accesses 20 cycles into it
+    fork
+      noc_reset_assert(4000, none);
+      begin
+        cycles(21);
+        reset_accesses("in a noc reset of 4000 cycles", 8'h44, 8'h21);
+      end
+    join
+    noc_reset_wait_back(none);
+    check_reset_writes("in a noc reset of 4000 cycles", 8'h44, 8'h21);
+
+    // the memory holds six writes' B and six reads' R, so the noc side waits for its drain
+    u_axi.hold_b = 1'b1;
+    u_axi.hold_r = 1'b1;
+    for (int i = 0; i < 6; i++) begin
+      void'(send_read(8'(1 + i), 8'(1 + i), axi_address(DIRECT_BASE + 80000 + 16 * i), 1));
+      void'(send_write(8'(7 + i), 8'(7 + i), axi_address(DIRECT_BASE + 81000 + 4 * i), 1, 0, 31));
+      old_writes.push_back(DIRECT_BASE + 81000 + 4 * i);
+    end
+    for (int wait_cycles = 0; wait_cycles < 5000 && (u_axi.outstanding_reads() < 6 || u_axi.response_queue[0].size() < 6);
+         wait_cycles++)
+      cycles(1);
+    if (u_axi.outstanding_reads() != 6 || u_axi.response_queue[0].size() != 6)
+      fail("bench: six reads and six writes not held at the memory before the noc reset");
+    noc_reset_assert(10, old_writes);
+    cycles(50);
+    done = 1'b0;
+    fork
+      begin
+        reset_accesses("while the noc side drains", 8'h45, 8'h22);
+        done = 1'b1;
+      end
+    join_none
+    for (int k = 0; k < 200 && !done; k++)
+      @(posedge apb_clk);
+    u_axi.hold_b = 1'b0;
+    u_axi.hold_r = 1'b0;
+    wait (done);
+    noc_reset_wait_back(old_writes);
+    check_reset_writes("while the noc side drained", 8'h45, 8'h22);
+  endtask
+
   task automatic test_noc_reset();
     longint old_writes [$];
     longint start_cycle;
@@ -1695,6 +1817,7 @@
     // two cases from the protocol models, each with its own noc reset
     model_stale_beat();
     model_slot_reuse();
+    accesses_in_noc_reset();
     clear_counters();
     void'(send_write(8'h0D, 8'h0D, staging_address(200), 4, 0, 31));
     finish_test();
@@ -1733,6 +1856,152 @@
       fail($sformatf("ABORT acks of one source out of order (positions %0d and %0d)", position[0], position[1]));
   endtask
 
+  // reads taken while the memory side is down get RD_ERR ABORT for every granule, also once it is back
+  task automatic reads_in_memory_reset();
+    logic [31:0] value;
+    longint returned;
+    longint taken;
+    int data_before [6];
+    wait_quiet(20000, "the traffic before the reads in a memory reset");
+    @(posedge mem_clk);
+    drive_mem_rst_n <= 1'b0;
+    repeat (30) @(posedge mem_clk);
+    u_apb.read(REG_STATUS, value);
+    if (value[9] !== 1'b1)
+      fail($sformatf("STATUS %h with mem_rst_n low: bit 9 (memory side down) is %b, expected 1", value, value[9]));
+    returned = u_router.returned;
+    for (int i = 0; i < 6; i++) begin
+      data_before[i] = read_data_flits[8'h51 + i];
+      void'(send_read(8'h02, 8'(8'h51 + i), axi_address((64'h0C_0000_0000 + 64'h2000 * i) >> 5), 256));
+    end
+    u_scoreboard.allow_abort_reads();
+    for (int wait_cycles = 0; wait_cycles < 6000 && u_router.returned - returned < 6; wait_cycles++)
+      cycles(1);
+    taken = u_router.returned - returned;
+    cycles(100);
+    if (taken == 0)
+      fail("bench: no read taken while mem_rst_n was low");
+    @(posedge mem_clk);
+    drive_mem_rst_n <= 1'b1;
+    wait_quiet(20000, "the reads taken while mem_rst_n was low");
+    for (int i = 0; i < taken; i++)
+      if (read_data_flits[8'h51 + i] != data_before[i])
+        fail($sformatf("a read taken while mem_rst_n was low got RD_DATA: read %0d of %0d taken, %0d of its 256 granules, expected RD_ERR ABORT for all",
+                       i, taken, read_data_flits[8'h51 + i] - data_before[i]));
+  endtask
+
+  // A pulse on mem_rst_n cuts a read of 256 granules that has half of its bursts issued, all held at the
+  // memory. The outbound credits are held over the pulse, so the ABORT flits cannot all leave before the
+  // memory side is back.
+  task automatic read_cut_by_memory_reset();
+    longint accepted;
+    longint start_cycle;
+    int data_before;
+    wait_quiet(20000, "the traffic before the cut read");
+    u_axi.hold_r = 1'b1;
+    accepted = u_axi.reads_accepted;
+    for (int r = 0; r < 8; r++)
+      void'(send_failing_read(8'h21, 8'(8'h60 + r), axi_address(DIRECT_BASE + 82000 + 16 * r), 16, STATUS_ABORT));
+    start_cycle = noc_cycle;
+    while (u_axi.reads_accepted - accepted < 8 && noc_cycle - start_cycle < 4000)
+      cycles(1);
+    data_before = read_data_flits[8'h58];
+    void'(send_read(8'h22, 8'h58, axi_address(DIRECT_BASE + 83968), 256));
+    u_scoreboard.allow_abort_reads();
+    while (u_axi.reads_accepted - accepted < 16 && noc_cycle - start_cycle < 8000)
+      cycles(1);
+    cycles(50);
+    if (u_axi.reads_accepted - accepted != 16 || u_router.in_flight() != 0)
+      fail($sformatf("bench: %0d ARs and %0d flits without credit before the pulse, expected 16 and none",
+                     u_axi.reads_accepted - accepted, u_router.in_flight()));
+    u_router.hold_credits = 1'b1;
+    @(posedge mem_clk);
+    drive_mem_rst_n <= 1'b0;
+    repeat (10) @(posedge mem_clk);
+    drive_mem_rst_n <= 1'b1;
+    u_axi.hold_r = 1'b0;
+    cycles(1000);
+    u_router.hold_credits = 1'b0;
+    wait_quiet(20000, "the reads cut by a mem_rst_n pulse");
+    if (read_data_flits[8'h58] != data_before)
+      fail($sformatf("a read cut by a mem_rst_n pulse got RD_DATA for %0d of its 256 granules, none sent before the pulse, expected RD_ERR ABORT for all",
+                     read_data_flits[8'h58] - data_before));
+  endtask
+
+  // a copy to memory cut by a memory reset, then a copy whose first record is one granule alone in its block
+  task automatic copy_after_cut_copy(bit transform);
+    descriptor_t d;
+    longint writes;
+    longint start_cycle;
+    longint keys [$];
+    logic [255:0] expected [$];
+    int id;
+    int key;
+    int missing;
+    logic [39:0] first_missing;
+    string what;
+    what = transform ? "the transform after a transform cut by mem_rst_n" : "the 35-granule copy after a copy cut by mem_rst_n";
+    wait_quiet(20000, "the traffic before the cut copy");
+    u_axi.read_latency = 20;
+    u_axi.write_latency = 25;
+
+    // cut in mid-copy, once its first write bursts have gone
+    d = plain_descriptor(axi_address(64'h00_2000_0000 >> 5), axi_address(64'h00_2100_0F40 >> 5), 190, CONTROL);
+    if (transform) begin
+      d.destination = axi_address(64'h00_2400_0000 >> 5);
+      d.mode = 4'd5;
+      d.scale = axi_address(64'h00_2480_0000 >> 5);
+    end
+    writes = u_axi.writes_accepted;
+    id = send_descriptor(CONTROL, d, 1'b0);
+    key = u_scoreboard.descriptor_key(CONTROL, 4'(id));
+    u_scoreboard.descriptors[key].status = STATUS_ABORT;
+    u_scoreboard.descriptors[key].alternate = STATUS_ABORT;
+    start_cycle = noc_cycle;
+    while (u_axi.writes_accepted - writes < 2 && noc_cycle - start_cycle < 4000)
+      cycles(1);
+    if (u_axi.writes_accepted - writes < 2)
+      fail("bench: no write burst of the copy to cut");
+    @(posedge mem_clk);
+    drive_mem_rst_n <= 1'b0;
+    repeat (10) @(posedge mem_clk);
+    drive_mem_rst_n <= 1'b1;
+    wait_quiet(20000, "the copy cut by mem_rst_n");
+    cycles(1000);
+
+    // every granule written and MV_DONE OK
+    if (transform) begin
+      d = plain_descriptor(axi_address(64'h00_2200_0000 >> 5), axi_address(64'h00_2500_0060 >> 5), 8, CONTROL);
+      d.mode = 4'd5;
+      d.scale = axi_address(64'h00_2580_0000 >> 5);
+      for (int g = 0; g < 4; g++)
+        keys.push_back((64'h00_2500_0060 >> 5) + g);
+      keys.push_back(64'h00_2580_0000 >> 5);
+    end else begin
+      d = plain_descriptor(axi_address(64'h00_2200_0000 >> 5), axi_address(64'h00_2301_04E0 >> 5), 35, CONTROL);
+      for (int g = 0; g < 35; g++)
+        keys.push_back((64'h00_2301_04E0 >> 5) + g);
+    end
+    id = send_descriptor(CONTROL, d);
+    key = u_scoreboard.descriptor_key(CONTROL, 4'(id));
+    done_status.delete(key);
+    foreach (keys[i])
+      expected.push_back(model.memory.read(keys[i]));
+    wait_quiet(20000, what);
+    missing = 0;
+    foreach (keys[i])
+      if (u_axi.peek(keys[i]) !== expected[i]) begin
+        if (missing == 0)
+          first_missing = 40'(keys[i] << 5);
+        missing++;
+      end
+    if (missing != 0)
+      fail($sformatf("%s left granules unwritten: %0d of %0d, the first at %h", what, missing, keys.size(),
+                     first_missing));
+    if (!done_status.exists(key) || done_status[key] != STATUS_OK)
+      fail($sformatf("%s completed with status %0d, expected OK", what, done_status.exists(key) ? done_status[key] : 7));
+  endtask
+
   task automatic test_mem_reset();
     descriptor_t d;
     request_record record;
@@ -1798,6 +2067,10 @@
     random_traffic(60, 20);
     wait_quiet(40000, "the traffic after the memory reset");
     model_abort_ack_order();
+    reads_in_memory_reset();
+    read_cut_by_memory_reset();
+    copy_after_cut_copy(1'b0);
+    copy_after_cut_copy(1'b1);
     finish_test();
   endtask
 
@@ -2010,6 +2283,161 @@
     expect_drops(1, "a replaced part 0 after the clear");
   endtask
 
+  // sixteen reads of one burst each hold every read tag while the memory keeps back their data
+  localparam longint TAG_BASE = DIRECT_BASE + 210000;
+
+  task automatic hold_read_tags();
+    longint accepted;
+    longint start_cycle;
+    wait_quiet(20000, "the traffic before the read tags are taken");
+    u_axi.hold_r = 1'b1;
+    accepted = u_axi.reads_accepted;
+    for (int r = 0; r < 16; r++)
+      if (!send_read(8'h21, 8'(8'h60 + r), axi_address(TAG_BASE + 16 * r), 16))
+        fail("bench: read for a tag not placed");
+    start_cycle = noc_cycle;
+    while (u_axi.reads_accepted - accepted < 16 && noc_cycle - start_cycle < 4000)
+      cycles(1);
+    if (u_axi.reads_accepted - accepted != 16)
+      fail($sformatf("sixteen reads of one burst each gave %0d ARs, expected one for each read tag",
+                     u_axi.reads_accepted - accepted));
+    cycles(100);
+  endtask
+
+  // a read that waits for a tag holds the head of the input FIFO, and the three flits behind it stay there
+  task automatic read_waits_for_tag();
+    int ack_key;
+    longint behind;
+    logic [31:0] value;
+    hold_read_tags();
+    clear_counters();
+    void'(send_read(8'h02, 8'h02, axi_address(TAG_BASE + 512), 1));
+    flits_sent(8'h02);
+    u_router.push(8'h0F, make_flit(4'h0, gateway, 8'h0F, 12'h000, random.granule()));
+    expected_drops++;
+    flits_sent(8'h0F);
+    void'(send_write(8'h03, 8'h03, staging_address(90), 1, 0, 31));
+    ack_key = last_write_key;
+    flits_sent(8'h03);
+    cycles(300);
+    behind = u_router.in_flight();
+    u_apb.read(REG_DROP_COUNT, value);
+    if (behind < 3)
+      fail($sformatf("flits behind a read that waits for a tag: %0d of the four flits without a credit, expected at least the three behind it",
+                     behind));
+    if (value[15:0] != 16'h0)
+      fail($sformatf("DROP_COUNT %0d while a read that waits for a tag holds the flit to be dropped, expected 0",
+                     value[15:0]));
+    if (!u_scoreboard.acks.exists(ack_key))
+      fail("staging write behind a read that waits for a tag acknowledged before the read has its tag");
+    u_axi.hold_r = 1'b0;
+    wait_quiet(20000, "the read that waited for a tag and the flits behind it");
+    check_counters();
+  endtask
+
+  // a read keeps the aperture of the edge at which it left the input FIFO, and one still there sees the new one
+  task automatic aperture_change_behind_tags();
+    longint returned;
+    longint taken;
+    logic [39:0] address;
+    logic [39:0] expected;
+    granule_expect_t granules [$];
+    int found;
+    string when;
+    apb_configure_aperture(1, 1'b1, 8'h11);
+    hold_read_tags();
+    returned = u_router.returned;
+    for (int i = 0; i < 3; i++)
+      u_router.push(8'h04, make_flit(TYPE_RD_REQ, gateway, 8'h04, {4'(i), 8'd3},
+                                     read_request_payload(aperture_address(1, 32'h0020_0000 + 32'h1000 * i), 8'h04)));
+    flits_sent(8'h04);
+    cycles(300);
+    taken = u_router.returned - returned;
+    u_apb.write(aperture_register(1), {16'h0, 8'h33, 7'h0, 1'b1});
+    cycles(100);
+    if (u_router.returned - returned != taken)
+      fail("bench: a read left the input FIFO while APER_1 changed");
+    mesh_ar.delete();
+    capture_ar = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      model.aperture_upper[1] = (i < taken) ? 8'h11 : 8'h33;
+      granules.delete();
+      model.predict_read(aperture_address(1, 32'h0020_0000 + 32'h1000 * i), 4, granules);
+      u_scoreboard.expect_read(8'h04, 4'(i), granules);
+    end
+    model.aperture_upper[1] = 8'h33;
+    u_axi.hold_r = 1'b0;
+    wait_quiet(20000, "three reads behind the held tags, across an APER_1 change");
+    capture_ar = 1'b0;
+    for (int i = 0; i < 3; i++) begin
+      expected = {8'((i < taken) ? 8'h11 : 8'h33), 32'h0020_0000 + 32'h1000 * i};
+      found = 0;
+      foreach (mesh_ar[k])
+        if (mesh_ar[k][31:0] == expected[31:0]) begin
+          found++;
+          address = mesh_ar[k];
+        end
+      if (found != 1)
+        fail($sformatf("read %0d through aperture 1 gave %0d ARs, expected one", i, found));
+      else if (address != expected) begin
+        when = (i < taken) ? "taken before" : "still in the input FIFO when";
+        fail($sformatf("read %0d through aperture 1, %s APER_1 changed from UPPER 11 to 33, issued on AR at %h, expected %h",
+                       i, when, address, expected));
+      end
+    end
+    apb_configure_aperture(1, 1'b1, 8'h00);
+  endtask
+
+  // a part 0 followed by another flit of its source is discarded, so its part 1 is dropped and counted
+  task automatic interleaved_part(logic [7:0] source, logic [3:0] id, int kind, string what);
+    descriptor_t d;
+    int done_before;
+    int drops;
+    d = plain_descriptor(staging_address(7), staging_address(135), 2, 8'h75);
+    start_drop_case();
+    done_before = done_flits[8'h75];
+    push_part(source, d, id, 1'b0);
+    drops = 1;
+    case (kind)
+      0: void'(send_read(source, source, staging_address(20), 1));
+      1: void'(send_write(source, source, staging_address(60), 1, 0, 31));
+      2: begin
+        u_router.push(source, make_flit(4'h0, gateway, source, 12'h000, random.granule()));
+        drops++;
+        modelled_drops++;
+      end
+      default: begin
+        u_router.push(source, make_flit(TYPE_RD_REQ, gateway ^ 8'h80, source, 12'h000,
+                                        read_request_payload(staging_address(20), source)));
+        drops++;
+        modelled_drops++;
+      end
+    endcase
+    pairing.other_flit(source);
+    push_part(source, d, id, 1'b1);
+    expect_drops(drops, $sformatf("the part 1 that followed %s of its source", what));
+    if (done_flits[8'h75] != done_before)
+      fail($sformatf("MV_DONE sent for a descriptor whose part 0 was followed by %s of its source", what));
+  endtask
+
+  task automatic interleaved_part_cases();
+    for (int i = 0; i < 2; i++)
+      void'(send_write(8'h05, 8'h05, staging_address(132 + 4 * i), 4, 0, 31));
+    interleaved_part(8'h35, 4'h7, 0, "a one-granule read");
+    interleaved_part(8'h38, 4'hA, 1, "a staging write and its data");
+    interleaved_part(8'h3C, 4'hC, 2, "a flit of type 0");
+    interleaved_part(8'h3D, 4'hD, 3, "a read to another node");
+    captured.delete();
+    capture_node = 8'h3E;
+    capture_on = 1'b1;
+    void'(send_read(8'h3E, 8'h3E, staging_address(135), 2));
+    wait_quiet(20000, "the read-back of staging after the interleaved parts");
+    capture_on = 1'b0;
+    for (int g = 0; g < 2; g++)
+      if (!captured.exists(g) || captured[g] !== model.staging[135 + g])
+        fail($sformatf("staging granule %0d written by descriptors whose part 0s were discarded", 135 + g));
+  endtask
+
   task automatic test_errors();
     descriptor_t d;
     logic [255:0] data [4];
@@ -2160,6 +2588,9 @@
     if (value[12] != 1'b0 || value[20:16] != 5'd0)
       fail($sformatf("STATUS %h with the queue drained", value));
     replaced_part0_cases();
+    interleaved_part_cases();
+    read_waits_for_tag();
+    aperture_change_behind_tags();
     finish_test();
   endtask
 
@@ -2466,8 +2897,8 @@
 
     // identity
     u_apb.read(REG_ID, value);
-    if (value !== 32'h4D47_5703)
-      fail($sformatf("ID reads %h, expected 4d475703 (revision 3)", value));
+    if (value !== 32'h4D47_5704)
+      fail($sformatf("ID reads %h, expected 4d475704 (revision 4)", value));
     u_apb.expect_read(REG_ID, ID_VALUE);
     u_apb.access(REG_ID, 1'b1, 32'h1234_5678, 4'hF, value, error);
     u_apb.expect_read(REG_ID, ID_VALUE);
@@ -3022,6 +3453,8 @@
     finish_test();
   endtask
 
+  bit test_chosen;
+
   initial begin
     test_name = "workload";
     seed = 1;
@@ -3037,17 +3470,7 @@
     u_axi.seed(longint'(seed));
     $display("test %s seed %0d noc_clk period %0.3f ns", test_name, seed, noc_period);
     case (test_name)
-      "workload": test_workload();
-      "idle": test_idle();
-      "latency": test_latency();
-      "random": test_random();
-      "noc_reset": test_noc_reset();
-      "mem_reset": test_mem_reset();
-      "apb_reset": test_apb_reset();
-      "errors": test_errors();
-      "backpressure": test_backpressure();
-      "apb": test_apb();
-      "transform": test_transform();
+      "workload", "idle", "latency", "random", "noc_reset", "mem_reset", "apb_reset", "errors", "backpressure", "apb", "transform": test_chosen = 1'b1;
       default: begin
         fail($sformatf("no test named %s", test_name));
         conclude();
@@ -3055,4 +3478,71 @@
     endcase
   end
 
+  // one process per run, so that each run's inlined tasks compile as a function of their own
+  initial begin
+    wait (test_chosen);
+    if (test_name == "workload")
+      test_workload();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "idle")
+      test_idle();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "latency")
+      test_latency();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "random")
+      test_random();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "noc_reset")
+      test_noc_reset();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "mem_reset")
+      test_mem_reset();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "apb_reset")
+      test_apb_reset();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "errors")
+      test_errors();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "backpressure")
+      test_backpressure();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "apb")
+      test_apb();
+  end
+
+  initial begin
+    wait (test_chosen);
+    if (test_name == "transform")
+      test_transform();
+  end
+
 endmodule
