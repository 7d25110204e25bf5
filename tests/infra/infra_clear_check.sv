module infra_clear_check #(
  parameter int PTR_WIDTH = 3,
  parameter int SETTLE_PS = 1000
) (
  input  logic                 enable,
  input  logic                 dst_clk,
  input  logic [PTR_WIDTH-1:0] src_gray,
  input  logic                 dst_use,
  input  logic                 dst_clear,
  output int                   jumps,
  output int                   errors
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [PTR_WIDTH-1:0] last_gray;
  logic                 pending;
  longint               jump_time;

  function automatic logic [PTR_WIDTH-1:0] to_binary(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] binary;
    binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  initial begin
    jumps = 0;
    errors = 0;
    pending = 1'b0;
    jump_time = 0;
    last_gray = '0;
  end

  // any change of the source pointer other than one step forward is a jump
  always @(src_gray) begin
    if (enable && to_binary(src_gray) !== to_binary(last_gray) + PTR_WIDTH'(1)) begin
      if (dst_use === 1'b1) begin
        errors++;
        $display("ERROR %m: pointer jumped %0d -> %0d at %0t ps while the reader used it",
                 to_binary(last_gray), to_binary(src_gray), $time);
      end
      jumps++;
      pending = 1'b1;
      jump_time = $time;
    end
    last_gray = src_gray;
  end

  // the reader must clear its synchronizer after the jump has settled, before using it again
  always @(posedge dst_clk) begin
    if (!enable) begin
      pending = 1'b0;
    end
    if (dst_clear === 1'b1 && $time >= jump_time + SETTLE_PS) begin
      pending = 1'b0;
    end
    if (dst_use === 1'b1 && pending) begin
      errors++;
      pending = 1'b0;
      $display("ERROR %m: reader in use at %0t ps without a clear after the jump at %0t ps",
               $time, jump_time);
    end
  end

endmodule
