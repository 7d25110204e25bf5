module mgw #(
  parameter int RD_TAGS = 32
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
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
