module mgw_mv_sink
  import mgw_pkg::T_MV_RUN;
  import mgw_pkg::T_MV_DATA;
  import mgw_pkg::T_MV_DONE;
  import mgw_pkg::ST_QUEUE_FULL;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   cfg_node_id,

  // descriptor
  input  logic         start,
  input  logic         abort,
  input  logic         flush,
  input  logic [3:0]   id,
  input  logic         transform,
  input  logic         to_node,
  input  logic [7:0]   node,
  input  logic         staging,
  input  logic         scale_staging,
  input  logic [34:0]  base,
  input  logic [34:0]  scale_base,
  input  logic [15:0]  run_length,
  input  logic [15:0]  count1,
  input  logic [15:0]  count2,
  input  logic [15:0]  count3,
  input  logic [31:0]  stride1,
  input  logic [31:0]  stride2,
  input  logic [31:0]  stride3,

  // granules from the transform stage
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_err,
  output logic         in_take,

  // gathered scale bytes
  input  logic [4:0]   scale_count,
  input  logic [255:0] scale_data,
  input  logic [31:0]  scale_strb,
  output logic         scale_take,

  // completion flits
  input  logic         refuse_valid,
  input  logic [7:0]   refuse_node,
  input  logic [3:0]   refuse_id,
  output logic         refuse_ack,
  input  logic         done_valid,
  input  logic [7:0]   done_node,
  input  logic [3:0]   done_id,
  input  logic [2:0]   done_status,
  output logic         done_ack,

  // write records
  output logic         mv_wr_valid,
  input  logic         mv_wr_ready,
  output logic         mv_wr_staging,
  output logic [39:0]  mv_wr_addr,
  output logic [255:0] mv_wr_data,
  output logic [31:0]  mv_wr_strb,
  output logic         mv_wr_last,
  input  logic         wr_mv_done,

  // outbound flits
  output logic         mv_out_valid,
  input  logic         mv_out_ready,
  output logic [287:0] mv_out_flit,

  output logic         finished,
  output logic         settled,
  output logic         busy
);

  function automatic logic [39:0] granule_address(input logic [34:0] address, input logic to_staging);
    return to_staging ? {1'b1, 26'd0, address[7:0], 5'd0} : {address, 5'd0};
  endfunction

  function automatic logic [287:0] flit(input logic [3:0] kind, input logic [7:0] destination, input logic [7:0] source,
                                        input logic [11:0] field, input logic [255:0] payload);
    return {kind, destination, source, field, payload};
  endfunction

  logic        walk_valid;
  logic        walk_ready;
  logic [34:0] walk_addr;
  logic        walk_last;
  logic        walk_busy;
  logic        walk_stop;

  mgw_walker walker (
    .clk(clk),
    .rst(rst),
    .start(start),
    .stop(walk_stop),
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

  // destination state; both addresses step in two halves like the walker, the high half one edge
  // after a carry out of the low half, and the address is not used in that cycle
  localparam int LO = 18;
  localparam int HI = 17;

  logic          active;
  logic          run_valid;
  logic          run_last;
  logic [HI-1:0] address_high;
  logic [LO-1:0] address_low;
  logic          address_carry;
  logic [15:0]   run_left;
  logic [8:0]    sub_left;
  logic          sub_open;
  logic [7:0]    sub_index;
  logic [1:0]    record_count;
  logic          scale_pending;
  logic          scale_announced;
  logic [HI-1:0] scale_high;
  logic [LO-1:0] scale_low;
  logic          scale_carry;
  logic [5:0]    records;

  logic [34:0] address;
  logic [34:0] scale_address;
  assign address = {address_high, address_low};
  assign scale_address = {scale_high, scale_low};

  logic out_room;
  logic wr_room;
  logic out_open;
  assign out_open = out_room && !refuse_valid && !done_valid;
  assign refuse_ack = refuse_valid && out_room;
  assign done_ack = done_valid && !refuse_valid && out_room;

  logic run_end;
  logic final_granule;
  logic group_end;
  assign run_end = (run_left == 16'd1);
  assign final_granule = run_end && run_last;
  assign group_end = transform && (scale_count == 5'd31);

  // length of the next flit run, registered a cycle ahead; a run flit waits until it is current
  logic [8:0] cap;
  logic [8:0] sub_length;
  logic [8:0] sub_plan;
  logic [7:0] sub_field;
  logic       plan_fresh;
  assign cap = transform ? 9'd32 - {4'd0, scale_count} : 9'd256;
  assign sub_length = (run_left < {7'd0, cap}) ? run_left[8:0] : cap;

  // actions of this cycle
  logic node_scale_run;
  logic node_scale_data;
  logic node_run;
  logic node_data;
  logic node_close;
  logic wr_scale;
  logic wr_data;
  logic wr_close;
  logic data_take;
  logic flush_done;
  logic node_data_ready;
  logic wr_data_ready;
  assign node_data_ready = to_node && active && run_valid && !scale_pending && sub_open && !refuse_valid && !done_valid;
  assign wr_data_ready = !to_node && active && run_valid && !scale_pending && !address_carry;
  assign node_scale_run = to_node && scale_pending && !scale_announced && !scale_carry && out_open;
  assign node_scale_data = to_node && scale_pending && scale_announced && out_open;
  assign node_run = to_node && active && run_valid && !abort && !scale_pending && !sub_open && plan_fresh
                 && !address_carry && out_open;
  assign node_data = in_valid && node_data_ready && out_room;
  assign node_close = to_node && flush && !scale_pending && sub_open && out_open;
  assign wr_scale = !to_node && scale_pending && !scale_carry && wr_room;
  assign wr_data = in_valid && wr_data_ready && wr_room;
  assign wr_close = !to_node && flush && !scale_pending && record_count != 2'd0 && !address_carry && wr_room;
  assign data_take = node_data || wr_data;
  assign in_take = in_valid && ((node_data_ready && out_room) || (wr_data_ready && wr_room) || (to_node && abort && !sub_open));
  assign scale_take = node_scale_data || wr_scale;
  assign flush_done = active && flush && !scale_pending && (to_node ? !sub_open : record_count == 2'd0);
  assign walk_stop = flush_done;

  logic [15:0] walk_run;
  assign walk_run = transform ? {1'b0, run_length[15:1]} : run_length;

  logic record_last;
  assign record_last = record_count == 2'd3 || address_low[1:0] == 2'b11 || (!transform && run_end) || final_granule || group_end;

  logic load_walk;
  assign walk_ready = active && (!run_valid || (data_take && run_end && !run_last));
  assign load_walk = walk_ready && walk_valid;

  logic [LO:0] address_step;
  logic [LO:0] scale_step;
  assign address_step = {1'b0, address_low} + {{LO{1'b0}}, 1'b1};
  assign scale_step = {1'b0, scale_low} + {{LO{1'b0}}, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      run_valid <= 1'b0;
      scale_pending <= 1'b0;
      scale_announced <= 1'b0;
      sub_left <= 9'd0;
      sub_open <= 1'b0;
      record_count <= 2'd0;
      address_carry <= 1'b0;
      scale_carry <= 1'b0;
      plan_fresh <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      run_valid <= 1'b0;
      scale_pending <= 1'b0;
      scale_announced <= 1'b0;
      sub_left <= 9'd0;
      sub_open <= 1'b0;
      record_count <= 2'd0;
      address_carry <= 1'b0;
      scale_carry <= 1'b0;
      plan_fresh <= 1'b0;
    end else begin
      if (walk_ready) begin
        run_valid <= walk_valid;
      end else if (data_take && final_granule) begin
        run_valid <= 1'b0;
      end
      if ((data_take && final_granule) || flush_done) begin
        active <= 1'b0;
      end
      if (data_take && transform && (group_end || final_granule)) begin
        scale_pending <= 1'b1;
      end else if (scale_take) begin
        scale_pending <= 1'b0;
      end
      if (node_scale_run) begin
        scale_announced <= 1'b1;
      end else if (node_scale_data) begin
        scale_announced <= 1'b0;
      end
      if (node_run) begin
        sub_left <= sub_plan;
        sub_open <= 1'b1;
      end else if (node_data || node_close) begin
        sub_left <= sub_left - 9'd1;
        sub_open <= (sub_left != 9'd1);
      end
      if (wr_data) begin
        record_count <= record_last ? 2'd0 : record_count + 2'd1;
      end else if (wr_close) begin
        record_count <= 2'd0;
      end
      address_carry <= !(load_walk && !transform) && data_take && address_step[LO];
      scale_carry <= scale_take && scale_step[LO];
      plan_fresh <= !(load_walk || in_take);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address_high <= base[34:LO];
      address_low <= base[LO-1:0];
      scale_high <= scale_base[34:LO];
      scale_low <= scale_base[LO-1:0];
    end else begin
      if (load_walk && !transform) begin
        address_high <= walk_addr[34:LO];
        address_low <= walk_addr[LO-1:0];
      end else begin
        if (data_take) begin
          address_low <= address_step[LO-1:0];
        end
        if (address_carry) begin
          address_high <= address_high + {{(HI-1){1'b0}}, 1'b1};
        end
      end
      if (scale_take) begin
        scale_low <= scale_step[LO-1:0];
      end
      if (scale_carry) begin
        scale_high <= scale_high + {{(HI-1){1'b0}}, 1'b1};
      end
    end
    if (load_walk) begin
      run_left <= walk_run;
      run_last <= walk_last;
    end else if (data_take) begin
      run_left <= run_left - 16'd1;
    end
    if (node_run) begin
      sub_index <= 8'd0;
    end else if (node_data || node_close) begin
      sub_index <= sub_index + 8'd1;
    end
    sub_plan <= sub_length;
    sub_field <= 8'(sub_length - 9'd1);
  end

  // write records through a two-entry queue
  logic         wr_push;
  logic         wr_staging;
  logic [39:0]  wr_addr;
  logic [255:0] wr_payload;
  logic [31:0]  wr_strb;
  logic         wr_last;
  assign wr_push = wr_scale || wr_data || wr_close;
  assign wr_staging = wr_scale ? scale_staging : staging;
  assign wr_addr = wr_scale ? granule_address(scale_address, scale_staging) : granule_address(address, staging);
  assign wr_payload = wr_scale ? scale_data : in_data;
  assign wr_strb = wr_scale ? scale_strb : ((wr_data && !in_err) ? '1 : 32'd0);
  assign wr_last = wr_scale || wr_close || record_last;

  mgw_mv_skid #(
    .WIDTH(330)
  ) wr_queue (
    .clk(clk),
    .rst(rst),
    .clear(1'b0),
    .in_valid(wr_push),
    .in_ready(wr_room),
    .in_data({wr_staging, wr_addr, wr_payload, wr_strb, wr_last}),
    .out_valid(mv_wr_valid),
    .out_ready(mv_wr_ready),
    .out_data({mv_wr_staging, mv_wr_addr, mv_wr_data, mv_wr_strb, mv_wr_last})
  );

  // outbound flits through a two-entry queue; the actions are exclusive, so the fields are or-ed
  logic         out_push;
  logic [3:0]   out_kind;
  logic [7:0]   out_node;
  logic [11:0]  out_field;
  logic [47:0]  out_short;
  logic [255:0] out_payload;
  assign out_push = refuse_ack || done_ack || node_scale_run || node_scale_data || node_run || node_data || node_close;
  assign out_kind = (refuse_ack || done_ack) ? T_MV_DONE : (node_scale_run || node_run) ? T_MV_RUN : T_MV_DATA;
  assign out_node = refuse_ack ? refuse_node : done_ack ? done_node : node;
  assign out_field = refuse_ack ? {refuse_id, 8'd0}
                   : done_ack ? {done_id, 8'd0}
                   : (node_data || node_close) ? {id, sub_index}
                   : {id, 8'd0};
  assign out_short = ({48{refuse_ack}} & {45'd0, ST_QUEUE_FULL})
                   | ({48{done_ack}} & {45'd0, done_status})
                   | ({48{node_scale_run}} & {8'd0, scale_address, 5'd0})
                   | ({48{node_run}} & {sub_field, address, 5'd0});
  assign out_payload = ({256{node_data && !in_err}} & in_data)
                     | ({256{node_scale_data}} & scale_data)
                     | {208'd0, out_short};

  mgw_mv_skid #(
    .WIDTH(288)
  ) out_queue (
    .clk(clk),
    .rst(rst),
    .clear(1'b0),
    .in_valid(out_push),
    .in_ready(out_room),
    .in_data(flit(out_kind, out_node, cfg_node_id, out_field, out_payload)),
    .out_valid(mv_out_valid),
    .out_ready(mv_out_ready),
    .out_data(mv_out_flit)
  );

  // closed records not yet complete; both pulses are registered first, as they arrive late
  logic closed;
  logic completed;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= 1'b0;
      completed <= 1'b0;
      records <= 6'd0;
    end else begin
      closed <= mv_wr_valid && mv_wr_ready && mv_wr_last;
      completed <= wr_mv_done;
      records <= records + 6'(closed) - 6'(completed);
    end
  end

  assign finished = !active && !scale_pending;
  assign settled = !mv_wr_valid && !closed && !completed && records == 6'd0;
  assign busy = active || scale_pending || walk_busy || mv_wr_valid || mv_out_valid || closed || completed || records != 6'd0;

endmodule
