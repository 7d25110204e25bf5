module tb_infra_ram;

  timeunit 1ps;
  timeprecision 1ps;

  logic         wr_clk = 1'b0;
  logic         rd_clk = 1'b0;
  logic         wr_en = 1'b0;
  logic [5:0]   wr_addr = '0;
  logic [63:0]  wr_data = '0;
  logic [63:0]  wr_mask = '0;
  logic         rd_en = 1'b0;
  logic [5:0]   rd_addr = '0;
  logic [63:0]  rd_data;
  logic         stage_en = 1'b0;
  logic         stage_wr_en = 1'b0;
  logic [7:0]   stage_addr = '0;
  logic [127:0] stage_wr_data = '0;
  logic [127:0] stage_rd_data;
  logic [63:0]  shadow [64];
  logic [127:0] stage_shadow [256];
  int           errors = 0;
  int           checks = 0;

  always begin
    #(500);
    wr_clk = ~wr_clk;
  end

  always begin
    #(444);
    rd_clk = ~rd_clk;
  end

  mgw_ram_2clk_64x64 u_buffer (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .rd_clk  (rd_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  mgw_ram_256x128 u_stage (
    .clk     (rd_clk),
    .en      (stage_en),
    .wr_en   (stage_wr_en),
    .addr    (stage_addr),
    .wr_data (stage_wr_data),
    .rd_data (stage_rd_data)
  );

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
  endtask

  // masked writes on the write clock
  task automatic buffer_write(input logic [5:0] addr, input logic [63:0] data, input logic [63:0] mask);
    @(negedge wr_clk);
    wr_en = 1'b1;
    wr_addr = addr;
    wr_data = data;
    wr_mask = mask;
    @(negedge wr_clk);
    wr_en = 1'b0;
    shadow[addr] = (shadow[addr] & ~mask) | (data & mask);
  endtask

  // registered read: data follows the read edge and holds without a read
  task automatic buffer_read(input logic [5:0] addr);
    logic [63:0] previous;
    @(negedge rd_clk);
    rd_en = 1'b1;
    rd_addr = addr;
    previous = rd_data;
    #(200);
    if (rd_data !== previous) begin
      fail("register file output changed before the read edge");
    end
    @(negedge rd_clk);
    rd_en = 1'b0;
    checks++;
    if (rd_data !== shadow[addr]) begin
      fail($sformatf("register file entry %0d read %h, expected %h", addr, rd_data, shadow[addr]));
    end
  endtask

  task automatic stage_access(input logic write, input logic [7:0] addr, input logic [127:0] data);
    @(negedge rd_clk);
    stage_en = 1'b1;
    stage_wr_en = write;
    stage_addr = addr;
    stage_wr_data = data;
    @(negedge rd_clk);
    stage_en = 1'b0;
    stage_wr_en = 1'b0;
    if (write) begin
      stage_shadow[addr] = data;
    end else begin
      checks++;
      if (stage_rd_data !== stage_shadow[addr]) begin
        fail($sformatf("staging entry %0d read %h, expected %h", addr, stage_rd_data, stage_shadow[addr]));
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 64; i++) begin
      buffer_write(6'(i), {32'(i), ~32'(i)}, {64{1'b1}});
    end
    buffer_write(6'd5, 64'h0123_4567_89ab_cdef, 64'hffff_0000_ff00_000f);
    buffer_write(6'd63, 64'h0, 64'h8000_0000_0000_0001);
    buffer_write(6'd0, 64'hffff_ffff_ffff_ffff, 64'h0);
    for (int i = 0; i < 64; i++) begin
      buffer_read(6'(i));
    end

    // a later write replaces the whole row; no bits of the old one survive
    stage_access(1'b1, 8'd17, {4{32'hffff_ffff}});
    stage_access(1'b1, 8'd17, {4{32'h1234_0000}});
    stage_access(1'b1, 8'd255, {4{32'hdead_beef}});
    stage_access(1'b0, 8'd17, '0);
    stage_access(1'b0, 8'd255, '0);

    if (errors == 0 && checks == 66) begin
      $display("PASS tb_infra_ram");
    end else begin
      $display("FAIL tb_infra_ram: %0d errors, %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
