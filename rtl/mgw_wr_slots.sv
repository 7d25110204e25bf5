module mgw_wr_slots
  import mgw_pkg::*;
  import mgw_wr_pkg::*;
#(
  parameter int MESH_BURSTS  = 32,
  parameter int MOVER_BURSTS = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mem_up_in,
  input  logic [7:0]            cfg_node_id,
  input  logic [71:0]           cfg_apertures,

  // hub inbound
  input  logic                  wr_in_valid,
  output logic                  wr_in_ready,
  // the hub has checked the destination
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [287:0]          wr_in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  wr_drop,

  // write acks
  output logic                  wr_out_valid,
  input  logic                  wr_out_ready,
  output logic [287:0]          wr_out_flit,

  // mover granules
  input  logic                  mv_wr_valid,
  output logic                  mv_wr_ready,
  // granule aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]           mv_wr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  mv_wr_staging,
  input  logic [255:0]          mv_wr_data,
  input  logic [31:0]           mv_wr_strb,
  input  logic                  mv_wr_last,
  output logic                  wr_mv_done,
  output logic [2:0]            wr_mv_status,

  // staging writes
  output logic                  st_wr_valid,
  input  logic                  st_wr_ready,
  output logic [7:0]            st_wr_index,
  output logic [255:0]          st_wr_data,
  output logic [31:0]           st_wr_strb,

  // write buffer
  output logic                  buf_wr_en,
  output logic [5:0]            buf_wr_addr,
  output logic [255:0]          buf_wr_data,

  // crossings
  output logic                  cmd_valid,
  input  logic                  cmd_ready,
  output logic [WR_CMD_W-1:0]   cmd_data,
  input  logic                  free_valid,
  output logic                  free_ready,
  input  logic [3:0]            free_record,
  input  logic                  bresp_valid,
  output logic                  bresp_ready,
  input  logic [WR_BRESP_W-1:0] bresp_data,

  output logic                  busy
);

  localparam int RECORDS = 16;
  localparam logic [3:0] MOVER_RECORD = 4'd15;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] OPEN = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] ISSUED = 3'd3;
  localparam logic [2:0] ACK = 3'd4;

  localparam logic [1:0] KIND_MEMORY = 2'd0;
  localparam logic [1:0] KIND_STAGE = 2'd1;
  localparam logic [1:0] KIND_DISCARD = 2'd2;

  localparam int MESH_COUNT_W = $clog2(MESH_BURSTS + 1);
  localparam int MOVER_COUNT_W = $clog2(MOVER_BURSTS + 1);
  localparam int MESH_PTR_W = $clog2(MESH_BURSTS);

  function automatic logic [15:0] lowest_onehot(input logic [15:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = bits[i] && (i == 0 || (bits & ((16'd1 << i) - 16'd1)) == 16'd0);
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        result = result | 4'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] lowest_byte(input logic [31:0] strobe);
    logic [4:0] result;
    result = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (strobe[i]) begin
        result = 5'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] highest_byte(input logic [31:0] strobe);
    logic [4:0] result;
    result = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (strobe[i]) begin
        result = 5'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] length_mask(input logic [1:0] length);
    return 4'b1111 >> (2'd3 - length);
  endfunction

  function automatic logic [2:0] b_status(input logic [1:0] resp);
    logic [2:0] status;
    case (resp)
      2'b10:   status = ST_SLVERR;
      2'b11:   status = ST_DECERR;
      default: status = ST_OK;
    endcase
    return status;
  endfunction

  // the link state is registered once here because it fans out to every record.
  // The copy lags only while the region is idle, and no use of it comes before the
  // second edge after a wake, by which time it has followed the input.
  // the issue stage, the record table and the mover's kind take copies of their
  // own to split the fanout. The issue copy rises one edge after the others, so
  // it never runs ahead of the abort flags of the records.
  logic mem_up;
  logic mem_up_issue;
  logic mem_up_mover;
  logic mem_up_records;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_up <= 1'b0;
      mem_up_issue <= 1'b0;
      mem_up_mover <= 1'b0;
      mem_up_records <= 1'b0;
    end else begin
      mem_up <= mem_up_in;
      mem_up_issue <= mem_up_in && mem_up;
      mem_up_mover <= mem_up_in;
      mem_up_records <= mem_up_in;
    end
  end

  // record table
  logic [2:0]  rec_state    [RECORDS];
  logic [1:0]  rec_kind     [RECORDS];
  logic        rec_mover    [RECORDS];
  logic [7:0]  rec_source   [RECORDS];
  logic [3:0]  rec_received [RECORDS];
  logic [1:0]  rec_length   [RECORDS];
  logic [34:0] rec_address  [RECORDS];
  logic [4:0]  rec_first    [RECORDS];
  logic [4:0]  rec_last     [RECORDS];
  logic [3:0]  rec_kill     [RECORDS];
  logic [11:0] rec_write_id [RECORDS];
  logic [7:0]  rec_ack_node [RECORDS];
  logic [2:0]  rec_status   [RECORDS];
  logic [15:0] rec_abort;

  logic [15:0] rec_free;
  logic [15:0] rec_ack_mover;
  logic [15:0] rec_used;
  logic [15:0] rec_mesh_open;

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      rec_free[r] = rec_state[r] == FREE;
      rec_ack_mover[r] = rec_state[r] == ACK && rec_mover[r];
      rec_used[r] = rec_state[r] != FREE;
      rec_mesh_open[r] = rec_state[r] == OPEN && !rec_mover[r];
    end
  end

  // flit at the head of the unit
  logic         hub_valid;
  logic         hub_request;
  logic [7:0]   hub_source;
  logic [11:0]  hub_field;
  logic [255:0] hub_payload;
  logic [15:0]  hub_match;
  logic [15:0]  hub_same;
  logic [3:0]   hub_granule_onehot;
  logic [1:0]   hub_kind;
  logic [7:0]   hub_stage_index;
  logic [31:0]  hub_strobe;
  logic         hub_fresh;
  logic         hub_complete;
  logic [15:0]  hub_ok;
  logic         hub_take_data;
  logic [1:0]   hub_request_kind;
  logic [2:0]   hub_request_status;
  logic [34:0]  hub_request_address;

  // two plain entries in front of the head, so that wr_in_ready is a register
  // and no logic sits between the port and a register
  logic         front_valid;
  logic         front_request;
  logic [7:0]   front_source;
  logic [11:0]  front_field;
  logic [255:0] front_payload;
  logic         skid_valid;
  logic         skid_request;
  logic [7:0]   skid_source;
  logic [11:0]  skid_field;
  logic [255:0] skid_payload;
  logic         in_ready;
  logic         in_take;
  logic         head_free;
  logic         head_load;
  logic         front_free;
  logic         front_from_port;

  // mover head and skid entry
  logic         mover_valid;
  logic         mover_staging;
  logic [34:0]  mover_address;
  logic [255:0] mover_data;
  logic [31:0]  mover_strobe;
  logic         mover_last;
  logic         mover_skid_valid;
  logic         mover_skid_staging;
  logic [34:0]  mover_skid_address;
  logic [255:0] mover_skid_data;
  logic [31:0]  mover_skid_strobe;
  logic         mover_skid_last;
  logic         mover_in_ready;

  // mover's open record
  logic         mover_open;
  logic [3:0]   mover_current;
  logic [1:0]   mover_granule;
  logic [1:0]   mover_kind;

  // record picks, one cycle ahead; pick_load is a copy for the record contents
  logic [15:0]  pick_onehot;
  logic [15:0]  pick_load;
  logic         pick_valid;
  logic [3:0]   pick_record;
  logic         reserved_free;

  // acks of mesh writes in completion order
  localparam int ACK_PTR_W = $clog2(MESH_BURSTS);
  localparam int ACK_COUNT_W = $clog2(MESH_BURSTS + 1);

  logic [ACK_PTR_W-1:0]   ack_tail;
  logic [MESH_BURSTS-1:0] ack_head_onehot;
  logic [ACK_COUNT_W-1:0] ack_count;
  logic                   ack_full;

  // staging queue: a head that drives st_wr and one spare entry
  typedef struct packed {
    logic [7:0]           index;
    logic [31:0]          strobe;
    logic [255:0]         data;
    logic [3:0]           record;
    logic                 close;
    logic                 mesh;
    logic [ACK_PTR_W-1:0] ack_index;
  } stage_entry_t;

  logic         stage_valid;
  logic         stage_spare_valid;
  stage_entry_t stage_head;
  stage_entry_t stage_spare;
  stage_entry_t stage_new;
  logic         stage_full;
  logic         stage_pop;

  assign stage_full = stage_spare_valid;
  assign stage_pop = stage_valid && st_wr_ready;

  // arbitration between hub and mover
  logic hub_eligible;
  logic mover_eligible;
  logic mover_new;
  logic hub_grant;
  logic mover_grant;
  logic hub_take_request;
  logic prefer_mover;
  logic request_waiting;

  // a write request in either entry, or one left waiting at the port since the
  // last edge, keeps the mover off the shared records
  logic port_request_waiting;

  assign request_waiting = (hub_valid && hub_request)
                           || (front_valid && front_request)
                           || (skid_valid && skid_request)
                           || port_request_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_request_waiting <= 1'b0;
    end else begin
      port_request_waiting <= wr_in_valid && !in_take && wr_in_flit[TYPE_HI:TYPE_LO] == T_WR_REQ;
    end
  end
  assign mover_new = !mover_open;

  assign hub_eligible = hub_valid && (hub_request ? pick_valid : !stage_full && !ack_full);
  assign mover_eligible = mover_valid
                          && !(stage_full && mover_staging)
                          && (mover_open || reserved_free || (pick_valid && !request_waiting));
  assign hub_grant = hub_eligible && (!mover_eligible || !prefer_mover);
  assign mover_grant = mover_eligible && (!hub_eligible || prefer_mover);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_mover <= 1'b0;
    end else if (hub_grant && mover_eligible) begin
      prefer_mover <= 1'b1;
    end else if (mover_grant && hub_eligible) begin
      prefer_mover <= 1'b0;
    end
  end

  // write request decode, done as the flit enters the head
  addr_decode_t request_decode;
  logic [39:0]  request_address;
  logic [1:0]   request_length;
  logic         request_range_bad;
  logic [1:0]   request_kind;
  logic [2:0]   request_status;

  assign request_address = front_payload[39:0];
  assign request_length = front_payload[41:40];
  assign request_decode = decode_addr(request_address, cfg_apertures);
  assign request_range_bad = ({1'b0, request_address[6:5]} + {1'b0, request_length}) > 3'd3;

  always_comb begin
    if (request_decode.bad || request_range_bad) begin
      request_kind = KIND_DISCARD;
      request_status = ST_BAD_ADDR;
    end else if (request_decode.staging) begin
      request_kind = KIND_STAGE;
      request_status = ST_OK;
    end else if (!mem_up_in) begin
      request_kind = KIND_DISCARD;
      request_status = ST_ABORT;
    end else begin
      request_kind = KIND_MEMORY;
      request_status = ST_OK;
    end
  end

  // a memory request that waits while the mem side is down is answered with abort
  logic hub_request_down;

  assign hub_request_down = !mem_up && hub_request_kind == KIND_MEMORY;

  // source match of the front entry. It is registered for the flit that will
  // be in front after the edge and taken again every cycle, so that a record
  // that closed while the flit waited is not matched. A record opened at the
  // same edge by the request at the head is forwarded.
  logic [7:0]  front_next_source;
  logic        front_next_forward;
  logic [15:0] front_match;
  logic        next_forward;
  logic [15:0] next_match;
  logic [1:0]  next_kind;
  logic [1:0]  next_granule;
  logic [1:0]  table_kind;
  logic [1:0]  table_length;
  logic [4:0]  table_first;
  logic [4:0]  table_last;
  logic [7:0]  table_base;
  logic [3:0]  table_received;

  always_comb begin
    if (!front_free) begin
      front_next_source = front_source;
    end else if (skid_valid) begin
      front_next_source = skid_source;
    end else begin
      front_next_source = wr_in_flit[SRC_HI:SRC_LO];
    end
  end

  assign front_next_forward = hub_take_request && hub_source == front_next_source;

  // copies of the match drive the field and mask selects, so that no copy
  // carries the whole fanout
  logic [15:0] front_next_table;
  logic [15:0] front_fields;
  logic [15:0] front_bytes;
  logic [15:0] front_masks;

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      front_next_table[r] = rec_mesh_open[r] && rec_source[r] == front_next_source;
    end
  end

  // a source has no open record while its request is at the head, so the
  // forwarded record is simply added to the table's match.
  logic [15:0] front_next_match;

  assign front_next_match = front_next_table | ({16{front_next_forward}} & pick_onehot);

  always_ff @(posedge clk) begin
    front_match <= front_next_match;
    front_fields <= front_next_match;
    front_bytes <= front_next_match;
    front_masks <= front_next_match;
  end

  // used only when the front moves up, which with a valid head means the head
  // is taken, so the grant is left out of the term. It is registered for the
  // entries that will be at the head and in front after the edge, in three
  // copies for the fanout of the selects.
  logic       forward_request;
  logic [7:0] forward_source;
  logic       forward_match;
  logic       forward_bytes;

  assign forward_request = head_free ? front_valid && front_request : hub_valid && hub_request;
  assign forward_source = head_free ? front_source : hub_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_forward <= 1'b0;
      forward_match <= 1'b0;
      forward_bytes <= 1'b0;
    end else begin
      next_forward <= forward_request && forward_source == front_next_source;
      forward_match <= forward_request && forward_source == front_next_source;
      forward_bytes <= forward_request && forward_source == front_next_source;
    end
  end

  assign next_granule = front_field[1:0];

  always_comb begin
    table_kind = '0;
    table_length = '0;
    table_first = '0;
    table_last = '0;
    table_base = '0;
    for (int r = 0; r < RECORDS; r++) begin
      table_kind = table_kind | ({2{front_fields[r]}} & rec_kind[r]);
      table_length = table_length | ({2{front_fields[r]}} & rec_length[r]);
      table_first = table_first | ({5{front_bytes[r]}} & rec_first[r]);
      table_last = table_last | ({5{front_bytes[r]}} & rec_last[r]);
      table_base = table_base | ({8{front_fields[r]}} & rec_address[r][7:0]);
    end
  end

  always_comb begin
    table_received = '0;
    for (int r = 0; r < RECORDS; r++) begin
      table_received = table_received | ({4{front_masks[r]}} & rec_received[r]);
    end
    // a granule that the head writes into the same record at this edge; the
    // front moves up only when the head is taken, so the grant is implied
    if (hub_valid && !hub_request && hub_fresh && |(hub_same & rec_mesh_open & front_masks)) begin
      table_received = table_received | hub_granule_onehot;
    end
  end

  assign next_match = forward_match ? pick_onehot : front_match;
  assign next_kind = next_forward ? hub_request_kind : table_kind;

  // granule checks, from the table and from a forwarded request; the first and
  // last bytes apply only to the write's first and last granule
  logic        table_fresh;
  logic        table_complete;
  logic [7:0]  table_index;
  logic [31:0] table_strobe;
  logic        forward_fresh;
  logic        forward_complete;
  logic [7:0]  forward_index;
  logic [31:0] forward_strobe;

  always_comb begin
    table_fresh = !table_received[next_granule] && next_granule <= table_length;
    table_complete = &(table_received | (4'd1 << next_granule) | ~length_mask(table_length));
    table_index = {table_base[7:2], table_base[1:0] + next_granule};
    forward_fresh = next_granule <= hub_payload[41:40];
    forward_complete = &((4'd1 << next_granule) | ~length_mask(hub_payload[41:40]));
    forward_index = {hub_request_address[7:2], hub_request_address[1:0] + next_granule};
    for (int i = 0; i < 32; i++) begin
      table_strobe[i] = (next_granule != 2'd0 || 5'(i) >= table_first) && (next_granule != table_length || 5'(i) <= table_last);
      forward_strobe[i] = (next_granule != 2'd0 || 5'(i) >= hub_payload[46:42])
                          && (next_granule != hub_payload[41:40] || 5'(i) <= hub_payload[51:47]);
    end
  end

  // entries and head

  assign in_take = wr_in_valid && in_ready;
  assign head_free = !hub_valid || hub_grant;
  assign head_load = head_free && front_valid;
  assign front_free = !front_valid || head_free;
  assign front_from_port = front_free && !skid_valid && in_take;
  assign wr_in_ready = in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hub_valid <= 1'b0;
      front_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        hub_valid <= front_valid;
      end
      if (front_free) begin
        front_valid <= skid_valid || in_take;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid || in_take;
        in_ready <= !(skid_valid || in_take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && !front_from_port) begin
      skid_request <= wr_in_flit[TYPE_HI:TYPE_LO] == T_WR_REQ;
      skid_source <= wr_in_flit[SRC_HI:SRC_LO];
      skid_field <= wr_in_flit[FIELD_HI:FIELD_LO];
      skid_payload <= wr_in_flit[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (front_free && skid_valid) begin
      front_request <= skid_request;
      front_source <= skid_source;
      front_field <= skid_field;
      front_payload <= skid_payload;
    end else if (front_from_port) begin
      front_request <= wr_in_flit[TYPE_HI:TYPE_LO] == T_WR_REQ;
      front_source <= wr_in_flit[SRC_HI:SRC_LO];
      front_field <= wr_in_flit[FIELD_HI:FIELD_LO];
      front_payload <= wr_in_flit[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      hub_request <= front_request;
      hub_source <= front_source;
      hub_field <= front_field;
      hub_payload <= front_payload;
      hub_request_kind <= request_kind;
      hub_request_status <= request_status;
      hub_request_address <= request_decode.axi_addr[39:5];
      hub_match <= next_match;
      hub_same <= next_match;
      hub_granule_onehot <= 4'd1 << next_granule;
      hub_kind <= next_kind;
      hub_fresh <= next_forward ? forward_fresh : table_fresh;
      hub_stage_index <= next_forward ? forward_index : table_index;
      hub_strobe <= forward_bytes ? forward_strobe : table_strobe;
      hub_complete <= next_forward ? forward_complete : table_complete;
    end else if (hub_request_down) begin
      hub_request_kind <= KIND_DISCARD;
      hub_request_status <= ST_ABORT;
    end
  end

  // mover head and skid entry
  logic mover_take;
  logic mover_head_free;
  logic mover_from_port;

  assign mover_take = mv_wr_valid && mover_in_ready;
  assign mover_head_free = !mover_valid || mover_grant;
  assign mover_from_port = mover_head_free && !mover_skid_valid && mover_take;
  assign mv_wr_ready = mover_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      mover_valid <= 1'b0;
      mover_skid_valid <= 1'b0;
      mover_in_ready <= 1'b0;
    end else begin
      if (mover_head_free) begin
        mover_valid <= mover_skid_valid || mover_take;
        mover_skid_valid <= 1'b0;
        mover_in_ready <= 1'b1;
      end else begin
        mover_skid_valid <= mover_skid_valid || mover_take;
        mover_in_ready <= !(mover_skid_valid || mover_take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mover_take && !mover_from_port) begin
      mover_skid_staging <= mv_wr_staging;
      mover_skid_address <= mv_wr_addr[39:5];
      mover_skid_data <= mv_wr_data;
      mover_skid_strobe <= mv_wr_strb;
      mover_skid_last <= mv_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (mover_head_free && mover_skid_valid) begin
      mover_staging <= mover_skid_staging;
      mover_address <= mover_skid_address;
      mover_data <= mover_skid_data;
      mover_strobe <= mover_skid_strobe;
      mover_last <= mover_skid_last;
    end else if (mover_from_port) begin
      mover_staging <= mv_wr_staging;
      mover_address <= mv_wr_addr[39:5];
      mover_data <= mv_wr_data;
      mover_strobe <= mv_wr_strb;
      mover_last <= mv_wr_last;
    end
  end

  // write data check against the matched record
  logic [1:0]  hub_granule;
  logic        hub_accept;
  logic [3:0]  hub_record;

  assign hub_granule = hub_field[1:0];

  // the match was taken as the flit entered the head. While it waits there its
  // record can only be reopened by the mover, so the owner is checked again
  // but not the source.
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      hub_ok[r] = hub_match[r] && rec_mesh_open[r] && hub_fresh;
    end
  end

  assign hub_accept = |hub_ok;
  assign hub_record = encode(hub_match);

  // mover granule
  logic [3:0] mover_record;
  logic [15:0] mover_target;
  logic [15:0] mover_current_onehot;
  logic [1:0] mover_slot;
  logic       mover_close;
  logic [1:0] mover_new_kind;
  logic [1:0] mover_record_kind;
  logic       mover_empty;

  assign mover_record = mover_new ? (reserved_free ? MOVER_RECORD : pick_record) : mover_current;
  assign mover_target = mover_new ? (reserved_free ? 16'h8000 : pick_onehot) : mover_current_onehot;
  assign mover_slot = mover_new ? 2'd0 : mover_granule;
  assign mover_close = mover_last || mover_slot == 2'd3;
  assign mover_empty = mover_strobe == 32'd0;

  always_comb begin
    if (mover_staging) begin
      mover_new_kind = KIND_STAGE;
    end else if (mem_up_mover) begin
      mover_new_kind = KIND_MEMORY;
    end else begin
      mover_new_kind = KIND_DISCARD;
    end
  end

  assign mover_record_kind = mover_new ? mover_new_kind : mover_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      mover_open <= 1'b0;
      mover_granule <= 2'd0;
    end else if (mover_grant) begin
      mover_open <= !mover_close;
      mover_granule <= mover_close ? 2'd0 : mover_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mover_grant) begin
      mover_current <= mover_record;
      mover_current_onehot <= mover_target;
      mover_kind <= mover_record_kind;
    end
  end

  // a mover record's fields gather here and are written one cycle after it closes,
  // which is before anything reads them at issue
  logic [34:0] open_address;
  logic [4:0]  open_first;
  logic [3:0]  open_kill;
  logic        close_valid;
  logic [15:0] close_onehot;
  logic [34:0] close_address;
  logic [4:0]  close_first;
  logic [4:0]  close_last;
  logic [3:0]  close_kill;
  logic [1:0]  close_length;
  logic [2:0]  close_status;
  logic [3:0]  mover_kill;

  assign mover_kill = (mover_new ? 4'd0 : open_kill) | ({3'd0, mover_empty} << mover_slot);

  always_ff @(posedge clk) begin
    if (mover_grant) begin
      if (mover_new) begin
        open_address <= mover_address;
        open_first <= lowest_byte(mover_strobe);
      end
      open_kill <= mover_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= mover_grant && mover_close;
    end
  end

  always_ff @(posedge clk) begin
    if (mover_grant && mover_close) begin
      close_onehot <= mover_target;
      close_address <= mover_new ? mover_address : open_address;
      close_first <= mover_new ? lowest_byte(mover_strobe) : open_first;
      close_last <= highest_byte(mover_strobe);
      close_kill <= mover_kill;
      close_length <= mover_slot;
      close_status <= mover_record_kind == KIND_DISCARD ? ST_ABORT : ST_OK;
    end
  end

  // transfers
  logic hub_write_buffer;
  logic hub_write_stage;
  logic mover_write_buffer;
  logic mover_write_stage;
  logic stage_push;
  logic completion_push;
  logic [3:0] completion_record;
  logic mesh_complete;

  assign hub_take_request = hub_grant && hub_request;
  assign hub_take_data = hub_grant && !hub_request;
  assign hub_write_buffer = hub_take_data && hub_accept && hub_kind == KIND_MEMORY;
  assign hub_write_stage = hub_take_data && hub_accept && hub_kind == KIND_STAGE;
  assign mover_write_buffer = mover_grant && mover_record_kind == KIND_MEMORY;
  assign mover_write_stage = mover_grant && mover_record_kind == KIND_STAGE;
  assign stage_push = hub_write_stage || mover_write_stage;
  assign completion_push = (hub_write_buffer && hub_complete) || (mover_write_buffer && mover_close);
  assign completion_record = mover_grant ? mover_record : hub_record;
  assign mesh_complete = hub_take_data && hub_accept && hub_complete;

  // write buffer port
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_wr_en <= 1'b0;
    end else begin
      buf_wr_en <= hub_write_buffer || mover_write_buffer;
    end
  end

  always_ff @(posedge clk) begin
    buf_wr_addr <= mover_grant ? {mover_record, mover_slot} : {hub_record, hub_granule};
    buf_wr_data <= mover_grant ? mover_data : hub_payload;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_drop <= 1'b0;
    end else begin
      wr_drop <= hub_take_data && !hub_accept;
    end
  end

  // an entry that holds nothing loads the new granule every cycle, so only the
  // valid flags wait for the grant
  always_comb begin
    if (mover_grant) begin
      stage_new.index = mover_address[7:0];
      stage_new.strobe = mover_strobe;
      stage_new.data = mover_data;
      stage_new.close = mover_close;
    end else begin
      stage_new.index = hub_stage_index;
      stage_new.strobe = hub_strobe;
      stage_new.data = hub_payload;
      stage_new.close = hub_complete;
    end
    stage_new.record = completion_record;
    stage_new.mesh = !mover_grant;
    stage_new.ack_index = ack_tail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_spare_valid <= 1'b0;
    end else begin
      if (!stage_valid || stage_pop) begin
        stage_valid <= stage_spare_valid || stage_push;
      end
      if (stage_pop) begin
        stage_spare_valid <= 1'b0;
      end else if (stage_valid && stage_push) begin
        stage_spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_valid || stage_pop) begin
      stage_head <= stage_spare_valid ? stage_spare : stage_new;
    end
    if (!stage_spare_valid) begin
      stage_spare <= stage_new;
    end
  end

  assign st_wr_valid = stage_valid;
  assign st_wr_index = stage_head.index;
  assign st_wr_strb = stage_head.strobe;
  assign st_wr_data = stage_head.data;

  // completion order of memory records
  localparam int COMPLETION_W = 5 + ACK_PTR_W;

  logic [COMPLETION_W-1:0] completion_fifo [RECORDS];
  logic [4:0]              completion_write;
  logic [4:0]              completion_read;
  logic                    completion_waiting;
  logic                    completion_pop;
  logic                    completion_late;

  assign completion_waiting = completion_write != completion_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_write <= 5'd0;
      completion_read <= 5'd0;
    end else begin
      if (completion_late) begin
        completion_write <= completion_write + 5'd1;
      end
      if (completion_pop) begin
        completion_read <= completion_read + 5'd1;
      end
    end
  end

  // the completion is queued one cycle late, which is safe because nothing reads
  // the record's fields before it reaches the issue register
  logic [COMPLETION_W-1:0] completion_entry;
  logic                    completion_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_late <= 1'b0;
    end else begin
      completion_late <= completion_push;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_push) begin
      completion_entry <= {mover_grant, completion_record, ack_tail};
      completion_abort <= |((mover_grant ? mover_target : hub_match) & rec_abort);
    end
  end

  always_ff @(posedge clk) begin
    if (completion_late) begin
      completion_fifo[completion_write[3:0]] <= completion_entry;
    end
  end

  // a waiting record is marked in its slot while the mem side is down
  logic [15:0] completion_aborted;

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (completion_late && completion_write[3:0] == 4'(i)) begin
        completion_aborted[i] <= completion_abort || !mem_up;
      end else if (!mem_up) begin
        completion_aborted[i] <= 1'b1;
      end
    end
  end

  // burst issue
  logic                     issue_valid;
  logic [3:0]               issue_record;
  logic                     issue_mover;
  logic [ACK_PTR_W-1:0]     issue_ack;
  logic                     issue_aborted;
  logic                     issue_room;
  logic                     issue_go;
  logic                     issue_abort;
  logic                     issue_take;
  logic                     cmd_free;
  logic                     stale;
  logic [MESH_COUNT_W-1:0]  wait_count;
  logic [MOVER_COUNT_W-1:0] mover_outstanding;
  wr_cmd_t                  issue_cmd;

  logic                     mover_bursts_full;

  // every issued mesh burst holds an ack entry, so the mesh count cannot pass
  // MESH_BURSTS and only the mover's count is checked
  assign issue_room = !(issue_mover && mover_bursts_full);
  assign issue_abort = issue_valid && (!mem_up_issue || issue_aborted);
  assign issue_go = issue_valid && mem_up_issue && !issue_aborted && !stale && cmd_free && issue_room;
  assign issue_take = issue_abort || issue_go;
  assign completion_pop = completion_waiting && (!issue_valid || issue_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (!issue_valid || issue_take) begin
      issue_valid <= completion_waiting;
    end
  end

  // the issue register loads whenever it is free, whether or not an entry
  // waits, so its enable does not wait for the fifo state
  logic issue_free;

  assign issue_free = !issue_valid || issue_take;

  always_ff @(posedge clk) begin
    if (issue_free) begin
      {issue_mover, issue_record, issue_ack} <= completion_fifo[completion_read[3:0]];
    end
  end

  // abort flag of the issue record. The flags trail the link state by an edge,
  // which mem_up_issue covers.
  always_ff @(posedge clk) begin
    if (issue_free) begin
      issue_aborted <= completion_aborted[completion_read[3:0]] || !mem_up;
    end else begin
      issue_aborted <= issue_aborted || !mem_up;
    end
  end

  assign issue_cmd.mover = issue_mover;
  assign issue_cmd.kill = rec_kill[issue_record];
  assign issue_cmd.last_byte = rec_last[issue_record];
  assign issue_cmd.first_byte = rec_first[issue_record];
  assign issue_cmd.record = issue_record;
  assign issue_cmd.length = rec_length[issue_record];
  assign issue_cmd.address = rec_address[issue_record];

  // the record's own state follows the issue decision one edge later, which
  // keeps the decision off the fanout of the record table
  logic        issued_valid;
  logic        issued_abort;
  logic        issued_mover;
  logic [15:0] issued_onehot;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue_take;
    end
  end

  always_ff @(posedge clk) begin
    issued_abort <= issue_abort;
    issued_mover <= issue_mover;
    issued_onehot <= 16'd1 << issue_record;
  end

  // two-entry command buffer, so that issue never waits on the crossing's ready
  logic    cmd_spare_valid;
  wr_cmd_t cmd_spare;
  logic    cmd_pop;

  // the issue decision reads a copy of the spare flag, which keeps it off the
  // fanout of the spare's enables
  assign cmd_pop = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (rst || !mem_up) begin
      cmd_valid <= 1'b0;
      cmd_spare_valid <= 1'b0;
      cmd_free <= 1'b1;
    end else begin
      if (cmd_pop && cmd_spare_valid) begin
        cmd_spare_valid <= 1'b0;
        cmd_free <= 1'b1;
      end else if (issue_go && cmd_valid && !cmd_pop) begin
        cmd_spare_valid <= 1'b1;
        cmd_free <= 1'b0;
      end
      if (cmd_pop) begin
        cmd_valid <= cmd_spare_valid || issue_go;
      end else if (issue_go) begin
        cmd_valid <= 1'b1;
      end
    end
  end

  // an entry that holds nothing takes the issue register's command every cycle
  always_ff @(posedge clk) begin
    if (!cmd_valid || cmd_pop) begin
      cmd_data <= cmd_spare_valid ? cmd_spare : issue_cmd;
    end
    if (!cmd_spare_valid) begin
      cmd_spare <= issue_cmd;
    end
  end

  // slot frees from the mem side
  logic       freed_valid;
  logic [3:0] freed_record;

  assign free_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      freed_record <= free_record;
    end
  end

  // ack entries of issued mesh bursts, in burst order (awid 0)
  logic [ACK_PTR_W-1:0]  wait_fifo [MESH_BURSTS];
  logic [MESH_PTR_W-1:0] wait_write;
  logic [MESH_PTR_W-1:0] wait_read;
  logic                  wait_push;
  logic                  wait_pop;
  logic [ACK_PTR_W-1:0]  wait_head;

  assign wait_push = issue_go && !issue_mover;
  assign wait_head = wait_fifo[wait_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_write <= '0;
      wait_read <= '0;
      wait_count <= '0;
    end else begin
      if (wait_push) begin
        wait_write <= wait_write + 1'b1;
      end
      if (wait_pop) begin
        wait_read <= wait_read + 1'b1;
      end
      if (wait_push && !wait_pop) begin
        wait_count <= wait_count + 1'b1;
      end else if (wait_pop && !wait_push) begin
        wait_count <= wait_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_fifo[wait_write] <= issue_ack;
    end
  end

  // b response register, emptied every cycle
  logic       b_valid;
  logic       b_mover;
  logic [1:0] b_resp;

  assign bresp_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= bresp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bresp_valid) begin
      {b_mover, b_resp} <= bresp_data;
    end
  end

  // bursts left without b after the mem side went down are answered with abort
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else begin
      stale <= !mem_up || (stale && (wait_count != '0 || mover_outstanding != '0));
    end
  end

  // mesh ack entries. An entry is reserved when its write completes, filled one
  // cycle later and marked done by whatever finishes the write: the b response
  // or an abort of its burst, the store's accept of its last granule, or at once
  // for a discarded write. Only the oldest entry is sent, so the acks of one
  // source leave in the order its writes arrived.
  logic [19:0]             ack_info   [MESH_BURSTS];
  logic [2:0]              ack_status [MESH_BURSTS];
  logic [MESH_BURSTS-1:0]  ack_done;
  logic                    ack_late;
  logic [ACK_PTR_W-1:0]    ack_late_index;
  logic [19:0]             ack_late_info;
  logic [2:0]              ack_late_status;
  logic                    ack_late_done;
  logic                    b_mesh;
  logic                    abort_mesh;
  logic                    stage_mesh_close;
  logic                    ack_ready;
  logic                    ack_load;
  logic [11:0]             mesh_write_id;
  logic [7:0]              mesh_ack_node;
  logic [2:0]              mesh_status;

  assign b_mesh = b_valid && !b_mover;
  assign abort_mesh = stale && !b_mesh && wait_count != '0;
  assign wait_pop = b_mesh || abort_mesh;
  assign stage_mesh_close = stage_pop && stage_head.close && stage_head.mesh;

  always_comb begin
    mesh_write_id = '0;
    mesh_ack_node = '0;
    mesh_status = '0;
    for (int r = 0; r < RECORDS; r++) begin
      mesh_write_id = mesh_write_id | ({12{hub_match[r]}} & rec_write_id[r]);
      mesh_ack_node = mesh_ack_node | ({8{hub_match[r]}} & rec_ack_node[r]);
      mesh_status = mesh_status | ({3{hub_match[r]}} & rec_status[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_late <= 1'b0;
    end else begin
      ack_late <= mesh_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_complete) begin
      ack_late_index <= ack_tail;
      ack_late_info <= {mesh_ack_node, mesh_write_id};
      ack_late_status <= mesh_status;
      ack_late_done <= hub_kind == KIND_DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_late) begin
      ack_info[ack_late_index] <= ack_late_info;
    end
  end

  // a sent entry is cleared one edge later, long before it can be reserved again
  logic                   ack_clear;
  logic [MESH_BURSTS-1:0] ack_clear_onehot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_clear <= 1'b0;
    end else begin
      ack_clear <= ack_load;
    end
  end

  always_ff @(posedge clk) begin
    ack_clear_onehot <= ack_head_onehot;
  end

  // what finishes an entry is registered first and applied one cycle later,
  // which keeps the index decode off the fifo read and the ready inputs
  logic                 set_wait_valid;
  logic [ACK_PTR_W-1:0] set_wait_index;
  logic [2:0]           set_wait_status;
  logic                 set_issue_valid;
  logic [ACK_PTR_W-1:0] set_issue_index;
  logic                 set_stage_valid;
  logic [ACK_PTR_W-1:0] set_stage_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_wait_valid <= 1'b0;
      set_issue_valid <= 1'b0;
      set_stage_valid <= 1'b0;
    end else begin
      set_wait_valid <= b_mesh || abort_mesh;
      set_issue_valid <= issue_abort && !issue_mover;
      set_stage_valid <= stage_mesh_close;
    end
  end

  always_ff @(posedge clk) begin
    set_wait_index <= wait_head;
    set_wait_status <= b_mesh ? b_status(b_resp) : ST_ABORT;
    set_issue_index <= issue_ack;
    set_stage_index <= stage_head.ack_index;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MESH_BURSTS; i++) begin
      if (rst) begin
        ack_done[i] <= 1'b0;
      end else if (set_wait_valid && set_wait_index == ACK_PTR_W'(i)) begin
        ack_done[i] <= 1'b1;
        ack_status[i] <= set_wait_status;
      end else if (set_issue_valid && set_issue_index == ACK_PTR_W'(i)) begin
        ack_done[i] <= 1'b1;
        ack_status[i] <= ST_ABORT;
      end else if (set_stage_valid && set_stage_index == ACK_PTR_W'(i)) begin
        ack_done[i] <= 1'b1;
        ack_status[i] <= ST_OK;
      end else if (ack_late && ack_late_index == ACK_PTR_W'(i)) begin
        ack_done[i] <= ack_late_done;
        ack_status[i] <= ack_late_status;
      end else if (ack_clear && ack_clear_onehot[i]) begin
        ack_done[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_tail <= '0;
      ack_head_onehot <= MESH_BURSTS'(1);
      ack_count <= '0;
      ack_full <= 1'b0;
    end else begin
      if (mesh_complete) begin
        ack_tail <= ack_tail + 1'b1;
      end
      if (ack_load) begin
        ack_head_onehot <= {ack_head_onehot[MESH_BURSTS-2:0], ack_head_onehot[MESH_BURSTS-1]};
      end
      if (mesh_complete && !ack_load) begin
        ack_count <= ack_count + 1'b1;
        ack_full <= ack_count == ACK_COUNT_W'(MESH_BURSTS - 1);
      end else if (ack_load && !mesh_complete) begin
        ack_count <= ack_count - 1'b1;
        ack_full <= 1'b0;
      end
    end
  end

  // ack register to the hub with a spare entry, so that wr_out_ready only moves
  // these two and never reaches the entries
  logic        ack_valid;
  logic [22:0] ack_entry;
  logic        ack_spare_valid;
  logic        ack_room;
  logic [22:0] ack_spare;
  logic        ack_pop;
  logic [22:0] ack_new;

  assign ack_ready = |(ack_done & ack_head_onehot);
  assign ack_load = ack_ready && ack_room;
  assign ack_pop = ack_valid && wr_out_ready;
  always_comb begin
    ack_new = '0;
    for (int i = 0; i < MESH_BURSTS; i++) begin
      ack_new = ack_new | ({23{ack_head_onehot[i]}} & {ack_info[i], ack_status[i]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      ack_spare_valid <= 1'b0;
      ack_room <= 1'b1;
    end else begin
      // ack_room is a copy of the empty spare for the entry side
      if (ack_pop && ack_spare_valid) begin
        ack_spare_valid <= 1'b0;
        ack_room <= 1'b1;
      end else if (ack_load && ack_valid && !ack_pop) begin
        ack_spare_valid <= 1'b1;
        ack_room <= 1'b0;
      end
      if (ack_pop) begin
        ack_valid <= ack_spare_valid || ack_load;
      end else if (ack_load) begin
        ack_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ack_valid || ack_pop) begin
      ack_entry <= ack_spare_valid ? ack_spare : ack_new;
    end
    if (!ack_spare_valid) begin
      ack_spare <= ack_new;
    end
  end

  assign wr_out_valid = ack_valid;
  assign wr_out_flit = {T_WR_ACK, ack_entry[22:15], cfg_node_id, ack_entry[14:3], 253'd0, ack_entry[2:0]};

  // mover completions
  logic [15:0] mover_pick;
  logic        mover_pick_live;
  logic        b_for_mover;
  logic        abort_mover;
  logic        mover_record_sent;
  logic [2:0]  mover_pick_status;

  assign b_for_mover = b_valid && b_mover;
  assign abort_mover = stale && !b_for_mover && mover_outstanding != '0;
  assign mover_pick_live = |(mover_pick & rec_ack_mover);
  assign mover_record_sent = !b_for_mover && !abort_mover && mover_pick_live;

  always_comb begin
    mover_pick_status = '0;
    for (int r = 0; r < RECORDS; r++) begin
      mover_pick_status = mover_pick_status | ({3{mover_pick[r]}} & rec_status[r]);
    end
  end

  // the current pick is left out of the next one, whether or not it is sent,
  // so the pick never waits for the send decision
  always_ff @(posedge clk) begin
    if (rst) begin
      mover_pick <= '0;
    end else begin
      mover_pick <= lowest_onehot(rec_ack_mover & ~mover_pick);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mover_outstanding <= '0;
      mover_bursts_full <= 1'b0;
    end else begin
      if (issue_go && issue_mover && !(b_for_mover || abort_mover)) begin
        mover_outstanding <= mover_outstanding + 1'b1;
        mover_bursts_full <= mover_outstanding == MOVER_COUNT_W'(MOVER_BURSTS - 1);
      end else if ((b_for_mover || abort_mover) && !(issue_go && issue_mover)) begin
        mover_outstanding <= mover_outstanding - 1'b1;
        mover_bursts_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_mv_done <= 1'b0;
      wr_mv_status <= ST_OK;
    end else begin
      wr_mv_done <= b_for_mover || abort_mover || mover_pick_live;
      if (b_for_mover) begin
        wr_mv_status <= b_status(b_resp);
      end else if (abort_mover) begin
        wr_mv_status <= ST_ABORT;
      end else begin
        wr_mv_status <= mover_pick_status;
      end
    end
  end

  // record picks: the pool for mesh writes and borrowing, record 15 for the mover
  logic       pool_take;
  logic       reserved_take;
  logic [15:0] pool_first;
  logic [15:0] pool_second;

  assign pool_take = hub_take_request || (mover_grant && mover_new && !reserved_free);
  assign reserved_take = mover_grant && mover_new && reserved_free;
  // the pool is registered, less the record taken at this edge, so the pick
  // starts from flops; a record freed here joins the pool one edge later
  logic [15:0] pool_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_free <= 16'd0;
    end else begin
      pool_free <= {1'b0, rec_free[14:0]} & ~({16{pool_take}} & pick_onehot);
    end
  end

  assign pool_first = lowest_onehot(pool_free);
  assign pool_second = lowest_onehot(pool_free & ~pick_onehot);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_onehot <= 16'd0;
      pick_load <= 16'd0;
      pick_valid <= 1'b0;
      pick_record <= 4'd0;
      reserved_free <= 1'b0;
    end else begin
      pick_onehot <= pool_take ? pool_second : pool_first;
      pick_load <= pool_take ? pool_second : pool_first;
      pick_valid <= pool_take ? |pool_second : |pool_first;
      pick_record <= pool_take ? encode(pool_second) : encode(pool_first);
      reserved_free <= rec_free[MOVER_RECORD] && !reserved_take;
    end
  end

  // record state
  logic [3:0] stage_pop_record;
  logic       stage_pop_close;

  assign stage_pop_record = stage_head.record;
  assign stage_pop_close = stage_pop && stage_head.close;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (rst) begin
        rec_state[r] <= FREE;
      end else begin
        case (rec_state[r])
          FREE: begin
            if (hub_take_request && pick_onehot[r]) begin
              rec_state[r] <= OPEN;
            end else if (mover_grant && mover_new && mover_target[r]) begin
              if (!mover_close) begin
                rec_state[r] <= OPEN;
              end else begin
                rec_state[r] <= mover_new_kind == KIND_DISCARD ? ACK : WAIT;
              end
            end
          end
          OPEN: begin
            // a discarded mesh write is done here; its ack entry is filled from the
            // record at this edge
            if (hub_take_data && hub_ok[r] && hub_complete) begin
              rec_state[r] <= hub_kind == KIND_DISCARD ? FREE : WAIT;
            end else if (mover_grant && mover_target[r] && mover_close) begin
              rec_state[r] <= mover_record_kind == KIND_DISCARD ? ACK : WAIT;
            end
          end
          WAIT: begin
            if (issued_valid && issued_onehot[r]) begin
              if (!issued_abort) begin
                rec_state[r] <= ISSUED;
              end else begin
                rec_state[r] <= issued_mover ? ACK : FREE;
              end
            end else if (stage_pop_close && stage_pop_record == 4'(r)) begin
              rec_state[r] <= stage_head.mesh ? FREE : ACK;
            end
          end
          ISSUED: begin
            if (!mem_up_records || (freed_valid && freed_record == 4'(r))) begin
              rec_state[r] <= FREE;
            end
          end
          ACK: begin
            if (mover_record_sent && mover_pick[r]) begin
              rec_state[r] <= FREE;
            end
          end
          default: begin
            rec_state[r] <= FREE;
          end
        endcase
      end
    end
  end

  // a memory record that is open while the mem side is down is answered with
  // abort when it reaches issue, even if the mem side is back; the completion
  // slots and the issue register carry the flag from there
  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (rst) begin
        rec_abort[r] <= 1'b0;
      end else if (hub_take_request && pick_onehot[r]) begin
        rec_abort[r] <= hub_request_down;
      end else if (mover_grant && mover_new && mover_target[r]) begin
        rec_abort[r] <= 1'b0;
      end else if (!mem_up_records && (rec_state[r] == OPEN || rec_state[r] == WAIT) && rec_kind[r] == KIND_MEMORY) begin
        rec_abort[r] <= 1'b1;
      end
    end
  end

  // record contents
  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      // the picked record is free, so its fields can take the waiting request's
      // values whether or not the request is granted this cycle
      if (hub_valid && hub_request && pick_load[r]) begin
        rec_kind[r] <= hub_request_kind;
        rec_source[r] <= hub_source;
        rec_received[r] <= 4'd0;
        rec_length[r] <= hub_payload[41:40];
        rec_address[r] <= hub_request_address;
        rec_first[r] <= hub_payload[46:42];
        rec_last[r] <= hub_payload[51:47];
        rec_kill[r] <= 4'd0;
        rec_write_id[r] <= hub_field;
        rec_ack_node[r] <= hub_payload[59:52];
        rec_status[r] <= hub_request_status;
      end
      if (hub_take_data && hub_ok[r]) begin
        rec_received[r][hub_granule] <= 1'b1;
      end
      if (hub_take_request && pick_onehot[r]) begin
        rec_mover[r] <= 1'b0;
      end
      if (mover_grant && mover_new && mover_target[r]) begin
        rec_mover[r] <= 1'b1;
        rec_kind[r] <= mover_new_kind;
      end
      if (close_valid && close_onehot[r]) begin
        rec_address[r] <= close_address;
        rec_first[r] <= close_first;
        rec_last[r] <= close_last;
        rec_kill[r] <= close_kill;
        rec_length[r] <= close_length;
        rec_status[r] <= close_status;
      end
      if (issued_valid && issued_abort && issued_onehot[r]) begin
        rec_status[r] <= ST_ABORT;
      end
    end
  end

  // busy is registered: the work of this cycle, or anything taken in at this edge
  logic busy_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_now
              || in_take
              || mover_take
              || free_valid
              || bresp_valid;
    end
  end

  assign busy_now = hub_valid
                || front_valid
                || skid_valid
                || mover_valid
                || mover_skid_valid
                || buf_wr_en
                || wr_drop
                || wr_mv_done
                || stage_valid
                || ack_valid
                || ack_spare_valid
                || ack_late
                || set_wait_valid
                || ack_clear
                || set_issue_valid
                || set_stage_valid
                || ack_count != '0
                || |rec_used
                || completion_waiting
                || completion_late
                || issue_valid
                || issued_valid
                || cmd_valid
                || cmd_spare_valid
                || freed_valid
                || close_valid
                || b_valid
                || wait_count != '0
                || mover_outstanding != '0;

endmodule
