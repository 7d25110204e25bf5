`timescale 1ns/1ps

module mgw_tb;
  import mgw_ref::*;

  // clocks
  real noc_period;
  real mem_period;
  real apb_period;
  logic noc_clk;
  logic mem_clk;
  logic apb_clk;
  logic scan_clk;
  logic noc_rst_n;
  logic mem_rst_n;
  logic apb_rst_n;
  logic drive_noc_rst_n;
  logic drive_mem_rst_n;
  logic drive_apb_rst_n;

  // clock pins of the gateway, which follow the bench's clocks until a scan capture parks them
  logic noc_clk_pin;
  logic mem_clk_pin;
  logic apb_clk_pin;
  bit clocks_parked;
  bit scan_capture;

  // resets change a little after an edge, like every other input
  assign #0.02 noc_rst_n = drive_noc_rst_n;
  assign #0.02 mem_rst_n = drive_mem_rst_n;
  assign #0.02 apb_rst_n = drive_apb_rst_n;

  initial begin
    noc_period = 0.888;
    mem_period = 1.0;
    apb_period = 5.0;
    noc_clk = 1'b0;
    mem_clk = 1'b0;
    apb_clk = 1'b0;
    scan_clk = 1'b0;
    noc_clk_pin = 1'b0;
    mem_clk_pin = 1'b0;
    apb_clk_pin = 1'b0;
    clocks_parked = 1'b0;
    scan_capture = 1'b0;
    void'($value$plusargs("period_ns=%f", noc_period));
  end

  // a parked clock stops low; during a scan capture scan_clk clocks the bench
  initial begin
    #0.2;
    forever begin
      #(noc_period / 2.0);
      if (!scan_capture && (!clocks_parked || noc_clk)) begin
        noc_clk = ~noc_clk;
        noc_clk_pin = noc_clk;
      end
    end
  end

  initial begin
    #0.53;
    forever begin
      #(mem_period / 2.0);
      if (!scan_capture && (!clocks_parked || mem_clk)) begin
        mem_clk = ~mem_clk;
        mem_clk_pin = mem_clk;
      end
    end
  end

  initial begin
    #1.7;
    forever begin
      #(apb_period / 2.0);
      if (!scan_capture && (!clocks_parked || apb_clk)) begin
        apb_clk = ~apb_clk;
        apb_clk_pin = apb_clk;
      end
    end
  end

  initial begin
    forever begin
      #5.0;
      if (scan_capture) begin
        scan_clk = ~scan_clk;
        noc_clk = scan_clk;
        mem_clk = scan_clk;
        apb_clk = scan_clk;
      end
    end
  end

  // ports
  logic [287:0] noc_in_flit;
  logic         noc_in_valid;
  logic         noc_in_credit;
  logic [287:0] noc_out_flit;
  logic         noc_out_valid;
  logic         noc_out_credit;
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
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  mgw dut (
    .noc_clk(noc_clk_pin),
    .mem_clk(mem_clk_pin),
    .apb_clk(apb_clk_pin),
    .scan_clk(scan_clk),
    .noc_rst_n(noc_rst_n),
    .mem_rst_n(mem_rst_n),
    .apb_rst_n(apb_rst_n),
    .noc_in_flit(noc_in_flit),
    .noc_in_valid(noc_in_valid),
    .noc_in_credit(noc_in_credit),
    .noc_out_flit(noc_out_flit),
    .noc_out_valid(noc_out_valid),
    .noc_out_credit(noc_out_credit),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mgw_tb_router u_router (
    .clk(noc_clk),
    .rst_n(noc_rst_n),
    .noc_in_flit(noc_in_flit),
    .noc_in_valid(noc_in_valid),
    .noc_in_credit(noc_in_credit),
    .noc_out_flit(noc_out_flit),
    .noc_out_valid(noc_out_valid),
    .noc_out_credit(noc_out_credit)
  );

  mgw_tb_axi u_axi (
    .clk(mem_clk),
    .rst_n(mem_rst_n),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  mgw_tb_apb u_apb (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  mgw_tb_scoreboard u_scoreboard ();

  // nodes of the mesh
  localparam logic [7:0] GATEWAY = 8'h40;
  localparam logic [7:0] CONTROL = 8'h30;
  localparam logic [7:0] SWEEP_NODE = 8'h3E;

  // memory regions (granule addresses)
  localparam longint STREAM_BASE = 64'h00_1000_0000 >> 5;
  localparam longint COPY_SOURCE = 64'h00_1100_0000 >> 5;
  localparam longint COPY_DESTINATION = 64'h00_1200_0000 >> 5;
  localparam longint RANDOM_BASE = 64'h00_2000_0000 >> 5;
  localparam longint RANDOM_GRANULES = 16384;
  localparam longint HIGH_BASE = 64'h20_0000_0000 >> 5;
  localparam longint DIRECT_BASE = 64'h00_3000_0000 >> 5;
  localparam longint SLVERR_GRANULE = SLVERR_BASE >> 5;
  localparam longint DECERR_GRANULE = DECERR_BASE >> 5;
  localparam longint HELD_BASE = 64'h00_4000_0000 >> 5;
  localparam longint WALK_SOURCE = 64'h00_5000_0000 >> 5;
  localparam longint WALK_DESTINATION = 64'h00_6000_0000 >> 5;
  localparam longint STEP_8MB = 64'h4_0000;

  string test_name;
  int seed;
  mgw_model model;
  prng random;
  logic [7:0] gateway;
  longint noc_cycle;
  longint expected_drops;
  longint error_base;
  bit trace;
  bit trace_counters;
  bit check_unknown;
  real time_limit;

  // outstanding requests and the granules they hold
  request_record read_records [int];
  request_record ack_records [int];
  request_record descriptor_records [int];
  int read_reserved [longint];
  int write_reserved [longint];
  bit descriptor_id_busy [16];

  // measurements
  bit measure_reads;
  real read_flit_times [$];
  real first_mover_data_time;
  real last_flit_time [16];

  // write data held back by a test, and the order in which acks came
  logic [287:0] held_data [256][$];
  int ack_order [$];
  int last_write_key;

  // last flits and transfers, printed at the first failure
  string history [$];
  bit history_printed;
  real noc_release_time;

  // read addresses refused in stretches of a few cycles
  bit stretch_reads;
  prng stretch_random;

  initial begin
    stretch_reads = 1'b0;
    stretch_random = new(64'd11);
  end

  always begin
    wait (stretch_reads);
    u_axi.hold_ar = 1'b1;
    repeat (stretch_random.range(1, 12)) @(posedge mem_clk);
    u_axi.hold_ar = 1'b0;
    repeat (stretch_random.range(1, 4)) @(posedge mem_clk);
  end

  initial begin
    model = new();
    random = new(64'd1);
    gateway = GATEWAY;
    noc_cycle = 0;
    expected_drops = 0;
    error_base = 0;
    trace = 1'b0;
    trace_counters = 1'b0;
    check_unknown = 1'b0;
    time_limit = 400000.0;
    measure_reads = 1'b0;
    first_mover_data_time = 0.0;
    history_printed = 1'b0;
    for (int i = 0; i < 16; i++) begin
      descriptor_id_busy[i] = 1'b0;
      last_flit_time[i] = 0.0;
    end
    drive_noc_rst_n = 1'b0;
    drive_mem_rst_n = 1'b0;
    drive_apb_rst_n = 1'b0;
  end

  // history
  function automatic void remember(string line);
    history.push_back(line);
    if (history.size() > 48)
      void'(history.pop_front());
    if (trace)
      $display("%s", line);
  endfunction

  always @(posedge noc_clk) begin
    noc_cycle <= noc_cycle + 1;
    if (noc_in_valid)
      remember($sformatf("%0.3f in  %s", $realtime, describe_flit(noc_in_flit)));
    if (failures != 0 && !history_printed) begin
      history_printed = 1'b1;
      $display("last flits and AXI transfers before the first failure:");
      foreach (history[i])
        $display("  %s", history[i]);
    end
  end

  always @(posedge mem_clk) begin
    if (mem_rst_n && axi_arvalid && axi_arready)
      remember($sformatf("%0.3f AR id %0d address %h beats %0d", $realtime, axi_arid, axi_araddr, axi_arlen + 1));
    if (mem_rst_n && axi_rvalid && axi_rready)
      remember($sformatf("%0.3f R  id %0d resp %0d last %b", $realtime, axi_rid, axi_rresp, axi_rlast));
    if (mem_rst_n && axi_awvalid && axi_awready)
      remember($sformatf("%0.3f AW id %0d address %h beats %0d", $realtime, axi_awid, axi_awaddr, axi_awlen + 1));
    if (mem_rst_n && axi_bvalid && axi_bready)
      remember($sformatf("%0.3f B  id %0d resp %0d", $realtime, axi_bid, axi_bresp));
  end

  // reservations
  function automatic bit can_read(longint keys [$], bit mover);
    foreach (keys[i])
      if (write_reserved.exists(keys[i]) && !(mover && write_reserved[keys[i]] == 2))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit can_write(longint keys [$]);
    foreach (keys[i])
      if (read_reserved.exists(keys[i]) || write_reserved.exists(keys[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void reserve(request_record record, int owner);
    foreach (record.read_keys[i])
      if (read_reserved.exists(record.read_keys[i]))
        read_reserved[record.read_keys[i]]++;
      else
        read_reserved[record.read_keys[i]] = 1;
    foreach (record.write_keys[i])
      write_reserved[record.write_keys[i]] = owner;
  endfunction

  function automatic void release_keys(request_record record);
    foreach (record.read_keys[i])
      if (read_reserved.exists(record.read_keys[i])) begin
        read_reserved[record.read_keys[i]]--;
        if (read_reserved[record.read_keys[i]] <= 0)
          read_reserved.delete(record.read_keys[i]);
      end
    foreach (record.write_keys[i])
      write_reserved.delete(record.write_keys[i]);
  endfunction

  function automatic void check_memory(longint key, string where);
    if (key >= STAGING_KEY || model.unknown.exists(key))
      return;
    if (u_axi.peek(key) !== model.memory.read(key))
      fail($sformatf("memory at %h after %s: %h, expected %h", key << 5, where, u_axi.peek(key),
                     model.memory.read(key)));
  endfunction

  function automatic void forget(request_record record);
    foreach (record.write_keys[i])
      model.mark_unknown(record.write_keys[i]);
  endfunction

  // outbound flits
  function automatic void handle_outbound(logic [287:0] flit);
    done_t done;
    request_record record;
    remember($sformatf("%0.3f out %s", $realtime, describe_flit(flit)));
    last_flit_time[flit[287:284]] = $realtime;
    if (measure_reads && flit[287:284] == TYPE_RD_DATA)
      read_flit_times.push_back($realtime);
    if (first_mover_data_time == 0.0 && flit[287:284] == TYPE_MV_DATA)
      first_mover_data_time = $realtime;
    done = u_scoreboard.take(flit);
    case (done.kind)
      DONE_READ: begin
        if (read_records.exists(done.key)) begin
          release_keys(read_records[done.key]);
          read_records.delete(done.key);
        end
      end
      DONE_ACK: begin
        ack_order.push_back(done.key);
        if (ack_records.exists(done.key)) begin
          record = ack_records[done.key];
          if (done.status != record.status)
            forget(record);
          else
            foreach (record.write_keys[i])
              check_memory(record.write_keys[i], $sformatf("the WR_ACK of %s", record.text));
          release_keys(record);
          ack_records.delete(done.key);
        end
      end
      DONE_DESCRIPTOR: begin
        if (descriptor_records.exists(done.key)) begin
          record = descriptor_records[done.key];
          if (done.status != record.status)
            forget(record);
          else
            foreach (record.result.written[i])
              check_memory(record.result.written[i], $sformatf("the MV_DONE of %s", record.text));
          release_keys(record);
          descriptor_records.delete(done.key);
          descriptor_id_busy[done.key & 15] = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge noc_clk)
    if (noc_rst_n && noc_out_valid)
      handle_outbound(noc_out_flit);

  // unknown control outputs after reset (+xcheck in a four-state simulator)
  always @(posedge noc_clk)
    if (check_unknown && noc_rst_n) begin
      if ($isunknown({noc_in_credit, noc_out_valid, noc_out_flit[287:256], scan_out}))
        fail($sformatf("unknown noc control output: credit %b valid %b header %h scan_out %h", noc_in_credit,
                       noc_out_valid, noc_out_flit[287:256], scan_out));
    end

  always @(posedge mem_clk)
    if (check_unknown && mem_rst_n) begin
      if ($isunknown({axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_awvalid, axi_wstrb, axi_wlast, axi_wvalid,
                      axi_bready, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready}))
        fail($sformatf("unknown AXI control output: aw %h %h %h %h %b, w %h %b %b, bready %b, ar %h %h %h %h %b, rready %b",
                       axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_awvalid, axi_wstrb, axi_wlast, axi_wvalid,
                       axi_bready, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready));
      if (axi_awvalid && $isunknown(axi_awaddr))
        fail("unknown axi_awaddr while axi_awvalid");
      if (axi_arvalid && $isunknown(axi_araddr))
        fail("unknown axi_araddr while axi_arvalid");
    end

  always @(posedge apb_clk)
    if (check_unknown && apb_rst_n) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail("unknown APB control output");
      if (apb_psel && apb_penable && apb_pready && !apb_pwrite && $isunknown(apb_prdata))
        fail("unknown apb_prdata in a read");
    end

  // watchdog
  initial begin
    #1;
    while ($realtime < time_limit)
      #1000;
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    u_scoreboard.report_pending(20);
    conclude();
  end

  // requests
  function automatic int free_read_id(logic [7:0] node);
    int start;
    start = random.below(16);
    for (int i = 0; i < 16; i++)
      if (!u_scoreboard.read_busy(node, 4'(start + i)))
        return (start + i) % 16;
    return -1;
  endfunction

  function automatic int free_write_id(logic [7:0] node);
    int id;
    for (int i = 0; i < 64; i++) begin
      id = random.below(4096);
      if (!u_scoreboard.ack_busy(node, 12'(id)))
        return id;
    end
    return -1;
  endfunction

  function automatic int free_descriptor_id();
    int start;
    start = random.below(16);
    for (int i = 0; i < 16; i++)
      if (!descriptor_id_busy[(start + i) % 16])
        return (start + i) % 16;
    return -1;
  endfunction

  function automatic int outstanding_descriptors();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += descriptor_id_busy[i];
    return count;
  endfunction

  function automatic bit send_read(logic [7:0] source, logic [7:0] return_node, logic [39:0] address, int length);
    int id;
    request_record record;
    granule_expect_t expected [$];
    id = free_read_id(return_node);
    if (id < 0)
      return 1'b0;
    record = new();
    model.read_keys(address, length, record.read_keys);
    if (!can_read(record.read_keys, 1'b0))
      return 1'b0;
    model.predict_read(address, length, expected);
    u_scoreboard.expect_read(return_node, 4'(id), expected);
    record.text = $sformatf("read %h x%0d", address, length);
    reserve(record, 1);
    read_records[u_scoreboard.read_key(return_node, 4'(id))] = record;
    u_router.push(source, make_flit(TYPE_RD_REQ, gateway, source, {4'(id), 8'(length - 1)},
                                    read_request_payload(address, return_node)));
    return 1'b1;
  endfunction

  // a read that every granule of must end as the given status
  function automatic bit send_failing_read(logic [7:0] source, logic [7:0] return_node, logic [39:0] address,
                                            int length, logic [2:0] status);
    int id;
    granule_expect_t expected [$];
    granule_expect_t granule;
    id = free_read_id(return_node);
    if (id < 0)
      return 1'b0;
    granule.status = status;
    granule.data = '0;
    granule.mask = '0;
    granule.abort_ok = 1'b0;
    for (int i = 0; i < length; i++)
      expected.push_back(granule);
    u_scoreboard.expect_read(return_node, 4'(id), expected);
    u_router.push(source, make_flit(TYPE_RD_REQ, gateway, source, {4'(id), 8'(length - 1)},
                                    read_request_payload(address, return_node)));
    return 1'b1;
  endfunction

  function automatic bit send_write(logic [7:0] source, logic [7:0] ack_node, logic [39:0] address, int length,
                                     int first_byte, int last_byte, bit shuffle = 1'b1,
                                     logic [2:0] forced_status = 3'd7, bit request_only = 1'b0);
    int id;
    logic [2:0] status;
    logic [255:0] data [4];
    int order [$];
    int swap;
    int other;
    target_t target;
    request_record record;
    id = free_write_id(ack_node);
    if (id < 0)
      return 1'b0;
    record = new();
    model.write_keys(address, length, record.write_keys);
    if (int'(address[6:5]) + length > 4)
      record.write_keys.delete();
    if (!can_write(record.write_keys))
      return 1'b0;
    for (int k = 0; k < 4; k++)
      data[k] = random.granule();
    if (forced_status == 3'd7) begin
      status = model.apply_write(address, length, first_byte, last_byte, data);
    end else begin
      status = forced_status;
      record.write_keys.delete();
    end
    record.status = status;
    record.text = $sformatf("write %h x%0d bytes %0d..%0d from %02h", address, length, first_byte, last_byte, source);
    target = model.decode(address);
    if (status != STATUS_OK)
      record.write_keys.delete();
    if (target.kind == TARGET_AXI)
      foreach (record.write_keys[i])
        u_axi.owner[record.write_keys[i]] = MESH_AWID;
    u_scoreboard.expect_ack(ack_node, 12'(id), status, status);
    reserve(record, 1);
    ack_records[u_scoreboard.ack_key(ack_node, 12'(id))] = record;
    u_router.push(source, make_flit(TYPE_WR_REQ, gateway, source, 12'(id),
                                    write_request_payload(address, length, first_byte, last_byte, ack_node)));
    for (int k = 0; k < length; k++)
      order.push_back(k);
    if (shuffle)
      for (int k = length - 1; k > 0; k--) begin
        other = random.below(k + 1);
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
    foreach (order[k])
      if (request_only)
        held_data[source].push_back(make_flit(TYPE_WR_DATA, gateway, source, 12'(order[k]), data[order[k]]));
      else
        u_router.push(source, make_flit(TYPE_WR_DATA, gateway, source, 12'(order[k]), data[order[k]]));
    last_write_key = u_scoreboard.ack_key(ack_node, 12'(id));
    return 1'b1;
  endfunction

  function automatic void release_data(logic [7:0] source, bit reverse = 1'b0);
    int count;
    count = held_data[source].size();
    for (int i = 0; i < count; i++)
      u_router.push(source, held_data[source][reverse ? count - 1 - i : i]);
    held_data[source].delete();
  endfunction

  function automatic void push_descriptor(logic [7:0] source, descriptor_t d, int id);
    u_router.push(source, make_flit(TYPE_MV_CMD, gateway, source, {1'b0, 7'h0, 4'(id)}, descriptor_part0(d)));
    u_router.push(source, make_flit(TYPE_MV_CMD, gateway, source, {1'b1, 7'h0, 4'(id)}, descriptor_part1(d)));
  endfunction

  // returns the descriptor id, or -1 when its granules are in use
  function automatic int send_descriptor(logic [7:0] source, descriptor_t d, bit apply = 1'b1,
                                          logic [2:0] forced_status = 3'd7, logic [2:0] alternate = 3'd7);
    int id;
    descriptor_result result;
    request_record record;
    id = free_descriptor_id();
    if (id < 0)
      return -1;
    model.dry_run = 1'b1;
    result = model.predict_descriptor(d, 4'(id));
    model.dry_run = 1'b0;
    foreach (result.read_keys[i])
      foreach (result.write_keys[j])
        if (result.read_keys[i] == result.write_keys[j])
          return -1;
    if (!can_read(result.read_keys, 1'b1) || !can_write(result.write_keys))
      return -1;
    if (forced_status != 3'd7) begin
      result = new();
      result.id = 4'(id);
      result.completion_node = d.completion_node;
      result.destination_node = d.destination_node;
      result.to_node = d.to_node;
      result.status = forced_status;
    end else if (apply) begin
      result = model.predict_descriptor(d, 4'(id));
    end else begin
      foreach (result.write_keys[i])
        model.mark_unknown(result.write_keys[i]);
    end
    result.alternate = (alternate == 3'd7) ? result.status : alternate;
    record = new();
    record.result = result;
    record.status = result.status;
    record.read_keys = result.read_keys;
    record.write_keys = result.write_keys;
    record.text = $sformatf("descriptor %0h (%h to %h run %0d x%0d x%0d x%0d mode %0d%s)", id, d.source,
                            d.destination, d.run, d.count1, d.count2, d.count3, d.mode, d.to_node ? " to a node" : "");
    foreach (record.write_keys[i])
      if (record.write_keys[i] < STAGING_KEY)
        u_axi.owner[record.write_keys[i]] = MOVER_AWID;
    u_scoreboard.expect_descriptor(result);
    reserve(record, 2);
    descriptor_records[u_scoreboard.descriptor_key(d.completion_node, 4'(id))] = record;
    descriptor_id_busy[id] = 1'b1;
    push_descriptor(source, d, id);
    return id;
  endfunction

  // both the gateway's memory and the model start with the same contents
  function automatic void preload(longint granule, logic [255:0] data);
    u_axi.preload(granule, data);
    model.memory.data[granule] = data;
  endfunction

  // bench control
  task automatic cycles(int count);
    repeat (count) @(posedge noc_clk);
  endtask

  function automatic bit idle();
    return u_router.queued() == 0 && u_router.in_flight() == 0 && u_scoreboard.pending() == 0
           && u_axi.outstanding_reads() == 0 && u_axi.outstanding_writes() == 0;
  endfunction

  task automatic wait_quiet(int limit = 40000, string what = "traffic");
    longint start;
    int calm;
    logic [31:0] drops;
    logic [31:0] errors;
    start = noc_cycle;
    calm = 0;
    while (calm < 100) begin
      @(posedge noc_clk);
      if (idle())
        calm++;
      else
        calm = 0;
      if (noc_cycle - start > limit) begin
        fail($sformatf("%s did not complete within %0d noc_clk cycles: %0d flits queued, %0d without credit, %0d requests, %0d AXI reads and %0d writes open",
                       what, limit, u_router.queued(), u_router.in_flight(), u_scoreboard.pending(),
                       u_axi.outstanding_reads(), u_axi.outstanding_writes()));
        u_scoreboard.report_pending(12);
        break;
      end
    end
    if (trace_counters) begin
      u_apb.read(REG_DROP_COUNT, drops);
      u_apb.read(REG_ERR_COUNT, errors);
      $display("%0.3f after %s: DROP_COUNT %0d (expected %0d), ERR_COUNT %0d (expected %0d)", $realtime, what,
               drops[15:0], expected_drops, errors[15:0], u_scoreboard.error_flits - error_base);
    end
  endtask

  task automatic wait_pending_below(int limit);
    longint start;
    start = noc_cycle;
    while (u_scoreboard.pending() >= limit) begin
      @(posedge noc_clk);
      if (noc_cycle - start > 40000) begin
        fail($sformatf("requests stopped completing: %0d outstanding", u_scoreboard.pending()));
        u_scoreboard.report_pending(12);
        break;
      end
    end
  endtask

  task automatic apb_configure_node(logic [7:0] node);
    u_apb.write(REG_NODE_ID, {24'h0, node});
    gateway = node;
    model.node_id = node;
    u_scoreboard.gateway_node = node;
  endtask

  task automatic apb_configure_aperture(int aperture, bit enable, logic [7:0] upper);
    u_apb.write(aperture_register(aperture), {16'h0, upper, 7'h0, enable});
    model.aperture_enable[aperture] = enable;
    model.aperture_upper[aperture] = upper;
  endtask

  task automatic clear_counters();
    u_apb.write(REG_DROP_COUNT, 32'h0);
    u_apb.write(REG_ERR_COUNT, 32'h0);
    expected_drops = 0;
    error_base = u_scoreboard.error_flits;
  endtask

  task automatic configure();
    apb_configure_node(GATEWAY);
    apb_configure_aperture(1, 1'b1, 8'h00);
    apb_configure_aperture(2, 1'b1, 8'h7F);
    apb_configure_aperture(3, 1'b1, 8'h20);
    apb_configure_aperture(4, 1'b0, 8'h05);
    apb_configure_aperture(5, 1'b0, 8'h00);
    apb_configure_aperture(6, 1'b1, 8'h33);
    apb_configure_aperture(7, 1'b0, 8'h00);
    clear_counters();
  endtask

  task automatic wait_credits(string what);
    longint start;
    start = noc_cycle;
    while (u_router.initial_credits < 6) begin
      @(posedge noc_clk);
      if (noc_cycle - start > 20000) begin
        fail($sformatf("the gateway returned %0d of its six credits within 20000 cycles %s", u_router.initial_credits,
                       what));
        break;
      end
    end
  endtask

  task automatic start();
    drive_noc_rst_n = 1'b0;
    drive_mem_rst_n = 1'b0;
    drive_apb_rst_n = 1'b0;
    #60;
    @(posedge apb_clk);
    drive_apb_rst_n <= 1'b1;
    @(posedge mem_clk);
    drive_mem_rst_n <= 1'b1;
    @(posedge noc_clk);
    drive_noc_rst_n <= 1'b1;
    wait_credits("after power-up");
    if (u_router.gateway_credits != 8)
      fail("outbound credits not at eight after reset");
    check_unknown = $test$plusargs("xcheck");
    configure();
  endtask

  // every granule of staging that the model knows, read back through the mesh
  task automatic sweep_staging();
    for (int base = 0; base < 256; base += 64)
      while (!send_read(SWEEP_NODE, SWEEP_NODE, staging_address(base), 64))
        cycles(10);
    wait_quiet(40000, "the staging read-back");
  endtask

  task automatic compare_memory();
    longint keys [$];
    foreach (model.memory.data[key])
      keys.push_back(key);
    foreach (u_axi.store.data[key])
      if (!model.memory.data.exists(key))
        keys.push_back(key);
    foreach (keys[i])
      check_memory(keys[i], "the test");
  endtask

  task automatic check_counters();
    logic [31:0] value;
    u_apb.read(REG_DROP_COUNT, value);
    if (value[15:0] != 16'(expected_drops))
      fail($sformatf("DROP_COUNT %0d, expected %0d", value[15:0], expected_drops));
    u_apb.read(REG_ERR_COUNT, value);
    if (value[15:0] != 16'(u_scoreboard.error_flits - error_base))
      fail($sformatf("ERR_COUNT %0d, expected %0d error flits", value[15:0], u_scoreboard.error_flits - error_base));
  endtask

  task automatic conclude();
    $display("flits: %0d in, %0d out, %0d error flits; AXI: %0d AR, %0d R beats, %0d AW, %0d W beats",
             u_router.sent, u_scoreboard.received, u_scoreboard.error_flits, u_axi.reads_accepted, u_axi.read_beats,
             u_axi.writes_accepted, u_axi.write_beats);
    $display("longest wait for an inbound credit: %0d noc_clk cycles", u_router.credit_wait_worst);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic finish_test(bit staging = 1'b1, bit counters = 1'b1);
    wait_quiet(60000, "the test's traffic");
    if (staging)
      sweep_staging();
    compare_memory();
    if (counters)
      check_counters();
    wait_quiet(20000, "the final checks");
    conclude();
  endtask

  // tests

  // random traffic
  function automatic logic [39:0] memory_address(longint granule, int window);
    logic [39:0] address;
    case (window)
      0: address = axi_address(granule);
      1: address = aperture_address(1, 32'(granule << 5));
      default: address = aperture_address(3, 32'((granule - HIGH_BASE) << 5));
    endcase
    // bits that the gateway ignores
    address[4:0] = 5'(random.below(32));
    if (address[39])
      address[38:36] = 3'(random.below(8));
    return address;
  endfunction

  function automatic logic [39:0] random_memory(int length, longint margin = 0);
    int window;
    longint offset;
    window = random.below(5);
    offset = margin + random.below(int'(RANDOM_GRANULES - 2 * margin - length - 1));
    if (window == 4)
      return memory_address(HIGH_BASE + offset, 2);
    return memory_address(RANDOM_BASE + offset, (window == 3) ? 1 : 0);
  endfunction

  function automatic logic [7:0] random_source();
    return 8'(random.range(1, 15));
  endfunction

  function automatic logic [7:0] random_return(logic [7:0] source);
    if (random.chance(80))
      return source;
    return random.chance(50) ? 8'h21 : random_source();
  endfunction

  function automatic int random_length();
    int pick;
    pick = random.below(100);
    if (pick < 65)
      return random.range(1, 16);
    if (pick < 93)
      return random.range(17, 64);
    return random.range(65, 256);
  endfunction

  function automatic bit random_read();
    logic [7:0] source;
    int length;
    source = random_source();
    length = random_length();
    return send_read(source, random_return(source), random_memory(length), length);
  endfunction

  function automatic bit random_staging_read();
    logic [7:0] source;
    int length;
    int index;
    source = random_source();
    length = random.range(1, 32);
    index = random.chance(5) ? random.range(256 - length, 255) : random.range(0, 256 - length);
    return send_read(source, random_return(source), staging_address(index), length);
  endfunction

  function automatic bit random_error_read();
    logic [7:0] source;
    int length;
    longint granule;
    source = random_source();
    length = random.range(1, 12);
    case (random.below(4))
      0: granule = SLVERR_GRANULE + random.below(1000);
      1: granule = DECERR_GRANULE + random.below(1000);
      2: granule = SLVERR_GRANULE - random.range(1, length);
      default: granule = DECERR_GRANULE - random.range(1, length);
    endcase
    if (random.chance(30) && granule >= SLVERR_GRANULE)
      return send_read(source, source, aperture_address(2, 32'((granule - SLVERR_GRANULE) << 5)), length);
    return send_read(source, source, axi_address(granule), length);
  endfunction

  function automatic bit random_bad_read();
    logic [7:0] source;
    logic [39:0] address;
    source = random_source();
    case (random.below(4))
      0: address = aperture_address(4, 32'(random.below(1 << 20) << 5));
      1: address = aperture_address(random.range(8, 15), 32'(random.below(1 << 20) << 5));
      2: address = aperture_address(0, 32'h0000_2000 | 32'(random.below(256) << 5) | (32'(random.range(1, 255)) << 13));
      default: address = aperture_address(7, 32'h0);
    endcase
    return send_read(source, source, address, random.range(1, 8));
  endfunction

  function automatic void random_bytes(int length, output int first_byte, output int last_byte);
    first_byte = 0;
    last_byte = 31;
    if (random.chance(50)) begin
      first_byte = random.range(0, 31);
      last_byte = random.range(0, 31);
      if (length == 1 && first_byte > last_byte && !random.chance(10)) begin
        int swap;
        swap = first_byte;
        first_byte = last_byte;
        last_byte = swap;
      end
    end
  endfunction

  function automatic bit random_write(bit staging);
    logic [7:0] source;
    logic [39:0] address;
    int length;
    int first_granule;
    int first_byte;
    int last_byte;
    source = random_source();
    first_granule = random.below(4);
    length = random.range(1, 4 - first_granule);
    if (staging) begin
      address = staging_address(4 * random.below(64) + first_granule);
    end else begin
      address = random_memory(8);
      address[6:5] = 2'(first_granule);
    end
    random_bytes(length, first_byte, last_byte);
    return send_write(source, random_return(source), address, length, first_byte, last_byte);
  endfunction

  function automatic bit random_bad_write();
    logic [7:0] source;
    logic [39:0] address;
    int length;
    source = random_source();
    case (random.below(4))
      0: begin
        address = random_memory(8);
        address[6:5] = 2'(random.range(1, 3));
        length = random.range(5 - int'(address[6:5]), 4);
      end
      1: begin
        address = aperture_address(4, 32'(random.below(1 << 20) << 5));
        length = random.range(1, 4);
        address[6:5] = 2'b00;
      end
      2: begin
        address = axi_address((random.chance(50) ? SLVERR_GRANULE : DECERR_GRANULE) + 4 * random.below(500));
        length = random.range(1, 4);
      end
      default: begin
        address = aperture_address(0, 32'h0001_0000);
        length = 1;
      end
    endcase
    return send_write(source, source, address, length, 0, 31);
  endfunction

  function automatic void random_drop();
    logic [7:0] source;
    logic [3:0] kind;
    logic [3:0] bad_types [9];
    bad_types = '{4'h0, 4'h2, 4'h3, 4'h6, 4'h8, 4'h9, 4'hA, 4'hB, 4'hF};
    case (random.below(4))
      0: begin
        source = random_source();
        kind = random.chance(50) ? TYPE_RD_REQ : TYPE_WR_REQ;
        u_router.push(source, make_flit(kind, gateway ^ 8'(random.range(1, 255)), source, 12'h0,
                                        read_request_payload(axi_address(RANDOM_BASE), source)));
      end
      1: begin
        source = random_source();
        u_router.push(source, make_flit(bad_types[random.below(9)], gateway, source, 12'h0, random.granule()));
      end
      2: u_router.push(8'h3A, make_flit(TYPE_WR_DATA, gateway, 8'h3A, 12'(random.below(4)), random.granule()));
      default: u_router.push(8'h3B, make_flit(TYPE_MV_CMD, gateway, 8'h3B, {1'b1, 7'h0, 4'(random.below(16))},
                                              random.granule()));
    endcase
    expected_drops++;
  endfunction

  function automatic logic [39:0] node_address();
    logic [63:0] value;
    value = random.next();
    return {value[39:5], 5'h0};
  endfunction

  function automatic descriptor_t random_descriptor(int kind, bit long_run = 1'b0);
    descriptor_t d;
    int run;
    int extent;
    int base;
    d = plain_descriptor(40'h0, 40'h0, 1, CONTROL);
    d.completion_node = random.chance(70) ? CONTROL : random_source();
    case (kind)
      0, 1, 2, 3: begin
        // memory and staging
        run = (kind == 0) ? random.range(1, 40) : random.range(1, 8);
        d.run = run;
        d.count1 = random.range(0, 3);
        d.count2 = random.chance(30) ? random.range(1, 2) : 1;
        d.source_stride1 = random.chance(20) ? -(run + random.range(0, 4)) : run + random.range(0, 4);
        d.destination_stride1 = run + random.range(0, 4);
        d.source_stride2 = 4 * (run + 4) * (random.chance(20) ? -1 : 1);
        d.destination_stride2 = 4 * (run + 4);
        extent = 8 * (run + 4) + run;
        if (kind == 0 || kind == 1)
          d.source = random_memory(extent, extent);
        else begin
          base = random.range(extent - run + 1, 255 - extent);
          d.source = staging_address(base);
        end
        if (kind == 0 || kind == 2)
          d.destination = random_memory(extent, extent);
        else
          d.destination = staging_address(random.range(0, 255 - extent));
        if (kind >= 1) begin
          d.source_stride1 = (kind >= 2) ? run : d.source_stride1;
          d.source_stride2 = (kind >= 2) ? 2 * run + 1 : d.source_stride2;
          d.destination_stride2 = 2 * (run + 4);
          if (kind >= 2)
            d.count2 = 1;
          if (kind != 0)
            d.count1 = random.range(1, 2);
        end
      end
      4: begin
        // to a node, strided, sometimes over 256 granules in one run
        run = (long_run || random.chance(25)) ? random.range(257, 320) : random.range(1, 40);
        d.run = run;
        d.count1 = random.range(1, 3);
        d.count2 = random.chance(25) ? 2 : 1;
        d.source_stride1 = run + random.range(0, 8);
        d.source_stride2 = 4 * (run + 8);
        d.destination_stride1 = random.chance(50) ? run + random.range(0, 300) : -(run + random.range(0, 300));
        d.destination_stride2 = random.range(-5000, 5000);
        d.source = random_memory(8 * (run + 8), 0);
        d.destination = node_address();
        d.to_node = 1'b1;
        d.destination_node = random.chance(50) ? 8'h21 : random_source();
      end
      default: begin
        // transform to memory, staging or a node
        run = 2 * random.range(1, 24);
        d.mode = 4'd5;
        d.run = run;
        d.count1 = random.range(1, 3);
        d.source_stride1 = run + random.range(0, 6);
        d.destination_stride1 = random.range(0, 99);
        d.source = random_memory(4 * (run + 6), 0);
        case (kind)
          5: begin
            d.destination = random_memory(2 * run, 0);
            d.scale = random_memory(4, 0);
          end
          6: begin
            d.to_node = 1'b1;
            d.destination_node = random_source();
            d.destination = node_address();
            d.scale = node_address();
          end
          default: begin
            d.count1 = 1;
            d.destination = staging_address(random.range(0, 127 - run / 2));
            d.scale = staging_address(random.range(128, 255));
          end
        endcase
      end
    endcase
    return d;
  endfunction

  function automatic bit random_mover();
    if (outstanding_descriptors() >= 6)
      return 1'b0;
    return send_descriptor(CONTROL, random_descriptor(random.below(8))) >= 0;
  endfunction

  // the queue holds eight, so a descriptor waits here until it is sure of a place
  task automatic send_with_room(descriptor_t d);
    longint start;
    start = noc_cycle;
    while (outstanding_descriptors() >= 6 || send_descriptor(CONTROL, d) < 0) begin
      cycles(20);
      if (noc_cycle - start > 40000) begin
        fail("bench: no room for a descriptor");
        break;
      end
    end
  endtask

  // D2 reads what D1 writes, so it must see D1's data
  task automatic dependent_descriptors(logic [7:0] node);
    descriptor_t first;
    descriptor_t second;
    int run;
    int id;
    run = random.range(8, 40);
    first = plain_descriptor(random_memory(run, 0), 40'h0, run, CONTROL);
    first.destination = axi_address(DIRECT_BASE + 200000 + random.below(1000));
    while (outstanding_descriptors() >= 6 || send_descriptor(CONTROL, first) < 0)
      cycles(20);
    second = plain_descriptor(first.destination, node_address(), run, CONTROL);
    second.to_node = 1'b1;
    second.destination_node = node;
    id = -1;
    while (id < 0) begin
      if (outstanding_descriptors() < 7)
        id = send_descriptor(CONTROL, second);
      if (id < 0)
        cycles(20);
    end
  endtask

  task automatic random_traffic(int operations, int max_pending, int mover_percent = 16);
    int pick;
    bit placed;
    for (int n = 0; n < operations; n++) begin
      wait_pending_below(max_pending);
      placed = 1'b0;
      for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
        pick = random.below(100);
        if (pick < mover_percent)
          placed = random_mover();
        else if (pick < mover_percent + 4) begin
          random_drop();
          placed = 1'b1;
        end else begin
          pick = random.below(100);
          if (pick < 30)
            placed = random_read();
          else if (pick < 40)
            placed = random_staging_read();
          else if (pick < 45)
            placed = random_error_read();
          else if (pick < 48)
            placed = random_bad_read();
          else if (pick < 78)
            placed = random_write(1'b0);
          else if (pick < 94)
            placed = random_write(1'b1);
          else
            placed = random_bad_write();
        end
      end
      if (random.chance(25))
        cycles(random.range(1, 30));
    end
  endtask

  task automatic test_random();
    time_limit = 300000.0;
    start();
    u_axi.read_latency = random.range(10, 60);
    u_axi.read_jitter = random.range(0, 40);
    u_axi.write_latency = random.range(5, 60);
    u_axi.ar_stall = random.range(0, 20);
    u_axi.aw_stall = random.range(0, 20);
    u_axi.w_stall = random.range(0, 20);
    u_axi.r_gap = random.range(0, 20);
    u_axi.b_stall = random.range(0, 20);
    u_router.idle_percent = random.range(0, 20);
    u_router.credit_delay_high = random.range(2, 8);
    $display("memory latency %0d+%0d, write latency %0d, stalls %0d %0d %0d %0d %0d, router idle %0d%%",
             u_axi.read_latency, u_axi.read_jitter, u_axi.write_latency, u_axi.ar_stall, u_axi.aw_stall,
             u_axi.w_stall, u_axi.r_gap, u_axi.b_stall, u_router.idle_percent);
    dependent_descriptors(8'h22);

    // every kind of descriptor, then a strided copy to a node with runs over 256 granules
    for (int kind = 0; kind < 8; kind++)
      send_with_room(random_descriptor(kind));
    send_with_room(random_descriptor(4, 1'b1));
    for (int block = 0; block < 5; block++) begin
      random_traffic(60, 28, 24);
      // a spell without outbound credits
      u_router.hold_credits = 1'b1;
      cycles(random.range(50, 400));
      u_router.hold_credits = 1'b0;
      if (block == 2)
        dependent_descriptors(8'h23);
    end
    finish_test();
  endtask

  // rate over the middle three quarters of a list of transfer times, per mem_clk cycle
  function automatic real steady_rate(real times [$]);
    int first;
    int last;
    if (times.size() < 16)
      return 0.0;
    first = times.size() / 8;
    last = times.size() * 7 / 8;
    return real'(last - first) / ((times[last] - times[first]) / mem_period);
  endfunction

  // noc_clk edges after a mem_clk edge up to and including the edge that drove a flit
  function automatic int edges_between(real from, real to);
    real count;
    int whole;
    count = (to - from) / noc_period - 0.001;
    whole = int'(count);
    if (real'(whole) < count)
      whole++;
    if (real'(whole) - count >= 1.0)
      whole--;
    return whole;
  endfunction

  task automatic test_workload();
    real read_rate;
    real copy_read;
    real copy_write;
    descriptor_t d;
    time_limit = 200000.0;
    start();
    u_axi.read_latency = 100;
    u_axi.write_latency = 40;
    u_router.credit_delay_low = 1;
    u_router.credit_delay_high = 2;

    // sustained read stream
    read_flit_times.delete();
    measure_reads = 1'b1;
    for (int r = 0; r < 24; r++)
      if (!send_read(8'(1 + r % 4), 8'(1 + r % 4), axi_address(STREAM_BASE + 256 * r), 256))
        fail("bench: read stream request not placed");
    wait_quiet(60000, "the read stream");
    measure_reads = 1'b0;
    if (read_flit_times.size() != 24 * 256)
      fail($sformatf("read stream gave %0d RD_DATA flits, expected %0d", read_flit_times.size(), 24 * 256));
    read_rate = steady_rate(read_flit_times);
    $display("FIGURE read_granules_per_cycle %0.4f", read_rate);

    // memory-to-memory copy
    u_axi.read_log.delete();
    u_axi.write_log.delete();
    u_axi.log_enable = 1'b1;
    d = plain_descriptor(axi_address(COPY_SOURCE), axi_address(COPY_DESTINATION), 2048, CONTROL);
    if (send_descriptor(CONTROL, d) < 0)
      fail("bench: copy not placed");
    wait_quiet(60000, "the copy");
    u_axi.log_enable = 1'b0;
    copy_read = steady_rate(u_axi.read_log);
    copy_write = steady_rate(u_axi.write_log);
    $display("copy: %0d R beats at %0.4f and %0d W beats at %0.4f per mem_clk cycle", u_axi.read_log.size(), copy_read,
             u_axi.write_log.size(), copy_write);
    $display("FIGURE copy_granules_per_cycle %0.4f", (copy_read < copy_write) ? copy_read : copy_write);

    // every unit at once
    $display("FIGURE load_start_ns %0.1f", $realtime);
    d = plain_descriptor(axi_address(COPY_DESTINATION), axi_address(COPY_SOURCE + 4096), 512, CONTROL);
    void'(send_descriptor(CONTROL, d));
    d = plain_descriptor(axi_address(COPY_SOURCE), node_address(), 256, CONTROL);
    d.mode = 4'd5;
    d.to_node = 1'b1;
    d.destination_node = 8'h22;
    d.scale = node_address();
    void'(send_descriptor(CONTROL, d));
    random_traffic(250, 48, 6);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    finish_test();
  endtask

  task automatic test_idle();
    int idle_cycles;
    longint flits;
    longint reads;
    longint writes;
    descriptor_t d;
    time_limit = 100000.0;
    start();
    u_axi.read_latency = 30;
    cycles(300);
    flits = u_scoreboard.received;
    reads = u_axi.reads_accepted;
    writes = u_axi.writes_accepted;
    idle_cycles = 5000;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(idle_cycles);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (u_scoreboard.received != flits || u_axi.reads_accepted != reads || u_axi.writes_accepted != writes)
      fail("the gateway was active in the idle window");

    // single requests after the gates have stopped
    void'(send_write(8'h05, 8'h05, staging_address(17), 1, 0, 31));
    wait_quiet(3000, "a staging write after idle");
    cycles(1000);
    void'(send_read(8'h05, 8'h05, staging_address(17), 1));
    wait_quiet(3000, "a staging read after idle");
    cycles(1000);
    void'(send_write(8'h06, 8'h06, axi_address(DIRECT_BASE + 8), 2, 0, 31));
    wait_quiet(3000, "a memory write after idle");
    cycles(1000);
    void'(send_read(8'h06, 8'h06, axi_address(DIRECT_BASE + 8), 2));
    wait_quiet(3000, "a memory read after idle");
    cycles(1000);
    d = plain_descriptor(axi_address(DIRECT_BASE + 64), axi_address(DIRECT_BASE + 128), 8, CONTROL);
    void'(send_descriptor(CONTROL, d));
    wait_quiet(3000, "a mover copy after idle");
    cycles(1000);
    d = plain_descriptor(axi_address(DIRECT_BASE + 256), node_address(), 4, CONTROL);
    d.to_node = 1'b1;
    d.destination_node = 8'h07;
    void'(send_descriptor(CONTROL, d));
    wait_quiet(3000, "a mover copy to a node after idle");
    cycles(1000);
    d = plain_descriptor(staging_address(17), axi_address(DIRECT_BASE + 512), 1, CONTROL);
    void'(send_descriptor(CONTROL, d));
    wait_quiet(3000, "a staging to memory copy after idle");
    finish_test();
  endtask

  task automatic test_latency();
    int worst;
    int latency;
    longint granule;
    descriptor_t d;
    logic [255:0] data;
    time_limit = 100000.0;
    start();
    u_axi.read_latency = 8;
    u_axi.reorder = 1'b0;

    // single granules and one burst, at many phases of the two clocks
    worst = 0;
    for (int i = 0; i < 24; i++) begin
      granule = DIRECT_BASE + 16 * i;
      void'(send_read(8'h05, 8'h05, axi_address(granule), (i == 23) ? 16 : 1));
      wait_quiet(3000, "an uncontended read");
      latency = edges_between(u_axi.read_time[granule + ((i == 23) ? 15 : 0)],
                              last_flit_time[TYPE_RD_DATA] - noc_period);
      if (latency > worst)
        worst = latency;
      #(0.137 * (i % 7));
    end
    $display("FIGURE read_latency_cycles %0d", worst);

    // one transform pair to a node at a time
    worst = 0;
    for (int i = 0; i < 12; i++) begin
      granule = DIRECT_BASE + 4096 + 4 * i;
      for (int k = 0; k < 2; k++) begin
        for (int e = 0; e < 16; e++)
          data[16*e +: 16] = {random.chance(50) ? 1'b1 : 1'b0, 8'(random.range(100, 140)), 7'(random.below(128))};
        preload(granule + k, data);
      end
      d = plain_descriptor(axi_address(granule), node_address(), 2, CONTROL);
      d.mode = 4'd5;
      d.to_node = 1'b1;
      d.destination_node = 8'h07;
      d.scale = node_address();
      first_mover_data_time = 0.0;
      void'(send_descriptor(CONTROL, d));
      wait_quiet(3000, "an uncontended transform");
      // the scale run follows, so the output granule is the first MV_DATA
      latency = edges_between(u_axi.read_time[granule], first_mover_data_time - noc_period);
      if (latency > worst)
        worst = latency;
      #(0.173 * (i % 5));
    end
    $display("FIGURE transform_latency_cycles %0d", worst);
    finish_test();
  endtask

  // requests of a domain reset alone
  task automatic reset_traffic(bit with_node);
    descriptor_t d;
    for (int r = 0; r < 6; r++)
      void'(send_read(8'(1 + r), 8'(1 + r), axi_address(DIRECT_BASE + 64 * r), 64));
    for (int w = 0; w < 6; w++)
      void'(send_write(8'(7 + w), 8'(7 + w), axi_address(DIRECT_BASE + 4096 + 4 * w), 4, 0, 31));
    for (int w = 0; w < 3; w++)
      void'(send_write(8'h0D, 8'h0D, staging_address(8 * w), 2, 0, 31));
    d = plain_descriptor(axi_address(DIRECT_BASE + 8192), axi_address(DIRECT_BASE + 12288), 192, CONTROL);
    void'(send_descriptor(CONTROL, d));
    if (with_node) begin
      d = plain_descriptor(axi_address(DIRECT_BASE + 16384), node_address(), 64, CONTROL);
      d.to_node = 1'b1;
      d.destination_node = 8'h0E;
      void'(send_descriptor(CONTROL, d));
    end
  endtask

  // a noc reset forgets every request, and what they wrote is undefined
  function automatic void forget_all();
    foreach (ack_records[key])
      forget(ack_records[key]);
    foreach (descriptor_records[key])
      forget(descriptor_records[key]);
    read_records.delete();
    ack_records.delete();
    descriptor_records.delete();
    read_reserved.delete();
    write_reserved.delete();
    for (int i = 0; i < 16; i++)
      descriptor_id_busy[i] = 1'b0;
    u_scoreboard.clear();
    model.forget_staging();
  endfunction

  // the pin low for some cycles; every request before it is forgotten
  task automatic noc_reset_assert(int low_cycles, longint old_writes [$]);
    @(posedge noc_clk);
    drive_noc_rst_n <= 1'b0;
    forget_all();
    foreach (old_writes[i])
      model.mark_unknown(old_writes[i]);
    u_router.drop_unpaused();
    cycles(low_cycles);
    drive_noc_rst_n <= 1'b1;
    noc_release_time = $realtime;
  endtask

  // credits may come back only once the memory side has finished with the old traffic
  task automatic noc_reset_wait_back(longint old_writes [$]);
    longint start_cycle;
    start_cycle = noc_cycle;
    while (u_router.initial_credits == 0 && noc_cycle - start_cycle < 30000)
      @(posedge noc_clk);
    if (u_router.initial_credits == 0)
      fail("no inbound credit after the noc reset");
    if (u_axi.outstanding_reads() != 0 || u_axi.outstanding_writes() != 0)
      fail($sformatf("credits returned while the memory still held %0d read bursts and %0d writes from before the reset",
                     u_axi.outstanding_reads(), u_axi.outstanding_writes()));
    foreach (old_writes[i])
      u_axi.forbidden[old_writes[i]] = 1'b1;
    $display("noc side back %0.1f ns after the reset was released", u_router.first_credit_time - noc_release_time);
    wait_credits("after the noc reset");
  endtask

  // a read beat held at the memory across a noc reset is never taken as new data
  task automatic model_stale_beat();
    longint address;
    longint accepted;
    longint none [$];
    address = DIRECT_BASE + 70000;
    accepted = u_axi.reads_accepted;
    u_axi.hold_r = 1'b1;
    void'(send_read(8'h01, 8'h01, axi_address(address), 1));
    for (int wait_cycles = 0; wait_cycles < 5000 && u_axi.reads_accepted == accepted; wait_cycles++)
      cycles(1);
    noc_reset_assert(20, none);
    fork
      begin
        repeat (200) @(posedge mem_clk);
        u_axi.hold_r = 1'b0;
      end
    join_none
    u_router.paused[8'h00] = 1'b1;
    void'(send_write(8'h00, 8'h00, axi_address(address), 1, 0, 31));
    noc_reset_wait_back(none);
    u_router.paused[8'h00] = 1'b0;
    wait_quiet(10000, "the write after the stale beat");
    void'(send_read(8'h00, 8'h00, axi_address(address), 1));
    wait_quiet(10000, "the read after the stale beat");
  endtask

  // a burst stalled on WREADY across a noc reset completes with its own data
  task automatic model_slot_reuse();
    longint first;
    longint second;
    longint writes;
    logic [255:0] old_data [2];
    longint old_keys [$];
    first = DIRECT_BASE + 71000;
    second = DIRECT_BASE + 72000;
    writes = u_axi.write_beats;
    u_axi.w_budget = 1;
    void'(send_write(8'h00, 8'h00, axi_address(first), 2, 0, 31, 1'b0));
    old_data[0] = model.memory.read(first);
    old_data[1] = model.memory.read(first + 1);
    old_keys.push_back(first);
    old_keys.push_back(first + 1);
    for (int wait_cycles = 0; wait_cycles < 5000 && u_axi.write_beats == writes; wait_cycles++)
      cycles(1);
    cycles(20);
    noc_reset_assert(20, old_keys);
    fork
      begin
        repeat (100) @(posedge mem_clk);
        u_axi.w_budget = -1;
      end
    join_none
    u_router.paused[8'h01] = 1'b1;
    void'(send_write(8'h01, 8'h01, axi_address(second), 2, 0, 31));
    noc_reset_wait_back(old_keys);
    u_router.paused[8'h01] = 1'b0;
    wait_quiet(10000, "the write after the stalled burst");
    for (int g = 0; g < 2; g++)
      if (u_axi.peek(first + g) !== old_data[g])
        fail($sformatf("granule %0d of the burst stalled across the noc reset: %h, expected its own data %h", g,
                       u_axi.peek(first + g), old_data[g]));
  endtask

  task automatic test_noc_reset();
    longint old_writes [$];
    longint start_cycle;
    request_record record;
    real release_time;
    logic [7:0] held;
    time_limit = 200000.0;
    start();
    u_axi.read_latency = 300;
    u_axi.write_latency = 20;

    // traffic with stalled W, outstanding ARs and write data still in the mesh
    u_axi.hold_w = 1'b1;
    reset_traffic(1'b1);
    held = 8'h0B;
    u_router.push(held, make_flit(TYPE_WR_REQ, gateway, held, 12'h0AB,
                                  write_request_payload(axi_address(DIRECT_BASE + 6000), 4, 0, 31, held)));
    while (u_router.queued_from(held) != 0)
      cycles(1);
    u_router.paused[held] = 1'b1;
    for (int k = 0; k < 4; k++)
      u_router.push(held, make_flit(TYPE_WR_DATA, gateway, held, 12'(k), random.granule()));
    start_cycle = noc_cycle;
    while ((u_axi.outstanding_reads() < 6 || u_axi.write_open.size() == 0) && noc_cycle - start_cycle < 4000)
      cycles(1);
    $display("noc reset with %0d bursts of reads and %0d writes open at the memory", u_axi.outstanding_reads(),
             u_axi.outstanding_writes());
    if (u_axi.write_open.size() == 0)
      fail("bench: no write burst stalled at the memory before the reset");
    for (longint g = DIRECT_BASE + 4096; g < DIRECT_BASE + 4096 + 24; g++)
      old_writes.push_back(g);
    for (longint g = DIRECT_BASE + 6000; g < DIRECT_BASE + 6004; g++)
      old_writes.push_back(g);
    foreach (descriptor_records[key]) begin
      record = descriptor_records[key];
      foreach (record.write_keys[i])
        old_writes.push_back(record.write_keys[i]);
    end

    noc_reset_assert(40, old_writes);

    // the first accesses wait in the router for the first credit
    void'(send_read(8'h02, 8'h02, axi_address(DIRECT_BASE + 20000), 16));
    void'(send_write(8'h03, 8'h03, axi_address(DIRECT_BASE + 24000), 4, 0, 31));
    cycles(100);
    u_axi.hold_w = 1'b0;
    noc_reset_wait_back(old_writes);
    clear_counters();

    // orphan write data, then ordinary traffic on the same addresses and tags
    u_router.paused[held] = 1'b0;
    expected_drops += 4;
    for (int r = 0; r < 6; r++)
      void'(send_read(8'(1 + r), 8'(1 + r), axi_address(DIRECT_BASE + 64 * r), 64));
    for (int w = 0; w < 3; w++)
      void'(send_write(8'h0D, 8'h0D, staging_address(8 * w), 2, 0, 31));
    random_traffic(60, 20);
    wait_quiet(40000, "the traffic after the noc reset");
    check_counters();

    // two cases from the protocol models, each with its own noc reset
    model_stale_beat();
    model_slot_reuse();
    clear_counters();
    void'(send_write(8'h0D, 8'h0D, staging_address(200), 4, 0, 31));
    finish_test();
  endtask

  // acks of writes aborted by a memory reset keep their order
  task automatic model_abort_ack_order();
    int keys [2];
    int position [2];
    longint writes;
    writes = u_axi.writes_accepted;
    u_axi.hold_b = 1'b1;
    for (int w = 0; w < 2; w++) begin
      void'(send_write(8'h00, 8'h00, axi_address(DIRECT_BASE + 73000 + 4 * w), 1, 0, 31));
      keys[w] = last_write_key;
      u_scoreboard.expect_ack_status(keys[w], STATUS_ABORT);
    end
    for (int wait_cycles = 0; wait_cycles < 5000 && (u_axi.writes_accepted < writes + 2 || u_axi.write_open.size() != 0);
         wait_cycles++)
      cycles(1);
    cycles(20);
    ack_order.delete();
    @(posedge mem_clk);
    drive_mem_rst_n <= 1'b0;
    repeat (20) @(posedge mem_clk);
    drive_mem_rst_n <= 1'b1;
    u_axi.hold_b = 1'b0;
    wait_quiet(10000, "the aborted writes");
    position[0] = -1;
    position[1] = -1;
    foreach (ack_order[i])
      for (int w = 0; w < 2; w++)
        if (ack_order[i] == keys[w])
          position[w] = i;
    if (position[0] < 0 || position[1] < 0 || position[0] > position[1])
      fail($sformatf("ABORT acks of one source out of order (positions %0d and %0d)", position[0], position[1]));
  endtask

  task automatic test_mem_reset();
    descriptor_t d;
    request_record record;
    longint old_writes [$];
    time_limit = 200000.0;
    start();
    u_axi.read_latency = 100;
    u_axi.write_latency = 30;
    reset_traffic(1'b0);
    cycles(300);

    // reset in mid-traffic: what is still owed may end as ABORT
    @(posedge mem_clk);
    drive_mem_rst_n <= 1'b0;
    u_scoreboard.allow_abort_reads();
    foreach (ack_records[k]) begin
      record = ack_records[k];
      foreach (record.write_keys[i])
        if (record.write_keys[i] < STAGING_KEY) begin
          u_scoreboard.allow_ack_status(k, STATUS_ABORT);
          old_writes.push_back(record.write_keys[i]);
        end
    end
    foreach (descriptor_records[k]) begin
      record = descriptor_records[k];
      foreach (record.write_keys[i])
        if (record.write_keys[i] < STAGING_KEY)
          old_writes.push_back(record.write_keys[i]);
    end
    foreach (descriptor_records[k])
      u_scoreboard.allow_descriptor_status(k, STATUS_ABORT);
    repeat (30) @(posedge mem_clk);

    // during the reset: memory requests are refused and staging keeps working
    void'(send_failing_read(8'h02, 8'h02, axi_address(DIRECT_BASE + 30000), 8, STATUS_ABORT));
    void'(send_write(8'h03, 8'h03, axi_address(DIRECT_BASE + 31000), 4, 0, 31, 1'b1, STATUS_ABORT));
    void'(send_write(8'h04, 8'h04, staging_address(40), 3, 5, 30));
    void'(send_read(8'h04, 8'h04, staging_address(0), 16));
    wait_quiet(5000, "the requests owed before the memory reset");
    if (mem_rst_n !== 1'b0)
      fail("bench: the memory reset ended too early");
    void'(send_read(8'h04, 8'h04, staging_address(40), 3));
    d = plain_descriptor(axi_address(DIRECT_BASE + 32000), axi_address(DIRECT_BASE + 33000), 8, CONTROL);
    void'(send_descriptor(CONTROL, d, 1'b1, STATUS_ABORT));
    d = plain_descriptor(staging_address(40), staging_address(60), 3, CONTROL);
    void'(send_descriptor(CONTROL, d));
    wait_quiet(5000, "requests during the memory reset");
    repeat (20) @(posedge mem_clk);

    // an access in the first cycle after the release; no write from before the reset may follow
    drive_mem_rst_n <= 1'b1;
    foreach (old_writes[i])
      u_axi.forbidden[old_writes[i]] = 1'b1;
    void'(send_read(8'h05, 8'h05, axi_address(DIRECT_BASE + 34000), 4));
    u_scoreboard.allow_abort_reads();
    void'(send_write(8'h06, 8'h06, axi_address(DIRECT_BASE + 35000), 2, 0, 31));
    foreach (ack_records[k])
      u_scoreboard.allow_ack_status(k, STATUS_ABORT);
    wait_quiet(10000, "the first accesses after the memory reset");
    cycles(200);
    for (int r = 0; r < 6; r++)
      void'(send_read(8'(1 + r), 8'(1 + r), axi_address(DIRECT_BASE + 64 * r), 64));
    random_traffic(60, 20);
    wait_quiet(40000, "the traffic after the memory reset");
    model_abort_ack_order();
    finish_test();
  endtask

  task automatic test_apb_reset();
    time_limit = 200000.0;
    start();
    u_axi.read_latency = 100;
    u_apb.write(REG_GATE_FORCE, 32'h15);
    reset_traffic(1'b1);
    while (u_router.queued() != 0 || u_router.in_flight() != 0)
      cycles(1);
    cycles(50);

    // outbound flits may carry either node id while the default crosses
    u_scoreboard.alternate_node = 8'h00;
    u_scoreboard.alternate_node_ok = 1'b1;
    @(posedge apb_clk);
    drive_apb_rst_n <= 1'b0;
    repeat (10) @(posedge apb_clk);
    drive_apb_rst_n <= 1'b1;
    u_apb.expect_read(REG_NODE_ID, 32'h0, 32'hFF);
    u_apb.expect_read(REG_GATE_FORCE, 32'h0, 32'h3F);
    for (int n = 1; n <= 7; n++)
      u_apb.expect_read(aperture_register(n), 32'h0, 32'hFF01);
    model.reset_configuration();
    wait_quiet(40000, "the traffic across the control reset");
    cycles(2000);
    gateway = 8'h00;
    u_scoreboard.gateway_node = 8'h00;
    u_scoreboard.alternate_node_ok = 1'b0;
    clear_counters();

    // the defaults are in force: node 0, every aperture disabled
    void'(send_read(8'h05, 8'h05, axi_address(DIRECT_BASE + 40000), 8));
    void'(send_read(8'h05, 8'h05, aperture_address(1, 32'h2000_0000), 4));
    void'(send_write(8'h06, 8'h06, aperture_address(3, 32'h0000_0100), 1, 0, 31));
    u_router.push(8'h07, make_flit(TYPE_RD_REQ, GATEWAY, 8'h07, 12'h000, read_request_payload(axi_address(0), 8'h07)));
    expected_drops++;
    wait_quiet(10000, "traffic after the control reset");
    check_counters();
    configure();
    random_traffic(50, 20);
    finish_test();
  endtask

  task automatic test_errors();
    descriptor_t d;
    logic [255:0] data [4];
    logic [31:0] value;
    int ids [10];
    int id;
    longint start_cycle;
    request_record record;
    time_limit = 200000.0;
    start();

    // addresses the gateway refuses
    void'(send_read(8'h01, 8'h01, aperture_address(4, 32'h0000_1000), 4));
    void'(send_read(8'h01, 8'h01, aperture_address(9, 32'h0000_1000), 2));
    void'(send_read(8'h01, 8'h01, aperture_address(15, 32'h0), 1));
    void'(send_read(8'h02, 8'h02, aperture_address(0, 32'h0000_2000), 1));
    void'(send_read(8'h02, 8'h02, staging_address(250), 8));
    void'(send_read(8'h02, 8'h02, staging_address(0), 256));

    // memory errors
    void'(send_read(8'h03, 8'h03, axi_address(SLVERR_GRANULE + 10), 4));
    void'(send_read(8'h03, 8'h03, axi_address(DECERR_GRANULE + 10), 4));
    void'(send_read(8'h03, 8'h03, axi_address(SLVERR_GRANULE - 3), 8));
    void'(send_read(8'h03, 8'h03, aperture_address(2, 32'h0001_0040), 3));
    void'(send_write(8'h04, 8'h04, axi_address(SLVERR_GRANULE + 100), 2, 0, 31));
    void'(send_write(8'h05, 8'h05, axi_address(DECERR_GRANULE + 100), 1, 3, 20));

    // writes that are refused but whose data is consumed
    void'(send_write(8'h06, 8'h06, aperture_address(4, 32'h0000_0100), 3, 0, 31));
    void'(send_write(8'h07, 8'h07, aperture_address(12, 32'h0000_0100), 2, 0, 31));
    void'(send_write(8'h08, 8'h08, axi_address(DIRECT_BASE + 2), 3, 0, 31));
    void'(send_write(8'h09, 8'h09, aperture_address(0, 32'h0010_0000), 1, 0, 31));
    wait_quiet(20000, "the refused requests");

    // malformed descriptors
    d = plain_descriptor(axi_address(DIRECT_BASE + 1000), axi_address(DIRECT_BASE + 2000), 0, CONTROL);
    void'(send_descriptor(CONTROL, d));
    d.run = 4;
    d.mode = 4'd3;
    void'(send_descriptor(CONTROL, d));
    d.mode = 4'd5;
    d.run = 3;
    d.scale = axi_address(DIRECT_BASE + 2100);
    void'(send_descriptor(CONTROL, d));
    d.run = 4;
    d.scale = aperture_address(5, 32'h0);
    void'(send_descriptor(CONTROL, d));
    d = plain_descriptor(aperture_address(4, 32'h0000_1000), axi_address(DIRECT_BASE + 2000), 4, CONTROL);
    void'(send_descriptor(CONTROL, d));
    d = plain_descriptor(axi_address(DIRECT_BASE + 1000), aperture_address(9, 32'h0), 4, CONTROL);
    void'(send_descriptor(CONTROL, d));
    d = plain_descriptor(axi_address(DIRECT_BASE + 1000), aperture_address(0, 32'h0004_0000), 4, CONTROL);
    void'(send_descriptor(CONTROL, d));

    // copies that meet memory errors
    d = plain_descriptor(axi_address(SLVERR_GRANULE + 200), axi_address(DIRECT_BASE + 3000), 6, CONTROL);
    void'(send_descriptor(CONTROL, d));
    d = plain_descriptor(axi_address(DIRECT_BASE + 3100), axi_address(DECERR_GRANULE + 300), 5, CONTROL);
    void'(send_descriptor(CONTROL, d));
    d = plain_descriptor(axi_address(SLVERR_GRANULE + 400), node_address(), 5, CONTROL);
    d.to_node = 1'b1;
    d.destination_node = 8'h0A;
    void'(send_descriptor(CONTROL, d));
    wait_quiet(20000, "the failing descriptors");

    // flits that match nothing
    u_router.push(8'h3A, make_flit(TYPE_WR_DATA, gateway, 8'h3A, 12'h001, random.granule()));
    expected_drops++;
    id = free_write_id(8'h0E);
    record = new();
    model.write_keys(axi_address(DIRECT_BASE + 3200), 2, record.write_keys);
    for (int k = 0; k < 4; k++)
      data[k] = random.granule();
    record.status = model.apply_write(axi_address(DIRECT_BASE + 3200), 2, 0, 31, data);
    record.text = "write with a duplicate and an out-of-range granule";
    foreach (record.write_keys[i])
      u_axi.owner[record.write_keys[i]] = MESH_AWID;
    u_scoreboard.expect_ack(8'h0E, 12'(id), record.status, record.status);
    reserve(record, 1);
    ack_records[u_scoreboard.ack_key(8'h0E, 12'(id))] = record;
    u_router.push(8'h0E, make_flit(TYPE_WR_REQ, gateway, 8'h0E, 12'(id),
                                   write_request_payload(axi_address(DIRECT_BASE + 3200), 2, 0, 31, 8'h0E)));
    u_router.push(8'h0E, make_flit(TYPE_WR_DATA, gateway, 8'h0E, 12'h000, data[0]));
    u_router.push(8'h0E, make_flit(TYPE_WR_DATA, gateway, 8'h0E, 12'h000, random.granule()));
    u_router.push(8'h0E, make_flit(TYPE_WR_DATA, gateway, 8'h0E, 12'h003, random.granule()));
    u_router.push(8'h0E, make_flit(TYPE_WR_DATA, gateway, 8'h0E, 12'h001, data[1]));
    expected_drops += 2;
    u_router.push(8'h3B, make_flit(TYPE_MV_CMD, gateway, 8'h3B, 12'h805, random.granule()));
    expected_drops++;
    u_router.push(8'h01, make_flit(TYPE_RD_REQ, 8'h41, 8'h01, 12'h000, read_request_payload(axi_address(0), 8'h01)));
    u_router.push(8'h02, make_flit(TYPE_WR_REQ, 8'h7F, 8'h02, 12'h000,
                                   write_request_payload(axi_address(0), 1, 0, 31, 8'h02)));
    u_router.push(CONTROL, make_flit(TYPE_MV_CMD, 8'h00, CONTROL, 12'h000, random.granule()));
    expected_drops += 3;
    foreach (ids[i])
      ids[i] = 0;
    for (int kind = 0; kind < 16; kind++)
      if (kind != TYPE_RD_REQ && kind != TYPE_WR_REQ && kind != TYPE_WR_DATA && kind != TYPE_MV_CMD) begin
        u_router.push(8'h0F, make_flit(4'(kind), gateway, 8'h0F, 12'hFFF, random.granule()));
        expected_drops++;
      end
    wait_quiet(20000, "the flits that match nothing");

    // an orphan part 1 of another source between the two parts of a descriptor
    d = plain_descriptor(axi_address(DIRECT_BASE + 3300), axi_address(DIRECT_BASE + 3400), 4, CONTROL);
    id = send_descriptor(CONTROL, d);
    held_data[CONTROL].push_back(u_router.source_queue[CONTROL][1]);
    u_router.source_queue[CONTROL].delete(1);
    while (u_router.queued_from(CONTROL) != 0)
      cycles(1);
    u_router.push(8'h3B, make_flit(TYPE_MV_CMD, gateway, 8'h3B, 12'h80C, random.granule()));
    expected_drops++;
    while (u_router.queued_from(8'h3B) != 0)
      cycles(1);
    release_data(CONTROL);
    wait_quiet(20000, "a descriptor with another source's orphan part 1 between its parts");

    // a full descriptor queue while the memory takes no reads: the running descriptor has left the queue, so
    // the ninth is accepted and the tenth refused
    u_axi.hold_ar = 1'b1;
    for (int i = 0; i < 10; i++) begin
      d = plain_descriptor(axi_address(DIRECT_BASE + 40000 + 64 * i), axi_address(DIRECT_BASE + 50000 + 64 * i), 4,
                           CONTROL);
      if (i < 9)
        ids[i] = send_descriptor(CONTROL, d);
      else
        ids[i] = send_descriptor(CONTROL, d, 1'b1, STATUS_QUEUE_FULL);
    end
    start_cycle = noc_cycle;
    while (u_scoreboard.descriptor_busy(CONTROL, 4'(ids[9])) && noc_cycle - start_cycle < 5000)
      cycles(1);
    if (u_scoreboard.descriptor_busy(CONTROL, 4'(ids[9])))
      fail("no QUEUE_FULL refusal while the memory held the mover's reads");
    cycles(200);
    u_apb.read(REG_STATUS, value);
    if (value[12] != 1'b1 || value[20:16] != 5'd8)
      fail($sformatf("STATUS %h with a full queue, expected queue full and a count of 8", value));
    u_axi.hold_ar = 1'b0;
    wait_quiet(20000, "the queued descriptors");
    for (int g = 0; g < 4; g++) begin
      if (u_axi.peek(DIRECT_BASE + 50512 + g) !== model.memory.read(DIRECT_BASE + 40512 + g))
        fail($sformatf("granule %0d of the ninth descriptor, which found one running and seven queued, not copied",
                       g));
      if (u_axi.peek(DIRECT_BASE + 50576 + g) !== model.memory.read(DIRECT_BASE + 50576 + g))
        fail($sformatf("granule %0d of the refused tenth descriptor was written", g));
    end
    u_apb.read(REG_STATUS, value);
    if (value[12] != 1'b0 || value[20:16] != 5'd0)
      fail($sformatf("STATUS %h with the queue drained", value));
    finish_test();
  endtask

  function automatic int burst_index(longint granule);
    for (int i = u_axi.write_order.size() - 1; i >= 0; i--)
      if (u_axi.write_order[i].granule == granule)
        return i;
    return -1;
  endfunction

  // write data right behind its request, then a second write of the same source
  task automatic model_data_after_request();
    int keys [2];
    int first;
    int second;
    u_router.idle_percent = 0;
    ack_order.delete();
    void'(send_write(8'h00, 8'h00, axi_address(DIRECT_BASE + 74000), 2, 0, 31, 1'b0));
    keys[0] = last_write_key;
    void'(send_write(8'h00, 8'h00, axi_address(DIRECT_BASE + 74100), 1, 0, 31, 1'b0));
    keys[1] = last_write_key;
    wait_quiet(10000, "two writes of one source");
    first = burst_index(DIRECT_BASE + 74000);
    second = burst_index(DIRECT_BASE + 74100);
    if (first < 0 || second < 0 || first > second || u_axi.write_order[first].length != 2)
      fail($sformatf("bursts of two writes of one source: positions %0d and %0d", first, second));
    if (ack_order.size() != 2 || ack_order[0] != keys[0] || ack_order[1] != keys[1])
      fail("WR_ACKs of two writes of one source out of order");
  endtask

  // the last two granules of a write back to back, in reverse order
  task automatic model_last_granules_back_to_back();
    int bursts;
    void'(send_write(8'h00, 8'h00, axi_address(DIRECT_BASE + 74200), 2, 0, 31, 1'b0, 3'd7, 1'b1));
    while (u_router.queued_from(8'h00) != 0)
      cycles(1);
    cycles(4);
    release_data(8'h00, 1'b1);
    wait_quiet(10000, "a write with its last granules back to back");
    bursts = 0;
    foreach (u_axi.write_order[i])
      if (u_axi.write_order[i].granule == DIRECT_BASE + 74200)
        bursts++;
    if (bursts != 1)
      fail($sformatf("a two-granule write gave %0d bursts", bursts));
  endtask

  // fifteen requests first, their data only once all have arrived, beside a mover copy
  task automatic model_records_per_source();
    descriptor_t d;
    int bound;
    bound = u_router.credit_bound;
    u_router.credit_bound = 2000;
    d = plain_descriptor(axi_address(DIRECT_BASE + 75000), axi_address(DIRECT_BASE + 76000), 64, CONTROL);
    void'(send_descriptor(CONTROL, d));
    for (int s = 1; s <= 15; s++)
      void'(send_write(8'(s), 8'(s), axi_address(DIRECT_BASE + 77000 + 4 * s), 4, 0, 31, 1'b1, 3'd7, 1'b1));
    while (u_router.queued() != 0)
      cycles(1);
    for (int s = 1; s <= 15; s++)
      release_data(8'(s));
    wait_quiet(20000, "fifteen writes whose data follows every request");
    u_router.credit_bound = bound;
  endtask

  // more finished writes than the burst command FIFO holds, while the memory takes no AW and no W; each round
  // starts four commands further round the FIFO than the last
  task automatic held_burst_commands();
    longint accepted;
    longint start_cycle;
    for (int round = 0; round < 4; round++) begin
      accepted = u_axi.writes_accepted;
      u_axi.hold_aw = 1'b1;
      u_axi.hold_w = 1'b1;
      for (int s = 1; s <= 15; s++)
        if (!send_write(8'(s), 8'(s), axi_address(HELD_BASE + 64 * round + 4 * s), 1 + s % 4, 0, 31))
          fail("bench: held write not placed");
      start_cycle = noc_cycle;
      while ((u_router.queued() != 0 || u_router.in_flight() != 0) && noc_cycle - start_cycle < 5000)
        cycles(1);
      if (u_router.queued() != 0 || u_router.in_flight() != 0)
        fail("fifteen writes did not all enter the write records while AW and W were held");
      cycles(300);
      u_axi.hold_aw = 1'b0;
      u_axi.hold_w = 1'b0;
      wait_quiet(20000, "writes held at the AW and W channels");
      if (u_axi.writes_accepted - accepted != 15)
        fail($sformatf("fifteen writes held at the AW and W channels gave %0d bursts",
                       u_axi.writes_accepted - accepted));
      for (int s = 1; s <= 5; s++)
        void'(send_write(8'(s), 8'(s), axi_address(HELD_BASE + 256 + 64 * round + 4 * s), 1, 0, 31));
      wait_quiet(20000, "writes between the held rounds");
    end
  endtask

  // source walks with 8 MB steps in dimensions 2 and 3 and carries across 8 MB boundaries, while the memory
  // refuses read addresses in stretches
  task automatic walker_high_steps();
    descriptor_t d;
    stretch_reads = 1'b1;

    // dimension 1 carries across the boundary, dimension 2 steps 8 MB up, dimension 3 24 MB down
    d = plain_descriptor(axi_address(WALK_SOURCE - 6), axi_address(WALK_DESTINATION), 4, CONTROL);
    d.count1 = 3;
    d.count2 = 3;
    d.count3 = 2;
    d.source_stride1 = 5;
    d.source_stride2 = int'(STEP_8MB) + 3;
    d.source_stride3 = -3 * int'(STEP_8MB) + 9;
    d.destination_stride1 = 4;
    d.destination_stride2 = 12;
    d.destination_stride3 = 36;
    send_with_room(d);

    // dimension 2 steps 8 MB down across a boundary, dimension 3 32 MB up
    d = plain_descriptor(axi_address(WALK_SOURCE + 4 * STEP_8MB + 2), axi_address(WALK_DESTINATION + 256), 2,
                         CONTROL);
    d.count1 = 5;
    d.count2 = 4;
    d.count3 = 2;
    d.source_stride1 = 1;
    d.source_stride2 = -int'(STEP_8MB) - 1;
    d.source_stride3 = 4 * int'(STEP_8MB);
    d.destination_stride1 = 2;
    d.destination_stride2 = 10;
    d.destination_stride3 = 40;
    send_with_room(d);

    // single granules 12 MB apart, so that every other step in dimension 2 carries
    d = plain_descriptor(axi_address(WALK_SOURCE - 1), axi_address(WALK_DESTINATION + 512), 1, CONTROL);
    d.count2 = 16;
    d.count3 = 2;
    d.source_stride2 = int'(STEP_8MB) + int'(STEP_8MB / 2);
    d.source_stride3 = 8 * int'(STEP_8MB) - 1;
    d.destination_stride2 = 1;
    d.destination_stride3 = 16;
    send_with_room(d);

    wait_quiet(40000, "mover walks with 8 MB steps under read address stalls");
    stretch_reads = 1'b0;
    repeat (20) @(posedge mem_clk);
  endtask

  task automatic test_backpressure();
    longint earlier;
    real rate;
    descriptor_t d;
    time_limit = 300000.0;
    start();
    u_axi.read_latency = 20;

    // no outbound credit returned: exactly the eight that the gateway starts with may leave
    u_router.hold_credits = 1'b1;
    earlier = u_router.delivered;
    for (int r = 0; r < 4; r++)
      void'(send_read(8'(1 + r), 8'(1 + r), axi_address(DIRECT_BASE + 16 * r), 16));
    cycles(3000);
    if (u_router.delivered - earlier != 8)
      fail($sformatf("without outbound credits the gateway sent %0d flits, expected 8", u_router.delivered - earlier));
    u_router.hold_credits = 1'b0;
    wait_quiet(20000, "reads after credit starvation");

    // ready and valid stalls on every AXI channel
    u_axi.ar_stall = 40;
    u_axi.aw_stall = 40;
    u_axi.w_stall = 40;
    u_axi.r_gap = 30;
    u_axi.b_stall = 40;
    u_axi.read_jitter = 60;
    random_traffic(60, 24);
    wait_quiet(40000, "traffic under AXI stalls");
    u_axi.ar_stall = 0;
    u_axi.aw_stall = 0;
    u_axi.w_stall = 0;
    u_axi.r_gap = 0;
    u_axi.b_stall = 0;
    u_axi.read_jitter = 0;
    walker_high_steps();
    held_burst_commands();

    // sixteen writers: fifteen sources and the mover, first copying, then transforming
    u_axi.write_latency = 150;
    for (int pass = 0; pass < 2; pass++) begin
      d = plain_descriptor(axi_address(COPY_SOURCE), axi_address(COPY_DESTINATION + 1024 * pass), 512, CONTROL);
      if (pass == 1) begin
        d.mode = 4'd5;
        d.scale = axi_address(COPY_DESTINATION + 4096);
      end
      if (send_descriptor(CONTROL, d) < 0)
        fail("bench: copy not placed");
      for (int round = 0; round < 6; round++)
        for (int s = 1; s <= 15; s++)
          void'(send_write(8'(s), 8'(s), axi_address(DIRECT_BASE + 65536 + 32768 * pass + 4 * (15 * round + s)), 4,
                            0, 31));
      wait_quiet(60000, pass ? "fifteen writers and a transform" : "fifteen writers and a copy");
    end

    // every read tag taken, with a write, a staging request and a descriptor behind the reads
    u_axi.read_latency = 600;
    u_axi.write_latency = 20;
    for (int r = 0; r < 40; r++)
      void'(send_read(8'h01, 8'(1 + r % 5), axi_address(DIRECT_BASE + 8192 + 16 * r), 16));
    void'(send_write(8'h01, 8'h01, axi_address(DIRECT_BASE + 12000), 4, 0, 31));
    void'(send_write(8'h01, 8'h06, staging_address(32), 2, 0, 31));
    void'(send_read(8'h01, 8'h07, staging_address(32), 2));
    d = plain_descriptor(staging_address(32), staging_address(64), 2, CONTROL);
    void'(send_descriptor(8'h01, d));
    wait_quiet(60000, "requests queued behind exhausted read tags");

    // cases from the protocol models
    model_data_after_request();
    model_last_granules_back_to_back();
    model_records_per_source();

    // inbound rate with write traffic, then with flits that are dropped
    u_axi.read_latency = 20;
    u_axi.write_latency = 10;
    for (int pass = 0; pass < 2; pass++) begin
      u_router.stopped = 1'b1;
      for (int round = 0; round < 4; round++)
        for (int s = 1; s <= 15; s++)
          if (pass == 0)
            void'(send_write(8'(s), 8'(s), axi_address(DIRECT_BASE + 131072 + 4 * (15 * round + s)), 4, 0, 31));
          else
            for (int k = 0; k < 5; k++) begin
              u_router.push(8'(s), make_flit(TYPE_RD_REQ, gateway ^ 8'h80, 8'(s), 12'h0,
                                             read_request_payload(axi_address(0), 8'(s))));
              expected_drops++;
            end
      earlier = u_router.sent;
      u_router.first_send_time = 0.0;
      u_router.stopped = 1'b0;
      while (u_router.queued() != 0)
        cycles(1);
      rate = real'(u_router.sent - earlier) / ((u_router.last_send_time - u_router.first_send_time) / noc_period + 1.0);
      if (pass == 0)
        $display("FIGURE inbound_flits_per_cycle %0.4f", rate);
      else
        $display("FIGURE inbound_drop_flits_per_cycle %0.4f", rate);
      wait_quiet(20000, "the inbound rate traffic");
    end
    finish_test();
  endtask

  // a short read and write with scan_mode 1 and scan_en 0; the functional clocks are parked
  // high, so a root that still passed its own clock in scan mode would stop its domain
  task automatic scan_capture_traffic();
    longint reads;
    longint writes;
    wait_quiet(20000, "traffic before the scan capture");
    clocks_parked = 1'b1;
    wait (!noc_clk && !mem_clk && !apb_clk);
    #2;
    scan_mode = 1'b1;
    #2;
    noc_clk_pin = 1'b1;
    mem_clk_pin = 1'b1;
    apb_clk_pin = 1'b1;
    #2;
    scan_capture = 1'b1;
    cycles(20);
    reads = u_axi.reads_accepted;
    writes = u_axi.writes_accepted;

    // memory and staging, clocked by scan_clk alone
    if (!send_write(8'h09, 8'h09, axi_address(DIRECT_BASE + 4000), 2, 0, 31))
      fail("bench: scan capture write not placed");
    wait_quiet(2000, "a memory write in scan capture");
    if (!send_read(8'h09, 8'h09, axi_address(DIRECT_BASE + 4000), 2))
      fail("bench: scan capture read not placed");
    wait_quiet(2000, "a memory read in scan capture");
    if (!send_write(8'h0A, 8'h0A, staging_address(40), 1, 0, 31))
      fail("bench: scan capture staging write not placed");
    wait_quiet(2000, "a staging write in scan capture");
    if (!send_read(8'h0A, 8'h0A, staging_address(40), 1))
      fail("bench: scan capture staging read not placed");
    wait_quiet(2000, "a staging read in scan capture");
    u_apb.expect_read(REG_NODE_ID, {24'h0, GATEWAY}, 32'hFF);
    if (u_axi.reads_accepted != reads + 1 || u_axi.writes_accepted != writes + 1)
      fail($sformatf("scan capture: %0d AXI reads and %0d writes, expected one each", u_axi.reads_accepted - reads,
                     u_axi.writes_accepted - writes));

    // back to functional mode, with no edge at the roots
    @(negedge scan_clk);
    scan_capture = 1'b0;
    #2;
    noc_clk_pin = 1'b0;
    mem_clk_pin = 1'b0;
    apb_clk_pin = 1'b0;
    #2;
    scan_mode = 1'b0;
    #2;
    clocks_parked = 1'b0;
    cycles(20);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic error;
    logic [11:0] missing [10];
    time_limit = 100000.0;
    start();
    u_apb.protection = 3'b101;

    // identity
    u_apb.expect_read(REG_ID, ID_VALUE);
    u_apb.access(REG_ID, 1'b1, 32'h1234_5678, 4'hF, value, error);
    u_apb.expect_read(REG_ID, ID_VALUE);

    // NODE_ID and byte strobes
    u_apb.write(REG_NODE_ID, 32'h0000_00A5);
    u_apb.expect_read(REG_NODE_ID, 32'hA5, 32'hFF);
    u_apb.write(REG_NODE_ID, 32'h0000_005A, 4'h0);
    u_apb.expect_read(REG_NODE_ID, 32'hA5, 32'hFF);
    u_apb.write(REG_NODE_ID, 32'hFFFF_FFC3, 4'h1);
    u_apb.expect_read(REG_NODE_ID, 32'hC3, 32'hFF);
    u_apb.write(REG_NODE_ID, 32'h0000_00EE, 4'hE);
    u_apb.expect_read(REG_NODE_ID, 32'hC3, 32'hFF);
    apb_configure_node(GATEWAY);

    // clock gates held on, then released
    u_apb.write(REG_GATE_FORCE, 32'h3F);
    u_apb.expect_read(REG_GATE_FORCE, 32'h3F, 32'h3F);
    random_traffic(20, 16);
    wait_quiet(20000, "traffic with every gate held on");
    u_apb.write(REG_GATE_FORCE, 32'h2A, 4'h1);
    u_apb.expect_read(REG_GATE_FORCE, 32'h2A, 32'h3F);
    u_apb.write(REG_GATE_FORCE, 32'h00, 4'h0);
    u_apb.expect_read(REG_GATE_FORCE, 32'h2A, 32'h3F);
    u_apb.write(REG_GATE_FORCE, 32'h00);
    u_apb.expect_read(REG_GATE_FORCE, 32'h00, 32'h3F);

    // apertures
    for (int n = 1; n <= 7; n++) begin
      u_apb.write(aperture_register(n), {16'h0, 8'(37 * n), 7'h0, n[0]});
      u_apb.expect_read(aperture_register(n), {16'h0, 8'(37 * n), 7'h0, n[0]}, 32'hFF01);
      u_apb.write(aperture_register(n), 32'h0000_EE00 | 32'(!n[0]), 4'h2);
      u_apb.expect_read(aperture_register(n), {16'h0, 8'hEE, 7'h0, n[0]}, 32'hFF01);
    end
    configure();

    // status at rest
    wait_quiet(20000, "traffic earlier the status read");
    cycles(500);
    u_apb.expect_read(REG_STATUS, 32'h0, 32'hFF1F_133F);

    // counters
    for (int k = 0; k < 3; k++)
      u_router.push(8'h02, make_flit(TYPE_RD_REQ, gateway + 8'h01, 8'h02, 12'h0, read_request_payload(axi_address(0), 8'h02)));
    expected_drops += 3;
    void'(send_read(8'h03, 8'h03, aperture_address(5, 32'h0), 2));
    void'(send_write(8'h03, 8'h03, aperture_address(5, 32'h100), 1, 0, 31));
    wait_quiet(20000, "the counted flits");
    check_counters();
    u_apb.write(REG_DROP_COUNT, 32'hDEAD_BEEF);
    u_apb.write(REG_ERR_COUNT, 32'h0000_0001);
    u_apb.expect_read(REG_DROP_COUNT, 32'h0, 32'hFFFF);
    u_apb.expect_read(REG_ERR_COUNT, 32'h0, 32'hFFFF);
    expected_drops = 0;
    error_base = u_scoreboard.error_flits;

    // offsets that do not exist
    missing = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h040, 12'h060, 12'h064, 12'h100, 12'h800, 12'hFFC};
    foreach (missing[i]) begin
      u_apb.read(missing[i], value, 1'b1);
      if (value !== 32'h0)
        fail($sformatf("APB read of missing offset %03h returned %h", missing[i], value));
      u_apb.write(missing[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    u_apb.expect_read(REG_NODE_ID, {24'h0, GATEWAY}, 32'hFF);
    u_apb.expect_read(aperture_register(1), 32'h0000_0001, 32'hFF01);

    // a flit right after PREADY sees the new configuration
    apb_configure_aperture(4, 1'b1, 8'h21);
    void'(send_read(8'h04, 8'h04, aperture_address(4, 32'h0000_4000), 2));
    wait_quiet(20000, "a read through a new aperture");
    apb_configure_aperture(4, 1'b0, 8'h21);
    void'(send_read(8'h04, 8'h04, aperture_address(4, 32'h0000_4000), 2));
    wait_quiet(20000, "a read through a closed aperture");
    apb_configure_node(8'h41);
    void'(send_read(8'h05, 8'h05, axi_address(DIRECT_BASE), 2));
    u_router.push(8'h06, make_flit(TYPE_RD_REQ, GATEWAY, 8'h06, 12'h0, read_request_payload(axi_address(0), 8'h06)));
    expected_drops++;
    wait_quiet(20000, "flits after a node id change");
    apb_configure_node(GATEWAY);
    scan_capture_traffic();
    random_traffic(20, 16);
    finish_test();
  endtask

  // bf16 groups for the quantizer
  function automatic logic [15:0] bf16(bit sign, int exponent, int mantissa);
    return {sign, 8'(exponent), 7'(mantissa)};
  endfunction

  function automatic void transform_group(int kind, output logic [255:0] first, output logic [255:0] second);
    logic [15:0] element [32];
    int top;
    int low;
    int ties [8];
    top = random.range(20, 240);
    low = (top > 21) ? top - 20 : 1;
    ties = '{8'h08, 8'h18, 8'h28, 8'h38, 8'h09, 8'h07, 8'h48, 8'h78};
    for (int k = 0; k < 32; k++)
      element[k] = bf16(random.chance(50), random.range(low, top), random.below(128));
    case (kind)
      0: begin
        for (int k = 7; k < 32; k++)
          element[k] = bf16(random.chance(50), random.range(100, 129), random.below(128));
        element[0] = 16'h0000;
        element[1] = 16'h8000;
        element[2] = bf16(0, 127, 0);
        element[3] = bf16(1, 127, 0);
        element[4] = bf16(0, 130, 0);
        element[5] = bf16(0, 126, 0);
        element[6] = bf16(1, 129, 64);
        element[20] = 16'h8000;
      end
      1: begin
        element[0] = 16'h0001;
        element[1] = 16'h807F;
        element[2] = 16'h0040;
        element[3] = 16'h8001;
        element[17] = 16'h0000;
      end
      2: begin
        element[0] = 16'h7F80;
        element[1] = 16'hFF80;
        element[2] = 16'h7FC0;
        element[3] = 16'hFFC1;
        element[4] = 16'h7F7F;
        element[30] = 16'h7F81;
      end
      3: begin
        for (int k = 0; k < 32; k++)
          element[k] = (k % 4 == 0) ? 16'h7F80 : (k % 4 == 1) ? 16'hFF80 : (k % 4 == 2) ? 16'h7FC1 : 16'hFFFF;
      end
      4: begin
        for (int k = 0; k < 32; k++)
          element[k] = bf16(k % 2, 140, ties[k % 8]);
        element[0] = bf16(0, 140, 0);
        element[9] = bf16(0, 125, 16);
        element[10] = bf16(1, 125, 48);
        element[11] = bf16(0, 125, 80);
        element[12] = bf16(0, 125, 112);
        element[13] = bf16(0, 126, 8);
        element[14] = bf16(1, 126, 24);
        element[25] = bf16(0, 124, 32);
        element[26] = bf16(0, 124, 96);
      end
      5: begin
        for (int k = 0; k < 32; k++)
          element[k] = bf16(random.chance(50), random.range(115, 135), random.below(128));
        element[0] = bf16(0, 135, 8'h70);
        element[1] = bf16(1, 135, 8'h7F);
        element[2] = bf16(0, 135, 8'h60);
        element[3] = bf16(1, 135, 8'h68);
        element[4] = bf16(0, 135, 8'h69);
        element[5] = bf16(0, 135, 8'h5F);
        element[6] = bf16(0, 135, 8'h67);
        element[16] = bf16(1, 135, 8'h78);
      end
      6: begin
        for (int k = 0; k < 32; k++)
          element[k] = bf16(random.chance(50), random.range(120, 142), random.below(128));
        element[0] = bf16(0, 150, 0);
      end
      7: begin
        for (int k = 0; k < 32; k++)
          element[k] = random.chance(20) ? 16'h0000 : bf16(random.chance(50), random.range(1, 7), random.below(128));
      end
      default: begin
        if (random.chance(20))
          element[random.below(32)] = random.chance(50) ? 16'h7F80 : 16'hFFC0;
      end
    endcase
    for (int k = 0; k < 16; k++) begin
      first[16*k +: 16] = element[k];
      second[16*k +: 16] = element[16 + k];
    end
  endfunction

  task automatic send_until(logic [7:0] source, descriptor_t d);
    while (outstanding_descriptors() >= 6 || send_descriptor(source, d) < 0)
      cycles(20);
  endtask

  task automatic test_transform();
    descriptor_t d;
    logic [255:0] first;
    logic [255:0] second;
    longint source;
    time_limit = 200000.0;
    start();

    // 37 groups: every special case, then random ones
    source = DIRECT_BASE + 100000;
    for (int j = 0; j < 37; j++) begin
      transform_group((j < 8) ? j : 8, first, second);
      preload(source + 2 * j, first);
      preload(source + 2 * j + 1, second);
    end
    for (int j = 0; j < 300; j++) begin
      transform_group(8, first, second);
      preload(DIRECT_BASE + 140000 + 2 * j, first);
      preload(DIRECT_BASE + 140000 + 2 * j + 1, second);
    end

    // staging holds known data around what the transform writes
    for (int i = 0; i < 11; i++)
      void'(send_write(8'h05, 8'h05, staging_address(4 * i), 4, 0, 31));
    void'(send_write(8'h06, 8'h06, staging_address(100), 4, 0, 31));
    wait_quiet(20000, "the staging fill");

    // to memory, with a partial scale granule
    d = plain_descriptor(axi_address(source), axi_address(DIRECT_BASE + 110000), 74, CONTROL);
    d.mode = 4'd5;
    d.scale = axi_address(DIRECT_BASE + 120000);
    send_until(CONTROL, d);

    // to staging
    d.destination = staging_address(0);
    d.scale = staging_address(100);
    send_until(CONTROL, d);

    // to a node
    d.to_node = 1'b1;
    d.destination_node = 8'h09;
    d.destination = 40'h12_3456_7800;
    d.scale = 40'h00_0000_1000;
    send_until(CONTROL, d);

    // a strided walk, whose destination strides are ignored
    d = plain_descriptor(axi_address(source), axi_address(DIRECT_BASE + 130000), 10, CONTROL);
    d.mode = 4'd5;
    d.count1 = 2;
    d.source_stride1 = 40;
    d.destination_stride1 = 1000;
    d.scale = axi_address(DIRECT_BASE + 131000);
    send_until(CONTROL, d);

    // a long run to a node: each of the ten scale runs right after the data run that fills its granule
    d = plain_descriptor(axi_address(DIRECT_BASE + 140000), 40'h05_0000_0000, 600, CONTROL);
    d.mode = 4'd5;
    d.to_node = 1'b1;
    d.destination_node = 8'h0A;
    d.scale = 40'h06_0000_0000;
    send_until(CONTROL, d);

    // walk runs of 24 output granules to a node: scale granules fill inside a walk run, then at the last one's end
    d = plain_descriptor(axi_address(DIRECT_BASE + 140000), 40'h07_0000_0040, 48, CONTROL);
    d.mode = 4'd5;
    d.count1 = 4;
    d.source_stride1 = 60;
    d.destination_stride1 = 7;
    d.to_node = 1'b1;
    d.destination_node = 8'h0B;
    d.scale = 40'h08_0000_0020;
    send_until(CONTROL, d);

    // three output granules and a partial scale granule, each in its own burst
    wait_quiet(40000, "the transforms");
    for (int g = 0; g < 6; g++) begin
      transform_group(8, first, second);
      preload(DIRECT_BASE + 150000 + g, first);
    end
    d = plain_descriptor(axi_address(DIRECT_BASE + 150000), axi_address(DIRECT_BASE + 151000), 6, CONTROL);
    d.mode = 4'd5;
    d.scale = axi_address(DIRECT_BASE + 152000);
    send_until(CONTROL, d);
    wait_quiet(10000, "a transform of six granules");
    begin
      int data_burst;
      int scale_burst;
      data_burst = burst_index(DIRECT_BASE + 151000);
      scale_burst = burst_index(DIRECT_BASE + 152000);
      if (data_burst < 0 || scale_burst < 0 || data_burst > scale_burst
          || u_axi.write_order[data_burst].length != 3 || u_axi.write_order[scale_burst].length != 1
          || u_axi.write_order[scale_burst].strobe[0] != 32'h0000_0007)
        fail("a transform of six granules did not write one burst of three beats, then the scale bytes with WSTRB 7");
    end

    // from staging, reading what the transform wrote there
    d = plain_descriptor(staging_address(0), axi_address(DIRECT_BASE + 132000), 8, CONTROL);
    d.mode = 4'd5;
    d.scale = axi_address(DIRECT_BASE + 133000);
    send_until(CONTROL, d);
    finish_test();
  endtask

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    trace_counters = $test$plusargs("trace_counters");
    u_router.trace = 1'b0;
    u_axi.trace = $test$plusargs("trace_axi");
    u_apb.trace = $test$plusargs("trace_apb");
    random = new(longint'(seed));
    u_router.seed(longint'(seed));
    u_axi.seed(longint'(seed));
    $display("test %s seed %0d noc_clk period %0.3f ns", test_name, seed, noc_period);
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "latency": test_latency();
      "random": test_random();
      "noc_reset": test_noc_reset();
      "mem_reset": test_mem_reset();
      "apb_reset": test_apb_reset();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "transform": test_transform();
      default: begin
        fail($sformatf("no test named %s", test_name));
        conclude();
      end
    endcase
  end

endmodule
