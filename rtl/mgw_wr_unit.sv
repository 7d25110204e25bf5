module mgw_wr_unit
  import mgw_wr_pkg::*;
#(
  parameter int MESH_BURSTS  = 32,
  parameter int MOVER_BURSTS = 32
) (
  // noc side
  input  logic         noc_clk,
  input  logic         wr_clk,
  input  logic         noc_rst,
  input  logic         noc_link,
  input  logic         noc_clear,
  input  logic [7:0]   cfg_node_id,
  input  logic [71:0]  cfg_apertures,

  input  logic         wr_in_valid,
  output logic         wr_in_ready,
  input  logic [287:0] wr_in_flit,
  output logic         wr_drop,

  output logic         wr_out_valid,
  input  logic         wr_out_ready,
  output logic [287:0] wr_out_flit,

  input  logic         mv_wr_valid,
  output logic         mv_wr_ready,
  input  logic [39:0]  mv_wr_addr,
  input  logic         mv_wr_staging,
  input  logic [255:0] mv_wr_data,
  input  logic [31:0]  mv_wr_strb,
  input  logic         mv_wr_last,
  output logic         wr_mv_done,
  output logic [2:0]   wr_mv_status,

  output logic         st_wr_valid,
  input  logic         st_wr_ready,
  output logic [7:0]   st_wr_index,
  output logic [255:0] st_wr_data,
  output logic [31:0]  st_wr_strb,

  output logic         wr_busy,
  output logic         wr_pending,

  // mem side
  input  logic         mem_clk,
  input  logic         mwr_clk,
  input  logic         mem_rst,
  input  logic         mem_link,
  input  logic         mem_clear,
  input  logic         mem_drain,
  output logic         mwr_drained,
  output logic         mwr_busy,
  output logic         mwr_pending,

  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  logic                  buf_wr_en;
  logic [5:0]            buf_wr_addr;
  logic [255:0]          buf_wr_data;
  logic                  buf_rd_en;
  logic [5:0]            buf_rd_addr;
  logic [255:0]          buf_rd_data;

  logic                  noc_cmd_valid;
  logic                  noc_cmd_ready;
  logic [WR_CMD_W-1:0]   noc_cmd_data;
  logic                  mem_cmd_valid;
  logic                  mem_cmd_ready;
  logic [WR_CMD_W-1:0]   mem_cmd_data;

  logic                  mem_free_valid;
  logic                  mem_free_ready;
  logic [3:0]            mem_free_record;
  logic                  noc_free_valid;
  logic                  noc_free_ready;
  logic [3:0]            noc_free_record;

  logic                  mem_bresp_valid;
  logic                  mem_bresp_ready;
  logic [WR_BRESP_W-1:0] mem_bresp_data;
  logic                  noc_bresp_valid;
  logic                  noc_bresp_ready;
  logic [WR_BRESP_W-1:0] noc_bresp_data;

  logic                  free_pending;
  logic                  bresp_pending;

  mgw_wr_slots #(
    .MESH_BURSTS  (MESH_BURSTS),
    .MOVER_BURSTS (MOVER_BURSTS)
  ) u_slots (
    .clk           (wr_clk),
    .rst           (noc_rst),
    .mem_up_in     (noc_link),
    .cfg_node_id   (cfg_node_id),
    .cfg_apertures (cfg_apertures),
    .wr_in_valid   (wr_in_valid),
    .wr_in_ready   (wr_in_ready),
    .wr_in_flit    (wr_in_flit),
    .wr_drop       (wr_drop),
    .wr_out_valid  (wr_out_valid),
    .wr_out_ready  (wr_out_ready),
    .wr_out_flit   (wr_out_flit),
    .mv_wr_valid   (mv_wr_valid),
    .mv_wr_ready   (mv_wr_ready),
    .mv_wr_addr    (mv_wr_addr),
    .mv_wr_staging (mv_wr_staging),
    .mv_wr_data    (mv_wr_data),
    .mv_wr_strb    (mv_wr_strb),
    .mv_wr_last    (mv_wr_last),
    .wr_mv_done    (wr_mv_done),
    .wr_mv_status  (wr_mv_status),
    .st_wr_valid   (st_wr_valid),
    .st_wr_ready   (st_wr_ready),
    .st_wr_index   (st_wr_index),
    .st_wr_data    (st_wr_data),
    .st_wr_strb    (st_wr_strb),
    .buf_wr_en     (buf_wr_en),
    .buf_wr_addr   (buf_wr_addr),
    .buf_wr_data   (buf_wr_data),
    .cmd_valid     (noc_cmd_valid),
    .cmd_ready     (noc_cmd_ready),
    .cmd_data      (noc_cmd_data),
    .free_valid    (noc_free_valid),
    .free_ready    (noc_free_ready),
    .free_record   (noc_free_record),
    .bresp_valid   (noc_bresp_valid),
    .bresp_ready   (noc_bresp_ready),
    .bresp_data    (noc_bresp_data),
    .busy          (wr_busy)
  );

  mgw_wr_axi #(
    .OUTSTANDING (MESH_BURSTS + MOVER_BURSTS)
  ) u_axi (
    .clk          (mwr_clk),
    .rst          (mem_rst),
    .link         (mem_link),
    .drain        (mem_drain),
    .drained      (mwr_drained),
    .busy         (mwr_busy),
    .cmd_valid    (mem_cmd_valid),
    .cmd_ready    (mem_cmd_ready),
    .cmd_data     (mem_cmd_data),
    .buf_rd_en    (buf_rd_en),
    .buf_rd_addr  (buf_rd_addr),
    .buf_rd_data  (buf_rd_data),
    .free_valid   (mem_free_valid),
    .free_ready   (mem_free_ready),
    .free_record  (mem_free_record),
    .bresp_valid  (mem_bresp_valid),
    .bresp_ready  (mem_bresp_ready),
    .bresp_data   (mem_bresp_data),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready)
  );

  // write buffer: four macros side by side, record r granule g at entry 4r + g
  for (genvar i = 0; i < 4; i++) begin : g_buffer
    mgw_ram_2clk_64x64 u_ram (
      .wr_clk  (wr_clk),
      .wr_en   (buf_wr_en),
      .wr_addr (buf_wr_addr),
      .wr_data (buf_wr_data[64*i +: 64]),
      .wr_mask ({64{1'b1}}),
      .rd_clk  (mwr_clk),
      .rd_en   (buf_rd_en),
      .rd_addr (buf_rd_addr),
      .rd_data (buf_rd_data[64*i +: 64])
    );
  end

  // burst commands, noc to mem
  mgw_cdc_fifo #(
    .WIDTH (WR_CMD_W),
    .DEPTH (8)
  ) u_cmd_fifo (
    .wr_clk      (wr_clk),
    .wr_free_clk (noc_clk),
    .wr_link     (noc_link),
    .wr_clear    (noc_clear),
    .wr_valid    (noc_cmd_valid),
    .wr_ready    (noc_cmd_ready),
    .wr_data     (noc_cmd_data),
    // the fill level is not needed on this crossing
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_used     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk      (mwr_clk),
    .rd_free_clk (mem_clk),
    .rd_link     (mem_link),
    .rd_drain    (mem_drain),
    .rd_clear    (mem_clear),
    .rd_valid    (mem_cmd_valid),
    .rd_ready    (mem_cmd_ready),
    .rd_data     (mem_cmd_data),
    .rd_pending  (mwr_pending)
  );

  // slot frees, mem to noc, with an entry for every record so that it never fills
  mgw_cdc_fifo #(
    .WIDTH (4),
    .DEPTH (16)
  ) u_free_fifo (
    .wr_clk      (mwr_clk),
    .wr_free_clk (mem_clk),
    .wr_link     (mem_link),
    .wr_clear    (mem_clear),
    .wr_valid    (mem_free_valid),
    .wr_ready    (mem_free_ready),
    .wr_data     (mem_free_record),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_used     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk      (wr_clk),
    .rd_free_clk (noc_clk),
    .rd_link     (noc_link),
    .rd_drain    (1'b0),
    .rd_clear    (noc_clear),
    .rd_valid    (noc_free_valid),
    .rd_ready    (noc_free_ready),
    .rd_data     (noc_free_record),
    .rd_pending  (free_pending)
  );

  // b responses, mem to noc
  mgw_cdc_fifo #(
    .WIDTH (WR_BRESP_W),
    .DEPTH (8)
  ) u_bresp_fifo (
    .wr_clk      (mwr_clk),
    .wr_free_clk (mem_clk),
    .wr_link     (mem_link),
    .wr_clear    (mem_clear),
    .wr_valid    (mem_bresp_valid),
    .wr_ready    (mem_bresp_ready),
    .wr_data     (mem_bresp_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_used     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk      (wr_clk),
    .rd_free_clk (noc_clk),
    .rd_link     (noc_link),
    .rd_drain    (1'b0),
    .rd_clear    (noc_clear),
    .rd_valid    (noc_bresp_valid),
    .rd_ready    (noc_bresp_ready),
    .rd_data     (noc_bresp_data),
    .rd_pending  (bresp_pending)
  );

  assign wr_pending = free_pending || bresp_pending;

endmodule
