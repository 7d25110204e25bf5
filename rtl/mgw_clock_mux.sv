module mgw_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  assign functional_select = ~scan_mode;

  // the kit has no clock mux; one fixed AO22 keeps the root at a known instance
  // for the floorplan and the clock tree, where synthesis could split a plain mux
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
