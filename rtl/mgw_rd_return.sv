module mgw_rd_return
  import mgw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         mem_up,
  input  logic [7:0]   cfg_node_id,

  // return buffer head
  input  logic         buf_valid,
  output logic         buf_ready,
  input  logic [255:0] buf_data,
  input  logic [7:0]   buf_side,

  // tag lookup
  output logic         look_valid,
  output logic [5:0]   look_tag,
  input  logic         res_hit,
  input  logic [7:0]   res_node,
  input  logic [3:0]   res_id,
  input  logic [7:0]   res_index,
  input  logic         abort_valid,
  input  logic [5:0]   abort_tag,

  // error completions from the intake
  input  logic         err_valid,
  output logic         err_ready,
  input  logic [7:0]   err_node,
  input  logic [3:0]   err_id,
  input  logic [7:0]   err_index,
  input  logic [7:0]   err_len,
  input  logic [2:0]   err_code,

  // outbound flits
  output logic         rr_out_valid,
  input  logic         rr_out_ready,
  output logic [287:0] rr_out_flit,

  // mover beats
  output logic         rb_mv_valid,
  input  logic         rb_mv_ready,
  output logic [255:0] rb_mv_data,
  output logic         rb_mv_err,
  output logic [1:0]   rb_mv_resp,

  output logic         busy
);

  typedef enum logic [1:0] {
    BEAT_BUFFER = 2'd0,
    BEAT_ABORT  = 2'd1,
    BEAT_ERROR  = 2'd2
  } beat_t;

  logic         error_valid;
  logic [7:0]   error_node;
  logic [3:0]   error_id;
  logic [7:0]   error_index;
  logic [7:0]   error_left;
  logic [2:0]   error_code;

  logic [2:0]   occupancy;
  logic         depart;
  logic         room;
  logic         want_inject;
  logic         buffer_turn;
  logic         take_buffer;
  logic         take_inject;
  logic         take_error;

  logic         first_valid;
  beat_t        first_kind;
  logic [5:0]   first_tag;
  logic [7:0]   first_node;
  logic [3:0]   first_id;
  logic [7:0]   first_index;
  logic [2:0]   first_code;
  logic         first_mover;

  logic [2:0]   first_status;

  logic         second_valid;
  logic         second_error;
  logic         second_keep;
  logic         second_data_used;
  logic         second_mover;
  logic [1:0]   second_resp;
  logic [7:0]   second_node;
  logic [3:0]   second_id;
  logic [7:0]   second_index;
  logic [2:0]   second_code;
  logic [255:0] second_data;
  logic         second_void;
  logic         second_move;
  logic [31:0]  flit_header;
  logic [255:0] flit_payload;

  logic [1:0]   queue_valid;
  logic [1:0]   queue_mover;
  logic [1:0]   queue_resp [2];
  logic [31:0]  queue_header [2];
  logic [255:0] queue_payload [2];
  logic         queue_push;
  logic         queue_shift;
  logic [1:0]   queue_load;

  // error generator, one flit per granule of the record
  assign err_ready = ~error_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else if (~error_valid) begin
      error_valid <= err_valid;
    end else if (take_error & (error_left == 8'd0)) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~error_valid) begin
      error_node <= err_node;
      error_id <= err_id;
      error_index <= err_index;
      error_left <= err_len;
      error_code <= err_code;
    end else if (take_error) begin
      error_index <= error_index + 8'd1;
      error_left <= error_left - 8'd1;
    end
  end

  // issue
  // Beats in the first and second stage and in the queue never exceed three
  // after an edge, so the second stage always has room for the macro output.
  assign occupancy = 3'(first_valid) + 3'(second_valid) + 3'(queue_valid[0]) + 3'(queue_valid[1]);
  assign depart = queue_valid[0] & (queue_mover[0] ? rb_mv_ready : rr_out_ready);
  assign room = (occupancy < 3'd3) | ((occupancy == 3'd3) & depart);
  assign want_inject = abort_valid | error_valid;
  assign buf_ready = room & mem_up & (buffer_turn | ~want_inject);
  assign take_buffer = buf_valid & buf_ready;
  assign take_inject = room & want_inject & ~take_buffer;
  assign take_error = take_inject & ~abort_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_turn <= 1'b0;
    end else if (take_buffer) begin
      buffer_turn <= 1'b0;
    end else if (take_inject) begin
      buffer_turn <= 1'b1;
    end
  end

  // first stage: macro read, side entry, tag lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_kind <= BEAT_BUFFER;
    end else begin
      first_valid <= take_buffer | take_inject;
      if (take_buffer) begin
        first_kind <= BEAT_BUFFER;
      end else if (abort_valid) begin
        first_kind <= BEAT_ABORT;
      end else begin
        first_kind <= BEAT_ERROR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_inject) begin
      first_tag <= abort_tag;
      first_node <= error_node;
      first_id <= error_id;
      first_index <= error_index;
      first_code <= error_code;
    end
  end

  assign first_mover = (first_kind == BEAT_BUFFER) & (buf_side[7:2] == ARID_MOVER);
  assign look_valid = first_valid & (first_kind != BEAT_ERROR) & ~first_mover;
  assign look_tag = (first_kind == BEAT_BUFFER) ? buf_side[7:2] : first_tag;

  // second stage: registered macro output and lookup result
  assign second_void = ~(second_keep | res_hit);
  assign second_move = second_valid & (second_void | ~queue_valid[1] | depart);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else if (first_valid) begin
      second_valid <= 1'b1;
    end else if (second_move) begin
      second_valid <= 1'b0;
    end
  end

  always_comb begin
    if (first_kind == BEAT_ERROR) begin
      first_status = first_code;
    end else if (first_kind == BEAT_ABORT) begin
      first_status = ST_ABORT;
    end else if (buf_side[1:0] == 2'b11) begin
      first_status = ST_DECERR;
    end else if (buf_side[1:0] == 2'b10) begin
      first_status = ST_SLVERR;
    end else begin
      first_status = ST_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_error <= first_kind == BEAT_ERROR;
      second_keep <= (first_kind == BEAT_ERROR) | first_mover;
      second_mover <= first_mover;
      second_data_used <= first_mover | (first_status == ST_OK);
      second_resp <= buf_side[1:0];
      second_node <= first_node;
      second_id <= first_id;
      second_index <= first_index;
      second_code <= first_status;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid & (first_kind == BEAT_BUFFER)) begin
      second_data <= buf_data;
    end
  end

  // flit
  always_comb begin
    flit_header[TYPE_HI-256:TYPE_LO-256] = (second_code == ST_OK) ? T_RD_DATA : T_RD_ERR;
    flit_header[SRC_HI-256:SRC_LO-256] = cfg_node_id;
    if (second_error) begin
      flit_header[DEST_HI-256:DEST_LO-256] = second_node;
      flit_header[FIELD_HI-256:FIELD_LO-256] = {second_id, second_index};
    end else begin
      flit_header[DEST_HI-256:DEST_LO-256] = res_node;
      flit_header[FIELD_HI-256:FIELD_LO-256] = {res_id, res_index};
    end
  end

  assign flit_payload = second_data_used ? second_data : {253'd0, second_code};

  // output queue, head first
  assign queue_push = second_valid & ~second_void & (~queue_valid[1] | depart);

  // the head takes the second entry when it departs, else the new flit
  assign queue_shift = depart & queue_valid[1];
  assign queue_load[0] = queue_push & (depart | ~queue_valid[0]) & ~queue_shift;
  assign queue_load[1] = queue_push & ~queue_load[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= queue_shift | queue_load[0] | (queue_valid[0] & ~depart);
      queue_valid[1] <= queue_load[1] | (queue_valid[1] & ~depart);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_mover <= '0;
      queue_header[0] <= '0;
      queue_header[1] <= '0;
    end else begin
      if (queue_shift) begin
        queue_mover[0] <= queue_mover[1];
        queue_header[0] <= queue_header[1];
      end else if (queue_load[0]) begin
        queue_mover[0] <= second_mover;
        queue_header[0] <= flit_header;
      end
      if (queue_load[1]) begin
        queue_mover[1] <= second_mover;
        queue_header[1] <= flit_header;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_shift) begin
      queue_payload[0] <= queue_payload[1];
      queue_resp[0] <= queue_resp[1];
    end else if (queue_load[0]) begin
      queue_payload[0] <= flit_payload;
      queue_resp[0] <= second_resp;
    end
    if (queue_load[1]) begin
      queue_payload[1] <= flit_payload;
      queue_resp[1] <= second_resp;
    end
  end

  assign rr_out_valid = queue_valid[0] & ~queue_mover[0];
  assign rr_out_flit = {queue_header[0], queue_payload[0]};
  assign rb_mv_valid = queue_valid[0] & queue_mover[0];
  assign rb_mv_data = queue_payload[0];
  assign rb_mv_resp = queue_resp[0];
  assign rb_mv_err = queue_resp[0][1];

  assign busy = first_valid | second_valid | queue_valid[0] | error_valid | abort_valid;

endmodule
