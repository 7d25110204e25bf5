package mgw_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // flit header
  localparam int FLIT_W = 288;
  localparam int TYPE_HI = 287;
  localparam int TYPE_LO = 284;
  localparam int DEST_HI = 283;
  localparam int DEST_LO = 276;
  localparam int SRC_HI = 275;
  localparam int SRC_LO = 268;
  localparam int FIELD_HI = 267;
  localparam int FIELD_LO = 256;

  // flit types
  localparam logic [3:0] T_RD_REQ = 4'h1;
  localparam logic [3:0] T_RD_DATA = 4'h2;
  localparam logic [3:0] T_RD_ERR = 4'h3;
  localparam logic [3:0] T_WR_REQ = 4'h4;
  localparam logic [3:0] T_WR_DATA = 4'h5;
  localparam logic [3:0] T_WR_ACK = 4'h6;
  localparam logic [3:0] T_MV_CMD = 4'h7;
  localparam logic [3:0] T_MV_RUN = 4'h8;
  localparam logic [3:0] T_MV_DATA = 4'h9;
  localparam logic [3:0] T_MV_DONE = 4'hA;

  // status and error codes
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_BAD_ADDR = 3'd1;
  localparam logic [2:0] ST_SLVERR = 3'd2;
  localparam logic [2:0] ST_DECERR = 3'd3;
  localparam logic [2:0] ST_ABORT = 3'd4;
  localparam logic [2:0] ST_QUEUE_FULL = 3'd5;

  // axi ids
  localparam logic [5:0] ARID_MOVER = 6'h3F;
  localparam logic [5:0] AWID_MESH = 6'h00;
  localparam logic [5:0] AWID_MOVER = 6'h01;

  // regions, also the GATE_FORCE bit order
  localparam int REG_READ = 0;
  localparam int REG_WRITE = 1;
  localparam int REG_MOVER = 2;
  localparam int REG_STAGE = 3;
  localparam int REG_MEM_READ = 4;
  localparam int REG_MEM_WRITE = 5;

  /* verilator lint_on UNUSEDPARAM */

  // address decode result
  typedef struct packed {
    logic        staging;
    logic        bad;
    logic [39:0] axi_addr;
  } addr_decode_t;

  // apertures: enable in bit 8, upper axi address byte in bits 7:0, aperture n at [9*n +: 9], n = 1..7
  // bits 4:0 of a request address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic addr_decode_t decode_addr(input logic [39:0] address, input logic [71:0] apertures);
    addr_decode_t result;
    logic [3:0] aperture;
    logic [8:0] entry;
    aperture = address[35:32];
    entry = apertures[9*aperture[2:0] +: 9];
    result.staging = 1'b0;
    result.bad = 1'b0;
    result.axi_addr = {address[39:5], 5'd0};
    if (address[39]) begin
      if (aperture == 4'd0) begin
        result.staging = 1'b1;
        result.bad = |address[31:13];
      end else if (aperture[3] || !entry[8]) begin
        result.bad = 1'b1;
      end else begin
        result.axi_addr = {entry[7:0], address[31:5], 5'd0};
      end
    end
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
