module mgw_apb (
  input  logic        clk,
  input  logic        rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic [7:0]  node_id,
  output logic [5:0]  gate_force,
  output logic [71:9] apertures,

  output logic        request,
  output logic        clear_drop,
  output logic        clear_err,
  input  logic        acknowledge,
  input  logic        noc_down,
  input  logic        noc_needs,
  input  logic [20:0] snap_status,
  input  logic [15:0] snap_drop,
  input  logic [15:0] snap_err
);

  localparam logic [31:0] ID_VALUE = 32'h4D475701;

  // register decode
  logic [9:0] word;
  logic       sel_id;
  logic       sel_node;
  logic       sel_gate;
  logic       sel_status;
  logic       sel_drop;
  logic       sel_err;
  logic       sel_aper;
  logic [2:0] aper_index;
  logic       sel_config;
  logic       sel_noc;
  logic       mapped;

  assign word = paddr[11:2];
  assign sel_id = word == 10'h000;
  assign sel_node = word == 10'h001;
  assign sel_gate = word == 10'h002;
  assign sel_status = word == 10'h003;
  assign sel_drop = word == 10'h004;
  assign sel_err = word == 10'h005;
  assign sel_aper = word >= 10'h011 && word <= 10'h017;
  assign aper_index = word[2:0];
  assign sel_config = sel_node | sel_gate | sel_aper;
  assign sel_noc = sel_status | sel_drop | sel_err;
  assign mapped = sel_id | sel_config | sel_noc;

  // apb copies of the configuration
  logic [7:1] aper_enable;
  logic [7:0] aper_upper [1:7];
  logic [15:0] aper_read;

  always_comb begin
    aper_read = 16'd0;
    for (int n = 1; n < 8; n++) begin
      apertures[9*n +: 9] = {aper_enable[n], aper_upper[n]};
      if (aper_index == 3'(n)) begin
        aper_read = {aper_upper[n], 7'd0, aper_enable[n]};
      end
    end
  end

  // transfer to the noc side: four-phase request and acknowledge
  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_REQUEST,
    XFER_RELEASE
  } xfer_state_t;

  xfer_state_t state;
  logic        owned;
  logic        dirty;
  logic        access;
  logic        write_config;
  logic        start_own;
  logic        start_background;
  logic        finish_own;
  logic        complete_now;
  logic [20:0] read_now;

  assign access = psel & penable & !pready;

  // accesses that need the noc side go through a transfer unless the noc side is in reset
  assign start_own = access && mapped && (sel_noc || (sel_config && pwrite)) && state == XFER_IDLE && !noc_down;
  assign start_background = !access && state == XFER_IDLE && (dirty || noc_needs);
  assign finish_own = state == XFER_REQUEST && owned && acknowledge;
  assign write_config = access && pwrite && sel_config && state == XFER_IDLE;

  // accesses served from the apb side alone
  always_comb begin
    complete_now = 1'b0;
    read_now = 21'd0;
    if (access) begin
      if (!mapped) begin
        complete_now = 1'b1;
      end else if (sel_id) begin
        complete_now = 1'b1;
      end else if (sel_config && !pwrite) begin
        complete_now = 1'b1;
        if (sel_node) begin
          read_now[7:0] = node_id;
        end else if (sel_gate) begin
          read_now[5:0] = gate_force;
        end else begin
          read_now[15:0] = aper_read;
        end
      end else if (state == XFER_IDLE && noc_down) begin
        complete_now = 1'b1;
        read_now[8] = sel_status & !pwrite;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= XFER_IDLE;
      request <= 1'b0;
      clear_drop <= 1'b0;
      clear_err <= 1'b0;
      owned <= 1'b0;
      dirty <= 1'b1;
    end else begin
      case (state)
        XFER_IDLE: begin
          if (start_own || start_background) begin
            state <= XFER_REQUEST;
            request <= 1'b1;
            clear_drop <= start_own & pwrite & sel_drop;
            clear_err <= start_own & pwrite & sel_err;
            owned <= start_own;
            dirty <= 1'b0;
          end else if (write_config) begin
            dirty <= 1'b1;
          end
        end
        XFER_REQUEST: begin
          if (acknowledge) begin
            state <= XFER_RELEASE;
            request <= 1'b0;
            owned <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge) begin
            state <= XFER_IDLE;
          end
        end
      endcase
    end
  end

  // register writes, byte strobes honoured
  always_ff @(posedge clk) begin
    if (rst) begin
      node_id <= 8'd0;
      gate_force <= 6'd0;
      aper_enable <= 7'd0;
      for (int n = 1; n < 8; n++) begin
        aper_upper[n] <= 8'd0;
      end
    end else if (write_config) begin
      if (sel_node && pstrb[0]) begin
        node_id <= pwdata[7:0];
      end
      if (sel_gate && pstrb[0]) begin
        gate_force <= pwdata[5:0];
      end
      for (int n = 1; n < 8; n++) begin
        if (sel_aper && aper_index == 3'(n) && pstrb[0]) begin
          aper_enable[n] <= pwdata[0];
        end
        if (sel_aper && aper_index == 3'(n) && pstrb[1]) begin
          aper_upper[n] <= pwdata[15:8];
        end
      end
    end
  end

  // completion; no register reads above bit 20 except ID, which is a constant
  logic        read_id;
  logic [20:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      read_id <= 1'b0;
      read_data <= 21'd0;
    end else begin
      pready <= complete_now | finish_own;
      pslverr <= access & !mapped;
      read_id <= access & sel_id & !pwrite;
      if (finish_own) begin
        read_data <= 21'd0;
        if (!pwrite) begin
          read_data <= sel_status ? snap_status : {5'd0, sel_drop ? snap_drop : snap_err};
        end
      end else begin
        read_data <= read_now;
      end
    end
  end

  assign prdata = read_id ? ID_VALUE : {11'd0, read_data};

endmodule
