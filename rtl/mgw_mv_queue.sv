module mgw_mv_queue
  import mgw_pkg::SRC_HI;
  import mgw_pkg::SRC_LO;
  import mgw_pkg::FIELD_LO;
(
  input  logic         clk,
  input  logic         rst,

  // MV_CMD flits from the hub
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [287:0] in_flit,
  output logic         drop,

  // QUEUE_FULL refusal for the outbound register
  output logic         refuse_valid,
  output logic [7:0]   refuse_node,
  output logic [3:0]   refuse_id,
  input  logic         refuse_ack,

  // head descriptor
  output logic         head_valid,
  input  logic         pop,
  output logic [191:0] head_first,
  output logic [191:0] head_second,

  output logic [4:0]   count,
  output logic         full
);

  // part 0 as stored: id, source, destination, run, counts, transform flag, field error flag,
  // completion node, destination node, node flag, scale address (addresses in granules)
  logic [204:0] payload;
  logic [7:0]   source;
  logic [3:0]   id;
  logic         second;
  logic [191:0] first_fields;
  logic [3:0]   mode;
  logic [15:0]  run_length;
  logic         transform;
  logic         invalid;
  assign payload = in_flit[204:0];
  assign source = in_flit[SRC_HI:SRC_LO];
  assign id = in_flit[FIELD_LO +: 4];
  assign second = in_flit[FIELD_LO + 11];
  assign mode = payload[147:144];
  assign run_length = payload[95:80];
  assign transform = (mode == 4'd5);
  assign invalid = (mode != 4'd0 && !transform) || run_length == 16'd0 || (transform && run_length[0]);
  assign first_fields = {id, payload[39:5], payload[79:45], run_length, payload[143:96], transform, invalid,
                         payload[155:148], payload[163:156], payload[164], payload[204:170]};

  logic [191:0] first_entry [8];
  logic [191:0] second_entry [8];
  logic [2:0]   head;
  logic [2:0]   tail;

  // pairing state
  logic       open_valid;
  logic [7:0] open_source;
  logic [3:0] open_id;
  logic       refused_valid;
  logic [7:0] refused_source;
  logic [3:0] refused_id;

  logic take;
  logic take_first;
  logic take_second;
  logic refuse;
  logic match;
  logic refused_match;
  logic commit;
  assign take = in_valid && in_ready;
  assign take_first = take && !second;
  assign take_second = take && second;
  assign refuse = take_first && full;
  logic open_same;
  logic refused_same;
  assign open_same = open_valid && open_source == source;
  assign refused_same = refused_valid && refused_source == source;
  assign match = open_same && open_id == id;
  assign refused_match = refused_same && refused_id == id;
  assign commit = take_second && match;

  assign full = (count == 5'd8);
  assign head_valid = (count != 5'd0);
  assign head_first = first_entry[head];
  assign head_second = second_entry[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      open_valid <= 1'b0;
      refused_valid <= 1'b0;
      refuse_valid <= 1'b0;
      drop <= 1'b0;
      head <= 3'd0;
      tail <= 3'd0;
      count <= 5'd0;
    end else begin
      drop <= take_second && !match && !refused_match;
      // a part 1 of another source leaves the waiting part 0 in place
      if (take_first) begin
        open_valid <= !full;
        refused_valid <= full;
      end else if (take_second) begin
        if (open_same) begin
          open_valid <= 1'b0;
        end
        if (refused_same) begin
          refused_valid <= 1'b0;
        end
      end
      if (refuse) begin
        refuse_valid <= 1'b1;
        in_ready <= 1'b0;
      end else if (refuse_ack) begin
        refuse_valid <= 1'b0;
        in_ready <= 1'b1;
      end else begin
        in_ready <= !refuse_valid;
      end
      if (commit) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      if (commit && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !commit) begin
        count <= count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      open_source <= source;
      open_id <= id;
      refused_source <= source;
      refused_id <= id;
    end
    if (refuse) begin
      refuse_node <= payload[155:148];
      refuse_id <= id;
    end
  end

  // entries, written in place at the tail
  always_ff @(posedge clk) begin
    if (take_first && !full) begin
      first_entry[tail] <= first_fields;
    end
    if (commit) begin
      second_entry[tail] <= payload[191:0];
    end
  end

endmodule
