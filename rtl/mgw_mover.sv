module mgw_mover
  import mgw_pkg::addr_decode_t;
  import mgw_pkg::decode_addr;
  import mgw_pkg::ST_OK;
  import mgw_pkg::ST_BAD_ADDR;
  import mgw_pkg::ST_SLVERR;
  import mgw_pkg::ST_DECERR;
  import mgw_pkg::ST_ABORT;
#(
  parameter int READ_AHEAD = 128,
  parameter int STAGE_AHEAD = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         mem_up,
  input  logic [7:0]   cfg_node_id,
  input  logic [71:0]  cfg_apertures,

  // hub inbound
  input  logic         mv_in_valid,
  output logic         mv_in_ready,
  input  logic [287:0] mv_in_flit,
  output logic         mv_drop,

  // hub outbound
  output logic         mv_out_valid,
  input  logic         mv_out_ready,
  output logic [287:0] mv_out_flit,

  // reads
  output logic         mv_ar_valid,
  input  logic         mv_ar_ready,
  output logic [39:0]  mv_ar_addr,
  output logic [3:0]   mv_ar_len,
  input  logic         rb_mv_valid,
  output logic         rb_mv_ready,
  input  logic [255:0] rb_mv_data,
  input  logic         rb_mv_err,
  input  logic [1:0]   rb_mv_resp,

  // writes
  output logic         mv_wr_valid,
  input  logic         mv_wr_ready,
  output logic         mv_wr_staging,
  output logic [39:0]  mv_wr_addr,
  output logic [255:0] mv_wr_data,
  output logic [31:0]  mv_wr_strb,
  output logic         mv_wr_last,
  input  logic         wr_mv_done,
  input  logic [2:0]   wr_mv_status,

  // staging reads
  output logic         mv_st_valid,
  input  logic         mv_st_ready,
  output logic [7:0]   mv_st_index,
  input  logic         st_mv_valid,
  output logic         st_mv_ready,
  input  logic [255:0] st_mv_data,

  output logic         mv_busy,
  output logic [4:0]   mv_queue_count,
  output logic         mv_queue_full
);

  // queue
  logic         head_valid;
  logic         pop;
  logic [191:0] head_first;
  logic [191:0] head_second;
  logic         refuse_valid;
  logic [7:0]   refuse_node;
  logic [3:0]   refuse_id;
  logic         refuse_ack;

  mgw_mv_queue queue (
    .clk(clk),
    .rst(rst),
    .in_valid(mv_in_valid),
    .in_ready(mv_in_ready),
    .in_flit(mv_in_flit),
    .drop(mv_drop),
    .refuse_valid(refuse_valid),
    .refuse_node(refuse_node),
    .refuse_id(refuse_id),
    .refuse_ack(refuse_ack),
    .head_valid(head_valid),
    .pop(pop),
    .head_first(head_first),
    .head_second(head_second),
    .count(mv_queue_count),
    .full(mv_queue_full)
  );

  // running descriptor
  typedef enum logic [2:0] {
    IDLE = 3'd0,
    DECODE = 3'd1,
    CHECK = 3'd2,
    START = 3'd3,
    RUN = 3'd4,
    DONE = 3'd5
  } state_t;

  state_t      state;
  logic [3:0]  id;
  logic [34:0] source;
  logic [34:0] destination;
  logic [15:0] run_length;
  logic [15:0] count1;
  logic [15:0] count2;
  logic [15:0] count3;
  logic        transform;
  logic        invalid;
  logic [7:0]  done_node;
  logic [7:0]  node;
  logic        to_node;
  logic [34:0] scale;
  logic [31:0] source_stride1;
  logic [31:0] source_stride2;
  logic [31:0] source_stride3;
  logic [31:0] destination_stride1;
  logic [31:0] destination_stride2;
  logic [31:0] destination_stride3;

  assign pop = (state == IDLE) && head_valid;

  always_ff @(posedge clk) begin
    if (pop) begin
      id <= head_first[191:188];
      source <= head_first[187:153];
      destination <= head_first[152:118];
      run_length <= head_first[117:102];
      count3 <= head_first[101:86];
      count2 <= head_first[85:70];
      count1 <= head_first[69:54];
      transform <= head_first[53];
      invalid <= head_first[52];
      done_node <= head_first[51:44];
      node <= head_first[43:36];
      to_node <= head_first[35];
      scale <= head_first[34:0];
      source_stride1 <= head_second[31:0];
      source_stride2 <= head_second[63:32];
      source_stride3 <= head_second[95:64];
      destination_stride1 <= head_second[127:96];
      destination_stride2 <= head_second[159:128];
      destination_stride3 <= head_second[191:160];
    end
  end

  // aperture decode, registered before the checks
  addr_decode_t source_decode;
  addr_decode_t destination_decode;
  addr_decode_t scale_decode;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      source_decode <= decode_addr({source, 5'd0}, cfg_apertures);
      destination_decode <= decode_addr({destination, 5'd0}, cfg_apertures);
      scale_decode <= decode_addr({scale, 5'd0}, cfg_apertures);
    end
  end

  logic source_staging;
  logic destination_staging;
  logic scale_staging;
  logic malformed;
  logic touches_memory;
  assign source_staging = source_decode.staging;
  assign destination_staging = destination_decode.staging && !to_node;
  assign scale_staging = scale_decode.staging && !to_node;
  assign malformed = invalid
                  || source_decode.bad
                  || (!to_node && destination_decode.bad)
                  || (transform && !to_node && scale_decode.bad);
  assign touches_memory = !source_staging
                       || (!to_node && !destination_staging)
                       || (transform && !to_node && !scale_staging);

  logic [34:0] destination_base;
  logic [34:0] scale_base;
  assign destination_base = to_node ? destination : destination_decode.axi_addr[39:5];
  assign scale_base = to_node ? scale : scale_decode.axi_addr[39:5];

  // sequencing
  logic       start;
  logic       stop;
  logic       startable;
  logic       aborted;
  logic       abort_now;
  logic [2:0] status;
  logic       source_idle;
  logic       staging_idle;
  logic       xform_drained;
  logic       xform_busy;
  logic       sink_finished;
  logic       sink_settled;
  logic       sink_busy;
  logic       done_ack;
  logic       memory_beat;
  logic       staging_beat;

  // start and stop reach most of the unit, so both leave flops; the descriptor starts in state
  // START, and a mem-down abort stops the reads one edge after it is seen
  assign startable = !malformed && (mem_up || !touches_memory);
  assign abort_now = (state == RUN) && !aborted && !mem_up && touches_memory;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      aborted <= 1'b0;
      start <= 1'b0;
      stop <= 1'b0;
    end else begin
      start <= (state == CHECK) && startable;
      stop <= abort_now;
      case (state)
        IDLE: begin
          if (head_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= CHECK;
        end
        CHECK: begin
          aborted <= 1'b0;
          state <= startable ? START : DONE;
        end
        START: begin
          state <= RUN;
        end
        RUN: begin
          if (abort_now) begin
            aborted <= 1'b1;
          end
          if (sink_finished && sink_settled && source_idle) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (done_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // status, first error wins
  logic       read_error;
  logic [2:0] read_status;
  assign read_error = memory_beat && rb_mv_err;
  assign read_status = (rb_mv_resp == 2'b11) ? ST_DECERR : ST_SLVERR;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      if (malformed) begin
        status <= ST_BAD_ADDR;
      end else if (!startable) begin
        status <= ST_ABORT;
      end else begin
        status <= ST_OK;
      end
    end else if (state == RUN && status == ST_OK) begin
      if (read_error) begin
        status <= read_status;
      end else if (wr_mv_done && wr_mv_status != ST_OK) begin
        status <= wr_mv_status;
      end else if (abort_now) begin
        status <= ST_ABORT;
      end
    end
  end

  // source side
  mgw_mv_source #(
    .READ_AHEAD(READ_AHEAD),
    .STAGE_AHEAD(STAGE_AHEAD)
  ) source_side (
    .clk(clk),
    .rst(rst),
    .start(start),
    .stop(stop),
    .staging(source_staging),
    .base(source_decode.axi_addr[39:5]),
    .run_length(run_length),
    .count1(count1),
    .count2(count2),
    .count3(count3),
    .stride1(source_stride1),
    .stride2(source_stride2),
    .stride3(source_stride3),
    .memory_beat(memory_beat),
    .staging_beat(staging_beat),
    .mv_ar_valid(mv_ar_valid),
    .mv_ar_ready(mv_ar_ready),
    .mv_ar_addr(mv_ar_addr),
    .mv_ar_len(mv_ar_len),
    .mv_st_valid(mv_st_valid),
    .mv_st_ready(mv_st_ready),
    .mv_st_index(mv_st_index),
    .staging_idle(staging_idle),
    .idle(source_idle)
  );

  // beats in; memory beats that the mover does not expect are taken and dropped, but none during reset
  logic alive;
  always_ff @(posedge clk) begin
    if (rst) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  logic         expect_memory;
  logic         expect_staging;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_err;
  assign expect_memory = (state == RUN) && !source_staging && !aborted;
  assign expect_staging = (state == RUN) && source_staging;
  assign rb_mv_ready = alive && (!expect_memory || beat_ready);
  assign st_mv_ready = alive && (!expect_staging || beat_ready);
  assign beat_valid = (expect_memory && rb_mv_valid) || (expect_staging && st_mv_valid);
  assign beat_err = !source_staging && rb_mv_err;
  assign memory_beat = expect_memory && rb_mv_valid && beat_ready;
  assign staging_beat = expect_staging && st_mv_valid && beat_ready;

  // transform stage
  logic         granule_valid;
  logic [255:0] granule_data;
  logic         granule_err;
  logic         granule_take;
  logic [4:0]   scale_count;
  logic [255:0] scale_data;
  logic [31:0]  scale_strb;
  logic         scale_take;

  mgw_xform xform (
    .clk(clk),
    .rst(rst),
    .clear(start),
    .transform(transform),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_staging(source_staging),
    .in_memory_data(rb_mv_data),
    .in_staging_data(st_mv_data),
    .in_err(beat_err),
    .out_valid(granule_valid),
    .out_data(granule_data),
    .out_err(granule_err),
    .out_take(granule_take),
    .scale_count(scale_count),
    .scale_data(scale_data),
    .scale_strb(scale_strb),
    .scale_take(scale_take),
    .drained(xform_drained),
    .busy(xform_busy)
  );

  // destination side and outbound flits
  logic flush;
  assign flush = aborted && xform_drained && staging_idle;

  mgw_mv_sink sink (
    .clk(clk),
    .rst(rst),
    .cfg_node_id(cfg_node_id),
    .start(start),
    .abort(aborted),
    .flush(flush),
    .id(id),
    .transform(transform),
    .to_node(to_node),
    .node(node),
    .staging(destination_staging),
    .scale_staging(scale_staging),
    .base(destination_base),
    .scale_base(scale_base),
    .run_length(run_length),
    .count1(count1),
    .count2(count2),
    .count3(count3),
    .stride1(destination_stride1),
    .stride2(destination_stride2),
    .stride3(destination_stride3),
    .in_valid(granule_valid),
    .in_data(granule_data),
    .in_err(granule_err),
    .in_take(granule_take),
    .scale_count(scale_count),
    .scale_data(scale_data),
    .scale_strb(scale_strb),
    .scale_take(scale_take),
    .refuse_valid(refuse_valid),
    .refuse_node(refuse_node),
    .refuse_id(refuse_id),
    .refuse_ack(refuse_ack),
    .done_valid(state == DONE),
    .done_node(done_node),
    .done_id(id),
    .done_status(status),
    .done_ack(done_ack),
    .mv_wr_valid(mv_wr_valid),
    .mv_wr_ready(mv_wr_ready),
    .mv_wr_staging(mv_wr_staging),
    .mv_wr_addr(mv_wr_addr),
    .mv_wr_data(mv_wr_data),
    .mv_wr_strb(mv_wr_strb),
    .mv_wr_last(mv_wr_last),
    .wr_mv_done(wr_mv_done),
    .mv_out_valid(mv_out_valid),
    .mv_out_ready(mv_out_ready),
    .mv_out_flit(mv_out_flit),
    .finished(sink_finished),
    .settled(sink_settled),
    .busy(sink_busy)
  );

  assign mv_busy = (state != IDLE) || head_valid || refuse_valid || mv_drop || sink_busy || !source_idle || xform_busy;

endmodule
