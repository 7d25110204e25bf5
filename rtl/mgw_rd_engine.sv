module mgw_rd_engine #(
  parameter int RD_TAGS = 32
) (
  // noc side
  input  logic         noc_clk,
  input  logic         rd_clk,
  input  logic         noc_rst,
  input  logic         noc_link,
  input  logic         noc_clear,
  input  logic         mem_up,

  // mem side
  input  logic         mem_clk,
  input  logic         mrd_clk,
  input  logic         mem_rst,
  input  logic         mem_link,
  input  logic         mem_clear,
  input  logic         mem_drain,
  output logic         mrd_drained,

  // configuration
  input  logic [7:0]   cfg_node_id,
  input  logic [71:0]  cfg_apertures,

  // read requests from the hub
  input  logic         rd_in_valid,
  output logic         rd_in_ready,
  input  logic [287:0] rd_in_flit,

  // staging reads
  output logic         st_rd_valid,
  input  logic         st_rd_ready,
  output logic [7:0]   st_rd_index,
  output logic [7:0]   st_rd_len,
  output logic [7:0]   st_rd_node,
  output logic [3:0]   st_rd_id,

  // mover reads
  input  logic         mv_ar_valid,
  output logic         mv_ar_ready,
  input  logic [39:0]  mv_ar_addr,
  input  logic [3:0]   mv_ar_len,
  output logic         rb_mv_valid,
  input  logic         rb_mv_ready,
  output logic [255:0] rb_mv_data,
  output logic         rb_mv_err,
  output logic [1:0]   rb_mv_resp,

  // outbound flits
  output logic         rr_out_valid,
  input  logic         rr_out_ready,
  output logic [287:0] rr_out_flit,

  // wake
  output logic         rd_busy,
  output logic         rb_pending,
  output logic         mrd_busy,
  output logic         ar_pending,

  // axi read address
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // axi read data
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  logic         err_valid;
  logic         err_ready;
  logic [7:0]   err_node;
  logic [3:0]   err_id;
  logic [7:0]   err_index;
  logic [7:0]   err_len;
  logic [2:0]   err_code;

  logic         alloc_ready;
  logic [5:0]   alloc_tag;
  logic         alloc_valid;
  logic [7:0]   alloc_node;
  logic [3:0]   alloc_id;
  logic [7:0]   alloc_index;
  logic [3:0]   alloc_len;

  logic         look_valid;
  logic [5:0]   look_tag;
  logic         res_hit;
  logic [7:0]   res_node;
  logic [3:0]   res_id;
  logic [7:0]   res_index;
  logic         abort_valid;
  logic [5:0]   abort_tag;

  logic         ar_in_valid;
  logic         ar_in_ready;
  logic [44:0]  ar_in_data;
  logic         ar_out_valid;
  logic         ar_out_ready;
  logic [44:0]  ar_out_data;

  logic         buf_in_valid;
  logic         buf_in_ready;
  logic         buf_write;
  logic [6:0]   buf_used;
  logic [5:0]   buf_wr_addr;
  logic [255:0] buf_wr_data;
  logic [7:0]   buf_wr_side;
  logic         buf_out_valid;
  logic         buf_out_ready;
  logic         buf_read;
  logic [5:0]   buf_rd_addr;
  logic [255:0] buf_rd_data;
  logic [7:0]   buf_rd_side;

  logic         intake_busy;
  logic         tags_busy;
  logic         return_busy;

  mgw_rd_intake u_intake (
    .clk           (rd_clk),
    .rst           (noc_rst),
    .mem_up        (mem_up),
    .cfg_apertures (cfg_apertures),
    .rd_in_valid   (rd_in_valid),
    .rd_in_ready   (rd_in_ready),
    .rd_in_flit    (rd_in_flit),
    .st_rd_valid   (st_rd_valid),
    .st_rd_ready   (st_rd_ready),
    .st_rd_index   (st_rd_index),
    .st_rd_len     (st_rd_len),
    .st_rd_node    (st_rd_node),
    .st_rd_id      (st_rd_id),
    .err_valid     (err_valid),
    .err_ready     (err_ready),
    .err_node      (err_node),
    .err_id        (err_id),
    .err_index     (err_index),
    .err_len       (err_len),
    .err_code      (err_code),
    .alloc_ready   (alloc_ready),
    .alloc_tag     (alloc_tag),
    .alloc_valid   (alloc_valid),
    .alloc_node    (alloc_node),
    .alloc_id      (alloc_id),
    .alloc_index   (alloc_index),
    .alloc_len     (alloc_len),
    .mv_ar_valid   (mv_ar_valid),
    .mv_ar_ready   (mv_ar_ready),
    .mv_ar_addr    (mv_ar_addr),
    .mv_ar_len     (mv_ar_len),
    .ar_valid      (ar_in_valid),
    .ar_ready      (ar_in_ready),
    .ar_data       (ar_in_data),
    .busy          (intake_busy)
  );

  mgw_rd_tags #(
    .RD_TAGS (RD_TAGS)
  ) u_tags (
    .clk         (rd_clk),
    .rst         (noc_rst),
    .mem_up      (mem_up),
    .alloc_ready (alloc_ready),
    .alloc_tag   (alloc_tag),
    .alloc_valid (alloc_valid),
    .alloc_node  (alloc_node),
    .alloc_id    (alloc_id),
    .alloc_index (alloc_index),
    .alloc_len   (alloc_len),
    .look_valid  (look_valid),
    .look_tag    (look_tag),
    .res_hit     (res_hit),
    .res_node    (res_node),
    .res_id      (res_id),
    .res_index   (res_index),
    .abort_valid (abort_valid),
    .abort_tag   (abort_tag),
    .busy        (tags_busy)
  );

  // ar fifo, noc to mem
  mgw_cdc_fifo #(
    .WIDTH (45),
    .DEPTH (4)
  ) u_ar_fifo (
    .wr_clk      (rd_clk),
    .wr_free_clk (noc_clk),
    .wr_link     (noc_link),
    .wr_clear    (noc_clear),
    .wr_valid    (ar_in_valid),
    .wr_ready    (ar_in_ready),
    .wr_data     (ar_in_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_used     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk      (mrd_clk),
    .rd_free_clk (mem_clk),
    .rd_link     (mem_link),
    .rd_drain    (mem_drain),
    .rd_clear    (mem_clear),
    .rd_valid    (ar_out_valid),
    .rd_ready    (ar_out_ready),
    .rd_data     (ar_out_data),
    .rd_pending  (ar_pending)
  );

  mgw_rd_axi u_axi (
    .clk         (mrd_clk),
    .rst         (mem_rst),
    .drain       (mem_drain),
    .drained     (mrd_drained),
    .ar_valid    (ar_out_valid),
    .ar_ready    (ar_out_ready),
    .ar_data     (ar_out_data),
    .buf_valid   (buf_in_valid),
    .buf_ready   (buf_in_ready),
    .buf_used    (buf_used),
    .buf_write   (buf_write),
    .buf_data    (buf_wr_data),
    .buf_side    (buf_wr_side),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .busy        (mrd_busy)
  );

  // return buffer, mem to noc
  mgw_cdc_ptr #(
    .DEPTH (64)
  ) u_buffer_ptr (
    .wr_clk      (mrd_clk),
    .wr_free_clk (mem_clk),
    .wr_link     (mem_link),
    .wr_clear    (mem_clear),
    .wr_valid    (buf_in_valid),
    .wr_ready    (buf_in_ready),
    .wr_addr     (buf_wr_addr),
    .wr_used     (buf_used),
    .rd_clk      (rd_clk),
    .rd_free_clk (noc_clk),
    .rd_link     (noc_link),
    .rd_drain    (1'b0),
    .rd_clear    (noc_clear),
    .rd_valid    (buf_out_valid),
    .rd_ready    (buf_out_ready),
    .rd_addr     (buf_rd_addr),
    .rd_pending  (rb_pending)
  );

  assign buf_read = buf_out_valid & buf_out_ready;

  for (genvar column = 0; column < 4; column++) begin : g_buffer
    mgw_ram_2clk_64x64 u_ram (
      .wr_clk  (mrd_clk),
      .wr_en   (buf_write),
      .wr_addr (buf_wr_addr),
      .wr_data (buf_wr_data[64*column +: 64]),
      .wr_mask ({64{1'b1}}),
      .rd_clk  (rd_clk),
      .rd_en   (buf_read),
      .rd_addr (buf_rd_addr),
      .rd_data (buf_rd_data[64*column +: 64])
    );
  end

  mgw_rd_side u_side (
    .wr_clk  (mrd_clk),
    .wr_en   (buf_write),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_side),
    .rd_clk  (rd_clk),
    .rd_en   (buf_read),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_side)
  );

  mgw_rd_return u_return (
    .clk          (rd_clk),
    .rst          (noc_rst),
    .mem_up       (mem_up),
    .cfg_node_id  (cfg_node_id),
    .buf_valid    (buf_out_valid),
    .buf_ready    (buf_out_ready),
    .buf_data     (buf_rd_data),
    .buf_side     (buf_rd_side),
    .look_valid   (look_valid),
    .look_tag     (look_tag),
    .res_hit      (res_hit),
    .res_node     (res_node),
    .res_id       (res_id),
    .res_index    (res_index),
    .abort_valid  (abort_valid),
    .abort_tag    (abort_tag),
    .err_valid    (err_valid),
    .err_ready    (err_ready),
    .err_node     (err_node),
    .err_id       (err_id),
    .err_index    (err_index),
    .err_len      (err_len),
    .err_code     (err_code),
    .rr_out_valid (rr_out_valid),
    .rr_out_ready (rr_out_ready),
    .rr_out_flit  (rr_out_flit),
    .rb_mv_valid  (rb_mv_valid),
    .rb_mv_ready  (rb_mv_ready),
    .rb_mv_data   (rb_mv_data),
    .rb_mv_err    (rb_mv_err),
    .rb_mv_resp   (rb_mv_resp),
    .busy         (return_busy)
  );

  assign rd_busy = intake_busy | tags_busy | return_busy;

endmodule
