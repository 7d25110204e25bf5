module mgw_walker (
  input  logic        clk,
  input  logic        rst,

  // walk set-up, held stable while busy
  input  logic        start,
  input  logic        stop,
  input  logic [34:0] base,
  input  logic [15:0] count1,
  input  logic [15:0] count2,
  input  logic [15:0] count3,
  input  logic [31:0] stride1,
  input  logic [31:0] stride2,
  input  logic [31:0] stride3,

  // run start addresses in walk order
  output logic        out_valid,
  input  logic        out_ready,
  output logic [34:0] out_addr,
  output logic        out_last,

  output logic        busy
);

  // the 35-bit granule address is added in two halves: the low half steps on one edge and the
  // high half follows on the next with the registered carry, so one run leaves per cycle

  localparam int LO = 18;
  localparam int HI = 17;

  typedef enum logic [1:0] {
    STEP_NONE = 2'd0,
    STEP_ONE = 2'd1,
    STEP_TWO = 2'd2,
    STEP_THREE = 2'd3
  } step_t;

  logic          active;
  logic [LO-1:0] low1;
  logic [LO-1:0] low2;
  logic [LO-1:0] low3;
  logic [HI-1:0] high1;
  logic [HI-1:0] high2;
  logic [HI-1:0] high3;
  logic          carry;
  step_t         high_step;
  logic [15:0]   left1;
  logic [15:0]   left2;
  logic [15:0]   left3;
  logic          zero1;
  logic          zero2;
  logic          zero3;

  logic [34:0] wide1;
  logic [34:0] wide2;
  logic [34:0] wide3;
  assign wide1 = {{3{stride1[31]}}, stride1};
  assign wide2 = {{3{stride2[31]}}, stride2};
  assign wide3 = {{3{stride3[31]}}, stride3};

  // reload values, a count of 0 is taken as 1; the inner two are kept for the walk
  logic [15:0] start1;
  logic [15:0] start2;
  logic [15:0] start3;
  assign start1 = (count1 == 16'd0) ? 16'd0 : count1 - 16'd1;
  assign start2 = (count2 == 16'd0) ? 16'd0 : count2 - 16'd1;
  assign start3 = (count3 == 16'd0) ? 16'd0 : count3 - 16'd1;

  logic [15:0] reload1;
  logic [15:0] reload2;
  logic        reload1_zero;
  logic        reload2_zero;

  // run addresses leave through a two-entry queue, so the walk never waits on a late ready
  logic  queue_ready;
  logic  go;
  step_t step;
  logic  finish;
  assign go = active && queue_ready;
  assign finish = zero1 && zero2 && zero3;

  always_comb begin
    if (!zero1) begin
      step = STEP_ONE;
    end else if (!zero2) begin
      step = STEP_TWO;
    end else if (!zero3) begin
      step = STEP_THREE;
    end else begin
      step = STEP_NONE;
    end
  end

  // low half of the next step
  logic [LO-1:0] low_base;
  logic [LO-1:0] low_stride;
  logic [LO:0]   low_sum;

  always_comb begin
    case (step)
      STEP_TWO: begin
        low_base = low2;
        low_stride = wide2[LO-1:0];
      end
      STEP_THREE: begin
        low_base = low3;
        low_stride = wide3[LO-1:0];
      end
      default: begin
        low_base = low1;
        low_stride = wide1[LO-1:0];
      end
    endcase
  end

  assign low_sum = {1'b0, low_base} + {1'b0, low_stride};

  // high half of the step whose low half is in low1
  logic [HI-1:0] high_base;
  logic [HI-1:0] high_stride;
  logic [HI-1:0] high_sum;

  always_comb begin
    case (high_step)
      STEP_ONE: begin
        high_base = high1;
        high_stride = wide1[34:LO];
      end
      STEP_TWO: begin
        high_base = high2;
        high_stride = wide2[34:LO];
      end
      STEP_THREE: begin
        high_base = high3;
        high_stride = wide3[34:LO];
      end
      default: begin
        high_base = high1;
        high_stride = '0;
      end
    endcase
  end

  assign high_sum = high_base + high_stride + {{(HI-1){1'b0}}, carry};

  // counters
  logic [15:0] next1;
  logic [15:0] next2;
  logic [15:0] next3;

  logic        next1_zero;
  logic        next2_zero;
  logic        next3_zero;

  // a count reaches zero when it steps down from one
  always_comb begin
    next1 = left1;
    next2 = left2;
    next3 = left3;
    next1_zero = zero1;
    next2_zero = zero2;
    next3_zero = zero3;
    case (step)
      STEP_ONE: begin
        next1 = left1 - 16'd1;
        next1_zero = (left1 == 16'd1);
      end
      STEP_TWO: begin
        next1 = reload1;
        next1_zero = reload1_zero;
        next2 = left2 - 16'd1;
        next2_zero = (left2 == 16'd1);
      end
      STEP_THREE: begin
        next1 = reload1;
        next1_zero = reload1_zero;
        next2 = reload2;
        next2_zero = reload2_zero;
        next3 = left3 - 16'd1;
        next3_zero = (left3 == 16'd1);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      active <= 1'b0;
      high_step <= STEP_NONE;
      carry <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      high_step <= STEP_NONE;
      carry <= 1'b0;
    end else if (go) begin
      active <= !finish;
      high_step <= step;
      carry <= low_sum[LO];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      low1 <= base[LO-1:0];
      low2 <= base[LO-1:0];
      low3 <= base[LO-1:0];
      high1 <= base[34:LO];
      high2 <= base[34:LO];
      high3 <= base[34:LO];
      left1 <= start1;
      left2 <= start2;
      left3 <= start3;
      zero1 <= (count1 <= 16'd1);
      zero2 <= (count2 <= 16'd1);
      zero3 <= (count3 <= 16'd1);
      reload1 <= start1;
      reload2 <= start2;
      reload1_zero <= (count1 <= 16'd1);
      reload2_zero <= (count2 <= 16'd1);
    end else if (go) begin
      if (step != STEP_NONE) begin
        low1 <= low_sum[LO-1:0];
      end
      if (step == STEP_TWO || step == STEP_THREE) begin
        low2 <= low_sum[LO-1:0];
      end
      if (step == STEP_THREE) begin
        low3 <= low_sum[LO-1:0];
      end
      high1 <= high_sum;
      if (high_step == STEP_TWO || high_step == STEP_THREE) begin
        high2 <= high_sum;
      end
      if (high_step == STEP_THREE) begin
        high3 <= high_sum;
      end
      left1 <= next1;
      left2 <= next2;
      left3 <= next3;
      zero1 <= next1_zero;
      zero2 <= next2_zero;
      zero3 <= next3_zero;
    end
  end

  mgw_mv_skid #(
    .WIDTH(36)
  ) queue (
    .clk(clk),
    .rst(rst),
    .clear(stop || start),
    .in_valid(go),
    .in_ready(queue_ready),
    .in_data({finish, high_sum, low1}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_last, out_addr})
  );

  assign busy = active || out_valid;

endmodule
