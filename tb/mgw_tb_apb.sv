`timescale 1ns/1ps

module mgw_tb_apb (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import mgw_ref::*;

  localparam real DRIVE_DELAY = 0.02;

  int timeout_cycles;
  real done_time;
  bit busy;
  bit trace;
  logic [2:0] protection;
  int reset_edges;

  // inputs of the gateway change a little after the edge that sampled them
  logic [11:0] drive_apb_paddr;
  logic drive_apb_psel;
  logic drive_apb_penable;
  logic drive_apb_pwrite;
  logic [31:0] drive_apb_pwdata;
  logic [3:0] drive_apb_pstrb;
  logic [2:0] drive_apb_pprot;
  assign #(DRIVE_DELAY) apb_paddr = drive_apb_paddr;
  assign #(DRIVE_DELAY) apb_psel = drive_apb_psel;
  assign #(DRIVE_DELAY) apb_penable = drive_apb_penable;
  assign #(DRIVE_DELAY) apb_pwrite = drive_apb_pwrite;
  assign #(DRIVE_DELAY) apb_pwdata = drive_apb_pwdata;
  assign #(DRIVE_DELAY) apb_pstrb = drive_apb_pstrb;
  assign #(DRIVE_DELAY) apb_pprot = drive_apb_pprot;

  initial begin
    timeout_cycles = 2000;
    done_time = 0.0;
    busy = 1'b0;
    trace = 1'b0;
    protection = 3'b000;
    reset_edges = 0;
    drive_apb_paddr = '0;
    drive_apb_psel = 1'b0;
    drive_apb_penable = 1'b0;
    drive_apb_pwrite = 1'b0;
    drive_apb_pwdata = '0;
    drive_apb_pstrb = '0;
    drive_apb_pprot = '0;
  end

  always @(posedge clk)
    if (rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 4 && apb_pready)
        fail("apb_pready asserted while apb_rst_n is low");
    end

  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waited;
    while (busy)
      @(posedge clk);
    busy = 1'b1;
    drive_apb_paddr <= address;
    drive_apb_pwrite <= write;
    drive_apb_pwdata <= write ? data : 32'h0;
    drive_apb_pstrb <= write ? strobe : 4'h0;
    drive_apb_pprot <= protection;
    drive_apb_psel <= 1'b1;
    drive_apb_penable <= 1'b0;
    @(posedge clk);
    drive_apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("APB %s of %03h got no PREADY in %0d cycles", write ? "write" : "read", address,
                       timeout_cycles));
        break;
      end
    end while (!(apb_pready === 1'b1));
    read_data = apb_prdata;
    error = apb_pslverr;
    done_time = $realtime;
    drive_apb_psel <= 1'b0;
    drive_apb_penable <= 1'b0;
    if (trace)
      $display("%0.3f apb %s %03h data %h strobe %h error %b", $realtime, write ? "write" : "read", address,
               write ? data : read_data, strobe, error);
    busy = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input bit error_expected = 1'b0);
    logic [31:0] unused;
    logic error;
    access(address, 1'b1, data, strobe, unused, error);
    if (error !== error_expected)
      fail($sformatf("APB write of %03h: PSLVERR %b, expected %b", address, error, error_expected));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    logic error;
    access(address, 1'b0, 32'h0, 4'h0, data, error);
    if (error !== error_expected)
      fail($sformatf("APB read of %03h: PSLVERR %b, expected %b", address, error, error_expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if (((data ^ expected) & mask) !== 32'h0)
      fail($sformatf("APB read of %03h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

endmodule
