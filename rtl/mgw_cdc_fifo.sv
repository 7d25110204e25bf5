module mgw_cdc_fifo #(
  parameter  int WIDTH      = 8,
  parameter  int DEPTH      = 4,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  // write side
  input  logic                wr_clk,
  input  logic                wr_free_clk,
  input  logic                wr_link,
  input  logic                wr_clear,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [ADDR_WIDTH:0] wr_used,

  // read side
  input  logic                rd_clk,
  input  logic                rd_free_clk,
  input  logic                rd_link,
  input  logic                rd_drain,
  input  logic                rd_clear,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_pending
);

  logic [ADDR_WIDTH-1:0] wr_addr;
  logic [ADDR_WIDTH-1:0] rd_addr;
  logic [WIDTH-1:0]      entry [DEPTH];

  mgw_cdc_ptr #(
    .DEPTH (DEPTH)
  ) u_ptr (
    .wr_clk      (wr_clk),
    .wr_free_clk (wr_free_clk),
    .wr_link     (wr_link),
    .wr_clear    (wr_clear),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_addr     (wr_addr),
    .wr_used     (wr_used),
    .rd_clk      (rd_clk),
    .rd_free_clk (rd_free_clk),
    .rd_link     (rd_link),
    .rd_drain    (rd_drain),
    .rd_clear    (rd_clear),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_addr     (rd_addr),
    .rd_pending  (rd_pending)
  );

  // storage has no reset because a reader that drains after a write-side reset
  // still needs the entries it can see
  always_ff @(posedge wr_clk) begin
    if (wr_valid & wr_ready) begin
      entry[wr_addr] <= wr_data;
    end
  end

  assign rd_data = entry[rd_addr];

endmodule
