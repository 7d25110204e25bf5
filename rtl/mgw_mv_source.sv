module mgw_mv_source #(
  parameter int READ_AHEAD = 128,
  parameter int STAGE_AHEAD = 4
) (
  input  logic        clk,
  input  logic        rst,

  // descriptor
  input  logic        start,
  input  logic        stop,
  input  logic        staging,
  input  logic [34:0] base,
  input  logic [15:0] run_length,
  input  logic [15:0] count1,
  input  logic [15:0] count2,
  input  logic [15:0] count3,
  input  logic [31:0] stride1,
  input  logic [31:0] stride2,
  input  logic [31:0] stride3,

  // beats taken by the mover
  input  logic        memory_beat,
  input  logic        staging_beat,

  // mover AR
  output logic        mv_ar_valid,
  input  logic        mv_ar_ready,
  output logic [39:0] mv_ar_addr,
  output logic [3:0]  mv_ar_len,

  // staging reads
  output logic        mv_st_valid,
  input  logic        mv_st_ready,
  output logic [7:0]  mv_st_index,

  output logic        staging_idle,
  output logic        idle
);

  localparam int CREDIT_W = $clog2(READ_AHEAD + 1);
  localparam int STAGE_W = $clog2(STAGE_AHEAD + 1);

  logic        walk_valid;
  logic        walk_ready;
  logic [34:0] walk_addr;
  // the source needs no end marker, its last run simply runs out
  /* verilator lint_off UNUSEDSIGNAL */
  logic        walk_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        walk_busy;

  mgw_walker walker (
    .clk(clk),
    .rst(rst),
    .start(start),
    .stop(stop),
    .base(base),
    .count1(count1),
    .count2(count2),
    .count3(count3),
    .stride1(stride1),
    .stride2(stride2),
    .stride3(stride3),
    .out_valid(walk_valid),
    .out_ready(walk_ready),
    .out_addr(walk_addr),
    .out_last(walk_last),
    .busy(walk_busy)
  );

  // current run: 4 KB page and granule offset within it. A carry out of the offset reaches the
  // page one edge later, and nothing issues in that cycle.
  logic        run_valid;
  logic [27:0] run_page;
  logic [27:0] page_next;
  logic [6:0]  run_offset;
  logic        page_carry;
  logic [15:0] run_left;
  logic [4:0]  room;

  // room: 16 beats, cut at the 4 KB boundary; kept in a flop beside the offset
  function automatic logic [4:0] room_at(input logic [6:0] offset);
    return (offset[6:4] == 3'b111) ? 5'd16 - {1'b0, offset[3:0]} : 5'd16;
  endfunction

  logic       last_burst;
  logic [4:0] beats;
  assign last_burst = (run_left[15:5] == 11'd0) && (run_left[4:0] <= room);
  assign beats = last_burst ? run_left[4:0] : room;

  // the beats of the previous burst leave the credit one edge late, so it is checked against 32 then
  logic [CREDIT_W-1:0] credit;
  logic                charge_valid;
  logic [4:0]          charge;
  logic                taken;
  logic                credit_ok;
  logic [STAGE_W-1:0]  stage_out;
  assign credit_ok = charge_valid ? (credit >= CREDIT_W'(32)) : (credit >= CREDIT_W'(16));

  logic ar_room;
  logic st_room;
  logic issue_memory;
  logic issue_staging;
  logic run_done;
  logic load_run;
  logic [7:0] offset_sum;
  assign issue_memory = run_valid && !staging && !page_carry && ar_room && credit_ok;
  assign issue_staging = run_valid && staging && !page_carry && st_room && (stage_out != STAGE_W'(STAGE_AHEAD));
  assign run_done = (issue_memory && last_burst) || (issue_staging && run_left == 16'd1);
  assign walk_ready = !run_valid || run_done;
  assign load_run = walk_ready && walk_valid;
  assign offset_sum = {1'b0, run_offset} + (issue_memory ? {3'd0, room} : 8'd1);

  always_ff @(posedge clk) begin
    if (rst || start || stop) begin
      run_valid <= 1'b0;
      page_carry <= 1'b0;
    end else begin
      if (walk_ready) begin
        run_valid <= walk_valid;
      end
      page_carry <= !load_run && (issue_memory || issue_staging) && offset_sum[7];
    end
  end

  always_ff @(posedge clk) begin
    if (load_run) begin
      run_page <= walk_addr[34:7];
      run_offset <= walk_addr[6:0];
      room <= room_at(walk_addr[6:0]);
      run_left <= run_length;
    end else begin
      if (issue_memory || issue_staging) begin
        run_offset <= offset_sum[6:0];
        room <= room_at(offset_sum[6:0]);
      end
      if (issue_memory) begin
        run_left <= run_left - {11'd0, room};
      end else if (issue_staging) begin
        run_left <= run_left - 16'd1;
      end
      if (page_carry) begin
        run_page <= page_next;
      end
    end
  end

  // the page changes at most every other edge, so its successor can follow one edge behind
  always_ff @(posedge clk) begin
    page_next <= run_page + 28'd1;
  end

  // AR and staging requests
  logic ar_valid;
  logic st_valid;

  mgw_mv_skid #(
    .WIDTH(39)
  ) ar_queue (
    .clk(clk),
    .rst(rst),
    .clear(1'b0),
    .in_valid(issue_memory),
    .in_ready(ar_room),
    .in_data({run_page, run_offset, 4'(beats - 5'd1)}),
    .out_valid(ar_valid),
    .out_ready(mv_ar_ready),
    .out_data({mv_ar_addr[39:5], mv_ar_len})
  );

  assign mv_ar_valid = ar_valid;
  assign mv_ar_addr[4:0] = 5'd0;

  mgw_mv_skid #(
    .WIDTH(8)
  ) st_queue (
    .clk(clk),
    .rst(rst),
    .clear(1'b0),
    .in_valid(issue_staging),
    .in_ready(st_room),
    .in_data({run_page[0], run_offset}),
    .out_valid(st_valid),
    .out_ready(mv_st_ready),
    .out_data(mv_st_index)
  );

  assign mv_st_valid = st_valid;

  // read-ahead credit, returned as beats are taken; a stop forgets the beats that will not come
  always_ff @(posedge clk) begin
    if (rst || start || stop) begin
      credit <= CREDIT_W'(READ_AHEAD);
      charge_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      credit <= credit - (charge_valid ? CREDIT_W'(charge) : '0) + CREDIT_W'(taken);
      charge_valid <= issue_memory;
      taken <= memory_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_memory) begin
      charge <= beats;
    end
  end

  // staging reads in the queue or not yet answered
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_out <= '0;
    end else begin
      stage_out <= stage_out + STAGE_W'(issue_staging) - STAGE_W'(staging_beat);
    end
  end

  assign staging_idle = !st_valid && (stage_out == '0);
  assign idle = !walk_busy && !run_valid && !ar_valid && staging_idle;

endmodule
