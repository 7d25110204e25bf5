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
  logic mem_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_up <= 1'b0;
    end else begin
      mem_up <= mem_up_in;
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

  logic [15:0] rec_free;
  logic [15:0] rec_ack_mesh;
  logic [15:0] rec_ack_mover;
  logic [15:0] rec_used;

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      rec_free[r] = rec_state[r] == FREE;
      rec_ack_mesh[r] = rec_state[r] == ACK && !rec_mover[r];
      rec_ack_mover[r] = rec_state[r] == ACK && rec_mover[r];
      rec_used[r] = rec_state[r] != FREE;
    end
  end

  // hub input register
  logic         hub_valid;
  logic         hub_request;
  logic [7:0]   hub_source;
  logic [11:0]  hub_field;
  logic [255:0] hub_payload;
  logic [15:0]  hub_match;
  logic [1:0]   hub_request_kind;
  logic [2:0]   hub_request_status;
  logic [34:0]  hub_request_address;

  // mover input register
  logic         mover_valid;
  logic         mover_staging;
  logic [34:0]  mover_address;
  logic [255:0] mover_data;
  logic [31:0]  mover_strobe;
  logic         mover_last;

  // mover's open record
  logic         mover_open;
  logic [3:0]   mover_current;
  logic [1:0]   mover_granule;
  logic [1:0]   mover_kind;

  // record picks, one cycle ahead
  logic [15:0]  pick_onehot;
  logic         pick_valid;
  logic [3:0]   pick_record;
  logic         reserved_free;

  // staging queue: a head that drives st_wr and one spare entry
  typedef struct packed {
    logic [7:0]   index;
    logic [31:0]  strobe;
    logic [255:0] data;
    logic [3:0]   record;
    logic         close;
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

  assign mover_new = !mover_open;

  assign hub_eligible = hub_valid && (hub_request ? pick_valid : !stage_full);
  assign mover_eligible = mover_valid
                          && !(stage_full && mover_staging)
                          && (mover_open || reserved_free || (pick_valid && !(hub_valid && hub_request)));
  assign hub_grant = hub_eligible && (!mover_eligible || !prefer_mover);
  assign mover_grant = mover_eligible && (!hub_eligible || prefer_mover);

  assign wr_in_ready = !rst && (!hub_valid || hub_grant);
  assign mv_wr_ready = !rst && (!mover_valid || mover_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_mover <= 1'b0;
    end else if (hub_grant && mover_eligible) begin
      prefer_mover <= 1'b1;
    end else if (mover_grant && hub_eligible) begin
      prefer_mover <= 1'b0;
    end
  end

  // write request decode, done as the flit arrives
  addr_decode_t request_decode;
  logic [39:0]  request_address;
  logic [1:0]   request_length;
  logic         request_range_bad;
  logic [1:0]   request_kind;
  logic [2:0]   request_status;

  assign request_address = wr_in_flit[39:0];
  assign request_length = wr_in_flit[41:40];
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

  // source match of an arriving flit
  logic [7:0]  in_source;
  logic [15:0] in_match;

  assign in_source = wr_in_flit[SRC_HI:SRC_LO];

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      in_match[r] = rec_state[r] == OPEN && !rec_mover[r] && rec_source[r] == in_source;
    end
    // the request ahead opens its record at this same edge
    if (hub_take_request && hub_source == in_source) begin
      in_match = in_match | pick_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hub_valid <= 1'b0;
    end else if (wr_in_ready) begin
      hub_valid <= wr_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_in_valid && wr_in_ready) begin
      hub_request <= wr_in_flit[TYPE_HI:TYPE_LO] == T_WR_REQ;
      hub_source <= in_source;
      hub_field <= wr_in_flit[FIELD_HI:FIELD_LO];
      hub_payload <= wr_in_flit[255:0];
      hub_match <= in_match;
      hub_request_kind <= request_kind;
      hub_request_status <= request_status;
      hub_request_address <= request_decode.axi_addr[39:5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mover_valid <= 1'b0;
    end else if (mv_wr_ready) begin
      mover_valid <= mv_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mv_wr_valid && mv_wr_ready) begin
      mover_staging <= mv_wr_staging;
      mover_address <= mv_wr_addr[39:5];
      mover_data <= mv_wr_data;
      mover_strobe <= mv_wr_strb;
      mover_last <= mv_wr_last;
    end
  end

  // write data check against the matched record
  logic [1:0]  hub_granule;
  logic [15:0] hub_ok;
  logic        hub_accept;
  logic [3:0]  hub_record;
  logic [1:0]  hub_kind;
  logic [3:0]  hub_received;
  logic [1:0]  hub_length;
  logic [34:0] hub_address;
  logic [4:0]  hub_first;
  logic [4:0]  hub_last;
  logic        hub_complete;
  logic [31:0] hub_strobe;

  assign hub_granule = hub_field[1:0];

  always_comb begin
    hub_kind = '0;
    hub_received = '0;
    hub_length = '0;
    hub_address = '0;
    hub_first = '0;
    hub_last = '0;
    for (int r = 0; r < RECORDS; r++) begin
      // the match was taken when the flit arrived. While it waits here its record can
      // only be reopened by the mover, so the owner is checked again but not the source.
      hub_ok[r] = hub_match[r]
                  && rec_state[r] == OPEN
                  && !rec_mover[r]
                  && !rec_received[r][hub_granule]
                  && hub_granule <= rec_length[r];
      hub_kind = hub_kind | ({2{hub_match[r]}} & rec_kind[r]);
      hub_received = hub_received | ({4{hub_match[r]}} & rec_received[r]);
      hub_length = hub_length | ({2{hub_match[r]}} & rec_length[r]);
      hub_address = hub_address | ({35{hub_match[r]}} & rec_address[r]);
      hub_first = hub_first | ({5{hub_match[r]}} & rec_first[r]);
      hub_last = hub_last | ({5{hub_match[r]}} & rec_last[r]);
    end
  end

  assign hub_accept = |hub_ok;
  assign hub_record = encode(hub_match);
  assign hub_complete = &(hub_received | (4'd1 << hub_granule) | ~length_mask(hub_length));
  // the first and last bytes apply only to the write's first and last granule
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      hub_strobe[i] = (hub_granule != 2'd0 || 5'(i) >= hub_first) && (hub_granule != hub_length || 5'(i) <= hub_last);
    end
  end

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
    end else if (mem_up) begin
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
  logic hub_take_data;
  logic hub_write_buffer;
  logic hub_write_stage;
  logic mover_write_buffer;
  logic mover_write_stage;
  logic stage_push;
  logic completion_push;
  logic [3:0] completion_record;

  assign hub_take_request = hub_grant && hub_request;
  assign hub_take_data = hub_grant && !hub_request;
  assign hub_write_buffer = hub_take_data && hub_accept && hub_kind == KIND_MEMORY;
  assign hub_write_stage = hub_take_data && hub_accept && hub_kind == KIND_STAGE;
  assign mover_write_buffer = mover_grant && mover_record_kind == KIND_MEMORY;
  assign mover_write_stage = mover_grant && mover_record_kind == KIND_STAGE;
  assign stage_push = hub_write_stage || mover_write_stage;
  assign completion_push = (hub_write_buffer && hub_complete) || (mover_write_buffer && mover_close);
  assign completion_record = mover_grant ? mover_record : hub_record;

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
      stage_new.index = {hub_address[7:2], hub_address[1:0] + hub_granule};
      stage_new.strobe = hub_strobe;
      stage_new.data = hub_payload;
      stage_new.close = hub_complete;
    end
    stage_new.record = completion_record;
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
  logic [4:0] completion_fifo [RECORDS];
  logic [4:0] completion_write;
  logic [4:0] completion_read;
  logic       completion_waiting;
  logic       completion_pop;
  logic       completion_late;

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
  logic [4:0] completion_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_late <= 1'b0;
    end else begin
      completion_late <= completion_push;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_push) begin
      completion_entry <= {mover_grant, completion_record};
    end
  end

  always_ff @(posedge clk) begin
    if (completion_late) begin
      completion_fifo[completion_write[3:0]] <= completion_entry;
    end
  end

  // burst issue
  logic                     issue_valid;
  logic [3:0]               issue_record;
  logic [15:0]              issue_onehot;
  logic                     issue_mover;
  logic                     issue_room;
  logic                     issue_go;
  logic                     issue_abort;
  logic                     issue_take;
  logic                     cmd_free;
  logic                     stale;
  logic [MESH_COUNT_W-1:0]  wait_count;
  logic [MOVER_COUNT_W-1:0] mover_outstanding;
  wr_cmd_t                  issue_cmd;

  assign issue_room = issue_mover ? mover_outstanding != MOVER_COUNT_W'(MOVER_BURSTS)
                                  : wait_count != MESH_COUNT_W'(MESH_BURSTS);
  assign issue_abort = issue_valid && !mem_up;
  assign issue_go = issue_valid && mem_up && !stale && cmd_free && issue_room;
  assign issue_take = issue_abort || issue_go;
  assign completion_pop = completion_waiting && (!issue_valid || issue_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (!issue_valid || issue_take) begin
      issue_valid <= completion_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_pop) begin
      {issue_mover, issue_record} <= completion_fifo[completion_read[3:0]];
      issue_onehot <= 16'd1 << completion_fifo[completion_read[3:0]][3:0];
    end
  end

  assign issue_cmd.mover = issue_mover;
  assign issue_cmd.kill = rec_kill[issue_record];
  assign issue_cmd.last_byte = rec_last[issue_record];
  assign issue_cmd.first_byte = rec_first[issue_record];
  assign issue_cmd.record = issue_record;
  assign issue_cmd.length = rec_length[issue_record];
  assign issue_cmd.address = rec_address[issue_record];

  // two-entry command buffer, so that issue never waits on the crossing's ready
  logic    cmd_spare_valid;
  wr_cmd_t cmd_spare;
  logic    cmd_pop;

  assign cmd_free = !cmd_spare_valid;
  assign cmd_pop = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (rst || !mem_up) begin
      cmd_valid <= 1'b0;
      cmd_spare_valid <= 1'b0;
    end else begin
      if (cmd_pop && cmd_spare_valid) begin
        cmd_spare_valid <= 1'b0;
      end else if (issue_go && cmd_valid && !cmd_pop) begin
        cmd_spare_valid <= 1'b1;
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

  // acks waiting for b, in burst order (awid 0)
  logic [19:0]           wait_fifo [MESH_BURSTS];
  logic [MESH_PTR_W-1:0] wait_write;
  logic [MESH_PTR_W-1:0] wait_read;
  logic                  wait_push;
  logic                  wait_pop;
  logic [19:0]           wait_head;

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
      wait_count <= wait_count + MESH_COUNT_W'(wait_push) - MESH_COUNT_W'(wait_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_fifo[wait_write] <= {rec_ack_node[issue_record], rec_write_id[issue_record]};
    end
  end

  // b response register
  logic       b_valid;
  logic       b_mover;
  logic [1:0] b_resp;
  logic       b_take;

  assign bresp_ready = !b_valid || b_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (bresp_ready) begin
      b_valid <= bresp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bresp_valid && bresp_ready) begin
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

  // ack queue to the hub
  logic        ack_valid;
  logic [22:0] ack_entry;
  logic        ack_spare_valid;
  logic [22:0] ack_spare;
  logic        ack_room;
  logic        ack_pop;
  logic        ack_push;
  logic [22:0] ack_new;

  assign ack_room = !ack_spare_valid;
  assign ack_pop = ack_valid && wr_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      ack_spare_valid <= 1'b0;
    end else begin
      if (ack_pop && ack_spare_valid) begin
        ack_spare_valid <= 1'b0;
      end else if (ack_push && ack_valid && !ack_pop) begin
        ack_spare_valid <= 1'b1;
      end
      if (ack_pop) begin
        ack_valid <= ack_spare_valid || ack_push;
      end else if (ack_push) begin
        ack_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ack_pop && ack_spare_valid) begin
      ack_entry <= ack_spare;
    end else if (ack_push && (!ack_valid || ack_pop)) begin
      ack_entry <= ack_new;
    end
    if (ack_push && ack_valid && !ack_pop) begin
      ack_spare <= ack_new;
    end
  end

  assign wr_out_valid = ack_valid;
  assign wr_out_flit = {T_WR_ACK, ack_entry[22:15], cfg_node_id, ack_entry[14:3], 253'd0, ack_entry[2:0]};

  // mesh acks: b response, abort, or a record that finished without memory
  logic [15:0] mesh_pick;
  logic        mesh_pick_live;
  logic        b_mesh;
  logic        abort_mesh;
  logic        mesh_record_sent;
  logic [11:0] mesh_write_id;
  logic [7:0]  mesh_ack_node;
  logic [2:0]  mesh_status;

  assign b_mesh = b_valid && !b_mover;
  assign abort_mesh = stale && !b_mesh && wait_count != '0;
  assign mesh_pick_live = |(mesh_pick & rec_ack_mesh);
  assign ack_push = ack_room && (b_mesh || abort_mesh || mesh_pick_live);
  assign wait_pop = ack_room && (b_mesh || abort_mesh);
  assign mesh_record_sent = ack_room && !b_mesh && !abort_mesh && mesh_pick_live;

  always_comb begin
    mesh_write_id = '0;
    mesh_ack_node = '0;
    mesh_status = '0;
    for (int r = 0; r < RECORDS; r++) begin
      mesh_write_id = mesh_write_id | ({12{mesh_pick[r]}} & rec_write_id[r]);
      mesh_ack_node = mesh_ack_node | ({8{mesh_pick[r]}} & rec_ack_node[r]);
      mesh_status = mesh_status | ({3{mesh_pick[r]}} & rec_status[r]);
    end
  end

  always_comb begin
    if (b_mesh) begin
      ack_new = {wait_head, b_status(b_resp)};
    end else if (abort_mesh) begin
      ack_new = {wait_head, ST_ABORT};
    end else begin
      ack_new = {mesh_ack_node, mesh_write_id, mesh_status};
    end
  end

  // the current pick is left out of the next one, whether or not it is sent,
  // so the pick never waits for the send decision
  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_pick <= '0;
    end else begin
      mesh_pick <= lowest_onehot(rec_ack_mesh & ~mesh_pick);
    end
  end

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
  assign b_take = b_for_mover || (b_mesh && ack_room);

  always_comb begin
    mover_pick_status = '0;
    for (int r = 0; r < RECORDS; r++) begin
      mover_pick_status = mover_pick_status | ({3{mover_pick[r]}} & rec_status[r]);
    end
  end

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
    end else begin
      mover_outstanding <= mover_outstanding
                           + MOVER_COUNT_W'(issue_go && issue_mover)
                           - MOVER_COUNT_W'(b_for_mover || abort_mover);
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
  assign pool_first = lowest_onehot({1'b0, rec_free[14:0]});
  assign pool_second = lowest_onehot({1'b0, rec_free[14:0]} & ~pick_onehot);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_onehot <= 16'd0;
      pick_valid <= 1'b0;
      pick_record <= 4'd0;
      reserved_free <= 1'b0;
    end else begin
      pick_onehot <= pool_take ? pool_second : pool_first;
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
            if (hub_take_data && hub_ok[r] && hub_complete) begin
              rec_state[r] <= hub_kind == KIND_DISCARD ? ACK : WAIT;
            end else if (mover_grant && mover_target[r] && mover_close) begin
              rec_state[r] <= mover_record_kind == KIND_DISCARD ? ACK : WAIT;
            end
          end
          WAIT: begin
            if (issue_take && issue_onehot[r]) begin
              rec_state[r] <= issue_abort ? ACK : ISSUED;
            end else if (stage_pop_close && stage_pop_record == 4'(r)) begin
              rec_state[r] <= ACK;
            end
          end
          ISSUED: begin
            if (!mem_up || (freed_valid && freed_record == 4'(r))) begin
              rec_state[r] <= FREE;
            end
          end
          ACK: begin
            if ((mesh_record_sent && mesh_pick[r]) || (mover_record_sent && mover_pick[r])) begin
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

  // record contents
  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      // the picked record is free, so its fields can take the waiting request's
      // values whether or not the request is granted this cycle
      if (hub_valid && hub_request && pick_onehot[r]) begin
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
      end
      if (close_valid && close_onehot[r]) begin
        rec_address[r] <= close_address;
        rec_first[r] <= close_first;
        rec_last[r] <= close_last;
        rec_kill[r] <= close_kill;
        rec_length[r] <= close_length;
        rec_status[r] <= close_status;
      end
      if (issue_abort && issue_onehot[r]) begin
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
              || (wr_in_valid && wr_in_ready)
              || (mv_wr_valid && mv_wr_ready)
              || free_valid
              || bresp_valid;
    end
  end

  assign busy_now = hub_valid
                || mover_valid
                || buf_wr_en
                || wr_drop
                || wr_mv_done
                || stage_valid
                || ack_valid
                || |rec_used
                || completion_waiting
                || completion_late
                || issue_valid
                || cmd_valid
                || cmd_spare_valid
                || freed_valid
                || close_valid
                || b_valid
                || wait_count != '0
                || mover_outstanding != '0;

endmodule
