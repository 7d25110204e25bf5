module tb_read;

  timeunit 1ps;
  timeprecision 1ps;

  import mgw_pkg::*;

  localparam logic [7:0] NODE = 8'h21;
  localparam int         NOC_HALF = 444;
  localparam int         MEM_HALF = 500;
  localparam logic [7:0] APERTURE_UPPER = 8'h5A;

  // clocks and resets
  logic noc_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  always #NOC_HALF noc_clk = ~noc_clk;
  always #MEM_HALF mem_clk = ~mem_clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t %s", $time, message);
    errors++;
  endtask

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
  logic mrd_drained;

  mgw_reset_ctrl u_reset (
    .noc_clk          (noc_clk),
    .mem_clk          (mem_clk),
    .noc_rst_n        (noc_rst_n),
    .mem_rst_n        (mem_rst_n),
    .scan_mode        (1'b0),
    .mem_drained      (mrd_drained),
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

  // design under test
  logic [71:0]  cfg_apertures;
  logic         rd_in_valid = 1'b0;
  logic         rd_in_ready;
  logic [287:0] rd_in_flit = '0;
  logic         st_rd_valid;
  logic         st_rd_ready = 1'b0;
  logic [7:0]   st_rd_index;
  logic [7:0]   st_rd_len;
  logic [7:0]   st_rd_node;
  logic [3:0]   st_rd_id;
  logic         mv_ar_valid = 1'b0;
  logic         mv_ar_ready;
  logic [39:0]  mv_ar_addr = '0;
  logic [3:0]   mv_ar_len = '0;
  logic         rb_mv_valid;
  logic         rb_mv_ready = 1'b0;
  logic [255:0] rb_mv_data;
  logic         rb_mv_err;
  logic [1:0]   rb_mv_resp;
  logic         rr_out_valid;
  logic         rr_out_ready = 1'b0;
  logic [287:0] rr_out_flit;
  logic         rd_busy;
  logic         rb_pending;
  logic         mrd_busy;
  logic         ar_pending;

  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [5:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;

  // aperture 1 enabled, aperture 2 present but disabled
  always_comb begin
    cfg_apertures = '0;
    cfg_apertures[9*1 +: 9] = {1'b1, APERTURE_UPPER};
    cfg_apertures[9*2 +: 9] = {1'b0, 8'h33};
  end

  mgw_rd_engine #(
    .RD_TAGS (32)
  ) dut (
    .noc_clk       (noc_clk),
    .rd_clk        (noc_clk),
    .noc_rst       (noc_rst),
    .noc_link      (noc_link),
    .noc_clear     (noc_clear),
    .mem_up        (noc_link),
    .mem_clk       (mem_clk),
    .mrd_clk       (mem_clk),
    .mem_rst       (mem_rst),
    .mem_link      (mem_link),
    .mem_clear     (mem_clear),
    .mem_drain     (mem_drain),
    .mrd_drained   (mrd_drained),
    .cfg_node_id   (NODE),
    .cfg_apertures (cfg_apertures),
    .rd_in_valid   (rd_in_valid),
    .rd_in_ready   (rd_in_ready),
    .rd_in_flit    (rd_in_flit),
    .st_rd_valid   (st_rd_valid),
    .st_rd_ready   (st_rd_ready),
    .st_rd_index   (st_rd_index),
    .st_rd_len     (st_rd_len),
    .st_rd_node    (st_rd_node),
    .st_rd_id      (st_rd_id),
    .mv_ar_valid   (mv_ar_valid),
    .mv_ar_ready   (mv_ar_ready),
    .mv_ar_addr    (mv_ar_addr),
    .mv_ar_len     (mv_ar_len),
    .rb_mv_valid   (rb_mv_valid),
    .rb_mv_ready   (rb_mv_ready),
    .rb_mv_data    (rb_mv_data),
    .rb_mv_err     (rb_mv_err),
    .rb_mv_resp    (rb_mv_resp),
    .rr_out_valid  (rr_out_valid),
    .rr_out_ready  (rr_out_ready),
    .rr_out_flit   (rr_out_flit),
    .rd_busy       (rd_busy),
    .rb_pending    (rb_pending),
    .mrd_busy      (mrd_busy),
    .ar_pending    (ar_pending),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready)
  );

  // memory contents
  function automatic logic [255:0] granule_data(input logic [34:0] granule);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = granule[31:0] ^ (32'h0101_0101 * k) ^ {granule[34:32], 29'd0};
    end
    return data;
  endfunction

  // SLVERR on granules [slverr_low, slverr_high), DECERR on [decerr_low, decerr_high)
  logic [34:0] slverr_low = '0;
  logic [34:0] slverr_high = '0;
  logic [34:0] decerr_low = '0;
  logic [34:0] decerr_high = '0;

  function automatic logic [1:0] granule_resp(input logic [34:0] granule);
    if (granule >= slverr_low && granule < slverr_high) begin
      return 2'b10;
    end
    if (granule >= decerr_low && granule < decerr_high) begin
      return 2'b11;
    end
    return 2'b00;
  endfunction

  // axi memory model, bursts kept in arrival order
  localparam int MAX_BURSTS = 512;

  logic [5:0]  burst_id [MAX_BURSTS];
  logic [34:0] burst_granule [MAX_BURSTS];
  int          burst_beats [MAX_BURSTS];
  int          burst_sent [MAX_BURSTS];
  longint      burst_due [MAX_BURSTS];
  int          burst_count = 0;

  int     memory_latency = 20;
  bit     memory_reorder = 1'b0;
  int     arready_percent = 100;
  longint mem_cycle = 0;
  int     presenting = -1;
  int     ar_count = 0;
  int     mover_ar_count = 0;

  realtime capture_time [logic [34:0]];

  task automatic remove_burst(input int index);
    for (int b = index; b < burst_count - 1; b++) begin
      burst_id[b] = burst_id[b + 1];
      burst_granule[b] = burst_granule[b + 1];
      burst_beats[b] = burst_beats[b + 1];
      burst_sent[b] = burst_sent[b + 1];
      burst_due[b] = burst_due[b + 1];
    end
    burst_count--;
  endtask

  always @(posedge mem_clk) begin
    mem_cycle <= mem_cycle + 1;
    if (!mem_rst_n) begin
      burst_count = 0;
      presenting = -1;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        if (axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_arlen > 8'd15 || axi_araddr[4:0] != 5'd0) begin
          fail($sformatf("bad AR size %0d burst %0d len %0d addr %h", axi_arsize, axi_arburst, axi_arlen, axi_araddr));
        end
        if ((axi_araddr[11:5] + axi_arlen) > 8'd127) begin
          fail($sformatf("AR crosses 4 KB: addr %h len %0d", axi_araddr, axi_arlen));
        end
        burst_id[burst_count] = axi_arid;
        burst_granule[burst_count] = axi_araddr[39:5];
        burst_beats[burst_count] = int'(axi_arlen) + 1;
        burst_sent[burst_count] = 0;
        burst_due[burst_count] = mem_cycle + longint'(memory_latency);
        burst_count++;
        ar_count++;
      end
      if (axi_rvalid && axi_rready) begin
        capture_time[burst_granule[presenting] + 35'(burst_sent[presenting])] = $realtime;
        burst_sent[presenting]++;
        if (burst_sent[presenting] == burst_beats[presenting]) begin
          remove_burst(presenting);
        end
        presenting = -1;
      end
      if (presenting < 0) begin
        int choices[$];
        choices.delete();
        for (int b = 0; b < burst_count; b++) begin
          bit first_of_id;
          first_of_id = 1'b1;
          for (int a = 0; a < b; a++) begin
            if (burst_id[a] == burst_id[b]) begin
              first_of_id = 1'b0;
            end
          end
          if (first_of_id && burst_due[b] <= mem_cycle) begin
            choices.push_back(b);
          end
          if (!memory_reorder && b == 0) begin
            break;
          end
        end
        if (choices.size() > 0) begin
          if (memory_reorder) begin
            presenting = choices[$urandom_range(choices.size() - 1)];
          end else begin
            presenting = choices[0];
          end
        end
      end
      if (presenting >= 0) begin
        logic [34:0] granule;
        granule = burst_granule[presenting] + 35'(burst_sent[presenting]);
        axi_rvalid <= 1'b1;
        axi_rid <= burst_id[presenting];
        axi_rdata <= granule_data(granule);
        axi_rresp <= granule_resp(granule);
        axi_rlast <= burst_sent[presenting] + 1 == burst_beats[presenting];
      end else begin
        axi_rvalid <= 1'b0;
      end
      axi_arready <= $urandom_range(99) < arready_percent;
    end
  end

  // reset behaviour at the axi port; a register clears at the first edge that
  // sees the synchronous reset
  bit mem_rst_seen = 1'b0;

  always @(negedge mem_clk) begin
    if (mem_rst && mem_rst_seen && (axi_arvalid || axi_rready)) begin
      fail("axi valid or rready during mem reset");
    end
    mem_rst_seen = mem_rst;
  end

  // requests in flight, keyed by {node, id}
  typedef enum int {
    KIND_MEMORY,
    KIND_BAD,
    KIND_STAGING
  } kind_t;

  typedef struct {
    kind_t       kind;
    logic [34:0] granule;
    int          length;
    bit          abort_ok;
    bit [255:0]  seen;
    int          count;
  } request_t;

  request_t requests [logic [11:0]];
  int       next_key = 0;
  int       flits_data = 0;
  int       flits_error = 0;
  int       flits_abort = 0;
  int       completed = 0;
  int       staging_count = 0;
  int       out_ready_percent = 100;
  bit       mem_going_down = 1'b0;

  function automatic logic [11:0] new_key();
    logic [11:0] key;
    do begin
      key = 12'(next_key);
      next_key = (next_key + 37) % 4096;
    end while (requests.exists(key));
    return key;
  endfunction

  // one RD_REQ; address is the flit's 40-bit address, axi_granule the granule it maps to
  task automatic send_read(input logic [39:0] address, input int length, input kind_t kind, input logic [34:0] axi_granule);
    logic [11:0] key;
    request_t    request;
    key = new_key();
    request.kind = kind;
    request.granule = axi_granule;
    request.length = length;
    request.abort_ok = mem_going_down || !noc_link;
    request.seen = '0;
    request.count = 0;
    requests[key] = request;
    @(negedge noc_clk);
    rd_in_flit = '0;
    rd_in_flit[TYPE_HI:TYPE_LO] = T_RD_REQ;
    rd_in_flit[DEST_HI:DEST_LO] = NODE;
    rd_in_flit[SRC_HI:SRC_LO] = 8'h07;
    rd_in_flit[FIELD_HI:FIELD_LO] = {key[3:0], 8'(length - 1)};
    rd_in_flit[39:0] = address;
    rd_in_flit[47:40] = key[11:4];
    rd_in_valid = 1'b1;
    #1;
    while (!rd_in_ready) begin
      @(negedge noc_clk);
      #1;
    end
    @(negedge noc_clk);
    rd_in_valid = 1'b0;
  endtask

  task automatic send_memory(input logic [34:0] granule, input int length);
    send_read({granule, 5'd0}, length, KIND_MEMORY, granule);
  endtask

  // outbound flits; the receiver is in reset with the engine
  bit noc_rst_seen = 1'b0;

  always @(negedge noc_clk) begin
    rr_out_ready = !noc_rst && ($urandom_range(99) < out_ready_percent);
    #2;
    if (rr_out_valid && rr_out_ready) begin
      check_flit(rr_out_flit);
    end
    if (noc_rst && noc_rst_seen && rr_out_valid) begin
      fail("rr_out_valid during noc reset");
    end
    noc_rst_seen = noc_rst;
  end

  realtime worst_latency = 0;
  bit      measure_latency = 1'b0;

  task automatic check_flit(input logic [287:0] flit);
    logic [11:0] key;
    int          index;
    logic [2:0]  code;
    key = {flit[DEST_HI:DEST_LO], flit[FIELD_HI-:4]};
    index = int'(flit[FIELD_LO+7:FIELD_LO]);
    code = flit[2:0];
    if (flit[SRC_HI:SRC_LO] != NODE) begin
      fail($sformatf("flit source %h", flit[SRC_HI:SRC_LO]));
    end
    if (!requests.exists(key)) begin
      fail($sformatf("flit for no request: key %h type %h index %0d", key, flit[TYPE_HI:TYPE_LO], index));
      return;
    end
    if (index >= requests[key].length || requests[key].seen[index]) begin
      fail($sformatf("flit index %0d of key %h out of range or repeated", index, key));
      return;
    end
    requests[key].seen[index] = 1'b1;
    requests[key].count++;
    if (flit[TYPE_HI:TYPE_LO] == T_RD_DATA) begin
      logic [34:0] granule;
      granule = requests[key].granule + 35'(index);
      flits_data++;
      if (requests[key].kind != KIND_MEMORY) begin
        fail($sformatf("data flit for a request that must fail, key %h", key));
      end else if (flit[255:0] != granule_data(granule)) begin
        fail($sformatf("data of key %h index %0d: %h, expected %h", key, index, flit[63:0], granule_data(granule)[63:0]));
      end else if (granule_resp(granule) != 2'b00) begin
        fail($sformatf("data flit for an error granule, key %h index %0d", key, index));
      end
      if (measure_latency) begin
        realtime latency;
        latency = $realtime - NOC_HALF - 2 - capture_time[granule];
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
    end else if (flit[TYPE_HI:TYPE_LO] == T_RD_ERR) begin
      logic [2:0] expected;
      logic [1:0] resp;
      flits_error++;
      resp = granule_resp(requests[key].granule + 35'(index));
      if (flit[255:3] != '0) begin
        fail("RD_ERR payload not zero above the code");
      end
      if (requests[key].kind == KIND_BAD) begin
        expected = ST_BAD_ADDR;
      end else begin
        case (resp)
          2'b10: expected = ST_SLVERR;
          2'b11: expected = ST_DECERR;
          default: expected = ST_OK;
        endcase
      end
      if (code == ST_ABORT && requests[key].abort_ok && requests[key].kind == KIND_MEMORY) begin
        flits_abort++;
      end else if (code != expected) begin
        fail($sformatf("RD_ERR code %0d, expected %0d, key %h index %0d", code, expected, key, index));
      end
    end else begin
      fail($sformatf("flit type %h", flit[TYPE_HI:TYPE_LO]));
    end
    if (requests[key].count == requests[key].length) begin
      requests.delete(key);
      completed++;
    end
  endtask

  // staging requests
  always @(negedge noc_clk) begin
    st_rd_ready = $urandom_range(99) < 60;
    #2;
    if (st_rd_valid && st_rd_ready) begin
      logic [11:0] key;
      key = {st_rd_node, st_rd_id};
      if (!requests.exists(key) || requests[key].kind != KIND_STAGING) begin
        fail($sformatf("staging request for no staging read, key %h", key));
      end else if (st_rd_index != requests[key].granule[7:0] || int'(st_rd_len) != requests[key].length - 1) begin
        fail($sformatf("staging request index %0d len %0d, key %h", st_rd_index, st_rd_len, key));
      end else begin
        requests.delete(key);
        staging_count++;
        completed++;
      end
    end
  end

  // mover reads
  logic [34:0] mover_expect[$];
  int          mover_beats = 0;

  // a mover AR taken while mem is down is dropped and returns nothing
  task automatic send_mover(input logic [34:0] granule, input int beats);
    bit offered_down;
    int waited;
    @(negedge noc_clk);
    mv_ar_addr = {granule, 5'd0};
    mv_ar_len = 4'(beats - 1);
    mv_ar_valid = 1'b1;
    #1;
    offered_down = !noc_link;
    waited = 0;
    while (!mv_ar_ready) begin
      @(negedge noc_clk);
      #1;
      waited++;
    end
    if (offered_down && waited > 0) begin
      fail("mover AR not taken at once while mem is down");
    end
    if (noc_link) begin
      for (int b = 0; b < beats; b++) begin
        mover_expect.push_back(granule + 35'(b));
      end
    end
    mover_ar_count++;
    @(negedge noc_clk);
    mv_ar_valid = 1'b0;
  endtask

  always @(negedge noc_clk) begin
    rb_mv_ready = $urandom_range(99) < 70;
    #2;
    if (rb_mv_valid && rb_mv_ready) begin
      if (mover_expect.size() == 0) begin
        fail("mover beat not expected");
      end else begin
        logic [34:0] granule;
        granule = mover_expect.pop_front();
        if (rb_mv_data != granule_data(granule) || rb_mv_resp != granule_resp(granule) || rb_mv_err != granule_resp(granule)[1]) begin
          fail($sformatf("mover beat for granule %h: %h resp %0d, expected %h", granule, rb_mv_data[63:0], rb_mv_resp, granule_data(granule)[63:0]));
        end
        mover_beats++;
      end
    end
  end

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((requests.size() != 0 || mover_expect.size() != 0) && cycles < limit) begin
      @(negedge noc_clk);
      cycles++;
    end
    if (requests.size() != 0 || mover_expect.size() != 0) begin
      fail($sformatf("%0d requests and %0d mover beats still open", requests.size(), mover_expect.size()));
      foreach (requests[key]) begin
        $display("  open key %h kind %0d length %0d count %0d", key, requests[key].kind, requests[key].length, requests[key].count);
      end
      requests.delete();
      mover_expect.delete();
    end
  endtask

  task automatic wait_link();
    while (!noc_link || noc_rst) begin
      @(negedge noc_clk);
    end
  endtask

  function automatic logic [34:0] random_granule(input int beats_in_page = 0);
    logic [34:0] granule;
    granule = {3'd0, $urandom()};
    granule[33:32] = 2'($urandom_range(3));
    if (beats_in_page > 0 && int'(granule[6:0]) + beats_in_page > 128) begin
      granule[6:0] = 7'd0;
    end
    return granule;
  endfunction

  // mixed traffic of every request kind
  task automatic mixed_traffic(input int count);
    for (int r = 0; r < count; r++) begin
      int          choice;
      int          length;
      logic [34:0] granule;
      logic [39:0] address;
      choice = $urandom_range(9);
      length = ($urandom_range(3) == 0) ? $urandom_range(1, 256) : $urandom_range(1, 20);
      granule = random_granule();
      if (choice == 0) begin
        int index;
        index = $urandom_range(255);
        address = {1'b1, 3'd0, 4'd0, 19'd0, 8'(index), 5'd0};
        if (index + length > 256) begin
          send_read(address, length, KIND_BAD, '0);
        end else begin
          send_read(address, length, KIND_STAGING, 35'(index));
        end
      end else if (choice == 1) begin
        address = {1'b1, 3'd0, 4'd1, granule[26:0], 5'd0};
        send_read(address, length, KIND_MEMORY, {APERTURE_UPPER, granule[26:0]});
      end else if (choice == 2) begin
        address = {1'b1, 3'd5, ($urandom_range(1) == 0) ? 4'd2 : 4'd9, granule[26:0], 5'd0};
        send_read(address, length, KIND_BAD, '0);
      end else if (choice == 3) begin
        send_mover(random_granule(16), $urandom_range(1, 16));
      end else begin
        send_memory(granule, length);
      end
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    int          accepted_start;
    realtime     time_start;
    realtime     time_end;
    int          flits_start;
    real         rate;
    logic [34:0] granule;

    // power-up reset of both sides
    repeat (10) @(negedge noc_clk);
    noc_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    wait_link();
    $display("link up at %0t", $time);

    // uncontended latency of single granules
    memory_latency = 8;
    measure_latency = 1'b1;
    for (int r = 0; r < 6; r++) begin
      send_memory(random_granule(), 1);
      wait_idle(400);
      repeat (20) @(negedge noc_clk);
    end
    measure_latency = 1'b0;
    $display("FIGURE read_unit_latency_cycles %0.2f (R register edge to the edge that loads rr_out_flit)", worst_latency / (2.0 * NOC_HALF));
    if (worst_latency / (2.0 * NOC_HALF) > 10.0) begin
      fail("unit latency above 10 noc_clk cycles");
    end

    // errors, 4 KB boundaries, mover interleave, reordering, backpressure
    memory_latency = 30;
    memory_reorder = 1'b1;
    arready_percent = 70;
    out_ready_percent = 60;
    slverr_low = 35'h1_0000_0100;
    slverr_high = 35'h1_0000_0104;
    decerr_low = 35'h1_0000_0200;
    decerr_high = 35'h1_0000_0202;
    send_memory(35'h1_0000_00FC, 12);
    send_memory(35'h1_0000_01F8, 40);
    send_memory(35'h0_0000_007F, 2);
    send_memory(35'h0_0000_0060, 256);
    mixed_traffic(120);
    wait_idle(40000);
    $display("mixed traffic: %0d data, %0d error flits, %0d staging requests, %0d mover beats", flits_data, flits_error, staging_count, mover_beats);

    // sustained stream: 100 cycles of memory latency, no backpressure
    memory_latency = 100;
    memory_reorder = 1'b0;
    arready_percent = 100;
    out_ready_percent = 100;
    accepted_start = flits_data;
    time_start = 0;
    time_end = 0;
    fork
      begin
        granule = 35'h0_0100_0000;
        for (int r = 0; r < 40; r++) begin
          send_memory(granule, 256);
          granule = granule + 35'd256;
        end
      end
      begin
        wait (flits_data >= accepted_start + 1500);
        time_start = $realtime;
        flits_start = flits_data;
        wait (flits_data >= accepted_start + 8500);
        time_end = $realtime;
        rate = real'(flits_data - flits_start) / ((time_end - time_start) / (2.0 * MEM_HALF));
        $display("FIGURE read_unit_granules_per_cycle %0.3f", rate);
        if (rate < 0.98) begin
          fail("sustained read below 0.98 granule per mem_clk cycle");
        end
      end
    join
    wait_idle(40000);

    // mem reset in mid-traffic
    memory_latency = 40;
    memory_reorder = 1'b1;
    out_ready_percent = 80;
    for (int r = 0; r < 10; r++) begin
      send_memory(random_granule(), $urandom_range(1, 200));
    end
    repeat (30) @(negedge noc_clk);
    foreach (requests[key]) begin
      requests[key].abort_ok = 1'b1;
    end
    mem_going_down = 1'b1;
    @(negedge mem_clk);
    mem_rst_n = 1'b0;
    repeat (3) begin
      send_memory(random_granule(), $urandom_range(1, 40));
    end
    send_read({1'b1, 3'd0, 4'd0, 19'd0, 8'd10, 5'd0}, 4, KIND_STAGING, 35'd10);
    wait (!noc_link);
    send_mover(random_granule(16), 8);
    repeat (20) @(negedge mem_clk);
    mem_rst_n = 1'b1;
    wait (!noc_link);
    wait_link();
    mem_going_down = 1'b0;
    send_memory(random_granule(), 3);
    wait_idle(40000);
    $display("after mem reset: %0d abort flits", flits_abort);
    if (flits_abort == 0) begin
      fail("no ABORT flits after a mem reset in mid-traffic");
    end

    // noc reset in mid-traffic, with mover reads outstanding
    for (int r = 0; r < 8; r++) begin
      send_memory(random_granule(), $urandom_range(50, 256));
      send_mover(random_granule(16), 16);
    end
    repeat (60) @(negedge noc_clk);
    noc_rst_n = 1'b0;
    wait (noc_rst);
    @(negedge noc_clk);
    requests.delete();
    mover_expect.delete();
    repeat (10) @(negedge noc_clk);
    noc_rst_n = 1'b1;
    fork
      begin
        wait (mem_drain);
        $display("mem side draining at %0t", $time);
        wait (!mem_drain);
      end
      begin
        wait_link();
      end
    join
    $display("noc side back at %0t, %0d bursts left in memory", $time, burst_count);
    if (burst_count != 0) begin
      fail("memory still holds bursts after the drain");
    end
    send_memory(random_granule(), 5);
    send_mover(random_granule(16), 4);
    mixed_traffic(20);
    wait_idle(40000);

    if (dut.rd_busy || requests.size() != 0) begin
      fail("read engine busy at the end");
    end
    $display("%0d requests completed, %0d ARs", completed, ar_count);
    if (errors == 0) begin
      $display("PASS tb_read");
    end else begin
      $display("FAIL tb_read %0d errors", errors);
    end
    $finish;
  end

endmodule
