module mgw_cfg_cdc
  import mgw_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        noc_clk,
  input  logic        noc_rst,
  input  logic        mem_clk,
  input  logic        mem_rst,

  input  logic        request,
  input  logic        clear_drop,
  input  logic        clear_err,
  input  logic [7:0]  node_id_apb,
  input  logic [5:0]  gate_force_apb,
  input  logic [71:9] apertures_apb,
  output logic        acknowledge,
  output logic        noc_down,
  output logic        noc_needs,
  output logic [20:0] snap_status,
  output logic [15:0] snap_drop,
  output logic [15:0] snap_err,

  input  logic [3:0]  noc_busy,
  input  logic [1:0]  mem_busy,
  input  logic        noc_mem_down,
  input  logic        mv_queue_full,
  input  logic [4:0]  mv_queue_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] err_count,
  output logic [7:0]  cfg_node_id,
  output logic [3:0]  cfg_gate_force,
  output logic [71:0] cfg_apertures,
  output logic        cfg_ready,
  output logic        drop_clear,
  output logic        err_clear,

  output logic [1:0]  mem_gate_force
);

  // noc side of the handshake
  logic noc_request;
  logic noc_acknowledge;
  logic unloaded;
  logic apb_in_reset;
  logic capture;
  logic [1:0] mem_busy_noc;

  mgw_sync u_request_sync (
    .clk(noc_clk),
    .rst(noc_rst),
    .d(request),
    .q(noc_request)
  );

  mgw_sync u_apb_reset_sync (
    .clk(noc_clk),
    .rst(noc_rst),
    .d(apb_rst),
    .q(apb_in_reset)
  );

  mgw_sync #(.WIDTH(2)) u_busy_sync (
    .clk(noc_clk),
    .rst(noc_rst),
    .d(mem_busy),
    .q(mem_busy_noc)
  );

  assign capture = noc_request & !noc_acknowledge;

  // the configuration bus and the clear bits are held by the apb side while the request is up
  always_ff @(posedge noc_clk) begin
    if (noc_rst) begin
      noc_acknowledge <= 1'b0;
      unloaded <= 1'b1;
      cfg_node_id <= 8'd0;
      cfg_gate_force <= 4'd0;
      cfg_apertures[71:9] <= '0;
      drop_clear <= 1'b0;
      err_clear <= 1'b0;
    end else begin
      noc_acknowledge <= noc_request;
      drop_clear <= capture & clear_drop;
      err_clear <= capture & clear_err;
      if (capture) begin
        unloaded <= 1'b0;
        cfg_node_id <= node_id_apb;
        cfg_gate_force <= gate_force_apb[REG_STAGE:REG_READ];
        cfg_apertures[71:9] <= apertures_apb;
      end
    end
  end

  // aperture 0 is staging and has no register
  assign cfg_apertures[8:0] = 9'd0;

  // a control side in reset holds the defaults, which the noc copies also hold after their own reset
  assign cfg_ready = !unloaded | apb_in_reset;

  // snapshot for reads, stable from the acknowledge until the next request
  logic [5:0] snap_busy;
  logic       snap_mem_down;
  logic       snap_full;
  logic [4:0] snap_count;

  always_ff @(posedge noc_clk) begin
    if (capture) begin
      snap_busy <= {mem_busy_noc, noc_busy};
      snap_mem_down <= noc_mem_down;
      snap_full <= mv_queue_full;
      snap_count <= mv_queue_count;
      snap_drop <= drop_count;
      snap_err <= err_count;
    end
  end

  assign snap_status = {snap_count, 3'd0, snap_full, 2'd0, snap_mem_down, 1'b0, 2'd0, snap_busy};

  // apb side
  mgw_sync u_acknowledge_sync (
    .clk(apb_clk),
    .rst(apb_rst),
    .d(noc_acknowledge),
    .q(acknowledge)
  );

  mgw_sync u_noc_reset_sync (
    .clk(apb_clk),
    .rst(apb_rst),
    .d(noc_rst),
    .q(noc_down)
  );

  mgw_sync u_needs_sync (
    .clk(apb_clk),
    .rst(apb_rst),
    .d(unloaded),
    .q(noc_needs)
  );

  // gate overrides of the mem regions
  mgw_sync #(.WIDTH(2)) u_mem_force_sync (
    .clk(mem_clk),
    .rst(mem_rst),
    .d(gate_force_apb[REG_MEM_WRITE:REG_MEM_READ]),
    .q(mem_gate_force)
  );

endmodule
