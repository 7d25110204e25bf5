module mgw_xform (
  input  logic         clk,
  input  logic         rst,

  // descriptor set-up
  input  logic         clear,
  input  logic         transform,

  // source beats, from memory or from staging
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_staging,
  input  logic [255:0] in_memory_data,
  input  logic [255:0] in_staging_data,
  input  logic         in_err,

  // granules for the sink, taken with out_take
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_err,
  input  logic         out_take,

  // gathered scale bytes
  output logic [4:0]   scale_count,
  output logic [255:0] scale_data,
  output logic [31:0]  scale_strb,
  input  logic         scale_take,

  output logic         drained,
  output logic         busy
);

  // masked exponent maximum of four elements, Inf and NaN counted as zero
  function automatic logic [7:0] exponent(input logic [7:0] field);
    return (&field) ? 8'd0 : field;
  endfunction

  // maximum of four values as a one-hot select of six parallel compares
  function automatic logic [7:0] max4(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c, input logic [7:0] d);
    logic ab;
    logic ac;
    logic ad;
    logic bc;
    logic bd;
    logic cd;
    ab = (a >= b);
    ac = (a >= c);
    ad = (a >= d);
    bc = (b >= c);
    bd = (b >= d);
    cd = (c >= d);
    return ({8{ab && ac && ad}} & a)
         | ({8{!ab && bc && bd}} & b)
         | ({8{!ac && !bc && cd}} & c)
         | ({8{!ad && !bd && !cd}} & d);
  endfunction

  // maximum of five values, the same way
  function automatic logic [7:0] max5(input logic [39:0] values);
    logic [7:0] v [5];
    logic [4:0] wins;
    logic [7:0] result;
    for (int i = 0; i < 5; i++) begin
      v[i] = values[8*i +: 8];
    end
    for (int i = 0; i < 5; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && (v[i] > v[j]);
        end else if (j > i) begin
          wins[i] = wins[i] && (v[i] >= v[j]);
        end
      end
    end
    result = '0;
    for (int i = 0; i < 5; i++) begin
      result = result | ({8{wins[i]}} & v[i]);
    end
    return result;
  endfunction

  // the scale exponent is at least 8
  function automatic logic [7:0] clamp(input logic [7:0] top);
    return (top < 8'd8) ? 8'd8 : top;
  endfunction


  // exponent maxima of four groups of four elements, taken on each source before the select
  function automatic logic [31:0] parts(input logic [255:0] data);
    logic [31:0] result;
    for (int g = 0; g < 4; g++) begin
      result[8*g +: 8] = max4(exponent(data[64*g+7 +: 8]), exponent(data[64*g+23 +: 8]),
                              exponent(data[64*g+39 +: 8]), exponent(data[64*g+55 +: 8]));
    end
    return result;
  endfunction

  logic [255:0] in_data;
  logic [31:0]  in_part;
  assign in_data = in_staging ? in_staging_data : in_memory_data;
  assign in_part = in_staging ? parts(in_staging_data) : parts(in_memory_data);

  // input skid, so in_ready comes from a flop
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_part;
  logic         skid_err;

  logic [255:0] head_data;
  logic [31:0]  head_part;
  logic         head_err;
  logic         head_valid;
  assign head_data = skid_valid ? skid_data : in_data;
  assign head_part = skid_valid ? skid_part : in_part;
  assign head_err = skid_valid ? skid_err : in_err;
  assign head_valid = skid_valid || (in_valid && in_ready);

  // beat register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_err;
  logic [31:0]  beat_part;
  logic         beat_second;
  logic         parity;

  // first beat of a pair and the pair register
  logic [255:0] first_data;
  logic         first_err;
  logic [7:0]   first_max;
  logic         pair_valid;
  logic [255:0] pair_data;
  logic         pair_err;
  logic [7:0]   clamped;
  logic [7:0]   clamped_copy [4];

  logic advance;
  logic beat_free;
  assign advance = !pair_valid || out_take;
  assign beat_free = transform ? (!beat_valid || advance) : (!beat_valid || out_take);

  // skid and beat register
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      beat_valid <= 1'b0;
      parity <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      if (beat_free) begin
        beat_valid <= head_valid;
        skid_valid <= 1'b0;
        if (head_valid && transform) begin
          parity <= !parity;
        end
      end else if (in_valid && in_ready) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !skid_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_free && in_valid && in_ready) begin
      skid_data <= in_data;
      skid_part <= in_part;
      skid_err <= in_err;
    end
    if (beat_free && head_valid) begin
      beat_data <= head_data;
      beat_err <= head_err;
      beat_part <= head_part;
      beat_second <= parity;
    end
  end

  // pair stage
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pair_valid <= 1'b0;
    end else if (transform && advance) begin
      pair_valid <= beat_valid && beat_second;
    end
  end

  always_ff @(posedge clk) begin
    if (transform && advance && beat_valid) begin
      if (beat_second) begin
        pair_data <= beat_data;
        pair_err <= beat_err || first_err;
        clamped <= clamp(max5({first_max, beat_part}));
        for (int c = 0; c < 4; c++) begin
          clamped_copy[c] <= clamp(max5({first_max, beat_part}));
        end
      end else begin
        first_data <= beat_data;
        first_err <= beat_err;
        first_max <= max4(beat_part[7:0], beat_part[15:8], beat_part[23:16], beat_part[31:24]);
      end
    end
  end

  // conversion, registered by the sink; the group maximum is kept in four copies, one for eight
  // elements each, to avoid a fan-out of 32 subtracters on one flop
  logic [255:0] converted;

  for (genvar k = 0; k < 16; k++) begin : element
    mgw_xform_e4m3 first_element (
      .element(first_data[16*k +: 16]),
      .top(clamped_copy[k / 8]),
      .code(converted[8*k +: 8])
    );

    mgw_xform_e4m3 second_element (
      .element(pair_data[16*k +: 16]),
      .top(clamped_copy[2 + k / 8]),
      .code(converted[128+8*k +: 8])
    );
  end

  assign out_valid = transform ? pair_valid : beat_valid;
  assign out_data = transform ? converted : beat_data;
  assign out_err = transform ? pair_err : beat_err;

  // scale gathering
  logic [7:0] scale;
  assign scale = clamped - 8'd8;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      scale_count <= 5'd0;
      scale_data <= '0;
      scale_strb <= '0;
    end else if (scale_take) begin
      scale_data <= '0;
      scale_strb <= '0;
    end else if (transform && out_take) begin
      scale_count <= scale_count + 5'd1;

      // one decoded write per lane: some netlist writers turn a variable part-select into a
      // select at a negative offset, which reads as zero above byte 0
      for (int lane = 0; lane < 32; lane++) begin
        if (scale_count == 5'(lane)) begin
          scale_data[8*lane +: 8] <= pair_err ? 8'd0 : scale;
          scale_strb[lane] <= 1'b1;
        end
      end
    end
  end

  assign drained = !skid_valid && !beat_valid && !pair_valid;
  assign busy = !drained;

endmodule
