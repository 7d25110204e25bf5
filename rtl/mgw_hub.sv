module mgw_hub
  import mgw_pkg::*;
(
  input  logic         clk,
  input  logic         read_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   cfg_node_id,
  input  logic         cfg_ready,

  input  logic [287:0] noc_in_flit,
  input  logic         noc_in_valid,
  output logic         noc_in_credit,
  output logic [287:0] noc_out_flit,
  output logic         noc_out_valid,
  input  logic         noc_out_credit,

  output logic         rd_in_valid,
  input  logic         rd_in_ready,
  output logic [287:0] rd_in_flit,
  output logic         wr_in_valid,
  input  logic         wr_in_ready,
  output logic [287:0] wr_in_flit,
  output logic         mv_in_valid,
  input  logic         mv_in_ready,
  output logic [287:0] mv_in_flit,
  input  logic         wr_drop,
  input  logic         mv_drop,

  input  logic         rr_out_valid,
  output logic         rr_out_ready,
  input  logic [287:0] rr_out_flit,
  input  logic         st_out_valid,
  output logic         st_out_ready,
  input  logic [287:0] st_out_flit,
  input  logic         wr_out_valid,
  output logic         wr_out_ready,
  input  logic [287:0] wr_out_flit,
  input  logic         mv_out_valid,
  output logic         mv_out_ready,
  input  logic [287:0] mv_out_flit,

  output logic [2:0]   in_wake,
  output logic [2:0]   in_waiting,

  input  logic         drop_clear,
  input  logic         err_clear,
  output logic [15:0]  drop_count,
  output logic [15:0]  err_count
);

  localparam int DEPTH = 6;
  localparam int FLIT_BITS = 288;
  localparam int KEPT_BITS = FLIT_BITS - 8;

  // inbound target, one-hot: read, write, mover; zero drops the flit
  function automatic logic [2:0] region_of(input logic [3:0] flit_type);
    logic [2:0] region;
    region = 3'b000;
    case (flit_type)
      T_RD_REQ: region = 3'b001;
      T_WR_REQ: region = 3'b010;
      T_WR_DATA: region = 3'b010;
      T_MV_CMD: region = 3'b100;
      default: region = 3'b000;
    endcase
    return region;
  endfunction

  // input register
  logic                 in_valid;
  logic [FLIT_BITS-1:0] in_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_wake <= 3'b000;
    end else begin
      in_valid <= noc_in_valid;
      in_wake <= region_of(noc_in_flit[TYPE_HI:TYPE_LO]) & {3{noc_in_valid}};
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= noc_in_flit;
  end

  // steering decode on the way into the fifo
  logic [2:0] in_target;

  assign in_target = (in_flit[DEST_HI:DEST_LO] == cfg_node_id) ? in_wake : 3'b000;

  // input fifo, each entry behind its own clock gate
  logic [DEPTH-1:0]     tail;
  logic [DEPTH-1:0]     head;
  logic [DEPTH-1:0]     filled;
  logic [DEPTH-1:0]     entry_write;
  logic [DEPTH-1:0]     entry_clk;
  logic [KEPT_BITS-1:0] entry_flit [DEPTH];
  logic [KEPT_BITS-1:0] in_kept;
  logic [2:0]           entry_target [DEPTH];

  assign entry_write = tail & {DEPTH{in_valid}};

  // every flit that leaves the fifo is addressed to this node, so its destination is not stored
  assign in_kept = {in_flit[TYPE_HI:TYPE_LO], in_flit[SRC_HI:0]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [KEPT_BITS-1:0] flit;
    logic [2:0]           target;

    mgw_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      flit <= in_kept;
      target <= in_target;
    end

    assign entry_flit[i] = flit;
    assign entry_target[i] = target;
  end

  // head of the fifo
  logic                 head_valid;
  logic [KEPT_BITS-1:0] head_kept;
  logic [FLIT_BITS-1:0] head_flit;
  logic [2:0]           head_target;
  logic                 head_drop;
  logic                 pop;

  always_comb begin
    head_kept = '0;
    head_target = 3'b000;
    for (int i = 0; i < DEPTH; i++) begin
      head_kept = head_kept | ({KEPT_BITS{head[i]}} & entry_flit[i]);
      head_target = head_target | ({3{head[i]}} & entry_target[i]);
    end
  end

  assign head_flit = {head_kept[KEPT_BITS-1 -: 4], cfg_node_id, head_kept[SRC_HI:0]};
  assign head_valid = |(filled & head);
  assign head_drop = head_valid & (head_target == 3'b000);

  assign rd_in_valid = head_valid & head_target[0];
  assign wr_in_valid = head_valid & head_target[1];
  assign mv_in_valid = head_valid & head_target[2];
  assign rd_in_flit = head_flit;
  assign wr_in_flit = head_flit;
  assign mv_in_flit = head_flit;

  assign pop = (rd_in_valid & rd_in_ready) | (wr_in_valid & wr_in_ready) | (mv_in_valid & mv_in_ready) | head_drop;

  // pointers and occupancy
  logic [DEPTH-1:0] filled_next;
  logic [2:0]       waiting_next;

  assign filled_next = (filled & ~(head & {DEPTH{pop}})) | entry_write;

  always_comb begin
    waiting_next = 3'b000;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_write[i]) begin
        waiting_next = waiting_next | in_target;
      end else if (filled_next[i]) begin
        waiting_next = waiting_next | entry_target[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      filled <= '0;
      in_waiting <= 3'b000;
    end else begin
      if (in_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      filled <= filled_next;
      in_waiting <= waiting_next;
    end
  end

  // inbound credits: six after every reset once the configuration is in, then one per removed flit
  logic [2:0] credits_owed;
  logic       credit_send;

  assign credit_send = cfg_ready & ((credits_owed != 3'd0) | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 3'd6;
      noc_in_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(pop) - 3'(credit_send);
      noc_in_credit <= credit_send;
    end
  end

  // outbound credits, counted on the free clock so that none is missed while region read is stopped
  logic [3:0] out_credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_credits <= 4'd8;
    end else begin
      out_credits <= out_credits + 4'(noc_out_credit) - 4'(noc_out_valid);
    end
  end

  // outbound arbiter, one cycle ahead of the output register
  logic [3:0]           request;
  logic [3:0]           grant;
  logic [3:0]           grant_next;
  logic [3:0]           transfer_sel;
  logic                 transfer;
  logic [1:0]           last;
  logic [1:0]           last_now;
  logic [1:0]           committed;
  logic                 credit_ok;
  logic [FLIT_BITS-1:0] out_flit_next;

  assign request = {mv_out_valid, wr_out_valid, st_out_valid, rr_out_valid};
  assign transfer_sel = grant & request;
  assign transfer = |transfer_sel;

  assign rr_out_ready = grant[0];
  assign st_out_ready = grant[1];
  assign wr_out_ready = grant[2];
  assign mv_out_ready = grant[3];

  // a grant needs a credit beyond the flit in the output register and the one moving now
  assign committed = 2'(noc_out_valid) + 2'(transfer);
  assign credit_ok = out_credits > {2'b00, committed};

  always_comb begin
    last_now = last;
    for (int i = 0; i < 4; i++) begin
      if (transfer_sel[i]) begin
        last_now = 2'(i);
      end
    end
  end

  always_comb begin
    logic found;
    logic [1:0] index;
    grant_next = 4'b0000;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      index = last_now + 2'(offset);
      if (request[index] && !found) begin
        grant_next[index] = 1'b1;
        found = 1'b1;
      end
    end
    if (!credit_ok) begin
      grant_next = 4'b0000;
    end
  end

  always_comb begin
    out_flit_next = {FLIT_BITS{transfer_sel[0]}} & rr_out_flit;
    out_flit_next = out_flit_next | ({FLIT_BITS{transfer_sel[1]}} & st_out_flit);
    out_flit_next = out_flit_next | ({FLIT_BITS{transfer_sel[2]}} & wr_out_flit);
    out_flit_next = out_flit_next | ({FLIT_BITS{transfer_sel[3]}} & mv_out_flit);
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      grant <= 4'b0000;
      last <= 2'd3;
      noc_out_valid <= 1'b0;
      noc_out_flit[287:256] <= '0;
    end else begin
      grant <= grant_next;
      last <= last_now;
      noc_out_valid <= transfer;
      noc_out_flit[287:256] <= out_flit_next[287:256];
    end
  end

  always_ff @(posedge read_clk) begin
    noc_out_flit[255:0] <= out_flit_next[255:0];
  end

  // status counters
  logic [2:0]  drop_event;
  logic        err_event;
  logic [3:0]  out_type;
  logic [16:0] drop_sum;
  logic [16:0] err_sum;

  assign out_type = noc_out_flit[TYPE_HI:TYPE_LO];

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 3'b000;
      err_event <= 1'b0;
    end else begin
      drop_event <= {mv_drop, wr_drop, head_drop};
      err_event <= noc_out_valid & ((out_type == T_RD_ERR) | (((out_type == T_WR_ACK) | (out_type == T_MV_DONE)) & (noc_out_flit[2:0] != 3'd0)));
    end
  end

  assign drop_sum = {1'b0, drop_count} + 17'(drop_event[0]) + 17'(drop_event[1]) + 17'(drop_event[2]);
  assign err_sum = {1'b0, err_count} + 17'(err_event);

  always_ff @(posedge clk) begin
    if (rst || drop_clear) begin
      drop_count <= '0;
    end else if (drop_sum[16]) begin
      drop_count <= 16'hFFFF;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || err_clear) begin
      err_count <= '0;
    end else if (err_sum[16]) begin
      err_count <= 16'hFFFF;
    end else begin
      err_count <= err_sum[15:0];
    end
  end

endmodule
