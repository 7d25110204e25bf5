module tb_infra;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int NOC_HALF_PS = 444;
  localparam int MEM_HALF_PS = 500;
  localparam int SCAN_HALF_PS = 5000;
  localparam int RECOVER_LIMIT_PS = 3000000;

  // clocks and pins
  logic noc_pin_clk = 1'b0;
  logic mem_pin_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  int   mem_stretch_ps = 0;

  always begin
    #(NOC_HALF_PS);
    noc_pin_clk = ~noc_pin_clk;
  end

  // a stretched high phase moves mem_clk against noc_clk for the phase sweep
  always begin
    #(MEM_HALF_PS);
    mem_pin_clk = 1'b1;
    if (mem_stretch_ps != 0) begin
      #(mem_stretch_ps);
      mem_stretch_ps = 0;
    end
    #(MEM_HALF_PS);
    mem_pin_clk = 1'b0;
  end

  always begin
    #(SCAN_HALF_PS);
    scan_clk = ~scan_clk;
  end

  // roots
  logic noc_clk;
  logic mem_clk;

  mgw_clock_mux u_noc_mux (
    .clk       (noc_pin_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (noc_clk)
  );

  mgw_clock_mux u_mem_mux (
    .clk       (mem_pin_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mem_clk)
  );

  // reset control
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
  logic mem_drained;

  mgw_reset_ctrl u_ctrl (
    .noc_clk          (noc_clk),
    .mem_clk          (mem_clk),
    .noc_rst_n        (noc_rst_n),
    .mem_rst_n        (mem_rst_n),
    .scan_mode        (scan_mode),
    .mem_drained      (mem_drained),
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

  // random numbers, one generator per domain
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] noc_random = 32'h1234_5678;
  logic [31:0] mem_random = 32'h9abc_def1;

  always_ff @(posedge noc_clk) begin
    noc_random <= xorshift(noc_random);
  end

  always_ff @(posedge mem_clk) begin
    mem_random <= xorshift(mem_random);
  end

  // regional gates
  logic noc_busy = 1'b0;
  logic mem_busy = 1'b0;
  logic regions_idle = 1'b0;
  logic noc_link_prev = 1'b0;
  logic mem_link_prev = 1'b0;
  logic noc_first;
  logic mem_first;
  logic noc_enable;
  logic mem_enable;
  logic noc_gclk;
  logic mem_gclk;
  logic b_pending;
  logic c_pending;
  logic a_pending;
  logic c_check = 1'b0;
  logic [3:0] a_outstanding = '0;

  always_ff @(posedge noc_clk) begin
    noc_link_prev <= noc_link;
    if (regions_idle) begin
      noc_busy <= 1'b0;
    end else if (noc_random[7:5] == 3'd0) begin
      noc_busy <= noc_random[8];
    end
  end

  always_ff @(posedge mem_clk) begin
    mem_link_prev <= mem_link;
    if (regions_idle) begin
      mem_busy <= 1'b0;
    end else if (mem_random[7:5] == 3'd0) begin
      mem_busy <= mem_random[8];
    end
  end

  assign noc_first = noc_link & ~noc_link_prev;
  assign mem_first = mem_link & ~mem_link_prev;
  assign noc_enable = noc_reset_active | noc_busy | noc_first | b_pending | c_pending | c_check | a_hold;
  assign mem_enable = mem_reset_active | mem_busy | mem_first | a_pending | (a_outstanding != 4'd0);

  mgw_clock_gate u_noc_gate (
    .clk         (noc_clk),
    .enable      (noc_enable),
    .test_enable (scan_en),
    .gated_clk   (noc_gclk)
  );

  mgw_clock_gate u_mem_gate (
    .clk         (mem_clk),
    .enable      (mem_enable),
    .test_enable (scan_en),
    .gated_clk   (mem_gclk)
  );

  // crossing a: noc to mem, drained by the mem side after a noc reset
  logic        a_wr_valid;
  logic        a_wr_ready;
  logic [15:0] a_wr_data;
  logic [2:0]  a_wr_used;
  logic        a_rd_valid;
  logic        a_rd_ready;
  logic [15:0] a_rd_data;

  mgw_cdc_fifo #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_a (
    .wr_clk      (noc_gclk),
    .wr_free_clk (noc_clk),
    .wr_link     (noc_link),
    .wr_clear    (noc_clear),
    .wr_valid    (a_wr_valid),
    .wr_ready    (a_wr_ready),
    .wr_data     (a_wr_data),
    .wr_used     (a_wr_used),
    .rd_clk      (mem_gclk),
    .rd_free_clk (mem_clk),
    .rd_link     (mem_link),
    .rd_drain    (mem_drain),
    .rd_clear    (mem_clear),
    .rd_valid    (a_rd_valid),
    .rd_ready    (a_rd_ready),
    .rd_data     (a_rd_data),
    .rd_pending  (a_pending)
  );

  // crossing b: mem to noc, two entries
  logic        b_wr_valid;
  logic        b_wr_ready;
  logic [15:0] b_wr_data;
  logic [1:0]  b_wr_used;
  logic        b_rd_valid;
  logic        b_rd_ready;
  logic [15:0] b_rd_data;

  mgw_cdc_fifo #(
    .WIDTH (16),
    .DEPTH (2)
  ) u_b (
    .wr_clk      (mem_gclk),
    .wr_free_clk (mem_clk),
    .wr_link     (mem_link),
    .wr_clear    (mem_clear),
    .wr_valid    (b_wr_valid),
    .wr_ready    (b_wr_ready),
    .wr_data     (b_wr_data),
    .wr_used     (b_wr_used),
    .rd_clk      (noc_gclk),
    .rd_free_clk (noc_clk),
    .rd_link     (noc_link),
    .rd_drain    (1'b0),
    .rd_clear    (noc_clear),
    .rd_valid    (b_rd_valid),
    .rd_ready    (b_rd_ready),
    .rd_data     (b_rd_data),
    .rd_pending  (b_pending)
  );

  // crossing c: mem to noc through a register-file macro, 64 entries
  logic        c_wr_valid;
  logic        c_wr_ready;
  logic [5:0]  c_wr_addr;
  logic [6:0]  c_wr_used;
  logic [63:0] c_wr_data;
  logic        c_rd_valid;
  logic        c_rd_ready;
  logic [5:0]  c_rd_addr;
  logic [63:0] c_rd_data;

  mgw_cdc_ptr #(
    .DEPTH (64)
  ) u_c (
    .wr_clk      (mem_gclk),
    .wr_free_clk (mem_clk),
    .wr_link     (mem_link),
    .wr_clear    (mem_clear),
    .wr_valid    (c_wr_valid),
    .wr_ready    (c_wr_ready),
    .wr_addr     (c_wr_addr),
    .wr_used     (c_wr_used),
    .rd_clk      (noc_gclk),
    .rd_free_clk (noc_clk),
    .rd_link     (noc_link),
    .rd_drain    (1'b0),
    .rd_clear    (noc_clear),
    .rd_valid    (c_rd_valid),
    .rd_ready    (c_rd_ready),
    .rd_addr     (c_rd_addr),
    .rd_pending  (c_pending)
  );

  mgw_ram_2clk_64x64 u_c_ram (
    .wr_clk  (mem_gclk),
    .wr_en   (c_wr_valid & c_wr_ready),
    .wr_addr (c_wr_addr),
    .wr_data (c_wr_data),
    .wr_mask ({64{1'b1}}),
    .rd_clk  (noc_gclk),
    .rd_en   (c_rd_valid & c_rd_ready),
    .rd_addr (c_rd_addr),
    .rd_data (c_rd_data)
  );

  // scoreboards
  int a_model[$];
  int b_model[$];
  int c_model[$];
  int errors = 0;
  int a_pushes = 0;
  int b_pushes = 0;
  int c_pushes = 0;
  int a_pops = 0;
  int b_pops = 0;
  int c_pops = 0;
  int a_lost = 0;
  int b_lost = 0;
  int c_lost = 0;
  int a_drained = 0;
  int first_pushes = 0;
  logic expect_no_loss_a = 1'b0;
  logic drain_stall = 1'b0;
  logic a_hold = 1'b0;
  logic a_no_bursts = 1'b0;
  logic late_a_always = 1'b0;

  // checks start once both pin synchronizers hold their domains, since flops start at random
  logic armed = 1'b0;

  initial begin
    #(5000);
    armed = 1'b1;
  end

  task automatic fail(input string text);
    if (armed) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, text);
    end
  endtask

  // while the link is up, the write-side fill level counts every push at once and each pop within six gated edges
  int a_pops_seen [6];
  int b_pops_seen [6];
  int c_pops_seen [6];

  task automatic check_used(input string name, input int used, input int depth, input int size,
                            input int pops, input int pops_before);
    if (used < size || used > depth || used > size + pops - pops_before) begin
      fail($sformatf("%s fill level %0d with %0d entries, %0d pops in the last six edges",
                     name, used, size, pops - pops_before));
    end
  endtask

  // no control output is unknown once the pins are synchronized
  always @(posedge noc_clk) begin
    if ($isunknown({noc_rst, noc_link, noc_clear, noc_reset_active, noc_mem_down,
                    a_wr_ready, b_rd_valid, b_pending, c_rd_valid, c_pending})) begin
      fail("unknown noc control output");
    end
  end

  always @(posedge mem_clk) begin
    if ($isunknown({mem_rst, mem_link, mem_clear, mem_reset_active, mem_drain, mem_noc_down,
                    a_rd_valid, a_pending, b_wr_ready, c_wr_ready})) begin
      fail("unknown mem control output");
    end
  end

  // noc units: producer of a, consumers of b and c
  logic        a_want = 1'b0;
  logic [15:0] a_sequence = '0;
  logic        b_want = 1'b0;
  logic        c_want = 1'b0;
  int          c_expect = 0;

  assign a_wr_valid = ((a_want & ~a_hold) | noc_first | (a_hold & u_ctrl.noc_pin_rst)) & ~noc_rst;
  assign a_wr_data = a_sequence;
  assign b_rd_ready = b_want;
  assign c_rd_ready = c_want;

  always @(posedge noc_gclk) begin
    if (noc_link) begin
      check_used("a", int'(a_wr_used), 4, a_model.size(), a_pops, a_pops_seen[5]);
    end
    if (noc_first && !noc_rst && !a_wr_ready) begin
      fail("noc side cannot push in the first cycle after its link came up");
    end
    if (noc_first && a_wr_valid && a_wr_ready) begin
      first_pushes++;
    end
    if (a_wr_valid && a_wr_ready) begin
      if (noc_rst || !noc_link) begin
        fail("push into a while the noc side is in reset or its link is down");
      end
      a_model.push_back(int'(a_sequence));
      a_pushes++;
      a_sequence <= a_sequence + 16'd1;
    end
    if (b_rd_valid && b_rd_ready) begin
      if (noc_rst || !noc_link) begin
        fail("pop from b while the noc side is in reset or its link is down");
      end
      if (b_model.size() == 0) begin
        fail("pop from b with no entry in the model");
      end else begin
        if (int'(b_rd_data) != b_model[0]) begin
          fail($sformatf("b data %0d, expected %0d", b_rd_data, b_model[0]));
        end
        void'(b_model.pop_front());
      end
      b_pops++;
    end
    if (c_check) begin
      if (c_rd_data != {16'hc0de, 16'(c_expect), ~16'(c_expect), 16'h5a5a}) begin
        fail($sformatf("c data %h, expected entry %0d", c_rd_data, c_expect));
      end
    end
    c_check <= 1'b0;
    if (c_rd_valid && c_rd_ready) begin
      if (noc_rst || !noc_link) begin
        fail("pop from c while the noc side is in reset or its link is down");
      end
      if (c_model.size() == 0) begin
        fail("pop from c with no entry in the model");
      end else begin
        c_expect <= c_model[0];
        c_check <= 1'b1;
        void'(c_model.pop_front());
      end
      c_pops++;
    end
    if (noc_rst) begin
      a_want <= 1'b0;
      b_want <= 1'b0;
      c_want <= 1'b0;
      c_check <= 1'b0;
    end else begin
      a_want <= noc_random[0] | noc_random[1];
      b_want <= noc_random[2];
      c_want <= noc_random[3] & noc_random[4];
    end
  end

  // mem units: consumer of a, producers of b and c
  logic        a_take = 1'b0;
  logic        b_give = 1'b0;
  logic        c_give = 1'b0;
  logic [15:0] b_sequence = '0;
  logic [15:0] c_sequence = '0;

  assign a_rd_ready = a_take | mem_drain;
  assign b_wr_valid = (b_give | mem_first) & ~mem_rst;
  assign b_wr_data = b_sequence;
  assign c_wr_valid = (c_give | mem_first) & ~mem_rst;
  assign c_wr_data = {16'hc0de, c_sequence, ~c_sequence, 16'h5a5a};
  assign mem_drained = ~a_rd_valid & (a_outstanding == 4'd0) & ~drain_stall;

  always @(posedge mem_gclk) begin
    if (mem_link) begin
      check_used("b", int'(b_wr_used), 2, b_model.size(), b_pops, b_pops_seen[5]);
      check_used("c", int'(c_wr_used), 64, c_model.size(), c_pops, c_pops_seen[5]);
    end
    if (mem_first && !mem_rst && !(b_wr_ready && c_wr_ready)) begin
      fail("mem side cannot push in the first cycle after its link came up");
    end
    if (mem_first && b_wr_valid && b_wr_ready) begin
      first_pushes++;
    end
    if (a_rd_valid && a_rd_ready) begin
      if (mem_rst || !(mem_link || mem_drain)) begin
        fail("pop from a while the mem side is in reset or neither linked nor draining");
      end
      if (a_model.size() == 0) begin
        fail("pop from a with no entry in the model");
      end else begin
        if (int'(a_rd_data) != a_model[0]) begin
          fail($sformatf("a data %0d, expected %0d", a_rd_data, a_model[0]));
        end
        void'(a_model.pop_front());
      end
      a_pops++;
      if (mem_drain) begin
        a_drained++;
      end
    end
    if (b_wr_valid && b_wr_ready) begin
      if (mem_rst || !mem_link) begin
        fail("push into b while the mem side is in reset or its link is down");
      end
      b_model.push_back(int'(b_sequence));
      b_pushes++;
      b_sequence <= b_sequence + 16'd1;
    end
    if (c_wr_valid && c_wr_ready) begin
      if (mem_rst || !mem_link) begin
        fail("push into c while the mem side is in reset or its link is down");
      end
      c_model.push_back(int'(c_sequence));
      c_pushes++;
      c_sequence <= c_sequence + 16'd1;
    end
    if (mem_rst) begin
      a_take <= 1'b0;
      b_give <= 1'b0;
      c_give <= 1'b0;
      a_outstanding <= '0;
    end else begin
      a_take <= mem_random[0] & mem_random[1];
      b_give <= mem_random[2];
      c_give <= mem_random[3] | mem_random[4];
      if (a_rd_valid && a_rd_ready && !a_no_bursts) begin
        a_outstanding <= mem_random[12:9];
      end else if (a_outstanding != 4'd0) begin
        a_outstanding <= a_outstanding - 4'd1;
      end
    end
  end

  // entries not read before the writer clears its pointer are lost; a noc reset alone loses none of a
  always @(posedge noc_gclk) begin
    if (noc_clear && a_model.size() != 0) begin
      if (expect_no_loss_a) begin
        fail($sformatf("a lost %0d entries after a noc reset alone", a_model.size()));
      end
      a_lost += a_model.size();
      a_model.delete();
    end
  end

  always @(posedge mem_gclk) begin
    if (mem_clear && b_model.size() != 0) begin
      b_lost += b_model.size();
      b_model.delete();
    end
    if (mem_clear && c_model.size() != 0) begin
      c_lost += c_model.size();
      c_model.delete();
    end
  end

  // late capture: a first stage whose input changed shortly before the edge keeps
  // the previous input for one more edge, as a metastable flop may resolve
  localparam int LATE_WINDOW_PS = 250;
  int late_captures = 0;

  logic [2:0] a_wr_last = '0;
  logic [2:0] a_wr_before = '0;
  longint a_wr_time = 0;

  always @(u_a.u_ptr.wr_gray) begin
    a_wr_before = a_wr_last;
    a_wr_last = u_a.u_ptr.wr_gray;
    a_wr_time = $time;
  end

  always @(posedge mem_clk) begin
    if (armed && !mem_clear && (late_a_always ? $time - a_wr_time < 1000 : $time - a_wr_time < LATE_WINDOW_PS && mem_random[20])) begin
      #1;
      u_a.u_ptr.u_rd_sync.sync_stage1 = a_wr_before;
      late_captures++;
    end
  end

  logic [2:0] a_rd_last = '0;
  logic [2:0] a_rd_before = '0;
  longint a_rd_time = 0;

  always @(u_a.u_ptr.rd_gray) begin
    a_rd_before = a_rd_last;
    a_rd_last = u_a.u_ptr.rd_gray;
    a_rd_time = $time;
  end

  always @(posedge noc_clk) begin
    if (armed && !noc_clear && $time - a_rd_time < LATE_WINDOW_PS && noc_random[20]) begin
      #1;
      u_a.u_ptr.u_wr_sync.sync_stage1 = a_rd_before;
      late_captures++;
    end
  end

  logic [1:0] b_wr_last = '0;
  logic [1:0] b_wr_before = '0;
  longint b_wr_time = 0;

  always @(u_b.u_ptr.wr_gray) begin
    b_wr_before = b_wr_last;
    b_wr_last = u_b.u_ptr.wr_gray;
    b_wr_time = $time;
  end

  always @(posedge noc_clk) begin
    if (armed && !noc_clear && $time - b_wr_time < LATE_WINDOW_PS && noc_random[21]) begin
      #1;
      u_b.u_ptr.u_rd_sync.sync_stage1 = b_wr_before;
      late_captures++;
    end
  end

  logic [1:0] b_rd_last = '0;
  logic [1:0] b_rd_before = '0;
  longint b_rd_time = 0;

  always @(u_b.u_ptr.rd_gray) begin
    b_rd_before = b_rd_last;
    b_rd_last = u_b.u_ptr.rd_gray;
    b_rd_time = $time;
  end

  always @(posedge mem_clk) begin
    if (armed && !mem_clear && $time - b_rd_time < LATE_WINDOW_PS && mem_random[21]) begin
      #1;
      u_b.u_ptr.u_wr_sync.sync_stage1 = b_rd_before;
      late_captures++;
    end
  end

  logic [6:0] c_wr_last = '0;
  logic [6:0] c_wr_before = '0;
  longint c_wr_time = 0;

  always @(u_c.wr_gray) begin
    c_wr_before = c_wr_last;
    c_wr_last = u_c.wr_gray;
    c_wr_time = $time;
  end

  always @(posedge noc_clk) begin
    if (armed && !noc_clear && $time - c_wr_time < LATE_WINDOW_PS && noc_random[22]) begin
      #1;
      u_c.u_rd_sync.sync_stage1 = c_wr_before;
      late_captures++;
    end
  end

  logic [6:0] c_rd_last = '0;
  logic [6:0] c_rd_before = '0;
  longint c_rd_time = 0;

  always @(u_c.rd_gray) begin
    c_rd_before = c_rd_last;
    c_rd_last = u_c.rd_gray;
    c_rd_time = $time;
  end

  always @(posedge mem_clk) begin
    if (armed && !mem_clear && $time - c_rd_time < LATE_WINDOW_PS && mem_random[22]) begin
      #1;
      u_c.u_wr_sync.sync_stage1 = c_rd_before;
      late_captures++;
    end
  end

  logic [1:0] mem_state_last = '0;
  logic [1:0] mem_state_before = '0;
  longint mem_state_time = 0;

  always @(u_ctrl.mem_state) begin
    mem_state_before = mem_state_last;
    mem_state_last = u_ctrl.mem_state;
    mem_state_time = $time;
  end

  always @(posedge noc_clk) begin
    if (armed && !u_ctrl.noc_pin_rst && $time - mem_state_time < LATE_WINDOW_PS && noc_random[23]) begin
      #1;
      u_ctrl.u_noc_peer.sync_stage1 = mem_state_before;
      late_captures++;
    end
  end

  logic [1:0] noc_state_last = '0;
  logic [1:0] noc_state_before = '0;
  longint noc_state_time = 0;

  always @(u_ctrl.noc_state) begin
    noc_state_before = noc_state_last;
    noc_state_last = u_ctrl.noc_state;
    noc_state_time = $time;
  end

  always @(posedge mem_clk) begin
    if (armed && !u_ctrl.mem_pin_rst && $time - noc_state_time < LATE_WINDOW_PS && mem_random[23]) begin
      #1;
      u_ctrl.u_mem_peer.sync_stage1 = noc_state_before;
      late_captures++;
    end
  end

  // pointer clears against the synchronizers that watch them
  int jumps [6];
  int jump_errors [6];

  infra_clear_check #(
    .PTR_WIDTH (3)
  ) u_check_a_wr (
    .enable    (armed),
    .dst_clk   (mem_clk),
    .src_gray  (u_a.u_ptr.wr_gray),
    .dst_use   (mem_link | mem_drain),
    .dst_clear (mem_clear),
    .jumps     (jumps[0]),
    .errors    (jump_errors[0])
  );

  infra_clear_check #(
    .PTR_WIDTH (3)
  ) u_check_a_rd (
    .enable    (armed),
    .dst_clk   (noc_clk),
    .src_gray  (u_a.u_ptr.rd_gray),
    .dst_use   (noc_link),
    .dst_clear (noc_clear),
    .jumps     (jumps[1]),
    .errors    (jump_errors[1])
  );

  infra_clear_check #(
    .PTR_WIDTH (2)
  ) u_check_b_wr (
    .enable    (armed),
    .dst_clk   (noc_clk),
    .src_gray  (u_b.u_ptr.wr_gray),
    .dst_use   (noc_link),
    .dst_clear (noc_clear),
    .jumps     (jumps[2]),
    .errors    (jump_errors[2])
  );

  infra_clear_check #(
    .PTR_WIDTH (2)
  ) u_check_b_rd (
    .enable    (armed),
    .dst_clk   (mem_clk),
    .src_gray  (u_b.u_ptr.rd_gray),
    .dst_use   (mem_link),
    .dst_clear (mem_clear),
    .jumps     (jumps[3]),
    .errors    (jump_errors[3])
  );

  infra_clear_check #(
    .PTR_WIDTH (7)
  ) u_check_c_wr (
    .enable    (armed),
    .dst_clk   (noc_clk),
    .src_gray  (u_c.wr_gray),
    .dst_use   (noc_link),
    .dst_clear (noc_clear),
    .jumps     (jumps[4]),
    .errors    (jump_errors[4])
  );

  infra_clear_check #(
    .PTR_WIDTH (7)
  ) u_check_c_rd (
    .enable    (armed),
    .dst_clk   (mem_clk),
    .src_gray  (u_c.rd_gray),
    .dst_use   (mem_link),
    .dst_clear (mem_clear),
    .jumps     (jumps[5]),
    .errors    (jump_errors[5])
  );


  // a synchronizer delays by exactly two destination edges
  logic [3:0] sync_source = '0;
  logic [3:0] sync_result;
  logic [3:0] sync_history [2];

  always_ff @(posedge noc_clk) begin
    sync_source <= noc_random[19:16];
  end

  mgw_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk (mem_clk),
    .rst (1'b0),
    .d   (sync_source),
    .q   (sync_result)
  );

  always @(posedge mem_clk) begin
    if (armed && sync_result !== sync_history[1]) begin
      fail("synchronizer output is not its input two edges earlier");
    end
    sync_history[1] = sync_history[0];
    sync_history[0] = sync_source;
  end

  // clear and gate terms of each domain, and clean pointers when a link comes up
  logic noc_clear_prev = 1'b0;
  logic mem_clear_prev = 1'b0;

  always @(posedge noc_clk) begin
    if (noc_reset_active !== (noc_rst | ~noc_link) && !scan_mode) begin
      fail("noc_reset_active is not asserted for every reset or link-down cycle");
    end
    if (noc_clear_prev && !noc_clear && !noc_link) begin
      fail("noc_clear fell before the link came up");
    end
    noc_clear_prev = noc_clear;
    if (noc_first && (u_a.u_ptr.wr_binary != 0 || u_b.u_ptr.rd_binary != 0 || u_c.rd_binary != 0)) begin
      fail("noc pointers not clear when the link came up");
    end
  end

  always @(posedge mem_clk) begin
    if (mem_reset_active !== (mem_rst | ~mem_link) && !scan_mode) begin
      fail("mem_reset_active is not asserted for every reset or link-down cycle");
    end
    if (mem_clear_prev && !mem_clear && !mem_link) begin
      fail("mem_clear fell before the link came up");
    end
    mem_clear_prev = mem_clear;
    if (mem_first && (u_a.u_ptr.rd_binary != 0 || u_b.u_ptr.wr_binary != 0 || u_c.wr_binary != 0)) begin
      fail("mem pointers not clear when the link came up");
    end
  end

  always @(posedge noc_gclk) begin
    for (int i = 5; i > 0; i--) begin
      a_pops_seen[i] = a_pops_seen[i-1];
    end
    a_pops_seen[0] = a_pops;
  end

  always @(posedge mem_gclk) begin
    for (int i = 5; i > 0; i--) begin
      b_pops_seen[i] = b_pops_seen[i-1];
      c_pops_seen[i] = c_pops_seen[i-1];
    end
    b_pops_seen[0] = b_pops;
    c_pops_seen[0] = c_pops;
  end

  // link states cross one bit at a time
  logic [1:0] noc_state_prev = 2'b01;
  logic [1:0] mem_state_prev = 2'b01;

  always @(posedge noc_clk) begin
    if (!$isunknown(noc_state_prev) && $countones(u_ctrl.noc_state ^ noc_state_prev) > 1) begin
      fail($sformatf("noc link state stepped %b -> %b", noc_state_prev, u_ctrl.noc_state));
    end
    noc_state_prev = u_ctrl.noc_state;
  end

  always @(posedge mem_clk) begin
    if (!$isunknown(mem_state_prev) && $countones(u_ctrl.mem_state ^ mem_state_prev) > 1) begin
      fail($sformatf("mem link state stepped %b -> %b", mem_state_prev, u_ctrl.mem_state));
    end
    mem_state_prev = u_ctrl.mem_state;
  end

  // reset length in gated edges after the pin is released, and the drain handshake
  int noc_edges_after_pin = 0;
  int mem_edges_after_pin = 0;
  int noc_min_edges = 1000000;
  int mem_min_edges = 1000000;
  logic noc_rst_prev = 1'b0;
  logic mem_rst_prev = 1'b0;

  always @(posedge noc_gclk) begin
    if (u_ctrl.noc_pin_rst) begin
      noc_edges_after_pin = 0;
    end else if (noc_rst) begin
      noc_edges_after_pin++;
    end
  end

  always @(posedge mem_gclk) begin
    if (u_ctrl.mem_pin_rst) begin
      mem_edges_after_pin = 0;
    end else if (mem_rst) begin
      mem_edges_after_pin++;
    end
  end

  always @(posedge noc_clk) begin
    if (noc_rst_prev && !noc_rst && !scan_mode) begin
      if (noc_edges_after_pin < 8) begin
        fail($sformatf("noc reset released after %0d gated edges", noc_edges_after_pin));
      end
      if (noc_edges_after_pin < noc_min_edges) begin
        noc_min_edges = noc_edges_after_pin;
      end
    end
    noc_rst_prev = noc_rst;
  end

  always @(posedge mem_clk) begin
    if (mem_rst_prev && !mem_rst && !scan_mode) begin
      if (mem_edges_after_pin < 8) begin
        fail($sformatf("mem reset released after %0d gated edges", mem_edges_after_pin));
      end
      if (mem_edges_after_pin < mem_min_edges) begin
        mem_min_edges = mem_edges_after_pin;
      end
    end
    mem_rst_prev = mem_rst;
    if (mem_drain && (noc_link || !noc_rst)) begin
      fail("mem side drains while the noc side is up");
    end
  end

  // scenario steps
  int resets = 0;
  longint noc_recover_max = 0;
  longint mem_recover_max = 0;
  longint noc_recover_min = 1000000000;
  longint mem_recover_min = 1000000000;
  task automatic wait_up(input string name);
    longint start;
    start = $time;
    while (!(noc_link && mem_link)) begin
      @(posedge noc_clk);
      if ($time - start > RECOVER_LIMIT_PS) begin
        fail($sformatf("%s: links not up after %0d ps", name, RECOVER_LIMIT_PS));
        break;
      end
    end
  endtask

  task automatic noc_alone(input int hold_ps, input logic stall);
    longint release_time;
    logic mem_was_reset;
    expect_no_loss_a = 1'b1;
    resets++;
    noc_rst_n = 1'b0;
    drain_stall = stall;
    mem_was_reset = 1'b0;
    fork
      begin
        #(hold_ps);
        noc_rst_n = 1'b1;
        release_time = $time;
        if (stall) begin
          #(40000);
          if (!noc_rst || noc_link) begin
            fail("noc side came out of reset before the mem side drained");
          end
          drain_stall = 1'b0;
        end
        wait (!noc_rst);
        if (($time - release_time) > noc_recover_max) begin
          noc_recover_max = $time - release_time;
        end
        if (($time - release_time) < noc_recover_min) begin
          noc_recover_min = $time - release_time;
        end
      end
      begin
        while (noc_rst_n == 1'b0 || noc_rst) begin
          @(posedge mem_clk);
          if (mem_rst) begin
            mem_was_reset = 1'b1;
          end
        end
      end
    join
    if (mem_was_reset) begin
      fail("mem side was reset by a noc reset");
    end
    wait_up("noc reset");
    expect_no_loss_a = 1'b0;
  endtask

  task automatic mem_alone(input int hold_ps);
    longint release_time;
    logic noc_was_reset;
    resets++;
    mem_rst_n = 1'b0;
    noc_was_reset = 1'b0;
    fork
      begin
        #(hold_ps);
        mem_rst_n = 1'b1;
        release_time = $time;
        wait (!mem_rst);
        if (($time - release_time) > mem_recover_max) begin
          mem_recover_max = $time - release_time;
        end
        if (($time - release_time) < mem_recover_min) begin
          mem_recover_min = $time - release_time;
        end
      end
      begin
        while (mem_rst_n == 1'b0 || mem_rst || !noc_link) begin
          @(posedge noc_clk);
          if (noc_rst) begin
            noc_was_reset = 1'b1;
          end
        end
      end
    join
    if (noc_was_reset) begin
      fail("noc side was reset by a mem reset");
    end
    wait_up("mem reset");
  endtask

  task automatic both_overlap(input int gap_ps);
    resets++;
    noc_rst_n = 1'b0;
    #(gap_ps);
    mem_rst_n = 1'b0;
    #(20000);
    noc_rst_n = 1'b1;
    #(gap_ps);
    mem_rst_n = 1'b1;
    wait_up("overlapping resets");
  endtask

  task automatic noc_again_in_ready();
    resets++;
    noc_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    #(15000);
    noc_rst_n = 1'b1;
    wait (u_ctrl.noc_state == 2'b11);
    #(30000);
    mem_rst_n = 1'b1;
    wait (u_ctrl.noc_state == 2'b10);
    #(1100);
    noc_rst_n = 1'b0;
    #(4000);
    if (u_ctrl.noc_state != 2'b11) begin
      fail("noc side in READY did not return to CLEAR on a new reset");
    end
    noc_rst_n = 1'b1;
    wait_up("reset in READY");
  endtask

  task automatic mem_during_drain();
    resets++;
    drain_stall = 1'b1;
    noc_rst_n = 1'b0;
    wait (mem_drain);
    #(3300);
    mem_rst_n = 1'b0;
    #(12000);
    noc_rst_n = 1'b1;
    #(7000);
    drain_stall = 1'b0;
    mem_rst_n = 1'b1;
    wait_up("mem reset during drain");
  endtask

  // one push in the edge where the noc side stops, its pointer captured one edge late on mem_clk
  task automatic noc_push_at_stop();
    resets++;
    a_hold = 1'b1;
    a_no_bursts = 1'b1;
    #(20000);
    expect_no_loss_a = 1'b1;
    late_a_always = 1'b1;
    noc_rst_n = 1'b0;
    wait (noc_rst);
    #(10000);
    late_a_always = 1'b0;
    noc_rst_n = 1'b1;
    a_hold = 1'b0;
    a_no_bursts = 1'b0;
    wait_up("push at stop");
    expect_no_loss_a = 1'b0;
  endtask

  // scan: reset outputs inactive, roots on scan_clk, gates forced on
  int scan_gated_edges = 0;

  always @(posedge noc_gclk) begin
    if (scan_en) begin
      scan_gated_edges++;
    end
  end

  task automatic scan_check();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    noc_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    repeat (4) begin
      @(posedge scan_clk);
      #(100);
      if (noc_clk !== 1'b1 || mem_clk !== 1'b1) begin
        fail("roots do not follow scan_clk in scan mode");
      end
      if (noc_rst !== 1'b0 || mem_rst !== 1'b0 || u_ctrl.noc_pin_rst !== 1'b0) begin
        fail("a reset is active in scan mode");
      end
    end
    if (scan_gated_edges < 4) begin
      fail("gates not forced on by test_enable");
    end
  endtask

  int phase_ps [8] = '{0, 113, 229, 347, 461, 577, 691, 809};

  initial begin
    #(20000);
    mem_rst_n = 1'b1;
    #(5000);
    noc_rst_n = 1'b1;
    wait_up("power-up");
    for (int p = 0; p < 8; p++) begin
      mem_stretch_ps = phase_ps[p];
      regions_idle = p[1];
      #(300000);
      noc_alone(20000 + 3000 * p, p[0]);
      #(150000);
      mem_alone(25000 + 2000 * p);
      #(150000);
      both_overlap(1000 + 1700 * p);
      #(150000);
      noc_again_in_ready();
      #(100000);
      mem_during_drain();
      #(150000);
      noc_push_at_stop();
      #(100000);
    end
    scan_check();
    for (int i = 0; i < 6; i++) begin
      errors += jump_errors[i];
    end
    $display("FIGURE infra_resets %0d", resets);
    $display("FIGURE infra_pushes a=%0d b=%0d c=%0d", a_pushes, b_pushes, c_pushes);
    $display("FIGURE infra_pops a=%0d b=%0d c=%0d", a_pops, b_pops, c_pops);
    $display("FIGURE infra_drained_pops %0d", a_drained);
    $display("FIGURE infra_lost_at_clear a=%0d b=%0d c=%0d", a_lost, b_lost, c_lost);
    $display("FIGURE infra_first_cycle_pushes %0d", first_pushes);
    $display("FIGURE infra_pointer_jumps %0d %0d %0d %0d %0d %0d",
             jumps[0], jumps[1], jumps[2], jumps[3], jumps[4], jumps[5]);
    $display("FIGURE infra_late_captures %0d", late_captures);
    $display("FIGURE infra_min_reset_edges noc=%0d mem=%0d", noc_min_edges, mem_min_edges);
    $display("FIGURE infra_release_to_up_ps noc=%0d..%0d mem=%0d..%0d",
             noc_recover_min, noc_recover_max, mem_recover_min, mem_recover_max);
    if (errors == 0 && a_pops > 1000 && b_pops > 1000 && c_pops > 1000 && a_drained > 0) begin
      $display("PASS tb_infra");
    end else begin
      $display("FAIL tb_infra: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100000000);
    $display("FAIL tb_infra: watchdog");
    $finish;
  end

endmodule
