module mgw_reset_ctrl (
  input  logic noc_clk,
  input  logic mem_clk,
  input  logic noc_rst_n,
  input  logic mem_rst_n,
  input  logic scan_mode,
  input  logic mem_drained,

  // noc domain
  output logic noc_rst,
  output logic noc_link,
  output logic noc_clear,
  output logic noc_reset_active,
  output logic noc_mem_down,

  // mem domain
  output logic mem_rst,
  output logic mem_link,
  output logic mem_clear,
  output logic mem_reset_active,
  output logic mem_drain,
  output logic mem_noc_down
);

  // each side steps through UP, STOP, CLEAR and READY and sends its state across
  // through a two-stage synchronizer; every step changes one bit, so the receiver
  // never sees a state that was not sent (bit 0: stopped, bit 1: cleared)
  typedef enum logic [1:0] {
    LINK_UP    = 2'b00,
    LINK_STOP  = 2'b01,
    LINK_CLEAR = 2'b11,
    LINK_READY = 2'b10
  } link_state_t;

  localparam logic [3:0] RELEASE_EDGES = 4'd8;

  function automatic link_state_t link_next(
    input link_state_t state,
    input logic        pin_rst,
    input logic        hold,
    input logic [1:0]  peer,
    input logic        quiet
  );
    logic peer_stopped;
    logic peer_cleared;
    peer_stopped = peer[0];
    peer_cleared = peer[1];
    case (state)
      LINK_UP: begin
        if (pin_rst | (peer_stopped & quiet)) begin
          link_next = LINK_STOP;
        end else begin
          link_next = LINK_UP;
        end
      end
      LINK_STOP: begin
        if (peer_stopped) begin
          link_next = LINK_CLEAR;
        end else begin
          link_next = LINK_STOP;
        end
      end
      LINK_CLEAR: begin
        if (~hold & peer_cleared) begin
          link_next = LINK_READY;
        end else begin
          link_next = LINK_CLEAR;
        end
      end
      LINK_READY: begin
        if (pin_rst) begin
          link_next = LINK_CLEAR;
        end else if (~hold & ~peer_stopped) begin
          link_next = LINK_UP;
        end else begin
          link_next = LINK_READY;
        end
      end
      default: begin
        link_next = LINK_STOP;
      end
    endcase
  endfunction

  logic        noc_pin_rst;
  logic [1:0]  noc_peer;
  logic [3:0]  noc_count;
  logic        noc_hold;
  link_state_t noc_state;
  link_state_t noc_state_next;
  logic        noc_rst_q;
  logic        noc_rst_next;

  logic        mem_pin_rst;
  logic [1:0]  mem_peer;
  logic [3:0]  mem_count;
  logic        mem_hold;
  link_state_t mem_state;
  link_state_t mem_state_next;
  logic        mem_rst_q;
  logic        mem_rst_next;
  logic        mem_link_q;
  logic        mem_link_next;
  logic        mem_drain_q;
  logic        mem_quiet;

  // reset pins
  mgw_reset_sync u_noc_pin (
    .clk       (noc_clk),
    .rst_pin_n (noc_rst_n),
    .scan_mode (scan_mode),
    .rst       (noc_pin_rst)
  );

  mgw_reset_sync u_mem_pin (
    .clk       (mem_clk),
    .rst_pin_n (mem_rst_n),
    .scan_mode (scan_mode),
    .rst       (mem_pin_rst)
  );

  // the peer state synchronizers are reset to UP by the pin alone, so a side in
  // reset takes no step that needs the peer, and resumes two edges after release
  mgw_sync #(
    .WIDTH (2)
  ) u_noc_peer (
    .clk (noc_clk),
    .rst (noc_pin_rst),
    .d   (mem_state),
    .q   (noc_peer)
  );

  mgw_sync #(
    .WIDTH (2)
  ) u_mem_peer (
    .clk (mem_clk),
    .rst (mem_pin_rst),
    .d   (noc_state),
    .q   (mem_peer)
  );

  // noc release count
  always_ff @(posedge noc_clk) begin
    if (noc_pin_rst) begin
      noc_count <= '0;
    end else if (noc_count != RELEASE_EDGES) begin
      noc_count <= noc_count + 4'd1;
    end
  end

  assign noc_hold = noc_pin_rst | (noc_count != RELEASE_EDGES);

  // noc state
  assign noc_state_next = link_next(noc_state, noc_pin_rst, noc_hold, noc_peer, 1'b1);
  assign noc_rst_next = noc_pin_rst | (noc_rst_q & (noc_state_next != LINK_UP));

  always_ff @(posedge noc_clk) begin
    noc_state <= noc_state_next;
    noc_rst_q <= noc_rst_next;
  end

  // mem release count
  always_ff @(posedge mem_clk) begin
    if (mem_pin_rst) begin
      mem_count <= '0;
    end else if (mem_count != RELEASE_EDGES) begin
      mem_count <= mem_count + 4'd1;
    end
  end

  assign mem_hold = mem_pin_rst | (mem_count != RELEASE_EDGES);

  // mem state
  // mem reports STOP to a stopped noc side only once drained, and stops popping
  // in that edge, so the noc side clears its pointers when nothing reads them.
  // mem_drained is taken one edge after mem_drain rises, so a write pointer
  // captured one edge after the noc state is still drained
  assign mem_quiet = mem_drain_q & mem_drained;
  assign mem_state_next = link_next(mem_state, mem_pin_rst, mem_hold, mem_peer, mem_quiet);
  assign mem_rst_next = mem_pin_rst | (mem_rst_q & (mem_state_next != LINK_UP));
  assign mem_link_next = (mem_state_next == LINK_UP) & ~mem_peer[0];

  always_ff @(posedge mem_clk) begin
    mem_state <= mem_state_next;
    mem_rst_q <= mem_rst_next;
    mem_link_q <= mem_link_next;
    mem_drain_q <= (mem_state_next == LINK_UP) & ~mem_link_next;
  end

  // noc outputs
  assign noc_rst = noc_rst_q & ~scan_mode;
  assign noc_link = noc_state == LINK_UP;
  assign noc_clear = noc_state[1];
  assign noc_reset_active = noc_rst_q | ~noc_link;
  assign noc_mem_down = noc_peer != LINK_UP;

  // mem outputs
  assign mem_rst = mem_rst_q & ~scan_mode;
  assign mem_link = mem_link_q;
  assign mem_clear = mem_state[1];
  assign mem_reset_active = mem_rst_q | ~mem_link_q;
  assign mem_drain = mem_drain_q;
  assign mem_noc_down = mem_peer != LINK_UP;

endmodule
