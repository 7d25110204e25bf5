module mgw #(
  parameter int RD_TAGS = 16
) (
  // clocks and resets
  input  logic         noc_clk,
  input  logic         mem_clk,
  input  logic         apb_clk,
  input  logic         scan_clk,
  input  logic         noc_rst_n,
  input  logic         mem_rst_n,
  input  logic         apb_rst_n,

  // noc inbound
  input  logic [287:0] noc_in_flit,
  input  logic         noc_in_valid,
  output logic         noc_in_credit,

  // noc outbound
  output logic [287:0] noc_out_flit,
  output logic         noc_out_valid,
  input  logic         noc_out_credit,

  // axi write address
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // axi write data
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // axi write response
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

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
  output logic         axi_rready,

  // apb
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import mgw_pkg::*;

  // clock roots
  logic noc_root;
  logic mem_root;
  logic apb_root;

  mgw_clock_mux u_noc_mux (
    .clk(noc_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(noc_root)
  );

  mgw_clock_mux u_mem_mux (
    .clk(mem_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(mem_root)
  );

  mgw_clock_mux u_apb_mux (
    .clk(apb_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(apb_root)
  );

  // resets and crossing control
  logic noc_rst;
  logic noc_link;
  logic noc_clear;
  logic noc_reset_active;
  logic noc_mem_down;
  logic mem_rst;
  logic mem_link;
  logic mem_clear;
  logic mem_reset_active;
  logic mem_drain;
  logic mem_drained;
  logic mrd_drained;
  logic mwr_drained;
  logic apb_rst;

  assign mem_drained = mrd_drained & mwr_drained;

  mgw_reset_ctrl u_reset_ctrl (
    .noc_clk(noc_root),
    .mem_clk(mem_root),
    .noc_rst_n(noc_rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_mode(scan_mode),
    .mem_drained(mem_drained),
    .noc_rst(noc_rst),
    .noc_link(noc_link),
    .noc_clear(noc_clear),
    .noc_reset_active(noc_reset_active),
    .noc_mem_down(noc_mem_down),
    .mem_rst(mem_rst),
    .mem_link(mem_link),
    .mem_clear(mem_clear),
    .mem_reset_active(mem_reset_active),
    .mem_drain(mem_drain),
    // the mem units take their orders from mem_drain and mem_link alone
    /* verilator lint_off PINCONNECTEMPTY */
    .mem_noc_down()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  mgw_reset_sync u_apb_reset_sync (
    .clk(apb_root),
    .rst_pin_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst(apb_rst)
  );

  // regional gates
  logic [3:0] noc_enable;
  logic [1:0] mem_enable;
  logic       read_clk;
  logic       write_clk;
  logic       mover_clk;
  logic       stage_clk;
  logic       mem_read_clk;
  logic       mem_write_clk;

  mgw_clock_gate u_read_gate (
    .clk(noc_root),
    .enable(noc_enable[REG_READ]),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  mgw_clock_gate u_write_gate (
    .clk(noc_root),
    .enable(noc_enable[REG_WRITE]),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  mgw_clock_gate u_mover_gate (
    .clk(noc_root),
    .enable(noc_enable[REG_MOVER]),
    .test_enable(scan_en),
    .gated_clk(mover_clk)
  );

  mgw_clock_gate u_stage_gate (
    .clk(noc_root),
    .enable(noc_enable[REG_STAGE]),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  mgw_clock_gate u_mem_read_gate (
    .clk(mem_root),
    .enable(mem_enable[0]),
    .test_enable(scan_en),
    .gated_clk(mem_read_clk)
  );

  mgw_clock_gate u_mem_write_gate (
    .clk(mem_root),
    .enable(mem_enable[1]),
    .test_enable(scan_en),
    .gated_clk(mem_write_clk)
  );

  // configuration
  logic [7:0]  cfg_node_id;
  logic [3:0]  cfg_gate_force;
  logic [71:0] cfg_apertures;
  logic        cfg_ready;
  logic [1:0]  mem_gate_force;
  logic [7:0]  node_id_apb;
  logic [5:0]  gate_force_apb;
  logic [71:9] apertures_apb;
  logic        cfg_request;
  logic        cfg_clear_drop;
  logic        cfg_clear_err;
  logic        cfg_acknowledge;
  logic        noc_down;
  logic        noc_needs;
  logic [20:0] snap_status;
  logic [15:0] snap_drop;
  logic [15:0] snap_err;
  logic        drop_clear;
  logic        err_clear;
  logic [15:0] drop_count;
  logic [15:0] err_count;

  mgw_apb u_apb (
    .clk(apb_root),
    .rst(apb_rst),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .node_id(node_id_apb),
    .gate_force(gate_force_apb),
    .apertures(apertures_apb),
    .request(cfg_request),
    .clear_drop(cfg_clear_drop),
    .clear_err(cfg_clear_err),
    .acknowledge(cfg_acknowledge),
    .noc_down(noc_down),
    .noc_needs(noc_needs),
    .snap_status(snap_status),
    .snap_drop(snap_drop),
    .snap_err(snap_err)
  );

  // unit status
  logic       rd_busy;
  logic       wr_busy;
  logic       mv_busy;
  logic       st_busy;
  logic       mrd_busy;
  logic       mwr_busy;
  logic       rb_pending;
  logic       wr_pending;
  logic       ar_pending;
  logic       mwr_pending;
  logic       mv_queue_full;
  logic [4:0] mv_queue_count;

  mgw_cfg_cdc u_cfg_cdc (
    .apb_clk(apb_root),
    .apb_rst(apb_rst),
    .noc_clk(noc_root),
    .noc_rst(noc_rst),
    .mem_clk(mem_root),
    .mem_rst(mem_rst),
    .request(cfg_request),
    .clear_drop(cfg_clear_drop),
    .clear_err(cfg_clear_err),
    .node_id_apb(node_id_apb),
    .gate_force_apb(gate_force_apb),
    .apertures_apb(apertures_apb),
    .acknowledge(cfg_acknowledge),
    .noc_down(noc_down),
    .noc_needs(noc_needs),
    .snap_status(snap_status),
    .snap_drop(snap_drop),
    .snap_err(snap_err),
    .noc_busy({st_busy, mv_busy, wr_busy, rd_busy}),
    .mem_busy(mem_busy_status),
    .noc_mem_down(noc_mem_down),
    .mv_queue_full(mv_queue_full),
    .mv_queue_count(mv_queue_count),
    .drop_count(drop_count),
    .err_count(err_count),
    .cfg_node_id(cfg_node_id),
    .cfg_gate_force(cfg_gate_force),
    .cfg_apertures(cfg_apertures),
    .cfg_ready(cfg_ready),
    .drop_clear(drop_clear),
    .err_clear(err_clear),
    .mem_gate_force(mem_gate_force)
  );

  // channels
  logic         rd_in_valid;
  logic         rd_in_ready;
  logic [287:0] rd_in_flit;
  logic         wr_in_valid;
  logic         wr_in_ready;
  logic [287:0] wr_in_flit;
  logic         mv_in_valid;
  logic         mv_in_ready;
  logic [287:0] mv_in_flit;
  logic         wr_drop;
  logic         mv_drop;
  logic         rr_out_valid;
  logic         rr_out_ready;
  logic [287:0] rr_out_flit;
  logic         st_out_valid;
  logic         st_out_ready;
  logic [287:0] st_out_flit;
  logic         wr_out_valid;
  logic         wr_out_ready;
  logic [287:0] wr_out_flit;
  logic         mv_out_valid;
  logic         mv_out_ready;
  logic [287:0] mv_out_flit;
  logic [2:0]   in_wake;
  logic [2:0]   in_waiting;

  logic         st_rd_valid;
  logic         st_rd_ready;
  logic [7:0]   st_rd_index;
  logic [7:0]   st_rd_len;
  logic [7:0]   st_rd_node;
  logic [3:0]   st_rd_id;
  logic         st_wr_valid;
  logic         st_wr_ready;
  logic [7:0]   st_wr_index;
  logic [255:0] st_wr_data;
  logic [31:0]  st_wr_strb;
  logic         mv_st_valid;
  logic         mv_st_ready;
  logic [7:0]   mv_st_index;
  logic         st_mv_valid;
  logic         st_mv_ready;
  logic [255:0] st_mv_data;

  logic         mv_ar_valid;
  logic         mv_ar_ready;
  logic [39:0]  mv_ar_addr;
  logic [3:0]   mv_ar_len;
  logic         rb_mv_valid;
  logic         rb_mv_ready;
  logic [255:0] rb_mv_data;
  logic         rb_mv_err;
  logic [1:0]   rb_mv_resp;
  logic         mv_wr_valid;
  logic         mv_wr_ready;
  logic [39:0]  mv_wr_addr;
  logic [255:0] mv_wr_data;
  logic [31:0]  mv_wr_strb;
  logic         mv_wr_last;
  logic         mv_wr_staging;
  logic         wr_mv_done;
  logic [2:0]   wr_mv_status;

  // hub
  mgw_hub u_hub (
    .clk(noc_root),
    .read_clk(read_clk),
    .rst(noc_rst),
    .scan_en(scan_en),
    .cfg_node_id(cfg_node_id),
    .cfg_ready(cfg_ready),
    .noc_in_flit(noc_in_flit),
    .noc_in_valid(noc_in_valid),
    .noc_in_credit(noc_in_credit),
    .noc_out_flit(noc_out_flit),
    .noc_out_valid(noc_out_valid),
    .noc_out_credit(noc_out_credit),
    .rd_in_valid(rd_in_valid),
    .rd_in_ready(rd_in_ready),
    .rd_in_flit(rd_in_flit),
    .wr_in_valid(wr_in_valid),
    .wr_in_ready(wr_in_ready),
    .wr_in_flit(wr_in_flit),
    .mv_in_valid(mv_in_valid),
    .mv_in_ready(mv_in_ready),
    .mv_in_flit(mv_in_flit),
    .wr_drop(wr_drop),
    .mv_drop(mv_drop),
    .rr_out_valid(rr_out_valid),
    .rr_out_ready(rr_out_ready),
    .rr_out_flit(rr_out_flit),
    .st_out_valid(st_out_valid),
    .st_out_ready(st_out_ready),
    .st_out_flit(st_out_flit),
    .wr_out_valid(wr_out_valid),
    .wr_out_ready(wr_out_ready),
    .wr_out_flit(wr_out_flit),
    .mv_out_valid(mv_out_valid),
    .mv_out_ready(mv_out_ready),
    .mv_out_flit(mv_out_flit),
    .in_wake(in_wake),
    .in_waiting(in_waiting),
    .drop_clear(drop_clear),
    .err_clear(err_clear),
    .drop_count(drop_count),
    .err_count(err_count)
  );

  // mem busy for the status snapshot, registered on the free clock so that its
  // synchronizer samples one flop and not the OR of the mem units' registers
  logic [1:0] mem_busy_status;

  always_ff @(posedge mem_root) begin
    if (mem_rst) begin
      mem_busy_status <= 2'b00;
    end else begin
      mem_busy_status <= {mwr_busy, mrd_busy};
    end
  end

  // wake
  mgw_wake u_wake (
    .noc_reset_active(noc_reset_active),
    .mem_reset_active(mem_reset_active),
    .noc_force(cfg_gate_force),
    .mem_force(mem_gate_force),
    .in_wake(in_wake),
    .in_waiting(in_waiting),
    .noc_busy({st_busy, mv_busy, wr_busy, rd_busy}),
    .mem_busy({mwr_busy, mrd_busy}),
    .noc_pending({2'b00, wr_pending, rb_pending}),
    .mem_pending({mwr_pending, ar_pending}),
    .rd_in_valid(rd_in_valid),
    .wr_in_valid(wr_in_valid),
    .mv_in_valid(mv_in_valid),
    .rr_out_valid(rr_out_valid),
    .st_out_valid(st_out_valid),
    .wr_out_valid(wr_out_valid),
    .mv_out_valid(mv_out_valid),
    .noc_out_valid(noc_out_valid),
    .mv_ar_valid(mv_ar_valid),
    .rb_mv_valid(rb_mv_valid),
    .mv_wr_valid(mv_wr_valid),
    .st_rd_valid(st_rd_valid),
    .st_wr_valid(st_wr_valid),
    .mv_st_valid(mv_st_valid),
    .st_mv_valid(st_mv_valid),
    .noc_enable(noc_enable),
    .mem_enable(mem_enable)
  );

  // read engine
  mgw_rd_engine #(
    .RD_TAGS(RD_TAGS)
  ) u_read (
    .noc_clk(noc_root),
    .rd_clk(read_clk),
    .noc_rst(noc_rst),
    .noc_link(noc_link),
    .noc_clear(noc_clear),
    .mem_up(noc_link),
    .mem_clk(mem_root),
    .mrd_clk(mem_read_clk),
    .mem_rst(mem_rst),
    .mem_link(mem_link),
    .mem_clear(mem_clear),
    .mem_drain(mem_drain),
    .mrd_drained(mrd_drained),
    .cfg_node_id(cfg_node_id),
    .cfg_apertures(cfg_apertures),
    .rd_in_valid(rd_in_valid),
    .rd_in_ready(rd_in_ready),
    .rd_in_flit(rd_in_flit),
    .st_rd_valid(st_rd_valid),
    .st_rd_ready(st_rd_ready),
    .st_rd_index(st_rd_index),
    .st_rd_len(st_rd_len),
    .st_rd_node(st_rd_node),
    .st_rd_id(st_rd_id),
    .mv_ar_valid(mv_ar_valid),
    .mv_ar_ready(mv_ar_ready),
    .mv_ar_addr(mv_ar_addr),
    .mv_ar_len(mv_ar_len),
    .rb_mv_valid(rb_mv_valid),
    .rb_mv_ready(rb_mv_ready),
    .rb_mv_data(rb_mv_data),
    .rb_mv_err(rb_mv_err),
    .rb_mv_resp(rb_mv_resp),
    .rr_out_valid(rr_out_valid),
    .rr_out_ready(rr_out_ready),
    .rr_out_flit(rr_out_flit),
    .rd_busy(rd_busy),
    .rb_pending(rb_pending),
    .mrd_busy(mrd_busy),
    .ar_pending(ar_pending),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // write unit
  mgw_wr_unit u_write (
    .noc_clk(noc_root),
    .wr_clk(write_clk),
    .noc_rst(noc_rst),
    .noc_link(noc_link),
    .noc_clear(noc_clear),
    .cfg_node_id(cfg_node_id),
    .cfg_apertures(cfg_apertures),
    .wr_in_valid(wr_in_valid),
    .wr_in_ready(wr_in_ready),
    .wr_in_flit(wr_in_flit),
    .wr_drop(wr_drop),
    .wr_out_valid(wr_out_valid),
    .wr_out_ready(wr_out_ready),
    .wr_out_flit(wr_out_flit),
    .mv_wr_valid(mv_wr_valid),
    .mv_wr_ready(mv_wr_ready),
    .mv_wr_addr(mv_wr_addr),
    .mv_wr_data(mv_wr_data),
    .mv_wr_strb(mv_wr_strb),
    .mv_wr_last(mv_wr_last),
    .mv_wr_staging(mv_wr_staging),
    .wr_mv_done(wr_mv_done),
    .wr_mv_status(wr_mv_status),
    .st_wr_valid(st_wr_valid),
    .st_wr_ready(st_wr_ready),
    .st_wr_index(st_wr_index),
    .st_wr_data(st_wr_data),
    .st_wr_strb(st_wr_strb),
    .wr_busy(wr_busy),
    .wr_pending(wr_pending),
    .mem_clk(mem_root),
    .mwr_clk(mem_write_clk),
    .mem_rst(mem_rst),
    .mem_link(mem_link),
    .mem_clear(mem_clear),
    .mem_drain(mem_drain),
    .mwr_drained(mwr_drained),
    .mwr_busy(mwr_busy),
    .mwr_pending(mwr_pending),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready)
  );

  // mover
  mgw_mover u_mover (
    .clk(mover_clk),
    .rst(noc_rst),
    .mem_up(noc_link),
    .cfg_node_id(cfg_node_id),
    .cfg_apertures(cfg_apertures),
    .mv_in_valid(mv_in_valid),
    .mv_in_ready(mv_in_ready),
    .mv_in_flit(mv_in_flit),
    .mv_drop(mv_drop),
    .mv_out_valid(mv_out_valid),
    .mv_out_ready(mv_out_ready),
    .mv_out_flit(mv_out_flit),
    .mv_ar_valid(mv_ar_valid),
    .mv_ar_ready(mv_ar_ready),
    .mv_ar_addr(mv_ar_addr),
    .mv_ar_len(mv_ar_len),
    .rb_mv_valid(rb_mv_valid),
    .rb_mv_ready(rb_mv_ready),
    .rb_mv_data(rb_mv_data),
    .rb_mv_err(rb_mv_err),
    .rb_mv_resp(rb_mv_resp),
    .mv_wr_valid(mv_wr_valid),
    .mv_wr_ready(mv_wr_ready),
    .mv_wr_addr(mv_wr_addr),
    .mv_wr_data(mv_wr_data),
    .mv_wr_strb(mv_wr_strb),
    .mv_wr_last(mv_wr_last),
    .mv_wr_staging(mv_wr_staging),
    .wr_mv_done(wr_mv_done),
    .wr_mv_status(wr_mv_status),
    .mv_st_valid(mv_st_valid),
    .mv_st_ready(mv_st_ready),
    .mv_st_index(mv_st_index),
    .st_mv_valid(st_mv_valid),
    .st_mv_ready(st_mv_ready),
    .st_mv_data(st_mv_data),
    .mv_busy(mv_busy),
    .mv_queue_count(mv_queue_count),
    .mv_queue_full(mv_queue_full)
  );

  // staging
  mgw_stage u_stage (
    .clk(stage_clk),
    .rst(noc_rst),
    .scan_en(scan_en),
    .cfg_node_id(cfg_node_id),
    .st_rd_valid(st_rd_valid),
    .st_rd_ready(st_rd_ready),
    .st_rd_index(st_rd_index),
    .st_rd_len(st_rd_len),
    .st_rd_node(st_rd_node),
    .st_rd_id(st_rd_id),
    .st_wr_valid(st_wr_valid),
    .st_wr_ready(st_wr_ready),
    .st_wr_index(st_wr_index),
    .st_wr_data(st_wr_data),
    .st_wr_strb(st_wr_strb),
    .mv_st_valid(mv_st_valid),
    .mv_st_ready(mv_st_ready),
    .mv_st_index(mv_st_index),
    .st_mv_valid(st_mv_valid),
    .st_mv_ready(st_mv_ready),
    .st_mv_data(st_mv_data),
    .st_out_valid(st_out_valid),
    .st_out_ready(st_out_ready),
    .st_out_flit(st_out_flit),
    .busy(st_busy)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
