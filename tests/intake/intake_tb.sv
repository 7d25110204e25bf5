module intake_tb
  import mgw_pkg::*;
;
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  logic [287:0] noc_in_flit = '0;
  logic         noc_in_valid = 1'b0;
  logic         noc_in_credit;
  logic         rd_in_valid;
  logic         rd_in_ready;
  logic [287:0] rd_in_flit;
  logic         rd_in_hold;
  logic         wr_in_valid;
  logic [15:0]  drop_count;
  logic         mem_up = 1'b1;
  logic [71:0]  apertures = '0;
  logic         alloc_ready = 1'b0;
  logic         alloc_valid;
  logic [3:0]   alloc_id;
  logic [3:0]   alloc_len;
  logic         err_valid;
  logic         err_ready = 1'b1;
  logic [3:0]   err_id;
  logic [7:0]   err_len;
  logic [2:0]   err_code;
  logic         ar_valid;
  logic [44:0]  ar_data;
  logic         mv_ar_ready;

  mgw_hub u_hub (
    .clk(clk), .read_clk(clk), .rst(rst), .scan_en(1'b0), .cfg_node_id(8'h40), .cfg_ready(1'b1),
    .noc_in_flit(noc_in_flit), .noc_in_valid(noc_in_valid), .noc_in_credit(noc_in_credit),
    .noc_out_flit(), .noc_out_valid(), .noc_out_credit(1'b0),
    .rd_in_valid(rd_in_valid), .rd_in_ready(rd_in_ready), .rd_in_flit(rd_in_flit),
`ifndef NO_HOLD
    .rd_in_hold(rd_in_hold),
`endif
    .wr_in_valid(wr_in_valid), .wr_in_ready(1'b1), .wr_in_flit(),
    .mv_in_valid(), .mv_in_ready(1'b1), .mv_in_flit(), .wr_drop(1'b0), .mv_drop(1'b0),
    .rr_out_valid(1'b0), .rr_out_ready(), .rr_out_flit('0), .st_out_valid(1'b0), .st_out_ready(), .st_out_flit('0),
    .wr_out_valid(1'b0), .wr_out_ready(), .wr_out_flit('0), .mv_out_valid(1'b0), .mv_out_ready(), .mv_out_flit('0),
    .in_wake(), .in_waiting(), .drop_clear(1'b0), .err_clear(1'b0), .drop_count(drop_count), .err_count()
  );

  mgw_rd_intake u_intake (
    .clk(clk), .rst(rst), .mem_up(mem_up), .cfg_apertures(apertures),
    .rd_in_valid(rd_in_valid), .rd_in_ready(rd_in_ready), .rd_in_flit(rd_in_flit),
    .st_rd_valid(), .st_rd_ready(1'b1), .st_rd_index(), .st_rd_len(), .st_rd_node(), .st_rd_id(),
    .err_valid(err_valid), .err_ready(err_ready), .err_node(), .err_id(err_id), .err_index(), .err_len(err_len),
    .err_code(err_code), .alloc_ready(alloc_ready), .alloc_tag(6'd0), .alloc_valid(alloc_valid), .alloc_node(),
    .alloc_id(alloc_id), .alloc_index(), .alloc_len(alloc_len), .mv_ar_valid(1'b0), .mv_ar_ready(mv_ar_ready),
    .mv_ar_addr('0), .mv_ar_len('0), .ar_valid(ar_valid), .ar_ready(1'b1), .ar_data(ar_data),
`ifndef NO_HOLD
    .hold(rd_in_hold),
`endif
    .busy()
  );

  // observed at the ports of the pair
  int credits;
  int writes_taken;
  int taken [16];
  bit taken_down [16];
  logic [7:0] taken_upper [16];
  int granted [16];
  int aborted [16];
  logic [7:0] ar_upper [$];
  int failures;
  int issued_before;

  always @(posedge clk) begin
    if (!rst) begin
      credits += int'(noc_in_credit);
      writes_taken += int'(wr_in_valid);
      if (rd_in_valid && rd_in_ready) begin
        taken[rd_in_flit[FIELD_LO+11:FIELD_LO+8]]++;
        taken_down[rd_in_flit[FIELD_LO+11:FIELD_LO+8]] = !mem_up;
        taken_upper[rd_in_flit[FIELD_LO+11:FIELD_LO+8]] = apertures[9 +: 8];
      end
      if (alloc_valid)
        granted[alloc_id] += int'(alloc_len) + 1;
      if (err_valid && err_ready && err_code == ST_ABORT)
        aborted[err_id] += int'(err_len) + 1;
      if (ar_valid)
        ar_upper.push_back(ar_data[44-6 -: 8]);
    end
  end

  task automatic check(bit condition, string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic send(logic [3:0] kind, logic [3:0] id, logic [7:0] length, logic [39:0] address);
    @(negedge clk);
    noc_in_flit = '0;
    noc_in_flit[TYPE_HI:TYPE_LO] = kind;
    noc_in_flit[DEST_HI:DEST_LO] = 8'h40;
    noc_in_flit[SRC_HI:SRC_LO] = 8'h02;
    noc_in_flit[FIELD_LO +: 12] = {id, length};
    noc_in_flit[39:0] = address;
    noc_in_flit[47:40] = 8'h02;
    noc_in_valid = 1'b1;
    @(negedge clk);
    noc_in_valid = 1'b0;
  endtask

  task automatic restart();
    rst = 1'b1;
    mem_up = 1'b1;
    alloc_ready = 1'b0;
    err_ready = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);
    credits = 0;
    writes_taken = 0;
    ar_upper.delete();
    for (int i = 0; i < 16; i++) begin
      taken[i] = 0;
      granted[i] = 0;
      aborted[i] = 0;
    end
  endtask

  initial begin
    failures = 0;

    // a: a read that waits for a tag holds the flits behind it
    restart();
    send(T_RD_REQ, 4'd1, 8'd0, 40'h00_1000_0000);
    send(4'h0, 4'd0, 8'd0, 40'h0);
    send(T_WR_REQ, 4'd0, 8'd0, 40'h81_0000_0000);
    send(T_WR_DATA, 4'd0, 8'd0, 40'h0);
    repeat (40) @(posedge clk);
    check(credits == 1 && writes_taken == 0 && drop_count == 0,
          $sformatf("case a: %0d credits, %0d write flits and %0d drops while the read waits", credits, writes_taken,
                    drop_count));
    alloc_ready = 1'b1;
    repeat (40) @(posedge clk);
    check(credits == 4 && writes_taken == 2 && drop_count == 1 && granted[1] == 1,
          $sformatf("case a: %0d credits, %0d write flits, %0d drops after the tag", credits, writes_taken, drop_count));

    // b: the aperture of the cycle in which each read was taken
    restart();
    apertures[9 +: 9] = {1'b1, 8'h11};
    send(T_RD_REQ, 4'd1, 8'd3, 40'h81_0020_0000);
    send(T_RD_REQ, 4'd2, 8'd3, 40'h81_0020_1000);
    send(T_RD_REQ, 4'd3, 8'd3, 40'h81_0020_2000);
    repeat (20) @(posedge clk);
    apertures[9 +: 9] = {1'b1, 8'h33};
    repeat (20) @(posedge clk);
    alloc_ready = 1'b1;
    repeat (60) @(posedge clk);
    check(ar_upper.size() == 3, $sformatf("case b: %0d bursts", ar_upper.size()));
    for (int i = 0; i < ar_upper.size() && i < 3; i++)
      check(ar_upper[i] == taken_upper[i + 1],
            $sformatf("case b: read %0d issued at upper %h, taken under %h", i + 1, ar_upper[i], taken_upper[i + 1]));

    // c: reads taken with the memory side down, and a read cut by it
    restart();
    alloc_ready = 1'b1;
    err_ready = 1'b0;
    mem_up = 1'b0;
    for (int i = 0; i < 6; i++)
      send(T_RD_REQ, 4'(i + 1), 8'd255, 40'h0C_0000_0000 + 40'h2000 * i);
    repeat (30) @(posedge clk);
    mem_up = 1'b1;
    repeat (30) @(posedge clk);
    err_ready = 1'b1;
    repeat (400) @(posedge clk);
    for (int i = 1; i <= 6; i++)
      if (taken_down[i])
        check(aborted[i] == 256 && granted[i] == 0,
              $sformatf("case c: read %0d taken while down: %0d aborted, %0d issued", i, aborted[i], granted[i]));
      else
        check(aborted[i] + granted[i] == 256, $sformatf("case c: read %0d: %0d aborted, %0d issued", i, aborted[i],
                                                         granted[i]));

    restart();
    alloc_ready = 1'b1;
    err_ready = 1'b0;
    send(T_RD_REQ, 4'd9, 8'd0, 40'h88_0000_0000);
    send(T_RD_REQ, 4'd1, 8'd255, 40'h0C_0000_0000);
    repeat (6) @(posedge clk);
    mem_up = 1'b0;
    repeat (4) @(posedge clk);
    issued_before = granted[1];
    mem_up = 1'b1;
    repeat (20) @(posedge clk);
    err_ready = 1'b1;
    repeat (100) @(posedge clk);
    check(granted[1] > 0 && granted[1] < 256 && aborted[1] == 256 - granted[1],
          $sformatf("case c, cut read: %0d issued, %0d aborted", granted[1], aborted[1]));
    check(granted[1] == issued_before, "case c, cut read: a burst issued after the memory side was back");

    if (failures == 0)
      $display("PASS intake_tb");
    else
      $display("FAIL intake_tb: %0d failures", failures);
    $finish;
  end

endmodule
