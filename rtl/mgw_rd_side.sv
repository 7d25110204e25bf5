module mgw_rd_side (
  input  logic       wr_clk,
  input  logic       wr_en,
  input  logic [5:0] wr_addr,
  input  logic [7:0] wr_data,
  input  logic       rd_clk,
  input  logic       rd_en,
  input  logic [5:0] rd_addr,
  output logic [7:0] rd_data
);

  logic [7:0] entry [64];

  // The entries cross from the writing to the reading clock under the return
  // buffer's Gray pointers, exactly like the macro words beside them.
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      entry[wr_addr] <= wr_data;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) begin
      rd_data <= entry[rd_addr];
    end
  end

endmodule
