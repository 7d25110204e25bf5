module mgw_xform_e4m3 (
  input  logic [15:0] element,
  input  logic [7:0]  top,
  output logic [7:0]  code
);

  logic       sign;
  logic [7:0] field;
  logic [6:0] mantissa;
  logic [7:0] distance;
  logic       round;
  logic [3:0] fraction;
  logic [3:0] power;
  logic [7:0] significand;
  logic [3:0] tiny;
  logic [6:0] magnitude;

  always_comb begin
    sign = element[15];
    field = element[14:7];
    mantissa = element[6:0];
    distance = top - field;
    significand = {1'b1, mantissa};

    // normal result: round the mantissa to three bits, ties to even
    round = mantissa[3] && (mantissa[4] || (|mantissa[2:0]));
    fraction = {1'b0, mantissa[6:4]} + {3'b000, round};
    power = ~distance[3:0];

    // subnormal results one to four steps below the smallest normal
    case (distance)
      8'd15: tiny = {1'b0, significand[7:5]} + {3'b000, significand[4] && (significand[5] || (|significand[3:0]))};
      8'd16: tiny = {2'b00, significand[7:6]} + {3'b000, significand[5] && (significand[6] || (|significand[4:0]))};
      8'd17: tiny = {3'b000, significand[7]} + {3'b000, significand[6] && (significand[7] || (|significand[5:0]))};
      8'd18: tiny = {3'b000, significand[7] && (|significand[6:0])};
      default: tiny = 4'd0;
    endcase

    if (distance <= 8'd14) begin
      if (fraction[3]) begin
        magnitude = {power + 4'd1, 3'b000};
      end else begin
        magnitude = {power, fraction[2:0]};
      end
      if (distance == 8'd0 && (fraction[3] || fraction[2:0] == 3'b111)) begin
        magnitude = 7'h7E;
      end
    end else begin
      magnitude = {3'b000, tiny};
    end

    if (&field) begin
      magnitude = 7'h7F;
    end else if (field == 8'd0) begin
      magnitude = 7'h00;
    end

    code = {sign, magnitude};
  end

endmodule
