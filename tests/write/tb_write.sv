`timescale 1ns/1ps

module tb_write;
  import mgw_pkg::*;

  localparam logic [7:0] NODE = 8'h21;
  localparam int MEMORY_LATENCY = 100;
  localparam logic [2:0] ANY_OK_OR_ABORT = 3'd7;

  logic noc_clk = 1'b0;
  logic mem_clk = 1'b0;
  always #0.444 noc_clk = ~noc_clk;
  always #0.5 mem_clk = ~mem_clk;

  logic noc_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  // reset and link control
  logic noc_rst;
  logic noc_link;
  logic noc_clear;
  logic noc_reset_active;
  logic noc_mem_down;
  logic mem_rst;
  logic mem_link;
  logic mem_clear;
  logic mem_reset_active;
  logic mem_drain;
  logic mem_noc_down;
  logic mwr_drained;

  mgw_reset_ctrl u_reset (
    .noc_clk          (noc_clk),
    .mem_clk          (mem_clk),
    .noc_rst_n        (noc_rst_n),
    .mem_rst_n        (mem_rst_n),
    .scan_mode        (1'b0),
    .mem_drained      (mwr_drained),
    .noc_rst          (noc_rst),
    .noc_link         (noc_link),
    .noc_clear        (noc_clear),
    .noc_reset_active (noc_reset_active),
    .noc_mem_down     (noc_mem_down),
    .mem_rst          (mem_rst),
    .mem_link         (mem_link),
    .mem_clear        (mem_clear),
    .mem_reset_active (mem_reset_active),
    .mem_drain        (mem_drain),
    .mem_noc_down     (mem_noc_down)
  );

  // regional gates as the wake logic drives them: busy, a valid channel into the
  // region, a pending crossing, or the domain in reset
  logic write_clk;
  logic mem_write_clk;
  logic write_enable;
  logic mem_write_enable;
  logic write_latch;
  logic mem_write_latch;

  always_latch begin
    if (!noc_clk) begin
      write_latch = write_enable;
    end
  end

  always_latch begin
    if (!mem_clk) begin
      mem_write_latch = mem_write_enable;
    end
  end

  assign write_clk = noc_clk && write_latch;
  assign mem_write_clk = mem_clk && mem_write_latch;

  // unit under test
  logic [71:0]  cfg_apertures;
  logic         wr_in_valid;
  logic         wr_in_ready;
  logic [287:0] wr_in_flit;
  logic         wr_drop;
  logic         wr_out_valid;
  logic         wr_out_ready;
  logic [287:0] wr_out_flit;
  logic         mv_wr_valid;
  logic         mv_wr_ready;
  logic [39:0]  mv_wr_addr;
  logic         mv_wr_staging;
  logic [255:0] mv_wr_data;
  logic [31:0]  mv_wr_strb;
  logic         mv_wr_last;
  logic         wr_mv_done;
  logic [2:0]   wr_mv_status;
  logic         st_wr_valid;
  logic         st_wr_ready;
  logic [7:0]   st_wr_index;
  logic [255:0] st_wr_data;
  logic [31:0]  st_wr_strb;
  logic         wr_busy;
  logic         wr_pending;
  logic         mwr_busy;
  logic         mwr_pending;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  mgw_wr_unit dut (
    .noc_clk       (noc_clk),
    .wr_clk        (write_clk),
    .noc_rst       (noc_rst),
    .noc_link      (noc_link),
    .noc_clear     (noc_clear),
    .cfg_node_id   (NODE),
    .cfg_apertures (cfg_apertures),
    .wr_in_valid   (wr_in_valid),
    .wr_in_ready   (wr_in_ready),
    .wr_in_flit    (wr_in_flit),
    .wr_drop       (wr_drop),
    .wr_out_valid  (wr_out_valid),
    .wr_out_ready  (wr_out_ready),
    .wr_out_flit   (wr_out_flit),
    .mv_wr_valid   (mv_wr_valid),
    .mv_wr_ready   (mv_wr_ready),
    .mv_wr_addr    (mv_wr_addr),
    .mv_wr_staging (mv_wr_staging),
    .mv_wr_data    (mv_wr_data),
    .mv_wr_strb    (mv_wr_strb),
    .mv_wr_last    (mv_wr_last),
    .wr_mv_done    (wr_mv_done),
    .wr_mv_status  (wr_mv_status),
    .st_wr_valid   (st_wr_valid),
    .st_wr_ready   (st_wr_ready),
    .st_wr_index   (st_wr_index),
    .st_wr_data    (st_wr_data),
    .st_wr_strb    (st_wr_strb),
    .wr_busy       (wr_busy),
    .wr_pending    (wr_pending),
    .mem_clk       (mem_clk),
    .mwr_clk       (mem_write_clk),
    .mem_rst       (mem_rst),
    .mem_link      (mem_link),
    .mem_clear     (mem_clear),
    .mem_drain     (mem_drain),
    .mwr_drained   (mwr_drained),
    .mwr_busy      (mwr_busy),
    .mwr_pending   (mwr_pending),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready)
  );

  assign write_enable = wr_busy || wr_in_valid || mv_wr_valid || wr_pending || noc_reset_active;
  assign mem_write_enable = mwr_busy || mwr_pending || mem_reset_active;

  // gated cycles, to show that the gates do stop
  int write_edges = 0;
  int noc_edges = 0;
  int mem_write_edges = 0;

  always @(posedge noc_clk) begin
    noc_edges++;
    if (write_latch) begin
      write_edges++;
    end
  end

  always @(posedge mem_clk) begin
    if (mem_write_latch) begin
      mem_write_edges++;
    end
  end

  // aperture 1 maps to 0x05_xxxx_xxxx, aperture 3 to 0x0e (answered with SLVERR), aperture 2 is disabled
  initial begin
    cfg_apertures = '0;
    cfg_apertures[9*1 +: 9] = {1'b1, 8'h05};
    cfg_apertures[9*3 +: 9] = {1'b1, 8'h0e};
  end

  int errors = 0;
  bit started = 1'b0;

  task automatic fail(input string text);
    $display("FAIL: %s (at %0t)", text, $time);
    errors++;
  endtask

  // knobs
  int in_rate = 100;
  int mover_rate = 100;
  int stage_rate = 100;
  int aw_rate = 100;
  int w_rate = 100;
  int b_rate = 100;
  int ack_rate = 100;
  int latency = 20;

  // the bench samples handshakes at the falling edge and drives 1 ps after the
  // rising edge, so that the gated clocks of the unit never race with it

  // hub side driver
  logic [287:0] in_queue [$];
  logic in_taken;

  always @(negedge noc_clk) begin
    in_taken = wr_in_valid && wr_in_ready;
  end

  always @(posedge noc_clk) begin
    #0.001;
    if (noc_rst) begin
      wr_in_valid = 1'b0;
    end else if (!wr_in_valid || in_taken) begin
      if (in_queue.size() > 0 && $urandom_range(99) < in_rate) begin
        wr_in_flit = in_queue.pop_front();
        wr_in_valid = 1'b1;
      end else begin
        wr_in_valid = 1'b0;
      end
    end
  end

  // mover driver
  typedef struct {
    logic [39:0]  addr;
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } mover_item_t;

  mover_item_t mover_queue [$];
  logic mover_taken;

  always @(negedge noc_clk) begin
    mover_taken = mv_wr_valid && mv_wr_ready;
  end

  always @(posedge noc_clk) begin
    #0.001;
    if (noc_rst) begin
      mv_wr_valid = 1'b0;
    end else if (!mv_wr_valid || mover_taken) begin
      if (mover_queue.size() > 0 && $urandom_range(99) < mover_rate) begin
        mover_item_t item;
        item = mover_queue.pop_front();
        mv_wr_addr = item.addr;
        mv_wr_staging = item.addr[39];
        mv_wr_data = item.data;
        mv_wr_strb = item.strb;
        mv_wr_last = item.last;
        mv_wr_valid = 1'b1;
      end else begin
        mv_wr_valid = 1'b0;
      end
    end
  end

  // staging store
  logic [255:0] stage_store [256];
  logic [255:0] stage_expected [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      stage_store[i] = '0;
      stage_expected[i] = '0;
    end
  end

  always @(negedge noc_clk) begin
    if (started && st_wr_valid && st_wr_ready) begin
      stage_store[st_wr_index] = (stage_store[st_wr_index] & ~strobe_mask(st_wr_strb)) | (st_wr_data & strobe_mask(st_wr_strb));
    end
  end

  always @(posedge noc_clk) begin
    #0.001;
    st_wr_ready = $urandom_range(99) < stage_rate;
    wr_out_ready = $urandom_range(99) < ack_rate;
  end

  // write acks
  logic [2:0] ack_expected [logic [19:0]];
  logic [2:0] ack_seen [logic [19:0]];
  logic [19:0] ack_order [$];
  int ack_count = 0;

  always @(negedge noc_clk) begin
    if (started && wr_out_valid && wr_out_ready) begin
      logic [19:0] key;
      key = {wr_out_flit[DEST_HI:DEST_LO], wr_out_flit[FIELD_HI:FIELD_LO]};
      ack_count++;
      if (wr_out_flit[TYPE_HI:TYPE_LO] != T_WR_ACK || wr_out_flit[SRC_HI:SRC_LO] != NODE || wr_out_flit[255:3] != '0) begin
        fail($sformatf("malformed ack %h", wr_out_flit[287:256]));
      end else if (!ack_expected.exists(key)) begin
        fail($sformatf("unexpected ack node %h id %h", key[19:12], key[11:0]));
      end else begin
        if (ack_expected[key] == ANY_OK_OR_ABORT ? wr_out_flit[2:0] != ST_OK && wr_out_flit[2:0] != ST_ABORT
                                                 : wr_out_flit[2:0] != ack_expected[key]) begin
          fail($sformatf("ack node %h id %h status %0d, expected %0d", key[19:12], key[11:0], wr_out_flit[2:0], ack_expected[key]));
        end
        ack_seen[key] = wr_out_flit[2:0];
        ack_order.push_back(key);
        ack_expected.delete(key);
      end
    end
  end

  // dropped flits and mover completions, counted per noc_clk cycle
  int drop_count = 0;
  int done_count = 0;
  int done_bad = 0;
  int done_abort = 0;

  always @(negedge noc_clk) begin
    if (started && wr_drop) begin
      drop_count++;
    end
    if (started && wr_mv_done) begin
      done_count++;
      if (wr_mv_status == ST_ABORT) begin
        done_abort++;
      end else if (wr_mv_status != ST_OK) begin
        done_bad++;
      end
    end
  end

  // axi memory
  typedef struct {
    logic [5:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
  } aw_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } w_t;

  typedef struct {
    logic [5:0] id;
    logic [1:0] resp;
    longint     due;
  } b_t;

  logic [255:0] memory [logic [34:0]];
  logic [255:0] memory_expected [logic [34:0]];
  aw_t aw_queue [$];
  aw_t aw_log [$];
  w_t w_queue [$];
  b_t b_queue [$];
  longint mem_cycle = 0;
  int w_beats = 0;
  int w_hold_after = 0;
  bit w_stall = 1'b0;
  int bursts = 0;
  int mover_bursts = 0;
  logic b_taken;

  always @(negedge mem_clk) begin
    b_taken = 1'b0;
    if (!mem_rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_t aw;
        aw.id = axi_awid;
        aw.addr = axi_awaddr;
        aw.len = axi_awlen;
        aw_queue.push_back(aw);
        aw_log.push_back(aw);
        if (axi_awsize != 3'd5 || axi_awburst != 2'b01 || axi_awaddr[4:0] != 5'd0 || axi_awlen > 8'd3) begin
          fail("bad aw attributes");
        end
      end
      if (axi_wvalid && axi_wready) begin
        w_t w;
        w.data = axi_wdata;
        w.strb = axi_wstrb;
        w.last = axi_wlast;
        w_queue.push_back(w);
        w_beats++;
        if (w_hold_after > 0) begin
          w_hold_after--;
          w_stall = w_hold_after == 0;
        end
      end
      if (axi_bvalid && axi_bready) begin
        void'(b_queue.pop_front());
        b_taken = 1'b1;
      end
      if (aw_queue.size() > 0 && w_queue.size() > int'(aw_queue[0].len)) begin
        aw_t aw;
        b_t b;
        aw = aw_queue.pop_front();
        for (int k = 0; k <= int'(aw.len); k++) begin
          w_t w;
          logic [34:0] granule;
          w = w_queue.pop_front();
          granule = aw.addr[39:5] + 35'(k);
          if (w.last != (k == int'(aw.len))) begin
            fail("wlast misplaced");
          end
          if (!memory.exists(granule)) begin
            memory[granule] = '0;
          end
          memory[granule] = (memory[granule] & ~strobe_mask(w.strb)) | (w.data & strobe_mask(w.strb));
        end
        b.id = aw.id;
        b.resp = aw.addr[39:32] == 8'h0e ? 2'b10 : 2'b00;
        b.due = mem_cycle + longint'(latency);
        b_queue.push_back(b);
        bursts++;
        if (aw.id == AWID_MOVER) begin
          mover_bursts++;
        end else if (aw.id != AWID_MESH) begin
          fail("bad awid");
        end
      end
    end
  end

  always @(posedge mem_clk) begin
    mem_cycle++;
    #0.001;
    if (!mem_rst_n) begin
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_bvalid = 1'b0;
    end else begin
      axi_awready = $urandom_range(99) < aw_rate;
      axi_wready = !w_stall && $urandom_range(99) < w_rate;
      if (b_taken) begin
        axi_bvalid = 1'b0;
      end
      if (!axi_bvalid && b_queue.size() > 0 && b_queue[0].due <= mem_cycle && $urandom_range(99) < b_rate) begin
        axi_bvalid = 1'b1;
        axi_bid = b_queue[0].id;
        axi_bresp = b_queue[0].resp;
      end
    end
  end

  // no transfer on a port whose logic is in reset
  logic mem_reset_seen = 1'b0;
  logic noc_reset_seen = 1'b0;

  always @(negedge mem_clk) begin
    if (mem_rst && mem_reset_seen && (axi_awvalid || axi_wvalid || axi_bready)) begin
      fail("axi active during mem reset");
    end
    mem_reset_seen = mem_rst;
  end

  always @(negedge noc_clk) begin
    if (noc_rst && noc_reset_seen && (wr_in_ready || mv_wr_ready || wr_out_valid || st_wr_valid || wr_mv_done)) begin
      fail("noc ports active during noc reset");
    end
    noc_reset_seen = noc_rst;
  end

  // the mover opens a pool record only while no mesh write request waits
  int borrows = 0;

  // a request on the port counts from its second cycle there, since wr_in_ready
  // is a register and the unit sees the flit only from the edge that takes it
  bit port_request_seen = 1'b0;
  int borrow_checks = 0;

  always @(negedge noc_clk) begin
    bit request_waits;
    request_waits = (dut.u_slots.hub_valid && dut.u_slots.hub_request)
                    || (dut.u_slots.front_valid && dut.u_slots.front_request)
                    || (dut.u_slots.skid_valid && dut.u_slots.skid_request)
                    || port_request_seen;
    if (started && request_waits) begin
      borrow_checks++;
    end
    if (started && dut.u_slots.mover_grant && dut.u_slots.mover_new && dut.u_slots.mover_record != 4'd15) begin
      borrows++;
      if (request_waits) begin
        fail("mover borrowed a record while a write request waited");
      end
    end
    port_request_seen = wr_in_valid && !wr_in_ready && wr_in_flit[TYPE_HI:TYPE_LO] == T_WR_REQ;
  end

  // traffic builders
  int write_id = 0;

  function automatic logic [255:0] strobe_mask(input logic [31:0] strobe);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[8*i +: 8] = {8{strobe[i]}};
    end
    return mask;
  endfunction

  function automatic logic [255:0] byte_mask(input int low, input int high);
    logic [31:0] strobe;
    for (int i = 0; i < 32; i++) begin
      strobe[i] = i >= low && i <= high;
    end
    return strobe_mask(strobe);
  endfunction

  function automatic void merge_expected(input logic [34:0] granule, input logic [255:0] data, input logic [255:0] mask);
    if (!memory_expected.exists(granule)) begin
      memory_expected[granule] = '0;
    end
    memory_expected[granule] = (memory_expected[granule] & ~mask) | (data & mask);
  endfunction

  function automatic logic [255:0] random_granule();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [287:0] flit(input logic [3:0] kind, input logic [7:0] source, input logic [11:0] field, input logic [255:0] payload);
    return {kind, NODE, source, field, payload};
  endfunction

  // one mesh write; returns its flits in order, with the data flits shuffled
  task automatic mesh_write(
    input  logic [7:0]   source,
    input  logic [39:0]  address,
    input  int           length,
    input  int           first_byte,
    input  int           last_byte,
    input  logic [2:0]   status,
    input  bit           allow_abort,
    output logic [287:0] flits [$],
    output logic [19:0]  key
  );
    logic [255:0] payload;
    logic [255:0] data [4];
    int order [4];
    logic [7:0] ack_node;
    ack_node = source + 8'h40;
    write_id++;
    key = {ack_node, 12'(write_id)};
    payload = '0;
    payload[39:0] = address;
    payload[41:40] = 2'(length - 1);
    payload[46:42] = 5'(first_byte);
    payload[51:47] = 5'(last_byte);
    payload[59:52] = ack_node;
    flits.push_back(flit(T_WR_REQ, source, 12'(write_id), payload));
    for (int k = 0; k < length; k++) begin
      data[k] = random_granule();
      order[k] = k;
    end
    for (int k = length - 1; k > 0; k--) begin
      int j;
      int swap;
      j = $urandom_range(k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    for (int k = 0; k < length; k++) begin
      flits.push_back(flit(T_WR_DATA, source, 12'(order[k]), data[order[k]]));
    end
    ack_expected[key] = allow_abort ? ANY_OK_OR_ABORT : status;
    if (status == ST_OK || status == ST_SLVERR) begin
      for (int k = 0; k < length; k++) begin
        logic [255:0] mask;
        mask = byte_mask(k == 0 ? first_byte : 0, k == length - 1 ? last_byte : 31);
        if (address[39] && address[35:32] == 4'd0) begin
          stage_expected[address[12:5] + 8'(k)] = (stage_expected[address[12:5] + 8'(k)] & ~mask) | (data[k] & mask);
        end else begin
          logic [34:0] granule;
          granule = (address[39] ? {8'h05, address[31:5]} : address[39:5]) + 35'(k);
          if (address[39] && address[35:32] == 4'd3) begin
            granule[34:27] = 8'h0e;
          end
          merge_expected(granule, data[k], mask);
        end
      end
    end
  endtask

  // interleave the flits of several sources, keeping each source in order
  task automatic send_interleaved(input int sources, ref logic [287:0] lists [16][$]);
    int left;
    left = 0;
    for (int s = 0; s < sources; s++) begin
      left += lists[s].size();
    end
    while (left > 0) begin
      int s;
      s = $urandom_range(sources - 1);
      if (lists[s].size() > 0) begin
        in_queue.push_back(lists[s].pop_front());
        left--;
      end
    end
  endtask

  // a contiguous mover copy to memory or staging, records closed at block ends
  task automatic mover_copy(input logic [39:0] address, input int granules, input bit final_partial);
    for (int g = 0; g < granules; g++) begin
      mover_item_t item;
      logic [39:0] granule_address;
      granule_address = address + 40'(32 * g);
      item.addr = granule_address;
      item.data = random_granule();
      item.strb = '1;
      if (g == 5) begin
        item.strb = '0;
      end
      item.last = g == granules - 1 || granule_address[6:5] == 2'd3;
      if (final_partial && g == granules - 1) begin
        item.strb = 32'h0000_ffff;
      end
      mover_queue.push_back(item);
      begin
        logic [255:0] mask;
        mask = strobe_mask(item.strb);
        if (granule_address[39]) begin
          stage_expected[granule_address[12:5]] = (stage_expected[granule_address[12:5]] & ~mask) | (item.data & mask);
        end else begin
          merge_expected(granule_address[39:5], item.data, mask);
        end
      end
    end
  endtask

  function automatic int mover_records(input logic [39:0] address, input int granules);
    int count;
    count = 0;
    for (int g = 0; g < granules; g++) begin
      logic [39:0] granule_address;
      granule_address = address + 40'(32 * g);
      if (g == granules - 1 || granule_address[6:5] == 2'd3) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_quiet(input int limit, input string phase);
    int cycles;
    cycles = 0;
    while ((in_queue.size() > 0 || mover_queue.size() > 0 || ack_expected.size() > 0
            || wr_busy || mwr_busy || wr_in_valid || mv_wr_valid) && cycles < limit) begin
      @(posedge noc_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("busy %b %b: records %b hub %b mover %b stage %b ack %b completion %b issue %b cmd %b wait %0d mover_out %0d",
               wr_busy, mwr_busy, dut.u_slots.rec_used, dut.u_slots.hub_valid, dut.u_slots.mover_valid,
               dut.u_slots.stage_valid, dut.u_slots.ack_valid, dut.u_slots.completion_waiting, dut.u_slots.issue_valid,
               dut.u_slots.cmd_valid, dut.u_slots.wait_count, dut.u_slots.mover_outstanding);
      for (int r = 0; r < 16; r++) begin
        if (dut.u_slots.rec_used[r]) begin
          $display("record %0d state %0d kind %0d mover %0d received %b length %0d", r, dut.u_slots.rec_state[r], dut.u_slots.rec_kind[r],
                   dut.u_slots.rec_mover[r], dut.u_slots.rec_received[r], dut.u_slots.rec_length[r]);
        end
      end
      fail($sformatf("%s did not finish: %0d acks, %0d flits, %0d mover granules left", phase, ack_expected.size(), in_queue.size(), mover_queue.size()));
      ack_expected.delete();
    end
  endtask

  task automatic check_memory(input string phase);
    foreach (memory_expected[granule]) begin
      if (!memory.exists(granule) || memory[granule] != memory_expected[granule]) begin
        fail($sformatf("%s: memory granule %h differs", phase, granule));
      end
    end
    for (int i = 0; i < 256; i++) begin
      if (stage_store[i] != stage_expected[i]) begin
        fail($sformatf("%s: staging granule %0d differs", phase, i));
      end
    end
  endtask

  task automatic power_up();
    noc_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    wait (noc_rst && mem_rst);
    repeat (2) @(posedge mem_clk);
    started = 1'b1;
    repeat (4) @(posedge mem_clk);
    noc_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    wait (noc_link && mem_link && !noc_rst && !mem_rst);
    @(posedge noc_clk);
  endtask

  // phase 1: mixed mesh writes, staging, errors and orphans
  task automatic phase_normal();
    logic [287:0] lists [16][$];
    logic [19:0] key;
    int drops_before;
    drops_before = drop_count;
    for (int s = 0; s < 12; s++) begin
      for (int w = 0; w < 6; w++) begin
        logic [287:0] flits [$];
        logic [39:0] address;
        int length;
        int first_block;
        int first_byte;
        int last_byte;
        logic [2:0] status;
        first_block = $urandom_range(3);
        length = $urandom_range(1, 4 - first_block);
        first_byte = $urandom_range(31);
        last_byte = $urandom_range(31);
        if (length == 1 && last_byte < first_byte) begin
          last_byte = first_byte;
        end
        status = ST_OK;
        case (w)
          0: address = {1'b0, 7'h01, 8'(s), 17'(w), 2'(first_block), 5'd0};
          1: address = {1'b1, 3'd0, 4'd1, 8'(s), 17'(w), 2'(first_block), 5'd0};
          2: address = {1'b1, 3'd0, 4'd0, 19'd0, 4'(s), 2'd1, 2'(first_block), 5'd0};
          3: begin
            address = {1'b1, 3'd0, 4'd2, 8'(s), 17'(w), 2'(first_block), 5'd0};
            status = ST_BAD_ADDR;
          end
          4: begin
            address = {1'b1, 3'd0, 4'd3, 8'(s), 17'(w), 2'(first_block), 5'd0};
            status = ST_SLVERR;
          end
          default: address = {1'b0, 7'h02, 8'(s), 17'(w), 2'(first_block), 5'd0};
        endcase
        mesh_write(8'(s + 1), address, length, first_byte, last_byte, status, 1'b0, flits, key);
        while (flits.size() > 0) begin
          lists[s].push_back(flits.pop_front());
        end
      end
    end
    // a block overrun is a bad address, its data is still taken
    begin
      logic [287:0] flits [$];
      mesh_write(8'd13, {1'b0, 7'h03, 25'd0, 2'd2, 5'd0}, 3, 0, 31, ST_BAD_ADDR, 1'b0, flits, key);
      while (flits.size() > 0) begin
        lists[12].push_back(flits.pop_front());
      end
    end
    send_interleaved(13, lists);
    // orphans: no open write, a duplicate, an index past the length
    begin
      logic [287:0] flits [$];
      in_queue.push_back(flit(T_WR_DATA, 8'd50, 12'd0, '1));
      mesh_write(8'd51, {1'b0, 7'h04, 25'd0, 2'd0, 5'd0}, 2, 0, 31, ST_OK, 1'b0, flits, key);
      in_queue.push_back(flits[0]);
      in_queue.push_back(flit(T_WR_DATA, 8'd51, 12'd3, '1));
      in_queue.push_back(flits[1]);
      in_queue.push_back(flits[1]);
      in_queue.push_back(flits[2]);
    end
    mover_copy({1'b0, 7'h10, 32'h0000_0040}, 23, 1'b1);
    mover_copy({1'b1, 3'd0, 4'd0, 19'd0, 8'd200, 5'd0}, 9, 1'b1);
    stage_rate = 60;
    aw_rate = 70;
    w_rate = 60;
    b_rate = 70;
    ack_rate = 50;
    wait_quiet(20000, "normal");
    if (drop_count - drops_before != 3) begin
      fail($sformatf("normal: %0d drops, expected 3", drop_count - drops_before));
    end
    check_memory("normal");
  endtask

  // phase 2: sustained mover copy and mesh write stream with long b latency
  task automatic phase_stream();
    int beats_start;
    longint cycle_start;
    real rate;
    logic [287:0] lists [16][$];
    logic [19:0] key;
    stage_rate = 100;
    aw_rate = 100;
    w_rate = 100;
    b_rate = 100;
    ack_rate = 100;
    latency = MEMORY_LATENCY;
    done_count = 0;
    beats_start = w_beats;
    mover_copy({1'b0, 7'h20, 32'h0000_0000}, 1024, 1'b0);
    wait (w_beats > beats_start + 128);
    @(posedge mem_clk);
    beats_start = w_beats;
    cycle_start = mem_cycle;
    wait (w_beats > beats_start + 768);
    @(posedge mem_clk);
    rate = real'(w_beats - beats_start) / real'(mem_cycle - cycle_start);
    $display("FIGURE mover_w_beats_per_cycle %0.3f", rate);
    if (rate < 0.98) begin
      fail("mover copy below 0.98 beat per mem_clk cycle");
    end
    wait_quiet(20000, "mover stream");
    if (done_count != 256) begin
      fail($sformatf("mover stream: %0d completions, expected 256", done_count));
    end
    for (int s = 0; s < 6; s++) begin
      for (int w = 0; w < 40; w++) begin
        logic [287:0] flits [$];
        mesh_write(8'(s + 1), {1'b0, 7'h30, 8'(s), 17'(w), 2'd0, 5'd0}, 4, 0, 31, ST_OK, 1'b0, flits, key);
        while (flits.size() > 0) begin
          lists[s].push_back(flits.pop_front());
        end
      end
    end
    beats_start = w_beats;
    send_interleaved(6, lists);
    wait (w_beats > beats_start + 128);
    @(posedge mem_clk);
    beats_start = w_beats;
    cycle_start = mem_cycle;
    wait (w_beats > beats_start + 640);
    @(posedge mem_clk);
    rate = real'(w_beats - beats_start) / real'(mem_cycle - cycle_start);
    $display("FIGURE mesh_w_beats_per_cycle %0.3f (data flits at 4 of 5 inbound cycles)", rate);
    if (rate < 0.85) begin
      fail("mesh write stream below 0.85 beat per mem_clk cycle");
    end
    wait_quiet(20000, "mesh stream");
    check_memory("stream");
    latency = 20;
  endtask

  // phase 3: mem reset in mid-traffic
  task automatic phase_mem_reset();
    logic [287:0] lists [16][$];
    logic [19:0] keys [$];
    logic [34:0] bases [$];
    logic [19:0] key;
    int records;
    memory_expected.delete();
    latency = 60;
    w_rate = 80;
    done_count = 0;
    done_abort = 0;
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 8; w++) begin
        logic [287:0] flits [$];
        mesh_write(8'(s + 1), {1'b0, 7'h40, 8'(s), 17'(w), 2'd0, 5'd0}, 4, 0, 31, ST_OK, 1'b1, flits, key);
        keys.push_back(key);
        bases.push_back({1'b0, 7'h40, 8'(s), 17'(w), 2'd0});
        while (flits.size() > 0) begin
          lists[s].push_back(flits.pop_front());
        end
      end
    end
    send_interleaved(8, lists);
    mover_copy({1'b0, 7'h41, 32'h0000_0000}, 640, 1'b0);
    records = mover_records({1'b0, 7'h41, 32'h0000_0000}, 640);
    wait (in_queue.size() == 0);
    repeat (20) @(posedge noc_clk);
    mem_rst_n = 1'b0;
    wait (!noc_link);
    // a write that arrives while the mem side is down
    begin
      logic [287:0] flits [$];
      mesh_write(8'd60, {1'b0, 7'h42, 25'd0, 2'd0, 5'd0}, 2, 0, 31, ST_ABORT, 1'b0, flits, key);
      while (flits.size() > 0) begin
        in_queue.push_back(flits.pop_front());
      end
    end
    repeat (30) @(posedge mem_clk);
    mem_rst_n = 1'b1;
    wait_quiet(20000, "mem reset");
    wait (noc_link && mem_link);
    // let both regions stop before the next write arrives
    repeat (50) @(posedge noc_clk);
    if (done_count != records) begin
      fail($sformatf("mem reset: %0d mover completions, expected %0d", done_count, records));
    end
    // every write was answered once; those answered OK must be in memory
    begin
      int aborts;
      aborts = 0;
      foreach (keys[i]) begin
        if (!ack_seen.exists(keys[i])) begin
          fail("mem reset: write without ack");
        end else if (ack_seen[keys[i]] == ST_ABORT) begin
          aborts++;
        end else if (ack_seen[keys[i]] != ST_OK) begin
          fail("mem reset: bad status");
        end else begin
          logic [34:0] granule;
          granule = bases[i];
          for (int k = 0; k < 4; k++) begin
            if (!memory.exists(granule + 35'(k)) || memory[granule + 35'(k)] != memory_expected[granule + 35'(k)]) begin
              fail("mem reset: acknowledged write missing");
            end
          end
        end
      end
      $display("mem reset: %0d of %0d mesh writes aborted, %0d of %0d mover records aborted", aborts, keys.size(), done_abort, records);
      if (aborts == 0 || done_abort == 0) begin
        fail("mem reset hit no write in flight");
      end
    end
    // traffic after the link is back
    memory_expected.delete();
    begin
      logic [287:0] flits [$];
      mesh_write(8'd61, {1'b0, 7'h43, 25'd0, 2'd1, 5'd0}, 3, 4, 27, ST_OK, 1'b0, flits, key);
      while (flits.size() > 0) begin
        in_queue.push_back(flits.pop_front());
      end
    end
    done_count = 0;
    done_bad = 0;
    done_abort = 0;
    mover_copy({1'b0, 7'h44, 32'h0000_0000}, 16, 1'b0);
    wait_quiet(20000, "after mem reset");
    if (done_count != 4 || done_bad != 0 || done_abort != 0) begin
      fail("after mem reset: mover completions");
    end
    check_memory("after mem reset");
    // a mem reset while the unit is idle, then a mover record once the regions have stopped
    mem_rst_n = 1'b0;
    wait (!noc_link);
    repeat (10) @(posedge mem_clk);
    mem_rst_n = 1'b1;
    wait (noc_link && mem_link);
    repeat (50) @(posedge noc_clk);
    done_count = 0;
    done_abort = 0;
    mover_copy({1'b0, 7'h45, 32'h0000_0000}, 1, 1'b0);
    wait_quiet(20000, "idle mem reset");
    if (done_count != 1 || done_abort != 0 || done_bad != 0) begin
      fail("idle mem reset: the mover record was not written");
    end
    check_memory("idle mem reset");
    w_rate = 100;
    latency = 20;
  endtask

  // phase 4: noc reset in mid-traffic with stalled w and b outstanding
  task automatic phase_noc_reset();
    logic [287:0] lists [16][$];
    logic [19:0] key;
    int acks_at_reset;
    int drops_before;
    memory_expected.delete();
    latency = 80;
    w_rate = 30;
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 8; w++) begin
        logic [287:0] flits [$];
        mesh_write(8'(s + 1), {1'b0, 7'h50, 8'(s), 17'(w), 2'd0, 5'd0}, 4, 0, 31, ST_OK, 1'b1, flits, key);
        while (flits.size() > 0) begin
          lists[s].push_back(flits.pop_front());
        end
      end
    end
    send_interleaved(8, lists);
    mover_copy({1'b0, 7'h51, 32'h0000_0000}, 64, 1'b0);
    repeat (120) @(posedge noc_clk);
    noc_rst_n = 1'b0;
    wait (noc_rst);
    @(posedge noc_clk);
    in_queue.delete();
    mover_queue.delete();
    ack_expected.delete();
    acks_at_reset = ack_count;
    repeat (10) @(posedge noc_clk);
    noc_rst_n = 1'b1;
    wait (!noc_rst);
    if (ack_count != acks_at_reset) begin
      fail("noc reset: ack sent for traffic from before the reset");
    end
    if (aw_queue.size() != 0 || w_queue.size() != 0 || b_queue.size() != 0 || mwr_busy) begin
      fail("noc reset: link up before the mem side finished its bursts");
    end
    // first cycle after the reset: write data left in the mesh, then a new write
    drops_before = drop_count;
    memory_expected.delete();
    w_rate = 100;
    latency = 20;
    in_queue.push_back(flit(T_WR_DATA, 8'd3, 12'd1, '1));
    begin
      logic [287:0] flits [$];
      mesh_write(8'd3, {1'b0, 7'h52, 25'd0, 2'd0, 5'd0}, 4, 0, 31, ST_OK, 1'b0, flits, key);
      while (flits.size() > 0) begin
        in_queue.push_back(flits.pop_front());
      end
    end
    done_count = 0;
    mover_copy({1'b0, 7'h53, 32'h0000_0000}, 8, 1'b0);
    wait_quiet(20000, "after noc reset");
    if (drop_count - drops_before != 1) begin
      fail("after noc reset: orphan data not dropped");
    end
    if (done_count != 2) begin
      fail("after noc reset: mover completions");
    end
    check_memory("after noc reset");
  endtask

  // data flits of a write in ascending (or descending) granule order
  function automatic void order_data(ref logic [287:0] flits [$], input bit descending);
    logic [287:0] data [$];
    for (int k = 1; k < flits.size(); k++) begin
      data.push_back(flits[k]);
    end
    data.sort() with (item[1:0] ^ {2{descending}});
    for (int k = 1; k < flits.size(); k++) begin
      flits[k] = data[k - 1];
    end
  endfunction

  function automatic logic [19:0] ack_at(input int position);
    return ack_order[ack_order.size() - position];
  endfunction

  task automatic wait_taken();
    while (in_queue.size() > 0 || wr_in_valid) begin
      @(posedge noc_clk);
    end
  endtask

  // write data in the cycle after its request (model_data_after_request)
  task automatic case_data_after_request();
    logic [287:0] first [$];
    logic [287:0] second [$];
    logic [19:0] key1;
    logic [19:0] key2;
    int drops_before;
    int aw_before;
    drops_before = drop_count;
    aw_before = aw_log.size();
    mesh_write(8'h70, {1'b0, 7'h60, 25'd0, 2'd0, 5'd0}, 2, 0, 31, ST_OK, 1'b0, first, key1);
    mesh_write(8'h70, {1'b0, 7'h60, 25'd1, 2'd0, 5'd0}, 1, 0, 31, ST_OK, 1'b0, second, key2);
    order_data(first, 1'b0);
    foreach (first[k]) in_queue.push_back(first[k]);
    foreach (second[k]) in_queue.push_back(second[k]);
    wait_quiet(5000, "data after request");
    if (drop_count != drops_before) begin
      fail("data after request: a data flit was dropped");
    end
    if (aw_log.size() != aw_before + 2 || aw_log[aw_before].len != 8'd1 || aw_log[aw_before].addr[39:5] != {1'b0, 7'h60, 25'd0, 2'd0}
        || aw_log[aw_before + 1].len != 8'd0 || aw_log[aw_before + 1].addr[39:5] != {1'b0, 7'h60, 25'd1, 2'd0}) begin
      fail("data after request: bursts not two beats then one, in request order");
    end
    if (ack_at(2) != key1 || ack_at(1) != key2) begin
      fail("data after request: acks out of order");
    end
    check_memory("data after request");
  endtask

  // last two granules on consecutive cycles (model_last_granules_back_to_back)
  task automatic case_last_granules_back_to_back();
    logic [287:0] flits [$];
    logic [19:0] key;
    int aw_before;
    aw_before = aw_log.size();
    mesh_write(8'h71, {1'b0, 7'h61, 25'd0, 2'd0, 5'd0}, 2, 0, 31, ST_OK, 1'b0, flits, key);
    order_data(flits, 1'b1);
    in_queue.push_back(flits[0]);
    wait_taken();
    repeat (4) @(posedge noc_clk);
    if (aw_log.size() != aw_before) begin
      fail("back to back: burst before the data");
    end
    in_queue.push_back(flits[1]);
    in_queue.push_back(flits[2]);
    wait_quiet(5000, "back to back");
    if (aw_log.size() != aw_before + 1 || aw_log[aw_before].len != 8'd1) begin
      fail("back to back: expected exactly one burst of two beats");
    end
    if (ack_seen[key] != ST_OK) begin
      fail("back to back: ack");
    end
    check_memory("back to back");
  endtask

  // acks of one source across kinds: memory, bad address, staging, memory
  task automatic case_ack_order_kinds();
    logic [287:0] flits [$];
    logic [19:0] keys [4];
    latency = 200;
    mesh_write(8'h72, {1'b0, 7'h62, 25'd0, 2'd0, 5'd0}, 1, 0, 31, ST_OK, 1'b0, flits, keys[0]);
    foreach (flits[k]) in_queue.push_back(flits[k]);
    mesh_write(8'h72, {1'b1, 3'd0, 4'd2, 25'd0, 2'd0, 5'd0}, 2, 0, 31, ST_BAD_ADDR, 1'b0, flits, keys[1]);
    foreach (flits[k]) in_queue.push_back(flits[k]);
    mesh_write(8'h72, {1'b1, 3'd0, 4'd0, 19'd0, 6'd60, 2'd0, 5'd0}, 2, 3, 30, ST_OK, 1'b0, flits, keys[2]);
    foreach (flits[k]) in_queue.push_back(flits[k]);
    mesh_write(8'h72, {1'b0, 7'h62, 25'd1, 2'd0, 5'd0}, 1, 0, 31, ST_OK, 1'b0, flits, keys[3]);
    foreach (flits[k]) in_queue.push_back(flits[k]);
    wait_quiet(5000, "ack order across kinds");
    for (int k = 0; k < 4; k++) begin
      if (ack_at(4 - k) != keys[k]) begin
        fail($sformatf("ack order across kinds: ack %0d out of place", k));
      end
    end
    latency = 20;
    check_memory("ack order across kinds");
  endtask

  // abort acks after a mem reset leave in arrival order (model_abort_ack_order),
  // and a write still open at the reset is aborted when its data arrives later
  task automatic case_abort_ack_order();
    logic [287:0] flits [$];
    logic [287:0] open_write [$];
    logic [19:0] keys [3];
    int bursts_before;
    latency = 100000;
    bursts_before = bursts;
    mesh_write(8'h73, {1'b0, 7'h63, 25'd0, 2'd0, 5'd0}, 1, 0, 31, ST_ABORT, 1'b0, flits, keys[0]);
    foreach (flits[k]) in_queue.push_back(flits[k]);
    mesh_write(8'h73, {1'b0, 7'h63, 25'd1, 2'd0, 5'd0}, 1, 0, 31, ST_ABORT, 1'b0, flits, keys[1]);
    foreach (flits[k]) in_queue.push_back(flits[k]);
    wait (bursts == bursts_before + 2);
    mesh_write(8'h73, {1'b0, 7'h63, 25'd2, 2'd0, 5'd0}, 2, 0, 31, ST_ABORT, 1'b0, open_write, keys[2]);
    order_data(open_write, 1'b0);
    in_queue.push_back(open_write[0]);
    in_queue.push_back(open_write[1]);
    wait_taken();
    repeat (10) @(posedge noc_clk);
    mem_rst_n = 1'b0;
    repeat (20) @(posedge mem_clk);
    mem_rst_n = 1'b1;
    wait (noc_link && mem_link);
    latency = 20;
    repeat (10) @(posedge noc_clk);
    in_queue.push_back(open_write[2]);
    wait_quiet(5000, "abort ack order");
    for (int k = 0; k < 3; k++) begin
      if (ack_at(3 - k) != keys[k]) begin
        fail($sformatf("abort ack order: ack of write %0d out of place", k + 1));
      end
    end
  endtask

  // records reused after a noc reset (model_slot_reuse_after_noc_reset)
  task automatic case_slot_reuse_after_noc_reset();
    logic [287:0] flits [$];
    logic [19:0] key;
    int beats_before;
    int acks_at_reset;
    memory_expected.delete();
    beats_before = w_beats;
    w_hold_after = 1;
    mesh_write(8'h74, {1'b0, 7'h64, 25'd0, 2'd0, 5'd0}, 2, 0, 31, ST_OK, 1'b0, flits, key);
    foreach (flits[k]) in_queue.push_back(flits[k]);
    wait (w_beats == beats_before + 1 && w_stall);
    repeat (5) @(posedge noc_clk);
    noc_rst_n = 1'b0;
    wait (noc_rst);
    ack_expected.delete();
    acks_at_reset = ack_count;
    repeat (20) @(posedge noc_clk);
    noc_rst_n = 1'b1;
    fork
      begin
        repeat (100) @(posedge mem_clk);
        w_stall = 1'b0;
      end
    join_none
    wait (!noc_rst);
    if (w_stall) begin
      fail("slot reuse: noc side left reset before the stalled burst finished");
    end
    mesh_write(8'h75, {1'b0, 7'h65, 25'd0, 2'd0, 5'd0}, 2, 0, 31, ST_OK, 1'b0, flits, key);
    foreach (flits[k]) in_queue.push_back(flits[k]);
    wait_quiet(5000, "slot reuse");
    if (ack_count != acks_at_reset + 1 || ack_seen[key] != ST_OK) begin
      fail("slot reuse: expected one ack, OK, for the write after the reset");
    end
    check_memory("slot reuse");
  endtask

  // borrowing under fifteen writers (model_borrow_waits_for_request)
  task automatic case_borrow_waits_for_request();
    logic [287:0] lists [16][$];
    logic [19:0] key;
    int records;
    int borrows_before;
    int checks_before;
    latency = MEMORY_LATENCY;
    done_count = 0;
    done_bad = 0;
    done_abort = 0;
    borrows_before = borrows;
    checks_before = borrow_checks;
    for (int s = 0; s < 15; s++) begin
      for (int w = 0; w < 8; w++) begin
        logic [287:0] flits [$];
        mesh_write(8'(s + 1), {1'b0, 7'h66, 8'(s), 17'(w), 2'd0, 5'd0}, 4, 0, 31, ST_OK, 1'b0, flits, key);
        while (flits.size() > 0) begin
          lists[s].push_back(flits.pop_front());
        end
      end
    end
    send_interleaved(15, lists);
    mover_copy({1'b0, 7'h67, 32'h0000_0000}, 256, 1'b0);
    records = mover_records({1'b0, 7'h67, 32'h0000_0000}, 256);
    wait_quiet(40000, "borrow");
    $display("borrow: %0d borrowed mover records, %0d cycles with a request waiting",
             borrows - borrows_before, borrow_checks - checks_before);
    if (done_count != records || done_bad != 0 || done_abort != 0) begin
      fail("borrow: mover completions");
    end
    if (borrows == borrows_before || borrow_checks == checks_before) begin
      fail("borrow: the case did not exercise the check");
    end
    latency = 20;
    check_memory("borrow");
  endtask

  task automatic phase_model_cases();
    in_rate = 100;
    mover_rate = 100;
    stage_rate = 100;
    aw_rate = 100;
    w_rate = 100;
    b_rate = 100;
    ack_rate = 100;
    latency = 20;
    memory_expected.delete();
    case_data_after_request();
    case_last_granules_back_to_back();
    case_ack_order_kinds();
    case_abort_ack_order();
    case_slot_reuse_after_noc_reset();
    case_borrow_waits_for_request();
  endtask

  initial begin
    power_up();
    phase_normal();
    $display("normal: %0d bursts, %0d acks, %0d drops, %0d borrowed mover records", bursts, ack_count, drop_count, borrows);
    phase_stream();
    phase_mem_reset();
    phase_noc_reset();
    phase_model_cases();
    // both regions stop once the unit is idle
    begin
      int write_before;
      int mem_write_before;
      repeat (20) @(posedge mem_clk);
      write_before = write_edges;
      mem_write_before = mem_write_edges;
      repeat (200) @(posedge mem_clk);
      $display("idle: region write %0d edges, region mem write %0d edges in 200 mem_clk cycles",
               write_edges - write_before, mem_write_edges - mem_write_before);
      if (write_edges != write_before || mem_write_edges != mem_write_before) begin
        fail("a region kept running while idle");
      end
    end
    if (errors == 0) begin
      $display("PASS tb_write");
    end else begin
      $display("FAIL tb_write: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_write: watchdog");
    $finish;
  end

endmodule
