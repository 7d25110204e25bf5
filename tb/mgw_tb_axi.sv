`timescale 1ns/1ps

module mgw_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);
  import mgw_ref::*;

  localparam real DRIVE_DELAY = 0.02;

  class axi_burst;
    int id;
    longint granule;
    int length;
    int beat;
    longint ready;
    logic [255:0] data [$];
    logic [31:0] strobe [$];
  endclass

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
    real time_ns;
  } write_beat_t;

  // inputs of the gateway change a little after the edge that sampled them
  logic drive_axi_awready;
  logic drive_axi_wready;
  logic [5:0] drive_axi_bid;
  logic [1:0] drive_axi_bresp;
  logic drive_axi_bvalid;
  logic drive_axi_arready;
  logic [5:0] drive_axi_rid;
  logic [255:0] drive_axi_rdata;
  logic [1:0] drive_axi_rresp;
  logic drive_axi_rlast;
  logic drive_axi_rvalid;
  assign #(DRIVE_DELAY) axi_awready = drive_axi_awready;
  assign #(DRIVE_DELAY) axi_wready = drive_axi_wready;
  assign #(DRIVE_DELAY) axi_bid = drive_axi_bid;
  assign #(DRIVE_DELAY) axi_bresp = drive_axi_bresp;
  assign #(DRIVE_DELAY) axi_bvalid = drive_axi_bvalid;
  assign #(DRIVE_DELAY) axi_arready = drive_axi_arready;
  assign #(DRIVE_DELAY) axi_rid = drive_axi_rid;
  assign #(DRIVE_DELAY) axi_rdata = drive_axi_rdata;
  assign #(DRIVE_DELAY) axi_rresp = drive_axi_rresp;
  assign #(DRIVE_DELAY) axi_rlast = drive_axi_rlast;
  assign #(DRIVE_DELAY) axi_rvalid = drive_axi_rvalid;

  localparam int RESET_GRACE = 4;

  granule_store store;
  prng random;
  int reset_edges;

  // behaviour, set by the tests
  int read_latency;
  int read_jitter;
  int write_latency;
  int ar_stall;
  int aw_stall;
  int w_stall;
  int r_gap;
  int b_stall;
  bit reorder;
  bit hold_ar;
  bit hold_aw;
  bit hold_w;
  bit hold_r;
  bit hold_b;
  int w_budget;
  bit log_enable;

  // state
  longint cycle;
  axi_burst read_queue [64][$];
  int read_current;
  axi_burst write_open [$];
  write_beat_t write_pending [$];
  axi_burst response_queue [64][$];
  bit forbidden [longint];
  logic [5:0] owner [longint];

  // records
  real read_time [longint];
  real read_log [$];
  real write_log [$];
  axi_burst write_order [$];
  longint read_beats;
  longint write_beats;
  longint reads_accepted;
  longint writes_accepted;
  bit trace;

  // stability of the master's channels
  bit ar_waiting;
  logic [56:0] ar_held;
  bit aw_waiting;
  logic [56:0] aw_held;
  bit w_waiting;
  logic [288:0] w_held;

  initial begin
    store = new();
    reset_edges = 0;
    random = new(64'd3);
    read_latency = 20;
    read_jitter = 0;
    write_latency = 10;
    ar_stall = 0;
    aw_stall = 0;
    w_stall = 0;
    r_gap = 0;
    b_stall = 0;
    reorder = 1'b1;
    hold_ar = 1'b0;
    hold_aw = 1'b0;
    hold_w = 1'b0;
    hold_r = 1'b0;
    hold_b = 1'b0;
    w_budget = -1;
    log_enable = 1'b0;
    cycle = 0;
    read_current = -1;
    read_beats = 0;
    write_beats = 0;
    reads_accepted = 0;
    writes_accepted = 0;
    trace = 1'b0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_held = '0;
    aw_held = '0;
    w_held = '0;
    drive_axi_awready = 1'b0;
    drive_axi_wready = 1'b0;
    drive_axi_bid = '0;
    drive_axi_bresp = '0;
    drive_axi_bvalid = 1'b0;
    drive_axi_arready = 1'b0;
    drive_axi_rid = '0;
    drive_axi_rdata = '0;
    drive_axi_rresp = '0;
    drive_axi_rlast = 1'b0;
    drive_axi_rvalid = 1'b0;
  end

  function automatic void seed(longint value);
    random = new(value * 64'd104729 + 64'd5);
  endfunction

  function automatic logic [255:0] peek(longint granule);
    return store.read(granule);
  endfunction

  // a test may place data in its own memory before the gateway reads it
  function automatic void preload(longint granule, logic [255:0] data);
    store.data[granule] = data;
  endfunction

  function automatic int outstanding_reads();
    int total;
    total = 0;
    for (int i = 0; i < 64; i++)
      total += read_queue[i].size();
    return total;
  endfunction

  function automatic int outstanding_writes();
    int total;
    total = write_open.size() + write_pending.size();
    for (int i = 0; i < 64; i++)
      total += response_queue[i].size();
    return total;
  endfunction

  function automatic void clear();
    for (int i = 0; i < 64; i++) begin
      read_queue[i].delete();
      response_queue[i].delete();
    end
    write_open.delete();
    write_pending.delete();
    read_current = -1;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
  endfunction

  function automatic void check_burst(string channel, logic [5:0] id, logic [39:0] address, logic [7:0] length,
                                      logic [2:0] size, logic [1:0] burst);
    if (size != 3'd5 || burst != 2'd1)
      fail($sformatf("%s id %0d: size %0d burst %0d, expected 32-byte INCR", channel, id, size, burst));
    if (length > 8'd15)
      fail($sformatf("%s id %0d address %h: %0d beats, more than 16", channel, id, address, length + 1));
    if (address[4:0] != 0)
      fail($sformatf("%s id %0d address %h not granule aligned", channel, id, address));
    if (int'(address[11:0]) + (int'(length) + 1) * 32 > 4096)
      fail($sformatf("%s id %0d address %h length %0d crosses 4 KB", channel, id, address, length + 1));
  endfunction

  function automatic void complete_write(axi_burst burst);
    logic [1:0] response;
    longint granule;
    response = axi_response(burst.granule);
    for (int i = 0; i < burst.length; i++) begin
      granule = burst.granule + i;
      if (forbidden.exists(granule) && burst.strobe[i] != 0)
        fail($sformatf("write burst to granule address %h after the drain: an old burst replayed", granule << 5));
      if (owner.exists(granule) && owner[granule] != 6'(burst.id) && burst.strobe[i] != 0)
        fail($sformatf("write to granule address %h with AWID %0d, expected %0d", granule << 5, burst.id,
                       owner[granule]));
      if (response == 2'b00)
        store.write(granule, burst.data[i], burst.strobe[i]);
      if (trace)
        $display("%0.3f axi W id %0d address %h strobe %h data %h", $realtime, burst.id, granule << 5,
                 burst.strobe[i], burst.data[i]);
    end
    burst.ready = cycle + write_latency;
    response_queue[burst.id].push_back(burst);
  endfunction

  function automatic int pick(ref axi_burst queues [64][$], input int current, input bit random_order);
    int candidates [$];
    int best;
    best = -1;
    for (int i = 0; i < 64; i++)
      if (queues[i].size() != 0 && queues[i][0].ready <= cycle)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    if (random_order)
      return candidates[random.below(candidates.size())];
    if (current >= 0 && queues[current].size() != 0 && queues[current][0].beat != 0)
      return current;
    foreach (candidates[i])
      if (best < 0 || queues[candidates[i]][0].ready < queues[best][0].ready)
        best = candidates[i];
    return best;
  endfunction

  always @(posedge clk) begin
    axi_burst burst;
    write_beat_t beat;
    int id;
    longint granule;
    logic [1:0] response;
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > RESET_GRACE && (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready))
        fail($sformatf("AXI outputs active while mem_rst_n is low (arvalid %b awvalid %b wvalid %b rready %b bready %b)",
                       axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      clear();
      drive_axi_awready <= 1'b0;
      drive_axi_wready <= 1'b0;
      drive_axi_bvalid <= 1'b0;
      drive_axi_arready <= 1'b0;
      drive_axi_rvalid <= 1'b0;
    end else begin
      reset_edges = 0;

      // channel stability
      if (ar_waiting && (!axi_arvalid || ar_held != {axi_arid, axi_araddr, axi_arlen, axi_arsize}))
        fail("AR changed or dropped while waiting for arready");
      if (aw_waiting && (!axi_awvalid || aw_held != {axi_awid, axi_awaddr, axi_awlen, axi_awsize}))
        fail("AW changed or dropped while waiting for awready");
      if (w_waiting && (!axi_wvalid || w_held != {axi_wdata, axi_wstrb, axi_wlast}))
        fail("W changed or dropped while waiting for wready");
      ar_waiting = axi_arvalid && !axi_arready;
      ar_held = {axi_arid, axi_araddr, axi_arlen, axi_arsize};
      aw_waiting = axi_awvalid && !axi_awready;
      aw_held = {axi_awid, axi_awaddr, axi_awlen, axi_awsize};
      w_waiting = axi_wvalid && !axi_wready;
      w_held = {axi_wdata, axi_wstrb, axi_wlast};

      // read address
      if (axi_arvalid && axi_arready) begin
        check_burst("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        if (axi_arid != MOVER_ARID && int'(axi_arid) >= RD_TAGS)
          fail($sformatf("ARID %0d is neither a read tag nor the mover's", axi_arid));
        if (axi_arid != MOVER_ARID && read_queue[axi_arid].size() != 0)
          fail($sformatf("ARID %0d sent again while its burst is still outstanding", axi_arid));
        burst = new();
        burst.id = int'(axi_arid);
        burst.granule = longint'(axi_araddr[39:5]);
        burst.length = int'(axi_arlen) + 1;
        burst.beat = 0;
        burst.ready = cycle + read_latency + random.below(read_jitter + 1);
        read_queue[axi_arid].push_back(burst);
        reads_accepted++;
        if (trace)
          $display("%0.3f axi AR id %0d address %h length %0d", $realtime, axi_arid, axi_araddr, axi_arlen + 1);
      end
      drive_axi_arready <= !hold_ar && !random.chance(ar_stall);

      // read data
      if (axi_rvalid && axi_rready) begin
        burst = read_queue[axi_rid][0];
        granule = burst.granule + burst.beat;
        read_time[granule] = $realtime;
        read_beats++;
        if (log_enable && axi_rid == MOVER_ARID)
          read_log.push_back($realtime);
        burst.beat++;
        if (burst.beat == burst.length)
          void'(read_queue[axi_rid].pop_front());
      end
      if (!axi_rvalid || axi_rready) begin
        id = -1;
        if (!hold_r && !random.chance(r_gap))
          id = pick(read_queue, read_current, reorder);
        if (id >= 0) begin
          burst = read_queue[id][0];
          granule = burst.granule + burst.beat;
          response = axi_response(granule);
          drive_axi_rid <= 6'(id);
          drive_axi_rdata <= (response == 2'b00) ? store.read(granule) : '0;
          drive_axi_rresp <= response;
          drive_axi_rlast <= (burst.beat == burst.length - 1);
          drive_axi_rvalid <= 1'b1;
          read_current = id;
        end else begin
          drive_axi_rvalid <= 1'b0;
        end
      end

      // write address and data
      if (axi_awvalid && axi_awready) begin
        check_burst("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        if (axi_awid != MESH_AWID && axi_awid != MOVER_AWID)
          fail($sformatf("AWID %0d is neither the mesh's nor the mover's", axi_awid));
        burst = new();
        burst.id = int'(axi_awid);
        burst.granule = longint'(axi_awaddr[39:5]);
        burst.length = int'(axi_awlen) + 1;
        burst.beat = 0;
        write_open.push_back(burst);
        write_order.push_back(burst);
        if (write_order.size() > 256)
          void'(write_order.pop_front());
        writes_accepted++;
      end
      drive_axi_awready <= !hold_aw && !random.chance(aw_stall);
      if (axi_wvalid && axi_wready) begin
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        beat.time_ns = $realtime;
        write_pending.push_back(beat);
        write_beats++;
        if (w_budget > 0)
          w_budget--;
      end
      drive_axi_wready <= !hold_w && w_budget != 0 && !random.chance(w_stall);
      while (write_open.size() != 0 && write_pending.size() != 0) begin
        burst = write_open[0];
        beat = write_pending.pop_front();
        if (beat.last != (burst.beat == burst.length - 1))
          fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst to %h", beat.last, burst.beat, burst.length,
                         burst.granule << 5));
        if (log_enable && burst.id == int'(MOVER_AWID))
          write_log.push_back(beat.time_ns);
        burst.data.push_back(beat.data);
        burst.strobe.push_back(beat.strobe);
        burst.beat++;
        if (burst.beat == burst.length) begin
          void'(write_open.pop_front());
          complete_write(burst);
        end
      end

      // write response
      if (axi_bvalid && axi_bready)
        void'(response_queue[axi_bid].pop_front());
      if (!axi_bvalid || axi_bready) begin
        id = -1;
        if (!hold_b && !random.chance(b_stall))
          id = pick(response_queue, -1, reorder);
        if (id >= 0) begin
          drive_axi_bid <= 6'(id);
          drive_axi_bresp <= axi_response(response_queue[id][0].granule);
          drive_axi_bvalid <= 1'b1;
        end else begin
          drive_axi_bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
