module tb_front;

  timeunit 1ps;
  timeprecision 1ps;

  import mgw_pkg::*;

  localparam logic [7:0] NODE = 8'h12;

  // clocks
  logic noc_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #444 noc_clk = ~noc_clk;
  always #500 mem_clk = ~mem_clk;
  always #2500 apb_clk = ~apb_clk;

  logic noc_rst = 1'b1;
  logic mem_rst = 1'b1;
  logic apb_rst = 1'b1;
  logic scan_en = 1'b0;
  int   errors = 0;

  task automatic tick();
    @(posedge noc_clk);
    #1;
  endtask

  task automatic apb_tick();
    @(posedge apb_clk);
    #1;
  endtask

  task automatic fail(input string message);
    $display("FAIL %0t %s", $time, message);
    errors++;
  endtask

  // design under test
  logic [287:0] noc_in_flit = '0;
  logic         noc_in_valid = 1'b0;
  logic         noc_in_credit;
  logic [287:0] noc_out_flit;
  logic         noc_out_valid;
  logic         noc_out_credit = 1'b0;

  logic         rd_in_valid, wr_in_valid, mv_in_valid;
  logic         rd_in_ready = 1'b0, wr_in_ready = 1'b0, mv_in_ready = 1'b0;
  logic [287:0] rd_in_flit, wr_in_flit, mv_in_flit;
  logic         wr_drop = 1'b0;

  logic         rr_out_valid = 1'b0, wr_out_valid = 1'b0, mv_out_valid = 1'b0;
  logic         rr_out_ready, wr_out_ready, mv_out_ready;
  logic [287:0] rr_out_flit = '0, wr_out_flit = '0, mv_out_flit = '0;
  logic         st_out_valid, st_out_ready;
  logic [287:0] st_out_flit;

  logic         st_rd_valid = 1'b0, st_rd_ready;
  logic [7:0]   st_rd_index = '0, st_rd_len = '0, st_rd_node = '0;
  logic [3:0]   st_rd_id = '0;
  logic         st_wr_valid = 1'b0, st_wr_ready;
  logic [7:0]   st_wr_index = '0;
  logic [255:0] st_wr_data = '0;
  logic [31:0]  st_wr_strb = '0;
  logic         mv_st_valid = 1'b0, mv_st_ready;
  logic [7:0]   mv_st_index = '0;
  logic         st_mv_valid;
  logic         st_mv_ready = 1'b0;
  logic [255:0] st_mv_data;
  logic         st_busy;

  logic [2:0]   in_wake, in_waiting;
  logic         drop_clear, err_clear;
  logic [15:0]  drop_count, err_count;
  logic [7:0]   cfg_node_id;
  logic [3:0]   cfg_gate_force;
  logic [71:0]  cfg_apertures;
  logic         cfg_ready;
  logic [1:0]   mem_gate_force;
  logic [3:0]   noc_enable;
  logic [1:0]   mem_enable;
  logic         read_clk, stage_clk;

  logic [11:0]  paddr = '0;
  logic         psel = 1'b0, penable = 1'b0, pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [31:0]  prdata;
  logic         pready, pslverr;
  logic [7:0]   node_id_apb;
  logic [5:0]   gate_force_apb;
  logic [71:9]  apertures_apb;
  logic         request, clear_drop, clear_err, acknowledge, noc_down, noc_needs;
  logic [20:0]  snap_status;
  logic [15:0]  snap_drop, snap_err;

  mgw_clock_gate u_read_gate (.clk(noc_clk), .enable(noc_enable[REG_READ]), .test_enable(scan_en), .gated_clk(read_clk));
  mgw_clock_gate u_stage_gate (.clk(noc_clk), .enable(noc_enable[REG_STAGE]), .test_enable(scan_en), .gated_clk(stage_clk));

  mgw_hub u_hub (
    .clk(noc_clk), .read_clk(read_clk), .rst(noc_rst), .scan_en(scan_en),
    .cfg_node_id(cfg_node_id), .cfg_ready(cfg_ready),
    .noc_in_flit(noc_in_flit), .noc_in_valid(noc_in_valid), .noc_in_credit(noc_in_credit),
    .noc_out_flit(noc_out_flit), .noc_out_valid(noc_out_valid), .noc_out_credit(noc_out_credit),
    .rd_in_valid(rd_in_valid), .rd_in_ready(rd_in_ready), .rd_in_flit(rd_in_flit),
    .wr_in_valid(wr_in_valid), .wr_in_ready(wr_in_ready), .wr_in_flit(wr_in_flit),
    .mv_in_valid(mv_in_valid), .mv_in_ready(mv_in_ready), .mv_in_flit(mv_in_flit),
    .wr_drop(wr_drop), .mv_drop(1'b0),
    .rr_out_valid(rr_out_valid), .rr_out_ready(rr_out_ready), .rr_out_flit(rr_out_flit),
    .st_out_valid(st_out_valid), .st_out_ready(st_out_ready), .st_out_flit(st_out_flit),
    .wr_out_valid(wr_out_valid), .wr_out_ready(wr_out_ready), .wr_out_flit(wr_out_flit),
    .mv_out_valid(mv_out_valid), .mv_out_ready(mv_out_ready), .mv_out_flit(mv_out_flit),
    .in_wake(in_wake), .in_waiting(in_waiting),
    .drop_clear(drop_clear), .err_clear(err_clear), .drop_count(drop_count), .err_count(err_count)
  );

  mgw_stage u_stage (
    .clk(stage_clk), .rst(noc_rst), .scan_en(scan_en), .cfg_node_id(cfg_node_id),
    .st_rd_valid(st_rd_valid), .st_rd_ready(st_rd_ready), .st_rd_index(st_rd_index),
    .st_rd_len(st_rd_len), .st_rd_node(st_rd_node), .st_rd_id(st_rd_id),
    .st_wr_valid(st_wr_valid), .st_wr_ready(st_wr_ready), .st_wr_index(st_wr_index),
    .st_wr_data(st_wr_data), .st_wr_strb(st_wr_strb),
    .mv_st_valid(mv_st_valid), .mv_st_ready(mv_st_ready), .mv_st_index(mv_st_index),
    .st_mv_valid(st_mv_valid), .st_mv_ready(st_mv_ready), .st_mv_data(st_mv_data),
    .st_out_valid(st_out_valid), .st_out_ready(st_out_ready), .st_out_flit(st_out_flit),
    .busy(st_busy)
  );

  mgw_wake u_wake (
    .noc_reset_active(noc_rst), .mem_reset_active(mem_rst),
    .noc_force(cfg_gate_force), .mem_force(mem_gate_force),
    .in_wake(in_wake), .in_waiting(in_waiting),
    .noc_busy({st_busy, 3'b000}), .mem_busy(2'b00), .noc_pending(4'b0000), .mem_pending(2'b00),
    .rd_in_valid(rd_in_valid), .wr_in_valid(wr_in_valid), .mv_in_valid(mv_in_valid),
    .rr_out_valid(rr_out_valid), .st_out_valid(st_out_valid), .wr_out_valid(wr_out_valid),
    .mv_out_valid(mv_out_valid), .noc_out_valid(noc_out_valid),
    .mv_ar_valid(1'b0), .rb_mv_valid(1'b0), .mv_wr_valid(1'b0),
    .st_rd_valid(st_rd_valid), .st_wr_valid(st_wr_valid), .mv_st_valid(mv_st_valid), .st_mv_valid(st_mv_valid),
    .noc_enable(noc_enable), .mem_enable(mem_enable)
  );

  mgw_apb u_apb (
    .clk(apb_clk), .rst(apb_rst),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata), .pstrb(pstrb),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .node_id(node_id_apb), .gate_force(gate_force_apb), .apertures(apertures_apb),
    .request(request), .clear_drop(clear_drop), .clear_err(clear_err),
    .acknowledge(acknowledge), .noc_down(noc_down), .noc_needs(noc_needs),
    .snap_status(snap_status), .snap_drop(snap_drop), .snap_err(snap_err)
  );

  mgw_cfg_cdc u_cfg (
    .apb_clk(apb_clk), .apb_rst(apb_rst), .noc_clk(noc_clk), .noc_rst(noc_rst), .mem_clk(mem_clk), .mem_rst(mem_rst),
    .request(request), .clear_drop(clear_drop), .clear_err(clear_err),
    .node_id_apb(node_id_apb), .gate_force_apb(gate_force_apb), .apertures_apb(apertures_apb),
    .acknowledge(acknowledge), .noc_down(noc_down), .noc_needs(noc_needs),
    .snap_status(snap_status), .snap_drop(snap_drop), .snap_err(snap_err),
    .noc_busy({st_busy, 3'b000}), .mem_busy(2'b00), .noc_mem_down(1'b0), .mv_queue_full(1'b0), .mv_queue_count(5'd3),
    .drop_count(drop_count), .err_count(err_count),
    .cfg_node_id(cfg_node_id), .cfg_gate_force(cfg_gate_force), .cfg_apertures(cfg_apertures),
    .cfg_ready(cfg_ready), .drop_clear(drop_clear), .err_clear(err_clear),
    .mem_gate_force(mem_gate_force)
  );

  // router model: inbound credits, outbound credit return after a delay
  int in_credits = 0;
  int out_outstanding = 0;
  int credit_pulses = 0;
  int credits_due = 0;
  logic credit_hold = 1'b0;

  logic noc_rst_seen = 1'b1;

  always @(posedge noc_clk) begin
    if (noc_rst_seen && (noc_in_credit || noc_out_valid)) begin
      fail("credit or outbound flit during noc reset");
    end
    noc_rst_seen = noc_rst;
    if (noc_in_credit) begin
      in_credits++;
      credit_pulses++;
    end
    if (in_credits > 6) begin
      fail("more than six inbound credits");
    end
    out_outstanding = out_outstanding + int'(noc_out_valid) - int'(noc_out_credit);
    if (out_outstanding > 8) begin
      fail("more than eight outbound flits outstanding");
    end
    credits_due = credits_due + int'(noc_out_valid) - int'(noc_out_credit);
    #1;
    noc_out_credit = !credit_hold && credits_due > int'(noc_out_credit);
  end

  task automatic send_flit(input logic [3:0] flit_type, input logic [7:0] destination, input logic [11:0] field, input logic [255:0] payload);
    while (in_credits == 0) tick();
    noc_in_flit = {flit_type, destination, 8'h40, field, payload};
    noc_in_valid = 1'b1;
    in_credits--;
    tick();
    noc_in_valid = 1'b0;
  endtask

  // input register and fifo as the wake terms see them: the type of the registered flit,
  // then the region of every stored flit, dropped ones as zero
  function automatic logic [2:0] region_of(input logic [3:0] flit_type);
    case (flit_type)
      T_RD_REQ: return 3'b001;
      T_WR_REQ, T_WR_DATA: return 3'b010;
      T_MV_CMD: return 3'b100;
      default: return 3'b000;
    endcase
  endfunction

  bit           held_valid = 1'b0;
  logic [287:0] held_flit;
  logic [2:0]   stored [$];
  logic [2:0]   waiting_expected;
  logic         write_enable_expected;
  bit           hold_reads = 1'b0;

  always @(posedge noc_clk) begin
    logic pop;
    if (noc_rst) begin
      stored.delete();
      held_valid = 1'b0;
    end else begin
      pop = (rd_in_valid && rd_in_ready) || (wr_in_valid && wr_in_ready) || (mv_in_valid && mv_in_ready)
            || (stored.size() != 0 && stored[0] == 3'b000);
      if (pop && stored.size() != 0) void'(stored.pop_front());
      if (held_valid) stored.push_back((held_flit[DEST_HI:DEST_LO] == cfg_node_id) ? region_of(held_flit[TYPE_HI:TYPE_LO]) : 3'b000);
      held_valid = noc_in_valid;
      held_flit = noc_in_flit;
    end
    #1;
    waiting_expected = 3'b000;
    foreach (stored[i]) waiting_expected |= stored[i];
    write_enable_expected = noc_rst || cfg_gate_force[REG_WRITE] || waiting_expected[1]
                            || (held_valid && region_of(held_flit[TYPE_HI:TYPE_LO]) == 3'b010);
    if (!noc_rst && in_waiting !== waiting_expected) begin
      fail($sformatf("in_waiting %b with regions %b in the input fifo", in_waiting, waiting_expected));
    end
    if (noc_enable[REG_WRITE] !== write_enable_expected) begin
      fail($sformatf("write gate enable %b, expected %b", noc_enable[REG_WRITE], write_enable_expected));
    end
  end

  // unit stand-ins on the hub's inbound channels
  logic [287:0] rd_seen [$];
  logic [287:0] wr_seen [$];
  logic [287:0] mv_seen [$];

  always @(posedge noc_clk) begin
    if (rd_in_valid && rd_in_ready) rd_seen.push_back(rd_in_flit);
    if (wr_in_valid && wr_in_ready) wr_seen.push_back(wr_in_flit);
    if (mv_in_valid && mv_in_ready) mv_seen.push_back(mv_in_flit);
    #1;
    rd_in_ready = !hold_reads && ($urandom % 3) != 0;
    wr_in_ready = ($urandom % 2) != 0;
    mv_in_ready = 1'b1;
  end

  // outbound scoreboard, one queue per requester, matched by type and field
  logic [287:0] expect_rr [$];
  logic [287:0] expect_st [$];
  logic [287:0] expect_wr [$];
  logic [287:0] expect_mv [$];
  int           out_count = 0;
  logic [287:0] got;

  always @(posedge noc_clk) begin
    if (noc_out_valid) begin
      out_count++;
      got = noc_out_flit;
      case (got[TYPE_HI:TYPE_LO])
        T_WR_ACK: begin
          if (expect_wr.size() == 0 || expect_wr[0] != got) fail($sformatf("write ack flit %h", got));
          else void'(expect_wr.pop_front());
        end
        T_MV_DATA: begin
          if (expect_mv.size() == 0 || expect_mv[0] != got) fail($sformatf("mover flit %h", got));
          else void'(expect_mv.pop_front());
        end
        T_RD_DATA, T_RD_ERR: begin
          if (got[FIELD_HI:FIELD_HI-3] == 4'hF) begin
            if (expect_rr.size() == 0 || expect_rr[0] != got) fail($sformatf("read return flit %h", got));
            else void'(expect_rr.pop_front());
          end else begin
            if (expect_st.size() == 0 || expect_st[0] != got) begin
              fail($sformatf("staging flit %h expected %h", got, expect_st.size() ? expect_st[0] : '0));
            end else begin
              void'(expect_st.pop_front());
            end
          end
        end
        default: fail($sformatf("unexpected flit %h", got));
      endcase
    end
  end

  // bench requesters: each sends its list, holding valid and flit until the transfer
  task automatic run_requester(input int which, input int count);
    logic [287:0] flit;
    logic done;
    for (int n = 0; n < count; n++) begin
      case (which)
        0: flit = {T_RD_ERR, 8'h31, NODE, 4'hF, 8'(n), 253'd0, 3'(ST_SLVERR)};
        1: flit = {T_WR_ACK, 8'h32, NODE, 12'(n), 253'd0, 3'((n % 3 == 0) ? ST_BAD_ADDR : ST_OK)};
        default: flit = {T_MV_DATA, 8'h33, NODE, 4'h2, 8'(n), {8{32'(n * 7919)}}};
      endcase
      case (which)
        0: begin expect_rr.push_back(flit); rr_out_flit = flit; rr_out_valid = 1'b1; end
        1: begin expect_wr.push_back(flit); wr_out_flit = flit; wr_out_valid = 1'b1; end
        default: begin expect_mv.push_back(flit); mv_out_flit = flit; mv_out_valid = 1'b1; end
      endcase
      do begin
        @(negedge noc_clk);
        done = (which == 0 && rr_out_ready) || (which == 1 && wr_out_ready) || (which == 2 && mv_out_ready);
        tick();
      end while (!done);
      case (which)
        0: rr_out_valid = 1'b0;
        1: wr_out_valid = 1'b0;
        default: mv_out_valid = 1'b0;
      endcase
      repeat ($urandom % 2) tick();
    end
  endtask

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    apb_tick();
    paddr = address;
    pwrite = write;
    pwdata = data;
    pstrb = write ? strobe : 4'h0;
    psel = 1'b1;
    penable = 1'b0;
    apb_tick();
    penable = 1'b1;
    cycles = 0;
    do begin
      apb_tick();
      cycles++;
    end while (!pready && cycles < 2000);
    if (!pready) fail($sformatf("apb access to %h never completed", address));
    read_data = prdata;
    error = pslverr;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic error;
    apb_access(1'b1, address, data, 4'hF, unused_data, error);
    if (error) fail($sformatf("apb write %h gave pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'd0, 4'h0, data, error);
    if (error) fail($sformatf("apb read %h gave pslverr", address));
    if ((data & mask) != (value & mask)) fail($sformatf("apb read %h gave %h, expected %h", address, data, value));
  endtask

  // staging model
  logic [255:0] store [256];
  logic [255:0] expect_st_mv [$];

  always @(posedge noc_clk) begin
    if (st_wr_valid && st_wr_ready) begin
      for (int b = 0; b < 32; b++) begin
        if (st_wr_strb[b]) store[st_wr_index][8*b +: 8] = st_wr_data[8*b +: 8];
      end
    end
    if (mv_st_valid && mv_st_ready) begin
      expect_st_mv.push_back(store[mv_st_index]);
    end
    if (st_mv_valid && st_mv_ready) begin
      if (expect_st_mv.size() == 0 || expect_st_mv[0] != st_mv_data) fail($sformatf("st_mv data %h", st_mv_data));
      else void'(expect_st_mv.pop_front());
    end
  end

  task automatic stage_write(input logic [7:0] index, input logic [255:0] data, input logic [31:0] strobe);
    logic done;
    st_wr_index = index;
    st_wr_data = data;
    st_wr_strb = strobe;
    st_wr_valid = 1'b1;
    do begin
      @(negedge noc_clk);
      done = st_wr_ready;
      tick();
    end while (!done);
    st_wr_valid = 1'b0;
  endtask

  task automatic mover_read(input logic [7:0] index);
    logic done;
    mv_st_index = index;
    mv_st_valid = 1'b1;
    do begin
      @(negedge noc_clk);
      done = mv_st_ready;
      tick();
    end while (!done);
    mv_st_valid = 1'b0;
  endtask

  task automatic stage_read(input logic [7:0] index, input logic [7:0] last, input logic [7:0] node, input logic [3:0] id);
    logic done;
    for (int n = 0; n <= int'(last); n++) begin
      expect_st.push_back({T_RD_DATA, node, NODE, id, 8'(n), store[8'(int'(index) + n)]});
    end
    st_rd_index = index;
    st_rd_len = last;
    st_rd_node = node;
    st_rd_id = id;
    st_rd_valid = 1'b1;
    do begin
      @(negedge noc_clk);
      done = st_rd_ready;
      tick();
    end while (!done);
    st_rd_valid = 1'b0;
  endtask

  function automatic logic [255:0] pattern(input int seed);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = $urandom;
    value[31:0] = 32'(seed);
    return value;
  endfunction

  task automatic wait_drained(input int limit);
    int cycles = 0;
    while ((expect_rr.size() || expect_st.size() || expect_wr.size() || expect_mv.size() || expect_st_mv.size()) && cycles < limit) begin
      tick();
      cycles++;
    end
    if (cycles >= limit) fail($sformatf("outbound not drained: rr %0d st %0d wr %0d mv %0d st_mv %0d",
                                        expect_rr.size(), expect_st.size(), expect_wr.size(), expect_mv.size(), expect_st_mv.size()));
  endtask

  task automatic wait_credits(input int count, input int limit);
    int cycles = 0;
    while (in_credits < count && cycles < limit) begin
      tick();
      cycles++;
    end
    if (in_credits < count) fail($sformatf("only %0d inbound credits returned", in_credits));
  endtask

  int stage_edges = 0;
  always @(posedge stage_clk) stage_edges++;

  initial begin
    int start_time;
    int start_count;
    int edges;
    logic [287:0] flit;

    // reset, config and initial credits
    repeat (4) apb_tick();
    mem_rst = 1'b0;
    apb_rst = 1'b0;
    repeat (12) tick();
    noc_rst = 1'b0;
    wait_credits(6, 400);
    if (credit_pulses != 6) fail($sformatf("%0d credit pulses after reset", credit_pulses));

    apb_expect(12'h000, 32'h4D475701, '1);
    apb_write(12'h004, {24'd0, NODE});
    apb_expect(12'h004, {24'd0, NODE}, '1);
    if (cfg_node_id != NODE) fail("NODE_ID not in the noc copy after pready");
    apb_write(12'h04C, 32'h0000_5A01);
    apb_expect(12'h04C, 32'h0000_5A01, '1);
    if (cfg_apertures[9*3 +: 9] != 9'h15A) fail("APER_3 not in the noc copy");
    begin
      logic [31:0] data;
      logic error;
      apb_access(1'b1, 12'h050, 32'h0000_7701, 4'h2, data, error);
      apb_expect(12'h050, 32'h0000_7700, '1);
      apb_access(1'b0, 12'h020, 32'd0, 4'h0, data, error);
      if (!error || data != 0) fail("unmapped read without pslverr");
    end
    apb_expect(12'h00C, 32'h0003_0000, 32'h001F_1100);

    // inbound steering, drops and credits
    for (int n = 0; n < 4; n++) send_flit(T_RD_REQ, NODE, 12'(n), 256'(n));
    send_flit(T_WR_REQ, NODE, 12'h100, '0);
    send_flit(T_RD_REQ, 8'h13, 12'h0, '0);
    send_flit(T_WR_DATA, NODE, 12'h101, '0);
    send_flit(4'hF, NODE, 12'h0, '0);
    send_flit(T_MV_CMD, NODE, 12'h005, '0);
    send_flit(T_MV_CMD, NODE, 12'h805, '0);
    for (int n = 4; n < 12; n++) send_flit(T_RD_REQ, NODE, 12'(n), 256'(n));
    tick();
    wr_drop = 1'b1;
    tick();
    wr_drop = 1'b0;
    wait_credits(6, 400);
    if (rd_seen.size() != 12 || wr_seen.size() != 2 || mv_seen.size() != 2) begin
      fail($sformatf("steering: read %0d write %0d mover %0d", rd_seen.size(), wr_seen.size(), mv_seen.size()));
    end
    for (int n = 0; n < rd_seen.size(); n++) begin
      if (rd_seen[n][FIELD_HI:FIELD_LO] != 12'(n)) fail("read requests out of order");
    end
    apb_expect(12'h010, 32'd3, '1);
    apb_write(12'h010, 32'd0);
    apb_expect(12'h010, 32'd0, '1);

    // a write request behind a stalled read keeps the write gate on, which closes once it has left
    hold_reads = 1'b1;
    send_flit(T_RD_REQ, NODE, 12'h020, '0);
    send_flit(T_WR_REQ, NODE, 12'h120, '0);
    send_flit(T_MV_CMD, NODE, 12'h006, '0);
    repeat (6) tick();
    if (in_waiting != 3'b111 || !noc_enable[REG_WRITE] || wr_in_valid) begin
      fail($sformatf("write request behind a stalled read: in_waiting %b, write gate enable %b", in_waiting,
                     noc_enable[REG_WRITE]));
    end
    hold_reads = 1'b0;
    wait_credits(6, 400);
    repeat (2) tick();
    if (in_waiting != 3'b000 || noc_enable[REG_WRITE]) begin
      fail($sformatf("input fifo empty: in_waiting %b, write gate enable %b", in_waiting, noc_enable[REG_WRITE]));
    end
    rd_seen.delete();
    wr_seen.delete();
    mv_seen.delete();

    // staging writes, a partial write and reads through the hub
    for (int n = 0; n < 16; n++) stage_write(8'(n), pattern(n), '1);
    stage_write(8'd3, {8{32'hA5A5_5A5A}}, 32'h0000_FFF0);
    stage_write(8'd7, {8{32'h1111_2222}}, 32'h8000_0001);
    stage_write(8'd8, '0, '0);
    stage_read(8'd0, 8'd15, 8'h21, 4'd2);
    wait_drained(400);

    // read after write on the mover path, random mix
    st_mv_ready = 1'b1;
    for (int n = 0; n < 200; n++) begin
      fork
        if ($urandom % 2) stage_write(8'($urandom % 8), pattern(n), ($urandom % 2) ? '1 : 32'($urandom));
        if ($urandom % 2) mover_read(8'($urandom % 8));
      join
    end
    wait_drained(400);

    // mover read stream rate
    start_time = $time;
    for (int n = 0; n < 64; n++) mover_read(8'(n));
    wait_drained(400);
    $display("FIGURE mover_read_cycles_per_granule %0.2f", real'($time - start_time) / 888.0 / 64.0);

    // outbound arbitration under credit limits, with a staging stream
    start_count = out_count;
    start_time = $time;
    fork
      run_requester(0, 40);
      run_requester(1, 40);
      run_requester(2, 40);
      stage_read(8'd0, 8'd63, 8'h22, 4'd1);
    join
    wait_drained(2000);
    $display("FIGURE outbound_flits_per_cycle %0.2f", real'(out_count - start_count) * 888.0 / real'($time - start_time));
    apb_expect(12'h014, 32'd54, '1);

    // credit starvation: the gateway stops at eight flits outstanding
    credit_hold = 1'b1;
    fork
      run_requester(2, 20);
      begin
        repeat (60) tick();
        if (out_outstanding != 8) fail($sformatf("%0d flits outstanding with credits held", out_outstanding));
        credit_hold = 1'b0;
      end
    join
    wait_drained(400);

    // region staging stops when idle
    repeat (8) tick();
    edges = stage_edges;
    repeat (50) tick();
    if (stage_edges != edges) fail($sformatf("staging clock ran %0d edges while idle", stage_edges - edges));

    // noc reset in mid-traffic, then an access in the first cycle after the credits return
    fork
      run_requester(2, 30);
      begin
        repeat (12) tick();
        noc_rst = 1'b1;
      end
    join_any
    repeat (10) tick();
    disable fork;
    mv_out_valid = 1'b0;
    expect_mv.delete();
    rd_seen.delete();
    in_credits = 0;
    credit_pulses = 0;
    tick();
    noc_rst = 1'b0;
    wait (noc_in_credit);
    flit = {T_RD_REQ, NODE, 8'h40, 12'h0AB, 256'd7};
    noc_in_flit = flit;
    noc_in_valid = 1'b1;
    tick();
    in_credits--;
    noc_in_valid = 1'b0;
    wait_credits(6, 400);
    if (credit_pulses != 7) fail($sformatf("%0d credit pulses after noc reset and one flit", credit_pulses));
    if (rd_seen.size() != 1 || rd_seen[0] != flit) fail("first flit after noc reset lost or misrouted");
    apb_expect(12'h010, 32'd0, '1);
    stage_write(8'd20, pattern(20), '1);
    stage_read(8'd20, 8'd0, 8'h23, 4'd3);
    wait_drained(400);

    // apb reset alone: defaults reach the noc copy, traffic continues
    apb_rst = 1'b1;
    fork
      run_requester(1, 10);
      begin
        repeat (3) apb_tick();
        if (pready) fail("pready during apb reset");
        apb_rst = 1'b0;
      end
    join
    wait_drained(400);
    apb_expect(12'h004, 32'd0, '1);
    repeat (20) tick();
    if (cfg_node_id != 8'd0 || cfg_apertures != '0) fail("noc copy kept its values after apb reset");

    repeat (20) tick();
    if (errors == 0) $display("PASS tb_front");
    else $display("FAIL tb_front: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_front: watchdog");
    $finish;
  end

endmodule
