-- nodes 0 and 1 are mesh sources, node 2 is the control processor and the
-- destination of mover copies to a node
const
  SOURCES: 2;
  CP: 2;
  IDS: 2;
  SOURCE0_OPS: 2;
  SOURCE1_OPS: 1;
  DESCRIPTORS: 2;
  HUB_DEPTH: 2;
  OUT_CREDITS: 2;
  TAGS: 2;
  RECORDS: 3;
  RETURN_DEPTH: 2;
  AR_DEPTH: 2;
  MEM_READS: 3;
  MEM_WRITES: 3;
  MAX_VERSION: 4;
  MOVER_ARID: 2;
  NOC_RESETS: 1;
  MEM_RESETS: 1;
  WAIT_FOR_DRAIN: true;
  ACKS_IN_ARRIVAL_ORDER: true;

type
  node_t: 0..2;
  source_t: 0..SOURCES - 1;
  id_t: 0..IDS - 1;
  next_t: 0..IDS;
  tag_t: 0..TAGS - 1;
  rec_t: 0..RECORDS - 1;
  arid_t: 0..MOVER_ARID;
  version_t: 0..MAX_VERSION;
  hub_count_t: 0..HUB_DEPTH;
  out_count_t: 0..OUT_CREDITS;

  op_kind_t: enum { READ, WRITE, MODE5, TO_NODE };
  op_state_t: enum { UNSENT, MESH, INSIDE, LOST, DONE };
  in_kind_t: enum { RD_REQ, WR_REQ, WR_DATA, MV_CMD };
  out_kind_t: enum { RD_DATA, RD_ERR, WR_ACK, MV_RUN, MV_DATA, MV_DONE };
  status_t: enum { OK, ABORT, QUEUE_FULL };

  in_flit_t: record
    kind: in_kind_t;
    source: node_t;
    id: id_t;
    mode: op_kind_t;
  end;

  out_flit_t: record
    kind: out_kind_t;
    dest: node_t;
    id: id_t;
    status: status_t;
    version: version_t;
  end;

  tag_state_t: enum { TAG_FREE, TAG_WAIT, TAG_ERROR };
  tag_entry_t: record
    state: tag_state_t;
    owner: source_t;
    id: id_t;
  end;

  rec_state_t: enum { REC_FREE, REC_COLLECT, REC_ISSUED, REC_ACK };
  rec_entry_t: record
    state: rec_state_t;
    mover: boolean;
    owner: source_t;
    id: id_t;
    abort: boolean;
    status: status_t;
    version: version_t;
  end;

  ar_entry_t: record
    arid: arid_t;
    beats: 1..2;
  end;

  beat_t: record
    arid: arid_t;
    version: version_t;
  end;

  bresp_t: record
    rec: rec_t;
    version: version_t;
  end;

  burst_t: record
    rec: rec_t;
    mover: boolean;
  end;

  mover_phase_t: enum { MV_IDLE, MV_READ, MV_SCALE, MV_RUN_FLIT, MV_DATA_FLIT, MV_DRAIN };
  noc_phase_t: enum { NOC_RUNNING, NOC_HELD };

var
  -- requesters and their ghost records
  op_state: array [node_t] of array [id_t] of op_state_t;
  op_kind: array [node_t] of array [id_t] of op_kind_t;
  op_floor: array [source_t] of array [id_t] of version_t;
  next_op: array [node_t] of next_t;
  acked_version: version_t;
  run_open: array [id_t] of boolean;

  -- mesh toward the gateway, flits of one node in order
  mesh: array [node_t] of array [0..1] of in_flit_t;
  mesh_count: array [node_t] of 0..2;

  -- hub and credits
  noc_phase: noc_phase_t;
  noc_resets: 0..NOC_RESETS;
  hub: array [0..HUB_DEPTH - 1] of in_flit_t;
  hub_count: hub_count_t;
  in_credits: hub_count_t;
  out_credits: out_count_t;
  outq: array [0..OUT_CREDITS - 1] of out_flit_t;
  outq_count: out_count_t;

  -- read tags and write records
  tags: array [tag_t] of tag_entry_t;
  recs: array [rec_t] of rec_entry_t;

  -- mover
  queue_valid: boolean;
  queue_id: id_t;
  queue_mode: op_kind_t;
  mover_phase: mover_phase_t;
  mover_id: id_t;
  mover_mode: op_kind_t;
  mover_beats: 0..1;
  mover_writes: 0..2;
  mover_status: status_t;
  done_valid: boolean;
  done_id: id_t;
  done_status: status_t;
  desc_writes: array [id_t] of 0..2;

  -- crossings
  ar_fifo: array [0..AR_DEPTH - 1] of ar_entry_t;
  ar_count: 0..AR_DEPTH;
  burst_fifo: array [0..RECORDS - 1] of burst_t;
  burst_count: 0..RECORDS;
  b_fifo: array [0..RECORDS - 1] of bresp_t;
  b_count: 0..RECORDS;
  rb: array [0..RETURN_DEPTH - 1] of beat_t;
  rb_count: 0..RETURN_DEPTH;

  -- mem side and memory station
  mem_up: boolean;
  mem_resets: 0..MEM_RESETS;
  draining: boolean;
  mem_reads: array [0..MEM_READS - 1] of ar_entry_t;
  mem_read_count: 0..MEM_READS;
  w_valid: boolean;
  w_burst: burst_t;
  mem_writes: array [0..MEM_WRITES - 1] of burst_t;
  mem_write_count: 0..MEM_WRITES;
  mem_version: version_t;

-- common functions
function awid_of(mover: boolean): 0..1;
begin
  if mover then return 1; else return 0; endif;
end;

function mesh_write_waits(): boolean;
begin
  return hub_count > 0 & hub[0].kind = WR_REQ;
end;

function arid_in_use(a: arid_t): boolean;
begin
  for i: 0..AR_DEPTH - 1 do
    if i < ar_count & ar_fifo[i].arid = a then return true; endif;
  end;
  for i: 0..MEM_READS - 1 do
    if i < mem_read_count & mem_reads[i].arid = a then return true; endif;
  end;
  for i: 0..RETURN_DEPTH - 1 do
    if i < rb_count & rb[i].arid = a then return true; endif;
  end;
  return false;
end;

function rec_in_use(r: rec_t): boolean;
begin
  for i: 0..RECORDS - 1 do
    if i < burst_count & burst_fifo[i].rec = r then return true; endif;
  end;
  if w_valid & w_burst.rec = r then return true; endif;
  for i: 0..MEM_WRITES - 1 do
    if i < mem_write_count & mem_writes[i].rec = r then return true; endif;
  end;
  for i: 0..RECORDS - 1 do
    if i < b_count & b_fifo[i].rec = r then return true; endif;
  end;
  return false;
end;

procedure clear_rec(r: rec_t);
begin
  recs[r].state := REC_FREE;
  undefine recs[r].mover;
  undefine recs[r].owner;
  undefine recs[r].id;
  undefine recs[r].abort;
  undefine recs[r].status;
  undefine recs[r].version;
end;

procedure clear_tag(t: tag_t);
begin
  tags[t].state := TAG_FREE;
  undefine tags[t].owner;
  undefine tags[t].id;
end;

procedure take_rec(r: rec_t);
begin
  assert recs[r].state = REC_FREE "record taken twice";
  assert !rec_in_use(r) "record reused while the mem side still uses it";
end;

procedure send(kind: out_kind_t; dest: node_t; id: id_t; status: status_t; version: version_t);
begin
  assert out_credits > 0 "flit sent without an outbound credit";
  out_credits := out_credits - 1;
  outq[outq_count].kind := kind;
  outq[outq_count].dest := dest;
  outq[outq_count].id := id;
  outq[outq_count].status := status;
  outq[outq_count].version := version;
  outq_count := outq_count + 1;
end;

procedure hub_pop();
begin
  for i: 0..HUB_DEPTH - 2 do
    if i + 1 < hub_count then
      hub[i] := hub[i + 1];
    endif;
  end;
  undefine hub[hub_count - 1];
  hub_count := hub_count - 1;
  in_credits := in_credits + 1;
end;

procedure rb_pop();
begin
  for i: 0..RETURN_DEPTH - 2 do
    if i + 1 < rb_count then rb[i] := rb[i + 1]; endif;
  end;
  undefine rb[rb_count - 1];
  rb_count := rb_count - 1;
end;

procedure push_ar(a: arid_t; beats: 1..2);
begin
  ar_fifo[ar_count].arid := a;
  ar_fifo[ar_count].beats := beats;
  ar_count := ar_count + 1;
end;

procedure push_burst(r: rec_t);
begin
  assert burst_count < RECORDS "burst command FIFO overflow";
  burst_fifo[burst_count].rec := r;
  burst_fifo[burst_count].mover := recs[r].mover;
  burst_count := burst_count + 1;
end;

procedure clear_crossings();
begin
  undefine ar_fifo;
  ar_count := 0;
  undefine burst_fifo;
  burst_count := 0;
  undefine b_fifo;
  b_count := 0;
  undefine rb;
  rb_count := 0;
end;

procedure clear_mover();
begin
  queue_valid := false;
  undefine queue_id;
  undefine queue_mode;
  mover_phase := MV_IDLE;
  undefine mover_id;
  undefine mover_mode;
  undefine mover_beats;
  undefine mover_writes;
  undefine mover_status;
  done_valid := false;
  undefine done_id;
  undefine done_status;
end;

procedure finish(n: node_t; id: id_t);
begin
  assert op_state[n][id] = INSIDE "completion for a request that expects none";
  op_state[n][id] := DONE;
end;

function free_mover_rec(): 0..RECORDS;
begin
  if recs[0].state = REC_FREE then return 0; endif;
  if !mesh_write_waits() then
    for r: 1..RECORDS - 1 do
      if recs[r].state = REC_FREE then return r; endif;
    end;
  endif;
  return RECORDS;
end;

function quiescent(): boolean;
begin
  for n: node_t do
    for i: id_t do
      if op_state[n][i] = MESH | op_state[n][i] = INSIDE then return false; endif;
    end;
    if mesh_count[n] > 0 then return false; endif;
  end;
  for t: tag_t do
    if tags[t].state != TAG_FREE then return false; endif;
  end;
  for r: rec_t do
    if recs[r].state != REC_FREE then return false; endif;
  end;
  return noc_phase = NOC_RUNNING & mem_up & hub_count = 0 & outq_count = 0
    & mover_phase = MV_IDLE & !queue_valid & !done_valid
    & ar_count = 0 & burst_count = 0 & b_count = 0 & rb_count = 0
    & mem_read_count = 0 & !w_valid & mem_write_count = 0;
end;

startstate
begin
  for n: node_t do
    for i: id_t do
      op_state[n][i] := UNSENT;
      undefine op_kind[n][i];
    end;
    next_op[n] := 0;
    if n = 0 then next_op[n] := IDS - SOURCE0_OPS; endif;
    if n = 1 then next_op[n] := IDS - SOURCE1_OPS; endif;
    if n = CP then next_op[n] := IDS - DESCRIPTORS; endif;
    undefine mesh[n];
    mesh_count[n] := 0;
  end;
  undefine op_floor;
  acked_version := 0;
  for i: id_t do run_open[i] := false; end;

  noc_phase := NOC_RUNNING;
  noc_resets := NOC_RESETS;
  undefine hub;
  hub_count := 0;
  in_credits := HUB_DEPTH;
  out_credits := OUT_CREDITS;
  undefine outq;
  outq_count := 0;

  for t: tag_t do clear_tag(t); end;
  for r: rec_t do clear_rec(r); end;
  clear_mover();
  for i: id_t do desc_writes[i] := 0; end;

  clear_crossings();
  mem_up := true;
  mem_resets := MEM_RESETS;
  draining := false;
  undefine mem_reads;
  mem_read_count := 0;
  w_valid := false;
  undefine w_burst;
  undefine mem_writes;
  mem_write_count := 0;
  mem_version := 0;
end;

-- mesh sources
ruleset s: source_t do
  rule "source sends a read"
    next_op[s] < IDS & mesh_count[s] = 0
  ==>
  begin
    op_state[s][next_op[s]] := MESH;
    op_kind[s][next_op[s]] := READ;
    op_floor[s][next_op[s]] := acked_version;
    mesh[s][0].kind := RD_REQ;
    mesh[s][0].source := s;
    mesh[s][0].id := next_op[s];
    mesh_count[s] := 1;
    next_op[s] := next_op[s] + 1;
  end;

  rule "source sends a write"
    next_op[s] < IDS & mesh_count[s] = 0
  ==>
  begin
    op_state[s][next_op[s]] := MESH;
    op_kind[s][next_op[s]] := WRITE;
    mesh[s][0].kind := WR_REQ;
    mesh[s][0].source := s;
    mesh[s][0].id := next_op[s];
    mesh[s][1].kind := WR_DATA;
    mesh[s][1].source := s;
    mesh[s][1].id := next_op[s];
    mesh_count[s] := 2;
    next_op[s] := next_op[s] + 1;
  end;
end;

-- control processor
ruleset m: op_kind_t do
  rule "control processor sends a descriptor"
    (m = MODE5 | m = TO_NODE) & next_op[CP] < IDS & mesh_count[CP] = 0
  ==>
  begin
    op_state[CP][next_op[CP]] := MESH;
    op_kind[CP][next_op[CP]] := m;
    mesh[CP][0].kind := MV_CMD;
    mesh[CP][0].source := CP;
    mesh[CP][0].id := next_op[CP];
    mesh[CP][0].mode := m;
    mesh_count[CP] := 1;
    next_op[CP] := next_op[CP] + 1;
  end;
end;

-- router, inbound
ruleset n: node_t do
  rule "router delivers a flit to the hub"
    noc_phase = NOC_RUNNING & mesh_count[n] > 0 & in_credits > 0
  ==>
  begin
    assert hub_count < HUB_DEPTH "hub FIFO overflow";
    in_credits := in_credits - 1;
    hub[hub_count] := mesh[n][0];
    hub_count := hub_count + 1;
    if mesh[n][0].kind != WR_DATA then
      op_state[n][mesh[n][0].id] := INSIDE;
    endif;
    if mesh_count[n] = 2 then
      mesh[n][0] := mesh[n][1];
    endif;
    undefine mesh[n][mesh_count[n] - 1];
    mesh_count[n] := mesh_count[n] - 1;
  end;
end;

-- router, outbound: the destination has room, so the router always delivers
rule "router delivers an outbound flit"
  noc_phase = NOC_RUNNING & outq_count > 0
==>
var flit: out_flit_t;
begin
  flit := outq[0];
  for i: 0..OUT_CREDITS - 2 do
    if i + 1 < outq_count then outq[i] := outq[i + 1]; endif;
  end;
  undefine outq[outq_count - 1];
  outq_count := outq_count - 1;
  assert out_credits < OUT_CREDITS "outbound credit above its maximum";
  out_credits := out_credits + 1;

  switch flit.kind
  case RD_DATA, RD_ERR:
    assert flit.dest != CP "read response to the control processor";
    assert op_kind[flit.dest][flit.id] = READ "read response for a write";
    if flit.kind = RD_DATA then
      assert flit.version >= op_floor[flit.dest][flit.id] "read returned data older than an acknowledged write";
    endif;
    finish(flit.dest, flit.id);
  case WR_ACK:
    assert flit.dest != CP "write ack to the control processor";
    assert op_kind[flit.dest][flit.id] = WRITE "write ack for a read";
    for i: id_t do
      if i < flit.id & op_state[flit.dest][i] != UNSENT & op_kind[flit.dest][i] = WRITE then
        assert op_state[flit.dest][i] != INSIDE "writes of one source acknowledged out of order";
      endif;
    end;
    if flit.status = OK & flit.version > acked_version then
      acked_version := flit.version;
    endif;
    finish(flit.dest, flit.id);
  case MV_RUN:
    assert flit.dest = CP & op_kind[CP][flit.id] = TO_NODE & op_state[CP][flit.id] = INSIDE "unexpected run flit";
    assert forall i: id_t do !run_open[i] end "run flit inside an open run";
    run_open[flit.id] := true;
  case MV_DATA:
    assert flit.dest = CP & op_state[CP][flit.id] = INSIDE "unexpected mover data";
    assert run_open[flit.id] "mover data outside its run";
    run_open[flit.id] := false;
  case MV_DONE:
    assert flit.dest = CP "mover completion to a mesh source";
    assert !run_open[flit.id] "mover completion before its run ended";
    finish(CP, flit.id);
  endswitch;
end;

-- hub head: read requests
rule "read intake takes a read request"
  noc_phase = NOC_RUNNING & hub_count > 0 & hub[0].kind = RD_REQ
  & exists t: tag_t do tags[t].state = TAG_FREE endexists
  & (!mem_up | ar_count < AR_DEPTH)
==>
var t: tag_t;
begin
  t := 0;
  while tags[t].state != TAG_FREE do t := t + 1; end;
  assert !arid_in_use(t) "tag reused while its ARID is still in use";
  tags[t].owner := hub[0].source;
  tags[t].id := hub[0].id;
  if mem_up then
    tags[t].state := TAG_WAIT;
    push_ar(t, 1);
  else
    tags[t].state := TAG_ERROR;
  endif;
  hub_pop();
end;

-- hub head: write requests and data
rule "write slots open a record"
  noc_phase = NOC_RUNNING & hub_count > 0 & hub[0].kind = WR_REQ
  & exists r: rec_t do r > 0 & recs[r].state = REC_FREE endexists
==>
var r: rec_t;
begin
  r := 1;
  while recs[r].state != REC_FREE do r := r + 1; end;
  take_rec(r);
  for q: rec_t do
    if recs[q].state = REC_COLLECT & !recs[q].mover then
      assert recs[q].owner != hub[0].source "second open write from one source";
    endif;
  end;
  recs[r].state := REC_COLLECT;
  recs[r].mover := false;
  recs[r].owner := hub[0].source;
  recs[r].id := hub[0].id;
  recs[r].abort := !mem_up;
  hub_pop();
end;

rule "write slots take write data"
  noc_phase = NOC_RUNNING & hub_count > 0 & hub[0].kind = WR_DATA
==>
var found: boolean;
begin
  found := false;
  for r: rec_t do
    if !found & recs[r].state = REC_COLLECT & !recs[r].mover & recs[r].owner = hub[0].source then
      found := true;
      assert recs[r].id = hub[0].id "write data matched to another write";
      if recs[r].abort then
        recs[r].state := REC_ACK;
        recs[r].status := ABORT;
        recs[r].version := 0;
      else
        recs[r].state := REC_ISSUED;
        push_burst(r);
      endif;
    endif;
  end;
  hub_pop();
end;

-- hub head: mover commands
rule "mover queues a descriptor"
  noc_phase = NOC_RUNNING & hub_count > 0 & hub[0].kind = MV_CMD & !queue_valid
==>
begin
  queue_valid := true;
  queue_id := hub[0].id;
  queue_mode := hub[0].mode;
  hub_pop();
end;

rule "mover refuses a descriptor"
  noc_phase = NOC_RUNNING & hub_count > 0 & hub[0].kind = MV_CMD & queue_valid & out_credits > 0
==>
begin
  send(MV_DONE, CP, hub[0].id, QUEUE_FULL, 0);
  hub_pop();
end;

-- read return
rule "read return sends a response"
  noc_phase = NOC_RUNNING & rb_count > 0 & rb[0].arid < TAGS & out_credits > 0
==>
var t: tag_t;
begin
  t := rb[0].arid;
  assert tags[t].state = TAG_WAIT "R beat for a tag that expects none";
  send(RD_DATA, tags[t].owner, tags[t].id, OK, rb[0].version);
  clear_tag(t);
  rb_pop();
end;

ruleset t: tag_t do
  rule "read return sends an error"
    noc_phase = NOC_RUNNING & tags[t].state = TAG_ERROR & out_credits > 0
  ==>
  begin
    send(RD_ERR, tags[t].owner, tags[t].id, ABORT, 0);
    clear_tag(t);
  end;
end;

-- write acks and B responses
rule "write slots take a B response"
  noc_phase = NOC_RUNNING & b_count > 0
==>
var r: rec_t;
begin
  r := b_fifo[0].rec;
  assert recs[r].state = REC_ISSUED "B response for a record that expects none";
  if recs[r].mover then
    assert mover_phase = MV_SCALE | mover_phase = MV_DRAIN "mover B response with no descriptor running";
    mover_writes := mover_writes - 1;
    desc_writes[mover_id] := desc_writes[mover_id] - 1;
    clear_rec(r);
  else
    recs[r].state := REC_ACK;
    recs[r].status := OK;
    recs[r].version := b_fifo[0].version;
  endif;
  for i: 0..RECORDS - 2 do
    if i + 1 < b_count then b_fifo[i] := b_fifo[i + 1]; endif;
  end;
  undefine b_fifo[b_count - 1];
  b_count := b_count - 1;
end;

ruleset r: rec_t do
  -- acks of one source leave in arrival order, aborted ones included
  rule "write slots send an ack"
    noc_phase = NOC_RUNNING & recs[r].state = REC_ACK & out_credits > 0
    & (!ACKS_IN_ARRIVAL_ORDER | !exists q: rec_t do
          recs[q].state != REC_FREE & !recs[q].mover & recs[q].owner = recs[r].owner
          & recs[q].id < recs[r].id endexists)
  ==>
  begin
    send(WR_ACK, recs[r].owner, recs[r].id, recs[r].status, recs[r].version);
    clear_rec(r);
  end;
end;

-- mover
rule "mover starts a descriptor"
  noc_phase = NOC_RUNNING & mover_phase = MV_IDLE & queue_valid & (!mem_up | ar_count < AR_DEPTH)
==>
begin
  mover_id := queue_id;
  mover_mode := queue_mode;
  mover_writes := 0;
  queue_valid := false;
  undefine queue_id;
  undefine queue_mode;
  if !mem_up then
    mover_status := ABORT;
    mover_phase := MV_DRAIN;
  else
    for i: id_t do
      assert desc_writes[i] = 0 "descriptor reads before the previous descriptor's writes completed";
    end;
    assert !arid_in_use(MOVER_ARID) "mover ARID still in use";
    mover_status := OK;
    if mover_mode = MODE5 then
      push_ar(MOVER_ARID, 2);
      mover_beats := 0;
      mover_phase := MV_READ;
    else
      push_ar(MOVER_ARID, 1);
      mover_phase := MV_RUN_FLIT;
    endif;
  endif;
end;

rule "mover beat that no descriptor expects"
  noc_phase = NOC_RUNNING & rb_count > 0 & rb[0].arid = MOVER_ARID
  & (mover_phase = MV_IDLE | mover_phase = MV_SCALE | mover_phase = MV_DRAIN)
==>
begin
  error "mover beat that no descriptor expects";
end;

rule "mode 5 takes the first beat of a pair"
  noc_phase = NOC_RUNNING & mover_phase = MV_READ & mover_beats = 0
  & rb_count > 0 & rb[0].arid = MOVER_ARID
==>
begin
  mover_beats := 1;
  rb_pop();
end;

rule "mode 5 writes a data granule"
  noc_phase = NOC_RUNNING & mover_phase = MV_READ & mover_beats = 1
  & rb_count > 0 & rb[0].arid = MOVER_ARID & free_mover_rec() < RECORDS
==>
var r: rec_t;
begin
  r := free_mover_rec();
  take_rec(r);
  recs[r].state := REC_ISSUED;
  recs[r].mover := true;
  push_burst(r);
  mover_writes := mover_writes + 1;
  desc_writes[mover_id] := desc_writes[mover_id] + 1;
  undefine mover_beats;
  mover_phase := MV_SCALE;
  rb_pop();
end;

rule "mode 5 writes the scale granule"
  noc_phase = NOC_RUNNING & mover_phase = MV_SCALE & free_mover_rec() < RECORDS
==>
var r: rec_t;
begin
  r := free_mover_rec();
  take_rec(r);
  recs[r].state := REC_ISSUED;
  recs[r].mover := true;
  push_burst(r);
  mover_writes := mover_writes + 1;
  desc_writes[mover_id] := desc_writes[mover_id] + 1;
  mover_phase := MV_DRAIN;
end;

rule "mover sends a run flit"
  noc_phase = NOC_RUNNING & mover_phase = MV_RUN_FLIT & out_credits > 0
==>
begin
  if mover_status = OK then
    send(MV_RUN, CP, mover_id, OK, 0);
    mover_phase := MV_DATA_FLIT;
  else
    mover_phase := MV_DRAIN;
  endif;
end;

rule "mover sends a data flit"
  noc_phase = NOC_RUNNING & mover_phase = MV_DATA_FLIT & out_credits > 0
  & ((rb_count > 0 & rb[0].arid = MOVER_ARID) | mover_status = ABORT)
==>
begin
  if mover_status = OK then
    rb_pop();
  endif;
  send(MV_DATA, CP, mover_id, OK, 0);
  mover_phase := MV_DRAIN;
end;

rule "mover ends a descriptor"
  noc_phase = NOC_RUNNING & mover_phase = MV_DRAIN & mover_writes = 0 & !done_valid
==>
begin
  done_valid := true;
  done_id := mover_id;
  done_status := mover_status;
  mover_phase := MV_IDLE;
  undefine mover_id;
  undefine mover_mode;
  undefine mover_writes;
  undefine mover_status;
end;

rule "mover sends a completion"
  noc_phase = NOC_RUNNING & done_valid & out_credits > 0
==>
begin
  send(MV_DONE, CP, done_id, done_status, 0);
  done_valid := false;
  undefine done_id;
  undefine done_status;
end;

-- mem side, reads
rule "mem side issues an AR"
  mem_up & ar_count > 0 & mem_read_count < MEM_READS
==>
begin
  mem_reads[mem_read_count] := ar_fifo[0];
  mem_read_count := mem_read_count + 1;
  for i: 0..AR_DEPTH - 2 do
    if i + 1 < ar_count then ar_fifo[i] := ar_fifo[i + 1]; endif;
  end;
  undefine ar_fifo[ar_count - 1];
  ar_count := ar_count - 1;
end;

-- the memory returns beats in order per ID and in any order across IDs
ruleset i: 0..MEM_READS - 1 do
  rule "memory returns an R beat"
    mem_up & i < mem_read_count
    & !(exists j: 0..MEM_READS - 1 do j < i & mem_reads[j].arid = mem_reads[i].arid endexists)
    & (draining | rb_count < RETURN_DEPTH)
  ==>
  begin
    if !draining then
      rb[rb_count].arid := mem_reads[i].arid;
      if mem_reads[i].arid = MOVER_ARID then
        rb[rb_count].version := 0;
      else
        rb[rb_count].version := mem_version;
      endif;
      rb_count := rb_count + 1;
    endif;
    if mem_reads[i].beats = 2 then
      mem_reads[i].beats := 1;
    else
      for j: 0..MEM_READS - 2 do
        if j >= i & j + 1 < mem_read_count then mem_reads[j] := mem_reads[j + 1]; endif;
      end;
      undefine mem_reads[mem_read_count - 1];
      mem_read_count := mem_read_count - 1;
    endif;
  end;
end;

-- mem side, writes
rule "mem side issues AW"
  mem_up & !w_valid & burst_count > 0
==>
begin
  w_valid := true;
  w_burst := burst_fifo[0];
  for i: 0..RECORDS - 2 do
    if i + 1 < burst_count then burst_fifo[i] := burst_fifo[i + 1]; endif;
  end;
  undefine burst_fifo[burst_count - 1];
  burst_count := burst_count - 1;
end;

rule "mem side sends the W beats"
  mem_up & w_valid & mem_write_count < MEM_WRITES
==>
begin
  mem_writes[mem_write_count] := w_burst;
  mem_write_count := mem_write_count + 1;
  w_valid := false;
  undefine w_burst;
end;

ruleset i: 0..MEM_WRITES - 1 do
  rule "memory completes a write"
    mem_up & i < mem_write_count
    & !(exists j: 0..MEM_WRITES - 1 do
          j < i & awid_of(mem_writes[j].mover) = awid_of(mem_writes[i].mover) endexists)
  ==>
  var version: version_t;
  begin
    version := 0;
    if !mem_writes[i].mover then
      mem_version := mem_version + 1;
      version := mem_version;
    endif;
    if !draining then
      b_fifo[b_count].rec := mem_writes[i].rec;
      b_fifo[b_count].version := version;
      b_count := b_count + 1;
    endif;
    for j: 0..MEM_WRITES - 2 do
      if j >= i & j + 1 < mem_write_count then mem_writes[j] := mem_writes[j + 1]; endif;
    end;
    undefine mem_writes[mem_write_count - 1];
    mem_write_count := mem_write_count - 1;
  end;
end;

-- noc reset
rule "noc reset in mid-traffic"
  noc_resets > 0 & noc_phase = NOC_RUNNING
==>
begin
  noc_resets := noc_resets - 1;
  noc_phase := NOC_HELD;
  for n: node_t do
    for i: id_t do
      if op_state[n][i] = INSIDE then op_state[n][i] := LOST; endif;
    end;
  end;
  for i: id_t do run_open[i] := false; end;
  undefine hub;
  hub_count := 0;
  in_credits := 0;
  undefine outq;
  outq_count := 0;
  out_credits := OUT_CREDITS;
  for t: tag_t do clear_tag(t); end;
  for r: rec_t do clear_rec(r); end;
  clear_mover();
  for i: id_t do desc_writes[i] := 0; end;
  clear_crossings();
  draining := mem_up;
end;

rule "noc side leaves reset"
  noc_phase = NOC_HELD
  & (!WAIT_FOR_DRAIN | !mem_up | (mem_read_count = 0 & !w_valid & mem_write_count = 0))
==>
begin
  noc_phase := NOC_RUNNING;
  draining := false;
  in_credits := HUB_DEPTH;
end;

-- mem reset
rule "mem reset in mid-traffic"
  mem_resets > 0 & mem_up
==>
begin
  mem_resets := mem_resets - 1;
  mem_up := false;
  draining := false;
  clear_crossings();
  undefine mem_reads;
  mem_read_count := 0;
  w_valid := false;
  undefine w_burst;
  undefine mem_writes;
  mem_write_count := 0;

  if noc_phase = NOC_RUNNING then
    for t: tag_t do
      if tags[t].state = TAG_WAIT then tags[t].state := TAG_ERROR; endif;
    end;
    for r: rec_t do
      if recs[r].state = REC_COLLECT then
        recs[r].abort := true;
      elsif recs[r].state = REC_ISSUED then
        if recs[r].mover then
          mover_writes := mover_writes - 1;
          desc_writes[mover_id] := desc_writes[mover_id] - 1;
          clear_rec(r);
        else
          recs[r].state := REC_ACK;
          recs[r].status := ABORT;
          recs[r].version := 0;
        endif;
      endif;
    end;
    if mover_phase != MV_IDLE then
      mover_status := ABORT;
      if mover_phase = MV_READ | mover_phase = MV_SCALE then
        undefine mover_beats;
        mover_phase := MV_DRAIN;
      endif;
    endif;
  endif;
end;

rule "mem side leaves reset"
  !mem_up
==>
begin
  mem_up := true;
end;

invariant "inbound credits within their maximum"
  noc_phase = NOC_HELD | in_credits + hub_count = HUB_DEPTH;

invariant "outbound credits within their maximum"
  out_credits + outq_count = OUT_CREDITS;

invariant "one owner per request"
  forall a: rec_t do forall b: rec_t do
    (a != b & recs[a].state != REC_FREE & recs[b].state != REC_FREE
     & !recs[a].mover & !recs[b].mover)
    -> !(recs[a].owner = recs[b].owner & recs[a].id = recs[b].id)
  end end
  & forall a: tag_t do forall b: tag_t do
    (a != b & tags[a].state != TAG_FREE & tags[b].state != TAG_FREE)
    -> !(tags[a].owner = tags[b].owner & tags[a].id = tags[b].id)
  end end;

liveness "every state can reach quiescence"
  quiescent();

-- mover covers are met at once in a run without descriptors
cover "mover borrows a shared record"
  DESCRIPTORS = 0 | exists r: rec_t do r > 0 & recs[r].state != REC_FREE & recs[r].mover endexists;

cover "mesh write request waits with every shared record taken"
  noc_phase = NOC_RUNNING & mesh_write_waits()
  & forall r: rec_t do r = 0 | recs[r].state != REC_FREE end;

cover "noc side held while the mem side finishes a burst"
  noc_phase = NOC_HELD & (w_valid | mem_write_count > 0);

cover "noc side held while the mem side drops R beats"
  noc_phase = NOC_HELD & draining & mem_read_count > 0;

cover "write data dropped after a noc reset"
  noc_phase = NOC_RUNNING & hub_count > 0 & hub[0].kind = WR_DATA
  & op_state[hub[0].source][hub[0].id] = LOST;

cover "mover descriptor refused"
  DESCRIPTORS = 0 | noc_phase = NOC_RUNNING & hub_count > 0 & hub[0].kind = MV_CMD & queue_valid;

cover "next descriptor starts while the last completion waits"
  DESCRIPTORS = 0 | done_valid & mover_phase != MV_IDLE;

cover "mode 5 scale waits for the data record"
  DESCRIPTORS = 0 | mover_phase = MV_SCALE & recs[0].state != REC_FREE & recs[0].mover;
