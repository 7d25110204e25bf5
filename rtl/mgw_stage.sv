module mgw_stage
  import mgw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   cfg_node_id,

  input  logic         st_rd_valid,
  output logic         st_rd_ready,
  input  logic [7:0]   st_rd_index,
  input  logic [7:0]   st_rd_len,
  input  logic [7:0]   st_rd_node,
  input  logic [3:0]   st_rd_id,

  input  logic         st_wr_valid,
  output logic         st_wr_ready,
  input  logic [7:0]   st_wr_index,
  input  logic [255:0] st_wr_data,
  input  logic [31:0]  st_wr_strb,

  input  logic         mv_st_valid,
  output logic         mv_st_ready,
  input  logic [7:0]   mv_st_index,
  output logic         st_mv_valid,
  input  logic         st_mv_ready,
  output logic [255:0] st_mv_data,

  output logic         st_out_valid,
  input  logic         st_out_ready,
  output logic [287:0] st_out_flit,

  output logic         busy
);

  localparam int DEPTH = 4;
  localparam int TAG_BITS = 21;

  // read tag: consumer, node, field
  typedef struct packed {
    logic        to_mover;
    logic [7:0]  node;
    logic [11:0] field;
  } read_tag_t;

  // read engine of the current staging read request
  logic       engine_active;
  logic [7:0] engine_index;
  logic [7:0] engine_count;
  logic [7:0] engine_last;
  logic [7:0] engine_node;
  logic [3:0] engine_id;
  logic       engine_grant;

  assign st_rd_ready = !engine_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_active <= 1'b0;
    end else if (st_rd_valid && !engine_active) begin
      engine_active <= 1'b1;
    end else if (engine_grant && engine_count == engine_last) begin
      engine_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st_rd_valid && !engine_active) begin
      engine_index <= st_rd_index;
      engine_count <= 8'd0;
      engine_last <= st_rd_len;
      engine_node <= st_rd_node;
      engine_id <= st_rd_id;
    end else if (engine_grant) begin
      engine_index <= engine_index + 8'd1;
      engine_count <= engine_count + 8'd1;
    end
  end

  // store arbiter: read engine, writes, mover reads
  logic [2:0] space;
  logic [1:0] hold;
  logic [2:0] request;
  logic [2:0] grant;
  logic [1:0] last;
  logic       wr_partial;
  logic       wr_empty;
  logic       read_grant;

  assign wr_empty = st_wr_strb == 32'd0;
  assign wr_partial = !(&st_wr_strb) && !wr_empty;

  assign request[0] = engine_active && space != 3'd0 && hold == 2'b00;
  assign request[1] = st_wr_valid && hold == 2'b00;
  assign request[2] = mv_st_valid && space != 3'd0 && hold == 2'b00;

  always_comb begin
    grant = 3'b000;
    case (last)
      2'd0: begin
        if (request[1]) grant = 3'b010;
        else if (request[2]) grant = 3'b100;
        else if (request[0]) grant = 3'b001;
      end
      2'd1: begin
        if (request[2]) grant = 3'b100;
        else if (request[0]) grant = 3'b001;
        else if (request[1]) grant = 3'b010;
      end
      default: begin
        if (request[0]) grant = 3'b001;
        else if (request[1]) grant = 3'b010;
        else if (request[2]) grant = 3'b100;
      end
    endcase
  end

  assign engine_grant = grant[0];
  assign st_wr_ready = grant[1];
  assign mv_st_ready = grant[2];
  assign read_grant = grant[0] | grant[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'd2;
    end else if (grant[0]) begin
      last <= 2'd0;
    end else if (grant[1]) begin
      last <= 2'd1;
    end else if (grant[2]) begin
      last <= 2'd2;
    end
  end

  // access register in front of the macros
  logic         access_en;
  logic         access_write;
  logic         access_read;
  logic         access_merge;
  logic [7:0]   access_index;
  read_tag_t    access_tag;
  logic [31:0]  access_strb;
  logic [31:0]  keep_old;
  logic [255:0] access_data;
  logic         access_data_clk;

  // stage after the macro edge
  logic         return_valid;
  logic         return_merge;
  read_tag_t    return_tag;

  // a partial write reads the row now, and writes the merged row two cycles later; no grant in between
  always_ff @(posedge clk) begin
    if (rst) begin
      access_en <= 1'b0;
      access_write <= 1'b0;
      access_read <= 1'b0;
      access_merge <= 1'b0;
      hold <= 2'b00;
      keep_old <= '0;
    end else if (return_merge) begin
      access_en <= 1'b1;
      access_write <= 1'b1;
      access_read <= 1'b0;
      access_merge <= 1'b0;
      hold <= 2'b00;
      keep_old <= ~access_strb;
    end else begin
      access_en <= read_grant | (grant[1] & !wr_empty);
      access_write <= grant[1] & !wr_partial & !wr_empty;
      access_read <= read_grant;
      access_merge <= grant[1] & wr_partial;
      hold <= (grant[1] & wr_partial) ? 2'b11 : {1'b0, hold[1]};
      keep_old <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[0]) begin
      access_index <= engine_index;
      access_tag <= '{to_mover: 1'b0, node: engine_node, field: {engine_id, engine_count}};
    end else if (grant[1]) begin
      access_index <= st_wr_index;
      access_tag <= '0;
      access_strb <= st_wr_strb;
    end else if (grant[2]) begin
      access_index <= mv_st_index;
      access_tag <= '{to_mover: 1'b1, node: 8'd0, field: 12'd0};
    end
  end

  mgw_clock_gate u_data_gate (
    .clk(clk),
    .enable(grant[1]),
    .test_enable(scan_en),
    .gated_clk(access_data_clk)
  );

  always_ff @(posedge access_data_clk) begin
    access_data <= st_wr_data;
  end

  // store: two macros side by side
  logic [255:0] store_wr_data;
  logic [255:0] store_rd_data;
  logic [255:0] old_data;
  logic         old_data_clk;

  for (genvar b = 0; b < 32; b++) begin : g_merge
    assign store_wr_data[8*b +: 8] = keep_old[b] ? old_data[8*b +: 8] : access_data[8*b +: 8];
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    mgw_ram_256x128 u_ram (
      .clk(clk),
      .en(access_en),
      .wr_en(access_write),
      .addr(access_index),
      .wr_data(store_wr_data[128*m +: 128]),
      .rd_data(store_rd_data[128*m +: 128])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      return_merge <= 1'b0;
    end else begin
      return_valid <= access_read;
      return_merge <= access_merge;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= access_tag;
  end

  mgw_clock_gate u_old_gate (
    .clk(clk),
    .enable(return_merge),
    .test_enable(scan_en),
    .gated_clk(old_data_clk)
  );

  always_ff @(posedge old_data_clk) begin
    old_data <= store_rd_data;
  end

  // return buffer in grant order, entries behind their own clock gates
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [255:0]     entry_data [DEPTH];
  read_tag_t        entry_tag [DEPTH];
  logic [255:0]     head_data;
  read_tag_t        head_tag;
  logic             head_valid;
  logic             pop;

  assign entry_write = tail & {DEPTH{return_valid}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [255:0] data;
    read_tag_t    tag;

    mgw_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= store_rd_data;
      tag <= return_tag;
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
  end

  always_comb begin
    head_data = '0;
    head_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({256{head[i]}} & entry_data[i]);
      head_tag = head_tag | ({TAG_BITS{head[i]}} & entry_tag[i]);
    end
  end

  assign head_valid = |(filled & head);
  assign st_mv_valid = head_valid & head_tag.to_mover;
  assign st_out_valid = head_valid & !head_tag.to_mover;
  assign st_mv_data = head_data;
  assign st_out_flit = {T_RD_DATA, head_tag.node, cfg_node_id, head_tag.field, head_data};
  assign pop = (st_mv_valid & st_mv_ready) | (st_out_valid & st_out_ready);

  // room is taken at the grant and given back at the pop
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      filled <= '0;
      space <= 3'(DEPTH);
    end else begin
      if (return_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      filled <= (filled & ~(head & {DEPTH{pop}})) | entry_write;
      space <= space - 3'(read_grant) + 3'(pop);
    end
  end

  assign busy = engine_active | access_en | return_valid | return_merge | (hold != 2'b00) | (filled != '0);

endmodule
