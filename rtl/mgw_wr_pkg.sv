package mgw_wr_pkg;

  // burst command, noc to mem
  typedef struct packed {
    logic        mover;
    logic [3:0]  kill;
    logic [4:0]  last_byte;
    logic [4:0]  first_byte;
    logic [3:0]  record;
    logic [1:0]  length;
    logic [34:0] address;
  } wr_cmd_t;

  localparam int WR_CMD_W = $bits(wr_cmd_t);

  // b response, mem to noc
  typedef struct packed {
    logic       mover;
    logic [1:0] resp;
  } wr_bresp_t;

  localparam int WR_BRESP_W = $bits(wr_bresp_t);

  // bytes first_byte to last_byte of a granule, none when first_byte > last_byte
  function automatic logic [31:0] byte_range(input logic [4:0] first_byte, input logic [4:0] last_byte);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = (5'(i) >= first_byte) && (5'(i) <= last_byte);
    end
    return mask;
  endfunction

endpackage
