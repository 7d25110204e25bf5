module mgw_wake
  import mgw_pkg::*;
(
  input  logic       noc_reset_active,
  input  logic       mem_reset_active,
  input  logic [3:0] noc_force,
  input  logic [1:0] mem_force,

  input  logic [2:0] in_wake,
  input  logic [2:0] in_waiting,
  input  logic [3:0] noc_busy,
  input  logic [1:0] mem_busy,
  input  logic [3:0] noc_pending,
  input  logic [1:0] mem_pending,

  input  logic       rd_in_valid,
  input  logic       wr_in_valid,
  input  logic       mv_in_valid,
  input  logic       rr_out_valid,
  input  logic       st_out_valid,
  input  logic       wr_out_valid,
  input  logic       mv_out_valid,
  input  logic       noc_out_valid,
  input  logic       mv_ar_valid,
  input  logic       rb_mv_valid,
  input  logic       mv_wr_valid,
  input  logic       st_rd_valid,
  input  logic       st_wr_valid,
  input  logic       mv_st_valid,
  input  logic       st_mv_valid,

  output logic [3:0] noc_enable,
  output logic [1:0] mem_enable
);

  // every term is a flop or a small gate of flops somewhere in the block
  logic [3:0] noc_terms;
  logic [3:0] channel_into;

  assign channel_into[REG_READ] = rd_in_valid | mv_ar_valid | rr_out_valid | st_out_valid | wr_out_valid | mv_out_valid | noc_out_valid;
  assign channel_into[REG_WRITE] = wr_in_valid | mv_wr_valid;
  assign channel_into[REG_MOVER] = mv_in_valid | rb_mv_valid | st_mv_valid;
  assign channel_into[REG_STAGE] = st_rd_valid | st_wr_valid | mv_st_valid;

  assign noc_terms = channel_into | {1'b0, in_waiting} | noc_busy | noc_pending | noc_force | {4{noc_reset_active}};

  // the input register term comes from the west edge and is kept to the last gate
  assign noc_enable = noc_terms | {1'b0, in_wake};

  assign mem_enable = mem_busy | mem_pending | mem_force | {2{mem_reset_active}};

endmodule
