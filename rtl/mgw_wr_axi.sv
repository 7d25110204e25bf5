module mgw_wr_axi
  import mgw_pkg::*;
  import mgw_wr_pkg::*;
#(
  parameter int OUTSTANDING = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  link,
  input  logic                  drain,
  output logic                  drained,
  output logic                  busy,

  // burst commands
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [WR_CMD_W-1:0]   cmd_data,

  // write buffer read port
  output logic                  buf_rd_en,
  output logic [5:0]            buf_rd_addr,
  input  logic [255:0]          buf_rd_data,

  // slot frees and b responses to the noc side
  output logic                  free_valid,
  input  logic                  free_ready,
  output logic [3:0]            free_record,
  output logic                  bresp_valid,
  input  logic                  bresp_ready,
  output logic [WR_BRESP_W-1:0] bresp_data,

  // axi write address
  output logic [5:0]            axi_awid,
  output logic [39:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,

  // axi write data
  output logic [255:0]          axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,

  // axi write response
  input  logic [5:0]            axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready
);

  localparam int COUNT_W = $clog2(OUTSTANDING + 1);

  // command register
  logic    command_valid;
  wr_cmd_t command;
  logic    command_take;
  logic    address_free;
  logic    queue_room;

  assign cmd_ready = !command_valid || command_take;
  assign address_free = !axi_awvalid || axi_awready;
  assign command_take = command_valid && address_free && queue_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else if (cmd_ready) begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command <= cmd_data;
    end
  end

  // write address channel
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
    end else if (command_take) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  // burst controls reset so that no control output is unknown before the first write
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awid <= AWID_MESH;
      axi_awlen <= 8'd0;
    end else if (command_take) begin
      axi_awid <= command.mover ? AWID_MOVER : AWID_MESH;
      axi_awlen <= {6'd0, command.length};
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      axi_awaddr <= {command.address, 5'd0};
    end
  end

  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;

  // bursts waiting for their w beats
  logic [3:0] queue_record [4];
  logic [1:0] queue_length [4];
  logic [4:0] queue_first  [4];
  logic [4:0] queue_last   [4];
  logic [3:0] queue_kill   [4];
  logic [2:0] queue_tail;
  logic [2:0] queue_head;
  logic [2:0] read_entry;
  logic [1:0] read_beat;
  logic       queue_retire;

  assign queue_room = (queue_tail - queue_head) != 3'd4;

  always_ff @(posedge clk) begin
    if (command_take) begin
      queue_record[queue_tail[1:0]] <= command.record;
      queue_length[queue_tail[1:0]] <= command.length;
      queue_first[queue_tail[1:0]] <= command.first_byte;
      queue_last[queue_tail[1:0]] <= command.last_byte;
      queue_kill[queue_tail[1:0]] <= command.kill;
    end
  end

  // buffer reads run ahead of the w register. A beat that finds the register
  // still full is dropped and read again from the buffer.
  logic         read_pending;
  logic         read_hold;
  logic         stage1_valid;
  logic [1:0]   stage1_beat;
  logic         stage2_valid;
  logic [1:0]   stage2_beat;
  logic [255:0] read_data;
  logic         data_free;
  logic         stage2_last;
  logic         free_room;
  logic         capture;
  logic         lost;

  assign read_pending = read_entry != queue_tail;
  assign buf_rd_en = read_pending && !read_hold;
  assign buf_rd_addr = {queue_record[read_entry[1:0]], read_beat};

  assign data_free = !axi_wvalid || axi_wready;
  assign stage2_last = stage2_beat == queue_length[queue_head[1:0]];
  assign free_room = !free_valid || free_ready || !link;
  assign capture = stage2_valid && data_free && (free_room || !stage2_last);
  assign lost = stage2_valid && !capture;
  assign queue_retire = capture && stage2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail <= 3'd0;
      queue_head <= 3'd0;
      read_entry <= 3'd0;
      read_beat <= 2'd0;
      read_hold <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (command_take) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_retire) begin
        queue_head <= queue_head + 3'd1;
      end
      if (lost) begin
        read_entry <= queue_head;
        read_beat <= stage2_beat;
      end else if (buf_rd_en) begin
        if (read_beat == queue_length[read_entry[1:0]]) begin
          read_entry <= read_entry + 3'd1;
          read_beat <= 2'd0;
        end else begin
          read_beat <= read_beat + 2'd1;
        end
      end
      if (lost) begin
        read_hold <= 1'b1;
      end else if (data_free) begin
        read_hold <= 1'b0;
      end
      stage1_valid <= buf_rd_en && !lost;
      stage2_valid <= stage1_valid && !lost;
    end
  end

  always_ff @(posedge clk) begin
    stage1_beat <= read_beat;
    stage2_beat <= stage1_beat;
    read_data <= buf_rd_data;
  end

  // write data channel
  logic [4:0]  beat_low;
  logic [4:0]  beat_high;
  logic [31:0] beat_strobe;

  assign beat_low = stage2_beat == 2'd0 ? queue_first[queue_head[1:0]] : 5'd0;
  assign beat_high = stage2_last ? queue_last[queue_head[1:0]] : 5'd31;
  assign beat_strobe = queue_kill[queue_head[1:0]][stage2_beat] ? 32'd0 : byte_range(beat_low, beat_high);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
    end else if (capture) begin
      axi_wvalid <= 1'b1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wstrb <= 32'd0;
      axi_wlast <= 1'b0;
    end else if (capture) begin
      axi_wstrb <= beat_strobe;
      axi_wlast <= stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      axi_wdata <= read_data;
    end
  end

  // slot free once the last beat is out of the buffer, dropped while the link is down
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else if (queue_retire) begin
      free_valid <= link;
    end else if (free_ready || !link) begin
      free_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_retire) begin
      free_record <= queue_record[queue_head[1:0]];
    end
  end

  // write responses
  logic             response_valid;
  logic             response_spare_valid;
  wr_bresp_t        response;
  wr_bresp_t        response_spare;
  wr_bresp_t        response_new;
  logic             response_accept;
  logic             response_pop;
  logic [COUNT_W-1:0] outstanding;

  assign response_new.mover = axi_bid == AWID_MOVER;
  assign response_new.resp = axi_bresp;
  assign response_accept = axi_bvalid && axi_bready;
  assign response_pop = response_valid && (bresp_ready || !link);
  assign bresp_valid = response_valid && link;
  assign bresp_data = response;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_spare_valid <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      if (response_pop) begin
        response_valid <= response_spare_valid || response_accept;
      end else if (response_accept) begin
        response_valid <= 1'b1;
      end
      if (response_pop && response_spare_valid) begin
        response_spare_valid <= 1'b0;
        axi_bready <= 1'b1;
      end else if (response_accept && response_valid && !response_pop) begin
        response_spare_valid <= 1'b1;
        axi_bready <= 1'b0;
      end else begin
        axi_bready <= !response_spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_pop && response_spare_valid) begin
      response <= response_spare;
    end else if (response_accept && (!response_valid || response_pop)) begin
      response <= response_new;
    end
    if (response_accept && response_valid && !response_pop) begin
      response_spare <= response_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_W'(command_take) - COUNT_W'(response_accept);
    end
  end

  // drain after a noc reset: every received burst written and answered
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= drain
                 && !cmd_valid
                 && !command_valid
                 && !axi_awvalid
                 && queue_head == queue_tail
                 && !axi_wvalid
                 && outstanding == '0
                 && !response_valid;
    end
  end

  assign busy = command_valid
                || axi_awvalid
                || queue_head != queue_tail
                || axi_wvalid
                || free_valid
                || outstanding != '0
                || response_valid;

endmodule
