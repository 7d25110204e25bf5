--- a/rtl/mgw.sv
+++ b/rtl/mgw.sv
@@ -312,6 +312,7 @@
   logic         rd_in_valid;
   logic         rd_in_ready;
   logic [287:0] rd_in_flit;
+  logic         rd_in_hold;
   logic         wr_in_valid;
   logic         wr_in_ready;
   logic [287:0] wr_in_flit;
@@ -320,6 +321,9 @@
   logic [287:0] mv_in_flit;
   logic         wr_drop;
   logic         mv_drop;
+  logic         mv_waiting;
+  logic [7:0]   mv_waiting_source;
+  logic         mv_discard;
   logic         rr_out_valid;
   logic         rr_out_ready;
   logic [287:0] rr_out_flit;
@@ -389,6 +393,7 @@
     .rd_in_valid(rd_in_valid),
     .rd_in_ready(rd_in_ready),
     .rd_in_flit(rd_in_flit),
+    .rd_in_hold(rd_in_hold),
     .wr_in_valid(wr_in_valid),
     .wr_in_ready(wr_in_ready),
     .wr_in_flit(wr_in_flit),
@@ -397,6 +402,9 @@
     .mv_in_flit(mv_in_flit),
     .wr_drop(wr_drop),
     .mv_drop(mv_drop),
+    .mv_waiting(mv_waiting),
+    .mv_waiting_source(mv_waiting_source),
+    .mv_discard(mv_discard),
     .rr_out_valid(rr_out_valid),
     .rr_out_ready(rr_out_ready),
     .rr_out_flit(rr_out_flit),
@@ -444,6 +452,7 @@
     .rd_in_valid(rd_in_valid),
     .wr_in_valid(wr_in_valid),
     .mv_in_valid(mv_in_valid),
+    .mv_discard(mv_discard),
     .rr_out_valid(rr_out_valid),
     .st_out_valid(st_out_valid),
     .wr_out_valid(wr_out_valid),
@@ -482,6 +491,7 @@
     .rd_in_valid(rd_in_valid),
     .rd_in_ready(rd_in_ready),
     .rd_in_flit(rd_in_flit),
+    .rd_in_hold(rd_in_hold),
     .st_rd_valid(st_rd_valid),
     .st_rd_ready(st_rd_ready),
     .st_rd_index(st_rd_index),
@@ -589,6 +599,9 @@
     .mv_in_ready(mv_in_ready),
     .mv_in_flit(mv_in_flit),
     .mv_drop(mv_drop),
+    .mv_waiting(mv_waiting),
+    .mv_waiting_source(mv_waiting_source),
+    .mv_discard(mv_discard),
     .mv_out_valid(mv_out_valid),
     .mv_out_ready(mv_out_ready),
     .mv_out_flit(mv_out_flit),
--- a/rtl/mgw_apb.sv
+++ b/rtl/mgw_apb.sv
@@ -33,7 +33,7 @@
   input  logic [15:0] snap_err
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D475703;
+  localparam logic [31:0] ID_VALUE = 32'h4D475704;
 
   // register decode
   logic [9:0] word;
@@ -97,11 +97,13 @@
 
   assign access = psel & penable & !pready;
 
-  // accesses that need the noc side go through a transfer unless the noc side is in reset
+  // accesses that need the noc side go through a transfer unless the noc side is in reset.
+  // While it is, the configuration may change under a raised request, because the noc side
+  // acknowledges a request that was up through its reset without taking it.
   assign start_own = access && mapped && (sel_noc || (sel_config && pwrite)) && state == XFER_IDLE && !noc_down;
-  assign start_background = !access && state == XFER_IDLE && (dirty || noc_needs);
+  assign start_background = !access && state == XFER_IDLE && (dirty || noc_needs) && !noc_down;
   assign finish_own = state == XFER_REQUEST && owned && acknowledge;
-  assign write_config = access && pwrite && sel_config && state == XFER_IDLE;
+  assign write_config = access && pwrite && sel_config && (state == XFER_IDLE || noc_down);
 
   // accesses served from the apb side alone
   always_comb begin
@@ -121,7 +123,7 @@
         end else begin
           read_now[15:0] = aper_read;
         end
-      end else if (state == XFER_IDLE && noc_down) begin
+      end else if (noc_down) begin
         complete_now = 1'b1;
         read_now[8] = sel_status & !pwrite;
       end
@@ -154,13 +156,21 @@
           if (acknowledge) begin
             state <= XFER_RELEASE;
             request <= 1'b0;
+          end
+          if (acknowledge || complete_now) begin
             owned <= 1'b0;
           end
+          if (write_config) begin
+            dirty <= 1'b1;
+          end
         end
         default: begin
           if (!acknowledge) begin
             state <= XFER_IDLE;
           end
+          if (write_config) begin
+            dirty <= 1'b1;
+          end
         end
       endcase
     end
--- a/rtl/mgw_cfg_cdc.sv
+++ b/rtl/mgw_cfg_cdc.sv
@@ -41,8 +41,11 @@
   // noc side of the handshake
   logic noc_request;
   logic noc_acknowledge;
+  logic stale;
+  logic [1:0] settle;
   logic unloaded;
   logic apb_in_reset;
+  logic arrive;
   logic capture;
   logic [1:0] mem_busy_noc;
 
@@ -67,12 +70,21 @@
     .q(mem_busy_noc)
   );
 
-  assign capture = noc_request & !noc_acknowledge;
+  // A request that is up when the noc side leaves reset was raised before the control side saw
+  // the reset, and its bus may have changed since. It is acknowledged and given a snapshot, but
+  // its configuration and clear bits are not taken. The
+  // synchronizer shows its reset value for two edges, so the first real level is judged on the
+  // third. The control side raises a new request only after it has seen the reset end, several
+  // noc_clk cycles later.
+  assign arrive = noc_request & !noc_acknowledge;
+  assign capture = arrive & !stale;
 
   // the configuration bus and the clear bits are held by the apb side while the request is up
   always_ff @(posedge noc_clk) begin
     if (noc_rst) begin
       noc_acknowledge <= 1'b0;
+      stale <= 1'b1;
+      settle <= 2'b00;
       unloaded <= 1'b1;
       cfg_node_id <= 8'd0;
       cfg_gate_force <= 4'd0;
@@ -81,6 +93,10 @@
       err_clear <= 1'b0;
     end else begin
       noc_acknowledge <= noc_request;
+      settle <= {settle[0], 1'b1};
+      if (settle[1] && !noc_request) begin
+        stale <= 1'b0;
+      end
       drop_clear <= capture & clear_drop;
       err_clear <= capture & clear_err;
       if (capture) begin
@@ -105,7 +121,7 @@
   logic [4:0] snap_count;
 
   always_ff @(posedge noc_clk) begin
-    if (capture) begin
+    if (arrive) begin
       snap_busy <= {mem_busy_noc, noc_busy};
       snap_mem_down <= noc_mem_down;
       snap_full <= mv_queue_full;
--- a/rtl/mgw_hub.sv
+++ b/rtl/mgw_hub.sv
@@ -18,6 +18,7 @@
   output logic         rd_in_valid,
   input  logic         rd_in_ready,
   output logic [287:0] rd_in_flit,
+  input  logic         rd_in_hold,
   output logic         wr_in_valid,
   input  logic         wr_in_ready,
   output logic [287:0] wr_in_flit,
@@ -26,6 +27,9 @@
   output logic [287:0] mv_in_flit,
   input  logic         wr_drop,
   input  logic         mv_drop,
+  input  logic         mv_waiting,
+  input  logic [7:0]   mv_waiting_source,
+  output logic         mv_discard,
 
   input  logic         rr_out_valid,
   output logic         rr_out_ready,
@@ -143,7 +147,7 @@
   end
 
   assign head_flit = {head_kept[KEPT_BITS-1 -: 4], cfg_node_id, head_kept[SRC_HI:0]};
-  assign head_valid = |(filled & head);
+  assign head_valid = |(filled & head) & ~rd_in_hold;
   assign head_drop = head_valid & (head_target == 3'b000);
 
   assign rd_in_valid = head_valid & head_target[0];
@@ -155,6 +159,15 @@
 
   assign pop = (rd_in_valid & rd_in_ready) | (wr_in_valid & wr_in_ready) | (mv_in_valid & mv_in_ready) | head_drop;
 
+  // a flit from the source of a waiting part 0 that does not go to the mover discards that part 0
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mv_discard <= 1'b0;
+    end else begin
+      mv_discard <= pop && !head_target[2] && mv_waiting && head_kept[SRC_HI:SRC_LO] == mv_waiting_source;
+    end
+  end
+
   // pointers and occupancy
   logic [DEPTH-1:0] filled_next;
   logic [2:0]       waiting_next;
--- a/rtl/mgw_mover.sv
+++ b/rtl/mgw_mover.sv
@@ -21,6 +21,9 @@
   output logic         mv_in_ready,
   input  logic [287:0] mv_in_flit,
   output logic         mv_drop,
+  output logic         mv_waiting,
+  output logic [7:0]   mv_waiting_source,
+  input  logic         mv_discard,
 
   // hub outbound
   output logic         mv_out_valid,
@@ -79,6 +82,9 @@
     .in_ready(mv_in_ready),
     .in_flit(mv_in_flit),
     .drop(mv_drop),
+    .waiting(mv_waiting),
+    .waiting_source(mv_waiting_source),
+    .discard(mv_discard),
     .refuse_valid(refuse_valid),
     .refuse_node(refuse_node),
     .refuse_id(refuse_id),
--- a/rtl/mgw_mv_queue.sv
+++ b/rtl/mgw_mv_queue.sv
@@ -12,6 +12,11 @@
   input  logic [287:0] in_flit,
   output logic         drop,
 
+  // a flit of the waiting part 0's source that left the hub for another unit or was dropped
+  output logic         waiting,
+  output logic [7:0]   waiting_source,
+  input  logic         discard,
+
   // QUEUE_FULL refusal for the outbound register
   output logic         refuse_valid,
   output logic [7:0]   refuse_node,
@@ -74,14 +79,22 @@
   assign take_first = take && !second;
   assign take_second = take && second;
   assign refuse = take_first && full;
+  logic open_live;
+  logic refused_live;
   logic open_same;
   logic refused_same;
-  assign open_same = open_valid && open_source == source;
-  assign refused_same = refused_valid && refused_source == source;
+  assign open_live = open_valid && !discard;
+  assign refused_live = refused_valid && !discard;
+  assign open_same = open_live && open_source == source;
+  assign refused_same = refused_live && refused_source == source;
   assign match = open_same && open_id == id;
   assign refused_match = refused_same && refused_id == id;
   assign commit = take_second && match;
 
+  // both pairing registers are written together, so one source serves the hub
+  assign waiting = open_valid || refused_valid;
+  assign waiting_source = open_source;
+
   assign full = (count == 5'd8);
   assign head_valid = (count != 5'd0);
   assign head_first = first_entry[head];
@@ -99,16 +112,17 @@
       count <= 5'd0;
     end else begin
       // a taken part 0 that a newer part 0 replaces is counted as well
-      drop <= (take_second && !match && !refused_match) || (take_first && open_valid);
-      // a part 1 of another source leaves the waiting part 0 in place
+      drop <= (take_second && !match && !refused_match) || (take_first && open_live);
+      // a part 1 of another source leaves the waiting part 0 in place, and any other flit of
+      // its own source discards it without a count
       if (take_first) begin
         open_valid <= !full;
         refused_valid <= full;
-      end else if (take_second) begin
-        if (open_same) begin
+      end else begin
+        if (discard || (take_second && open_same)) begin
           open_valid <= 1'b0;
         end
-        if (refused_same) begin
+        if (discard || (take_second && refused_same)) begin
           refused_valid <= 1'b0;
         end
       end
--- a/rtl/mgw_rd_engine.sv
+++ b/rtl/mgw_rd_engine.sv
@@ -26,6 +26,7 @@
   input  logic         rd_in_valid,
   output logic         rd_in_ready,
   input  logic [287:0] rd_in_flit,
+  output logic         rd_in_hold,
 
   // staging reads
   output logic         st_rd_valid,
@@ -160,6 +161,7 @@
     .ar_valid      (ar_in_valid),
     .ar_ready      (ar_in_ready),
     .ar_data       (ar_in_data),
+    .hold          (rd_in_hold),
     .busy          (intake_busy)
   );
 
--- a/rtl/mgw_rd_intake.sv
+++ b/rtl/mgw_rd_intake.sv
@@ -52,6 +52,7 @@
   input  logic         ar_ready,
   output logic [44:0]  ar_data,
 
+  output logic         hold,
   output logic         busy
 );
 
@@ -61,7 +62,15 @@
     KIND_BAD     = 2'd2
   } kind_t;
 
+  logic         take;
+  logic [3:0]   take_aperture;
+  logic [8:0]   take_entry;
+  logic         take_memory;
+
   logic         request_valid;
+  logic         request_memory;
+  logic         request_abort;
+  logic [8:0]   request_entry;
   logic [39:5]  request_addr;
   logic [7:0]   request_node;
   logic [3:0]   request_id;
@@ -73,6 +82,7 @@
   kind_t        decoded_kind;
 
   logic         intake_valid;
+  logic         intake_abort;
   kind_t        intake_kind;
   logic [39:12] intake_page;
   logic [11:5]  intake_offset;
@@ -82,6 +92,7 @@
   logic         intake_move;
 
   logic         split_active;
+  logic         split_live;
   logic [39:12] split_page;
   logic [39:12] split_page_next;
   logic [11:5]  split_offset;
@@ -114,17 +125,32 @@
                      | ((intake_kind == KIND_BAD) & ~err_valid & ~split_abort);
   assign request_move = ~request_valid | intake_move;
   assign rd_in_ready = request_move;
+  assign take = rd_in_valid & request_move;
+
+  // The aperture entry and the memory side's state are captured as the read
+  // leaves the input fifo, so a later APER_n write or memory reset release
+  // cannot change how it is served.
+  assign take_aperture = rd_in_flit[35:32];
+  assign take_entry = cfg_apertures[9*take_aperture[2:0] +: 9];
+  assign take_memory = ~rd_in_flit[39] | (~take_aperture[3] & (take_aperture[2:0] != 3'd0) & take_entry[8]);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       request_valid <= 1'b0;
+      request_memory <= 1'b0;
+      request_abort <= 1'b0;
     end else if (request_move) begin
       request_valid <= rd_in_valid;
+      request_memory <= take_memory;
+      request_abort <= ~mem_up;
+    end else begin
+      request_abort <= request_abort | ~mem_up;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rd_in_valid & request_move) begin
+    if (take) begin
+      request_entry <= take_entry;
       request_addr <= rd_in_flit[39:5];
       request_node <= rd_in_flit[47:40];
       request_id <= rd_in_flit[FIELD_LO+11:FIELD_LO+8];
@@ -133,7 +159,7 @@
   end
 
   // aperture decode and staging range
-  assign decoded = decode_addr({request_addr, 5'd0}, cfg_apertures);
+  assign decoded = decode_addr({request_addr, 5'd0}, {8{request_entry}});
   assign staging_over = ({1'b0, request_addr[12:5]} + {1'b0, request_len}) > 9'd255;
 
   always_comb begin
@@ -150,9 +176,13 @@
     if (rst) begin
       intake_valid <= 1'b0;
       intake_kind <= KIND_MEMORY;
+      intake_abort <= 1'b0;
     end else if (intake_move) begin
       intake_valid <= request_valid;
       intake_kind <= decoded_kind;
+      intake_abort <= request_abort | ~mem_up;
+    end else begin
+      intake_abort <= intake_abort | ~mem_up;
     end
   end
 
@@ -195,19 +225,31 @@
   assign split_offset_sum = {1'b0, split_offset} + {4'd0, split_beats} + 8'd1;
 
   assign burst_free = ~burst_valid | (grant_burst & push);
-  assign split_issue = split_active & mem_up & alloc_ready & burst_free;
-  assign split_abort = split_active & ~mem_up & ~err_valid;
+  // A read in the split stage stays live until its last burst has a tag. It
+  // loses that for good when the memory side goes down, and the rest of it is
+  // then answered ABORT through the error register, however long that waits.
+  assign split_issue = split_live & mem_up & alloc_ready & burst_free;
+  assign split_abort = split_active & ~split_live & ~err_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       split_active <= 1'b0;
+      split_live <= 1'b0;
     end else if (split_active) begin
       split_active <= ~(split_abort | (split_issue & split_last));
+      split_live <= split_live & mem_up & ~(split_issue & split_last);
     end else begin
       split_active <= intake_valid & (intake_kind == KIND_MEMORY);
+      split_live <= intake_valid & (intake_kind == KIND_MEMORY) & ~intake_abort & mem_up;
     end
   end
 
+  // head of the input fifo held while a taken memory read waits for a tag
+  assign hold = ~alloc_ready
+              & ((request_valid & request_memory & ~request_abort)
+               | (intake_valid & (intake_kind == KIND_MEMORY) & ~intake_abort)
+               | split_live);
+
   always_ff @(posedge clk) begin
     if (~split_active) begin
       split_page <= intake_page;
--- a/rtl/mgw_wake.sv
+++ b/rtl/mgw_wake.sv
@@ -16,6 +16,7 @@
   input  logic       rd_in_valid,
   input  logic       wr_in_valid,
   input  logic       mv_in_valid,
+  input  logic       mv_discard,
   input  logic       rr_out_valid,
   input  logic       st_out_valid,
   input  logic       wr_out_valid,
@@ -39,7 +40,7 @@
 
   assign channel_into[REG_READ] = rd_in_valid | mv_ar_valid | rr_out_valid | st_out_valid | wr_out_valid | mv_out_valid | noc_out_valid;
   assign channel_into[REG_WRITE] = wr_in_valid | mv_wr_valid;
-  assign channel_into[REG_MOVER] = mv_in_valid | rb_mv_valid | st_mv_valid;
+  assign channel_into[REG_MOVER] = mv_in_valid | mv_discard | rb_mv_valid | st_mv_valid;
   assign channel_into[REG_STAGE] = st_rd_valid | st_wr_valid | mv_st_valid;
 
   assign noc_terms = channel_into | {1'b0, in_waiting} | noc_busy | noc_pending | noc_force | {4{noc_reset_active}};
--- a/rtl/mgw_wr_slots.sv
+++ b/rtl/mgw_wr_slots.sv
@@ -1485,14 +1485,16 @@
 
   // a memory record that is open while the mem side is down is answered with
   // abort when it reaches issue, even if the mem side is back; the completion
-  // slots and the issue register carry the flag from there
+  // slots and the issue register carry the flag from there. A free record
+  // clears its flag, because a mover record that opens and closes in one grant
+  // queues its completion with the flag as it stands at that edge.
   always_ff @(posedge clk) begin
     for (int r = 0; r < RECORDS; r++) begin
       if (rst) begin
         rec_abort[r] <= 1'b0;
       end else if (hub_take_request && pick_onehot[r]) begin
         rec_abort[r] <= hub_request_down;
-      end else if (mover_grant && mover_new && mover_target[r]) begin
+      end else if (rec_free[r]) begin
         rec_abort[r] <= 1'b0;
       end else if (!mem_up_records && (rec_state[r] == OPEN || rec_state[r] == WAIT) && rec_kind[r] == KIND_MEMORY) begin
         rec_abort[r] <= 1'b1;
