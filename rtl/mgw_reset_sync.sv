module mgw_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst
);

  logic reset_stage1;
  logic reset_stage2;

  // the pin is sampled as an ordinary asynchronous input, so both flops stay scannable
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_pin_n;
    reset_stage2 <= reset_stage1;
  end

  // held inactive in scan mode so that a reset pin never disturbs shift
  assign rst = ~reset_stage2 & ~scan_mode;

endmodule
