module mgw_rd_intake
  import mgw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         mem_up,
  input  logic [71:0]  cfg_apertures,

  // read requests from the hub
  input  logic         rd_in_valid,
  output logic         rd_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [287:0] rd_in_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // staging reads
  output logic         st_rd_valid,
  input  logic         st_rd_ready,
  output logic [7:0]   st_rd_index,
  output logic [7:0]   st_rd_len,
  output logic [7:0]   st_rd_node,
  output logic [3:0]   st_rd_id,

  // error completions to the return
  output logic         err_valid,
  input  logic         err_ready,
  output logic [7:0]   err_node,
  output logic [3:0]   err_id,
  output logic [7:0]   err_index,
  output logic [7:0]   err_len,
  output logic [2:0]   err_code,

  // tag allocation
  input  logic         alloc_ready,
  input  logic [5:0]   alloc_tag,
  output logic         alloc_valid,
  output logic [7:0]   alloc_node,
  output logic [3:0]   alloc_id,
  output logic [7:0]   alloc_index,
  output logic [3:0]   alloc_len,

  // mover reads
  input  logic         mv_ar_valid,
  output logic         mv_ar_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  mv_ar_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   mv_ar_len,

  // ar fifo
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [44:0]  ar_data,

  output logic         busy
);

  typedef enum logic [1:0] {
    KIND_MEMORY  = 2'd0,
    KIND_STAGING = 2'd1,
    KIND_BAD     = 2'd2
  } kind_t;

  logic         request_valid;
  logic [39:5]  request_addr;
  logic [7:0]   request_node;
  logic [3:0]   request_id;
  logic [7:0]   request_len;
  logic         request_move;

  addr_decode_t decoded;
  logic         staging_over;
  kind_t        decoded_kind;

  logic         intake_valid;
  kind_t        intake_kind;
  logic [39:12] intake_page;
  logic [11:5]  intake_offset;
  logic [7:0]   intake_node;
  logic [3:0]   intake_id;
  logic [7:0]   intake_len;
  logic         intake_move;

  logic         split_active;
  logic [39:12] split_page;
  logic [39:12] split_page_next;
  logic [11:5]  split_offset;
  logic [7:0]   split_left;
  logic [7:0]   split_index;
  logic [7:0]   split_node;
  logic [3:0]   split_id;
  logic [3:0]   split_cap;
  logic         split_last;
  logic [3:0]   split_beats;
  logic [7:0]   split_offset_sum;
  logic         split_issue;
  logic         split_abort;

  logic         burst_valid;
  logic [5:0]   burst_tag;
  logic [39:5]  burst_addr;
  logic [3:0]   burst_len;
  logic         burst_free;

  logic         mover_turn;
  logic         grant_mover;
  logic         grant_burst;
  logic         push;

  // request register
  assign intake_move = ~intake_valid
                     | ((intake_kind == KIND_MEMORY) & ~split_active)
                     | ((intake_kind == KIND_STAGING) & ~st_rd_valid)
                     | ((intake_kind == KIND_BAD) & ~err_valid & ~split_abort);
  assign request_move = ~request_valid | intake_move;
  assign rd_in_ready = request_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (request_move) begin
      request_valid <= rd_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_in_valid & request_move) begin
      request_addr <= rd_in_flit[39:5];
      request_node <= rd_in_flit[47:40];
      request_id <= rd_in_flit[FIELD_LO+11:FIELD_LO+8];
      request_len <= rd_in_flit[FIELD_LO+7:FIELD_LO];
    end
  end

  // aperture decode and staging range
  assign decoded = decode_addr({request_addr, 5'd0}, cfg_apertures);
  assign staging_over = ({1'b0, request_addr[12:5]} + {1'b0, request_len}) > 9'd255;

  always_comb begin
    if (decoded.bad | (decoded.staging & staging_over)) begin
      decoded_kind = KIND_BAD;
    end else if (decoded.staging) begin
      decoded_kind = KIND_STAGING;
    end else begin
      decoded_kind = KIND_MEMORY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= 1'b0;
      intake_kind <= KIND_MEMORY;
    end else if (intake_move) begin
      intake_valid <= request_valid;
      intake_kind <= decoded_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid & intake_move) begin
      intake_page <= decoded.axi_addr[39:12];
      intake_offset <= decoded.axi_addr[11:5];
      intake_node <= request_node;
      intake_id <= request_id;
      intake_len <= request_len;
    end
  end

  // staging requests
  always_ff @(posedge clk) begin
    if (rst) begin
      st_rd_valid <= 1'b0;
    end else if (intake_valid & (intake_kind == KIND_STAGING) & ~st_rd_valid) begin
      st_rd_valid <= 1'b1;
    end else if (st_rd_ready) begin
      st_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_valid & (intake_kind == KIND_STAGING) & ~st_rd_valid) begin
      st_rd_index <= {intake_page[12], intake_offset};
      st_rd_len <= intake_len;
      st_rd_node <= intake_node;
      st_rd_id <= intake_id;
    end
  end

  // burst split
  // The cap is the burst length limit minus one: sixteen beats, or fewer up to
  // the 4 KB boundary, which lies (127 - offset) granules past the current one.
  assign split_cap = (split_offset[11:9] == 3'b111) ? ~split_offset[8:5] : 4'hf;
  assign split_last = (split_left[7:4] == 4'd0) & (split_left[3:0] <= split_cap);
  assign split_beats = split_last ? split_left[3:0] : split_cap;
  assign split_offset_sum = {1'b0, split_offset} + {4'd0, split_beats} + 8'd1;

  assign burst_free = ~burst_valid | (grant_burst & push);
  assign split_issue = split_active & mem_up & alloc_ready & burst_free;
  assign split_abort = split_active & ~mem_up & ~err_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_active <= 1'b0;
    end else if (split_active) begin
      split_active <= ~(split_abort | (split_issue & split_last));
    end else begin
      split_active <= intake_valid & (intake_kind == KIND_MEMORY);
    end
  end

  always_ff @(posedge clk) begin
    if (~split_active) begin
      split_page <= intake_page;
      split_page_next <= intake_page + 28'd1;
      split_offset <= intake_offset;
      split_left <= intake_len;
      split_index <= 8'd0;
      split_node <= intake_node;
      split_id <= intake_id;
    end else if (split_issue) begin
      split_offset <= split_offset_sum[6:0];
      split_left <= split_left + ~{4'd0, split_beats};
      split_index <= split_index + {4'd0, split_beats} + 8'd1;
      if (split_offset_sum[7]) begin
        split_page <= split_page_next;
        split_page_next <= split_page_next + 28'd1;
      end
    end
  end

  assign alloc_valid = split_issue;
  assign alloc_node = split_node;
  assign alloc_id = split_id;
  assign alloc_index = split_index;
  assign alloc_len = split_beats;

  // burst register
  // A burst that is not yet pushed when mem goes down is dropped. The abort
  // walk in the return completes its tag.
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
    end else if (~mem_up) begin
      burst_valid <= 1'b0;
    end else if (burst_free) begin
      burst_valid <= split_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (split_issue) begin
      burst_tag <= alloc_tag;
      burst_addr <= {split_page, split_offset};
      burst_len <= split_beats;
    end
  end

  // error completions
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else if (split_abort) begin
      err_valid <= 1'b1;
    end else if (intake_valid & (intake_kind == KIND_BAD) & ~err_valid) begin
      err_valid <= 1'b1;
    end else if (err_ready) begin
      err_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (split_abort) begin
      err_node <= split_node;
      err_id <= split_id;
      err_index <= split_index;
      err_len <= split_left;
      err_code <= ST_ABORT;
    end else if (intake_valid & (intake_kind == KIND_BAD) & ~err_valid) begin
      err_node <= intake_node;
      err_id <= intake_id;
      err_index <= 8'd0;
      err_len <= intake_len;
      err_code <= ST_BAD_ADDR;
    end
  end

  // ar merge, mover and mesh bursts alternate
  assign grant_mover = mv_ar_valid & (~burst_valid | mover_turn);
  assign grant_burst = burst_valid & ~grant_mover;
  assign ar_valid = mem_up & (burst_valid | mv_ar_valid);
  assign push = ar_valid & ar_ready;
  assign mv_ar_ready = ~mem_up | (grant_mover & ar_ready);

  always_comb begin
    if (grant_mover) begin
      ar_data = {ARID_MOVER, mv_ar_addr[39:5], mv_ar_len};
    end else begin
      ar_data = {burst_tag, burst_addr, burst_len};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mover_turn <= 1'b0;
    end else if (push) begin
      mover_turn <= grant_burst;
    end
  end

  assign busy = request_valid | intake_valid | split_active | burst_valid | st_rd_valid | err_valid;

endmodule
