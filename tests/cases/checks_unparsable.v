module mgw (noc_clk, scan_in, scan_out);
  input noc_clk;
  input [15:0] scan_in;
  output [15:0] scan_out;

  SDFHx1_ASAP7_75t_R \u_hub.in_valid  (.CLK(noc_clk),
