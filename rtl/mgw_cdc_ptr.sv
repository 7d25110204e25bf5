module mgw_cdc_ptr #(
  parameter  int DEPTH      = 64,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  // write side
  input  logic                  wr_clk,
  input  logic                  wr_free_clk,
  input  logic                  wr_link,
  input  logic                  wr_clear,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  output logic [ADDR_WIDTH-1:0] wr_addr,
  output logic [ADDR_WIDTH:0]   wr_used,

  // read side
  input  logic                  rd_clk,
  input  logic                  rd_free_clk,
  input  logic                  rd_link,
  input  logic                  rd_drain,
  input  logic                  rd_clear,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [ADDR_WIDTH-1:0] rd_addr,
  output logic                  rd_pending
);

  localparam int                  PTR_WIDTH = ADDR_WIDTH + 1;
  localparam logic [PTR_WIDTH-1:0] FULL_DIFF = PTR_WIDTH'(3) << (PTR_WIDTH - 2);

  logic                 push;
  logic [PTR_WIDTH-1:0] wr_binary;
  logic [PTR_WIDTH-1:0] wr_binary_next;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] wr_seen_rd_gray;
  logic [PTR_WIDTH-1:0] wr_seen_rd_binary;
  logic                 full;

  logic                 pop;
  logic [PTR_WIDTH-1:0] rd_binary;
  logic [PTR_WIDTH-1:0] rd_binary_next;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] rd_seen_wr_gray;
  logic                 not_empty;

  // write pointer
  assign push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + PTR_WIDTH'(push);

  // a domain reset holds the pointer; only wr_clear clears it, which the reset
  // control raises after the read side has stopped using the crossing, because a
  // cleared pointer changes several bits at once
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  assign wr_addr = wr_binary[ADDR_WIDTH-1:0];

  // read pointer seen on the write side
  mgw_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_wr_sync (
    .clk (wr_free_clk),
    .rst (wr_clear),
    .d   (rd_gray),
    .q   (wr_seen_rd_gray)
  );

  assign full = (wr_gray ^ wr_seen_rd_gray) == FULL_DIFF;
  assign wr_ready = ~full & wr_link;

  // fill level, exact for pushes and late for pops
  always_comb begin
    wr_seen_rd_binary[PTR_WIDTH-1] = wr_seen_rd_gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      wr_seen_rd_binary[i] = wr_seen_rd_binary[i+1] ^ wr_seen_rd_gray[i];
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_used <= '0;
    end else begin
      wr_used <= wr_binary_next - wr_seen_rd_binary;
    end
  end

  // read pointer
  assign pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + PTR_WIDTH'(pop);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_addr = rd_binary[ADDR_WIDTH-1:0];

  // write pointer seen on the read side, on the free clock so that it can wake the region
  mgw_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_rd_sync (
    .clk (rd_free_clk),
    .rst (rd_clear),
    .d   (wr_gray),
    .q   (rd_seen_wr_gray)
  );

  assign not_empty = rd_gray != rd_seen_wr_gray;
  assign rd_valid = not_empty & (rd_link | rd_drain);
  assign rd_pending = rd_valid;

endmodule
