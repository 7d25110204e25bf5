module mgw_mv_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries written in turn; the entries load on in_valid and the flop in_ready alone, so a
  // late out_ready only reaches the pointers and the two flags
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;

  logic push;
  logic pop;
  logic [1:0] count_next;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= !rst;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      in_ready <= (count_next != 2'd2);
      out_valid <= (count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push && !write_pointer) begin
      entry0 <= in_data;
    end
    if (push && write_pointer) begin
      entry1 <= in_data;
    end
  end

  assign out_data = read_pointer ? entry1 : entry0;

endmodule
