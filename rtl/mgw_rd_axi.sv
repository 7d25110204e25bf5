module mgw_rd_axi (
  input  logic         clk,
  input  logic         rst,
  input  logic         drain,
  output logic         drained,

  // ar fifo head
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [44:0]  ar_data,

  // return buffer and side entry
  output logic         buf_valid,
  input  logic         buf_ready,
  input  logic [6:0]   buf_used,
  output logic         buf_write,
  output logic [255:0] buf_data,
  output logic [7:0]   buf_side,

  // axi read address
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // axi read data
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic         busy
);

  // Entries in use after the last edge, plus the beat in the R register and
  // one that RREADY already admitted, must fit in the 64 entries.
  localparam logic [6:0] USED_LIMIT = 7'd61;

  logic        spare_valid;
  logic [44:0] spare_data;
  logic        port_free;
  logic        pop;
  logic        address_fire;
  logic [7:0]  outstanding;

  logic        beat_valid;
  logic [5:0]  beat_id;
  logic [1:0]  beat_resp;
  logic        beat_last;
  logic [255:0] beat_data;
  logic        ready_next;

  // ar issue
  // A spare register takes the popped entry while the port waits, so ARREADY
  // steers only the port register and the spare, never the FIFO pointer.
  assign port_free = ~axi_arvalid | axi_arready;
  assign ar_ready = ~spare_valid;
  assign pop = ar_valid & ~spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
    end else if (port_free) begin
      axi_arvalid <= (spare_valid | pop) & ~drain;
    end
  end

  // id and length load only with an entry, so they are never unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arid <= '0;
      axi_arlen <= '0;
    end else if (port_free & spare_valid) begin
      axi_arid <= spare_data[44:39];
      axi_arlen <= {4'd0, spare_data[3:0]};
    end else if (port_free & pop) begin
      axi_arid <= ar_data[44:39];
      axi_arlen <= {4'd0, ar_data[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (port_free & spare_valid) begin
      axi_araddr <= {spare_data[38:4], 5'd0};
    end else if (port_free & pop) begin
      axi_araddr <= {ar_data[38:4], 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (drain) begin
      spare_valid <= 1'b0;
    end else if (port_free) begin
      spare_valid <= 1'b0;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & ~port_free) begin
      spare_data <= ar_data;
    end
  end

  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // outstanding ARs, counted from registered handshakes
  always_ff @(posedge clk) begin
    if (rst) begin
      address_fire <= 1'b0;
      outstanding <= '0;
    end else begin
      address_fire <= axi_arvalid & axi_arready;
      outstanding <= outstanding + 8'(address_fire) - 8'(beat_valid & beat_last);
    end
  end

  // r register at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid & axi_rready) begin
      beat_id <= axi_rid;
      beat_resp <= axi_rresp;
      beat_last <= axi_rlast;
      beat_data <= axi_rdata;
    end
  end

  // A beat that finds the crossing down (buf_ready low) belongs to a read of
  // the old noc side and is dropped, as during the drain.
  assign buf_valid = beat_valid;
  assign buf_write = buf_valid & buf_ready;
  assign buf_data = beat_data;
  assign buf_side = {beat_id, beat_resp};

  assign ready_next = drain | (buf_ready & (buf_used <= USED_LIMIT));

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= ready_next;
    end
  end

  // drain
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= drain & ~ar_valid & ~spare_valid & ~axi_arvalid & ~address_fire & ~beat_valid & (outstanding == 8'd0);
    end
  end

  assign busy = axi_arvalid | spare_valid | address_fire | beat_valid | (outstanding != 8'd0);

endmodule
