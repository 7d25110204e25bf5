module mgw_rd_tags #(
  parameter int RD_TAGS = 32
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       mem_up,

  // allocation
  output logic       alloc_ready,
  output logic [5:0] alloc_tag,
  input  logic       alloc_valid,
  input  logic [7:0] alloc_node,
  input  logic [3:0] alloc_id,
  input  logic [7:0] alloc_index,
  input  logic [3:0] alloc_len,

  // lookup, one beat consumed per look
  input  logic       look_valid,
  input  logic [5:0] look_tag,
  output logic       res_hit,
  output logic [7:0] res_node,
  output logic [3:0] res_id,
  output logic [7:0] res_index,

  // tags left over from a mem down
  output logic       abort_valid,
  output logic [5:0] abort_tag,

  output logic       busy
);

  logic [RD_TAGS-1:0] used;
  logic [RD_TAGS-1:0] doomed;
  logic [7:0]         entry_node [RD_TAGS];
  logic [3:0]         entry_id [RD_TAGS];
  logic [7:0]         entry_index [RD_TAGS];
  logic [3:0]         entry_left [RD_TAGS];

  logic [RD_TAGS-1:0] alloc_onehot;
  logic [RD_TAGS-1:0] offered_onehot;
  logic [RD_TAGS-1:0] free_tags;
  logic [RD_TAGS-1:0] free_others;
  logic [5:0]         free_tag;
  logic [5:0]         other_tag;
  logic [5:0]         doomed_tag;

  logic [RD_TAGS-1:0] look_select;
  logic               look_forward;
  logic               look_used;
  logic [7:0]         look_node;
  logic [3:0]         look_id;
  logic [7:0]         look_index;
  logic [3:0]         look_left;
  logic               hit;

  logic               update_valid;
  logic [5:0]         update_tag;
  logic [3:0]         result_left;
  logic               update_used;
  logic [7:0]         update_index;
  logic [3:0]         update_left;
  logic [RD_TAGS-1:0] update_onehot;
  logic [RD_TAGS-1:0] freed;

  // lookup, with the update of the previous look forwarded
  assign look_forward = update_valid & (update_tag == look_tag);

  always_comb begin
    look_used = 1'b0;
    look_node = '0;
    look_id = '0;
    look_index = '0;
    look_left = '0;
    for (int t = 0; t < RD_TAGS; t++) begin
      look_select[t] = look_tag == 6'(t);
      look_used = look_used | (look_select[t] & used[t]);
      look_node = look_node | ({8{look_select[t]}} & entry_node[t]);
      look_id = look_id | ({4{look_select[t]}} & entry_id[t]);
      look_index = look_index | ({8{look_select[t]}} & entry_index[t]);
      look_left = look_left | ({4{look_select[t]}} & entry_left[t]);
    end
    if (look_forward) begin
      look_used = update_used;
      look_index = update_index;
      look_left = update_left;
    end
  end

  // A stale abort_tag can name a freed tag for two cycles. Its looks find the
  // tag unused, because a freed tag is offered for allocation only two edges
  // after the free and so is written one edge later than the last such look.
  assign hit = look_valid & look_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_hit <= 1'b0;
    end else if (look_valid) begin
      res_hit <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      res_node <= look_node;
      res_id <= look_id;
      res_index <= look_index;
      result_left <= look_left;
      update_tag <= look_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= hit;
    end
  end

  // consume one beat
  assign update_used = result_left != 4'd0;
  assign update_index = res_index + 8'd1;
  assign update_left = result_left - 4'd1;

  always_comb begin
    for (int t = 0; t < RD_TAGS; t++) begin
      update_onehot[t] = update_valid & (update_tag == 6'(t));
    end
  end

  assign freed = update_onehot & {RD_TAGS{~update_used}};

  // table
  always_ff @(posedge clk) begin
    for (int t = 0; t < RD_TAGS; t++) begin
      if (alloc_onehot[t]) begin
        entry_node[t] <= alloc_node;
        entry_id[t] <= alloc_id;
        entry_index[t] <= alloc_index;
        entry_left[t] <= alloc_len;
      end else if (update_onehot[t]) begin
        entry_index[t] <= update_index;
        entry_left[t] <= update_left;
      end
    end
  end

  // Every tag in use when mem goes down is marked for abort. Nothing is
  // allocated while mem is down, and the mark stays until the tag is freed.
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      doomed <= '0;
    end else begin
      used <= (used | alloc_onehot) & ~freed;
      doomed <= (doomed | (used & {RD_TAGS{~mem_up}})) & ~freed;
    end
  end

  // allocation
  // Both next candidates are found from registers, with and without the tag
  // that is offered now, so that the late alloc_valid only selects one.
  assign alloc_onehot = {RD_TAGS{alloc_valid}} & offered_onehot;
  assign free_tags = ~used;
  assign free_others = ~used & ~offered_onehot;

  always_comb begin
    free_tag = '0;
    other_tag = '0;
    for (int t = RD_TAGS - 1; t >= 0; t--) begin
      if (free_tags[t]) begin
        free_tag = 6'(t);
      end
      if (free_others[t]) begin
        other_tag = 6'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b0;
      alloc_tag <= '0;
      offered_onehot <= '0;
    end else if (alloc_valid) begin
      alloc_ready <= |free_others;
      alloc_tag <= other_tag;
      offered_onehot <= RD_TAGS'(1) << other_tag;
    end else begin
      alloc_ready <= |free_tags;
      alloc_tag <= free_tag;
      offered_onehot <= RD_TAGS'(1) << free_tag;
    end
  end

  // abort walk
  always_comb begin
    doomed_tag = '0;
    for (int t = RD_TAGS - 1; t >= 0; t--) begin
      if (doomed[t]) begin
        doomed_tag = 6'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_valid <= 1'b0;
      abort_tag <= '0;
    end else begin
      abort_valid <= |doomed;
      abort_tag <= doomed_tag;
    end
  end

  assign busy = |used;

endmodule
