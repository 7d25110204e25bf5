-- record 0 is the mover's own, records 1 and up are shared
const
  SOURCES: 2;
  RECORDS: 3;
  GRANULES: 2;
  ACK_DEPTH: 2;
  MEM_WRITES: 2;
  MOVER_GRANULES: 4;
  NOC_RESETS: 1;
  FORWARD_MATCH: true;
  FORWARD_MASK: true;
  WAIT_FOR_DRAIN: true;
  MOVER_CLOSES_ON_SWITCH: true;
  BORROW_ONLY_WHEN_IDLE: true;

type
  source_t: 0..SOURCES - 1;
  rec_t: 0..RECORDS - 1;
  granule_t: 0..GRANULES - 1;
  op_t: 0..1;
  step_t: 0..5;
  mover_step_t: 0..MOVER_GRANULES;
  -- writer identity, ghost only: mesh write 2 * source + op, mover record 4 + number
  writer_t: 0..7;

  flit_kind_t: enum { WR_REQ, WR_DATA };
  stage_kind_t: enum { ST_REQ, ST_DATA, ST_MOVER, ST_DROP };
  stream_t: enum { FP8_DATA, SCALES };
  rec_state_t: enum { REC_FREE, REC_OPEN, REC_ISSUED };
  op_state_t: enum { UNSENT, INSIDE, LOST, DONE };
  select_t: enum { TAKE_HUB, TAKE_MOVER, TAKE_NONE };

  flit_t: record
    kind: flit_kind_t;
    source: source_t;
    op: op_t;
    length: 1..GRANULES;
    granule: granule_t;
  end;

  rec_entry_t: record
    state: rec_state_t;
    mover: boolean;
    writer: writer_t;
    length: 1..GRANULES;
    mask: array [granule_t] of boolean;
    stream: stream_t;
    count: 0..GRANULES;
  end;

  stage_t: record
    valid: boolean;
    kind: stage_kind_t;
    rec: rec_t;
    source: source_t;
    writer: writer_t;
    length: 1..GRANULES;
    granule: granule_t;
    stream: stream_t;
    complete: boolean;
  end;

  burst_t: record
    rec: rec_t;
    mover: boolean;
    writer: writer_t;
    length: 1..GRANULES;
  end;

  bresp_t: record
    mover: boolean;
    writer: writer_t;
  end;

var
  -- requesters
  step: array [source_t] of step_t;
  first_granule: granule_t;
  op_state: array [source_t] of array [op_t] of op_state_t;
  mover_step: mover_step_t;
  mover_writer: 4..7;
  mover_fill: 0..GRANULES - 1;

  -- offers into the write slots
  wr_in_valid: boolean;
  wr_in: flit_t;
  mv_valid: boolean;
  mv_stream: stream_t;
  mv_last: boolean;

  -- tables on noc_clk
  noc_held: boolean;
  noc_resets: 0..NOC_RESETS;
  recs: array [rec_t] of rec_entry_t;
  match_valid: array [source_t] of boolean;
  match_rec: array [source_t] of rec_t;
  free_fifo: array [0..RECORDS - 2] of rec_t;
  free_count: 0..RECORDS - 1;
  mover_open: boolean;
  mover_rec: rec_t;
  s2: stage_t;
  ack_info: array [0..ACK_DEPTH - 1] of writer_t;
  ack_count: 0..ACK_DEPTH;
  ack_valid: boolean;
  ack_writer: writer_t;
  mover_pending: 0..MOVER_GRANULES;

  -- write buffer, ghost owner of each entry
  entry: array [rec_t] of array [granule_t] of writer_t;

  -- crossings
  burst_fifo: array [0..RECORDS - 1] of burst_t;
  burst_count: 0..RECORDS;
  slot_free: array [0..RECORDS - 1] of rec_t;
  slot_free_count: 0..RECORDS;
  b_fifo: array [0..MEM_WRITES - 1] of bresp_t;
  b_count: 0..MEM_WRITES;

  -- mem side and memory
  w_valid: boolean;
  w_burst: burst_t;
  w_beat: granule_t;
  mem_writes: array [0..MEM_WRITES - 1] of bresp_t;
  mem_write_count: 0..MEM_WRITES;
  draining: boolean;
  last_applied: array [source_t] of 0..2;

-- source scripts: source 0 sends a two-granule write with its data in either
-- order and then a one-granule write, source 1 a one-granule write
function script_length(s: source_t): step_t;
begin
  if s = 0 then return 5; else return 2; endif;
end;

function script_op(s: source_t; i: step_t): op_t;
begin
  if s = 0 & i >= 3 then return 1; else return 0; endif;
end;

function script_write_length(s: source_t; i: step_t): 1..GRANULES;
begin
  if s = 0 & i < 3 then return 2; else return 1; endif;
end;

function script_kind(s: source_t; i: step_t): flit_kind_t;
begin
  if i = 0 | (s = 0 & i = 3) then return WR_REQ; else return WR_DATA; endif;
end;

-- mode 5 granules: three FP8 data granules, then the scale granule
function mover_stream(i: mover_step_t): stream_t;
begin
  if i < MOVER_GRANULES - 1 then return FP8_DATA; else return SCALES; endif;
end;

function writer_of(s: source_t; o: op_t): writer_t;
begin
  return 2 * s + o;
end;

function rec_in_mem_use(r: rec_t): boolean;
begin
  for i: 0..RECORDS - 1 do
    if i < burst_count & burst_fifo[i].rec = r then return true; endif;
  end;
  if w_valid & w_burst.rec = r then return true; endif;
  for i: 0..RECORDS - 1 do
    if i < slot_free_count & slot_free[i] = r then return true; endif;
  end;
  return false;
end;

procedure clear_rec(r: rec_t);
begin
  recs[r].state := REC_FREE;
  undefine recs[r].mover;
  undefine recs[r].writer;
  undefine recs[r].length;
  undefine recs[r].mask;
  undefine recs[r].stream;
  undefine recs[r].count;
  if !(w_valid & w_burst.rec = r) then undefine entry[r]; endif;
end;

procedure clear_stage();
begin
  undefine s2;
  s2.valid := false;
end;

procedure reset_noc_tables();
begin
  for r: rec_t do clear_rec(r); end;
  for s: source_t do
    match_valid[s] := false;
    undefine match_rec[s];
  end;
  for i: 0..RECORDS - 2 do free_fifo[i] := i + 1; end;
  free_count := RECORDS - 1;
  mover_open := false;
  undefine mover_rec;
  clear_stage();
  undefine ack_info;
  ack_count := 0;
  ack_valid := false;
  undefine ack_writer;
  mover_pending := 0;
end;

procedure take_rec(r: rec_t);
begin
  assert recs[r].state = REC_FREE "record taken twice";
  assert !rec_in_mem_use(r) "record reused while the mem side still reads it";
end;

procedure push_free(r: rec_t);
begin
  if r > 0 then
    free_fifo[free_count] := r;
    free_count := free_count + 1;
  endif;
end;

function pop_free(): rec_t;
var r: rec_t;
begin
  r := free_fifo[0];
  for i: 0..RECORDS - 3 do
    if i + 1 < free_count then free_fifo[i] := free_fifo[i + 1]; endif;
  end;
  undefine free_fifo[free_count - 1];
  free_count := free_count - 1;
  return r;
end;

function quiescent(): boolean;
begin
  for s: source_t do
    if step[s] < script_length(s) then return false; endif;
    for o: op_t do
      if op_state[s][o] = INSIDE then return false; endif;
    end;
  end;
  for r: rec_t do
    if recs[r].state != REC_FREE then return false; endif;
  end;
  return !noc_held & !wr_in_valid & !mv_valid & !s2.valid & ack_count = 0 & !ack_valid
    & mover_pending = 0 & burst_count = 0 & slot_free_count = 0 & b_count = 0
    & !w_valid & mem_write_count = 0 & free_count = RECORDS - 1
    & (mover_step = MOVER_GRANULES | mover_step = 0);
end;

startstate
begin
  for s: source_t do
    step[s] := 0;
    for o: op_t do op_state[s][o] := UNSENT; end;
    last_applied[s] := 0;
  end;
  mover_step := 0;
  undefine first_granule;
  mover_writer := 4;
  mover_fill := 0;
  wr_in_valid := false;
  undefine wr_in;
  mv_valid := false;
  undefine mv_stream;
  undefine mv_last;
  noc_held := false;
  noc_resets := NOC_RESETS;
  w_valid := false;
  reset_noc_tables();
  undefine burst_fifo;
  burst_count := 0;
  undefine slot_free;
  slot_free_count := 0;
  undefine b_fifo;
  b_count := 0;
  w_valid := false;
  undefine w_burst;
  undefine w_beat;
  undefine mem_writes;
  mem_write_count := 0;
  draining := false;
end;

-- hub offers the next flit of a source; flits of one source stay in order,
-- and source 0 may send the two data flits of its first write in either order
ruleset s: source_t do
  ruleset swap: boolean do
    rule "hub offers a flit"
      !noc_held & !wr_in_valid & step[s] < script_length(s)
      & (!swap | (s = 0 & step[s] = 1))
    ==>
    var o: op_t;
    begin
      o := script_op(s, step[s]);
      wr_in_valid := true;
      wr_in.kind := script_kind(s, step[s]);
      wr_in.source := s;
      wr_in.op := o;
      if wr_in.kind = WR_REQ then
        wr_in.length := script_write_length(s, step[s]);
        op_state[s][o] := INSIDE;
      else
        if s = 0 & step[s] < 3 then
          -- data order of the first write: granule 0 then 1, or 1 then 0
          if step[s] = 1 then
            if swap then first_granule := 1; else first_granule := 0; endif;
            wr_in.granule := first_granule;
          else
            wr_in.granule := 1 - first_granule;
            undefine first_granule;
          endif;
        else
          wr_in.granule := 0;
        endif;
      endif;
      step[s] := step[s] + 1;
    end;
  end;
end;

-- the mover raises last when a record is full, on a switch of stream and at the end
rule "mover offers a granule"
  !noc_held & !mv_valid & mover_step < MOVER_GRANULES
==>
begin
  mv_valid := true;
  mv_stream := mover_stream(mover_step);
  mv_last := mover_step = MOVER_GRANULES - 1 | mover_fill + 1 = GRANULES;
  if MOVER_CLOSES_ON_SWITCH & mover_step + 1 < MOVER_GRANULES then
    if mover_stream(mover_step + 1) != mv_stream then mv_last := true; endif;
  endif;
  mover_step := mover_step + 1;
  if mv_last then mover_fill := 0; else mover_fill := mover_fill + 1; endif;
end;

-- one noc_clk edge of the write region: stage 1 reads the tables as they were
-- before the edge, stage 2 commits the flit taken on the previous edge
ruleset select: select_t do
  ruleset grant: boolean do
    rule "noc clock edge"
      !noc_held & (select != TAKE_HUB | wr_in_valid) & (select != TAKE_MOVER | mv_valid)
      & (!grant | ack_valid)
    ==>
    var next: stage_t;
        r: rec_t;
        count: 0..GRANULES;
        mask: array [granule_t] of boolean;
        has_match: boolean;
        req_waits: boolean;
        completes: boolean;
        pending_acks: 0..ACK_DEPTH + 1;
        freed: boolean;
        freed_rec: rec_t;
        b_taken: boolean;
    begin
      undefine next;
      next.valid := false;
      req_waits := wr_in_valid & wr_in.kind = WR_REQ;

      -- stage 1, hub flit
      if select = TAKE_HUB & wr_in_valid then
        if wr_in.kind = WR_REQ then
          if free_count > 0 then
            r := pop_free();
            take_rec(r);
            next.valid := true;
            next.kind := ST_REQ;
            next.rec := r;
            next.source := wr_in.source;
            next.writer := writer_of(wr_in.source, wr_in.op);
            next.length := wr_in.length;
            wr_in_valid := false;
            undefine wr_in;
          endif;
        else
          has_match := match_valid[wr_in.source];
          if has_match then r := match_rec[wr_in.source]; endif;
          if FORWARD_MATCH & s2.valid & s2.kind = ST_REQ & s2.source = wr_in.source then
            has_match := true;
            r := s2.rec;
          endif;
          if !has_match then
            next.valid := true;
            next.kind := ST_DROP;
            next.source := wr_in.source;
            wr_in_valid := false;
            undefine wr_in;
          else
            if s2.valid & s2.kind = ST_REQ & s2.rec = r then
              for g: granule_t do mask[g] := false; end;
              next.length := s2.length;
              next.writer := s2.writer;
            else
              mask := recs[r].mask;
              next.length := recs[r].length;
              next.writer := recs[r].writer;
            endif;
            if FORWARD_MASK & s2.valid & s2.kind = ST_DATA & s2.rec = r then
              mask[s2.granule] := true;
            endif;
            if wr_in.granule >= next.length | mask[wr_in.granule] then
              undefine next;
              next.valid := true;
              next.kind := ST_DROP;
              next.source := wr_in.source;
              wr_in_valid := false;
              undefine wr_in;
            else
              mask[wr_in.granule] := true;
              completes := true;
              for g: granule_t do
                if g < next.length & !mask[g] then completes := false; endif;
              end;
              -- a completing flit waits for room in the ack information FIFO
              pending_acks := ack_count;
              if s2.valid & s2.kind = ST_DATA & s2.complete then pending_acks := pending_acks + 1; endif;
              if !completes | pending_acks < ACK_DEPTH then
                next.valid := true;
                next.kind := ST_DATA;
                next.rec := r;
                next.source := wr_in.source;
                next.granule := wr_in.granule;
                next.complete := completes;
                wr_in_valid := false;
                undefine wr_in;
              else
                undefine next;
                next.valid := false;
              endif;
            endif;
          endif;
        endif;
      endif;

      -- stage 1, mover granule
      if select = TAKE_MOVER & mv_valid then
        if mover_open then
          r := mover_rec;
          next.valid := true;
        elsif recs[0].state = REC_FREE & !(s2.valid & s2.kind = ST_MOVER & s2.rec = 0) then
          r := 0;
          take_rec(r);
          next.valid := true;
        elsif free_count > 0 & (!req_waits | !BORROW_ONLY_WHEN_IDLE) then
          assert !req_waits "mover borrows while a write request waits";
          r := pop_free();
          take_rec(r);
          next.valid := true;
        endif;
        if next.valid then
          next.kind := ST_MOVER;
          next.rec := r;
          next.stream := mv_stream;
          next.complete := mv_last;
          if mv_last then
            mover_open := false;
            undefine mover_rec;
          else
            mover_open := true;
            mover_rec := r;
          endif;
          mv_valid := false;
          undefine mv_stream;
          undefine mv_last;
        endif;
      endif;

      -- stage 2
      if s2.valid then
        switch s2.kind
        case ST_REQ:
          assert recs[s2.rec].state = REC_FREE "request committed into a used record";
          recs[s2.rec].state := REC_OPEN;
          recs[s2.rec].mover := false;
          recs[s2.rec].writer := s2.writer;
          recs[s2.rec].length := s2.length;
          for g: granule_t do recs[s2.rec].mask[g] := false; end;
          match_valid[s2.source] := true;
          match_rec[s2.source] := s2.rec;
        case ST_DATA:
          assert recs[s2.rec].state = REC_OPEN & !recs[s2.rec].mover "write data into a closed record";
          assert recs[s2.rec].writer = s2.writer "write data into another write's record";
          assert !recs[s2.rec].mask[s2.granule] "granule written twice";
          assert !(w_valid & w_burst.rec = s2.rec) "write buffer entry overwritten during its W beats";
          recs[s2.rec].mask[s2.granule] := true;
          entry[s2.rec][s2.granule] := s2.writer;
          count := 0;
          for g: granule_t do
            if recs[s2.rec].mask[g] then count := count + 1; endif;
          end;
          assert s2.complete = (count = recs[s2.rec].length) "record completion missed";
          if s2.complete then
            recs[s2.rec].state := REC_ISSUED;
            burst_fifo[burst_count].rec := s2.rec;
            burst_fifo[burst_count].mover := false;
            burst_fifo[burst_count].writer := s2.writer;
            burst_fifo[burst_count].length := recs[s2.rec].length;
            burst_count := burst_count + 1;
            assert ack_count < ACK_DEPTH "ack information FIFO overflow";
            ack_info[ack_count] := s2.writer;
            ack_count := ack_count + 1;
            match_valid[s2.source] := false;
            undefine match_rec[s2.source];
          endif;
        case ST_MOVER:
          if recs[s2.rec].state = REC_FREE then
            recs[s2.rec].state := REC_OPEN;
            recs[s2.rec].mover := true;
            recs[s2.rec].writer := mover_writer;
            recs[s2.rec].stream := s2.stream;
            recs[s2.rec].count := 0;
            for g: granule_t do recs[s2.rec].mask[g] := false; end;
            if mover_writer < 7 then mover_writer := mover_writer + 1; endif;
          endif;
          assert recs[s2.rec].state = REC_OPEN & recs[s2.rec].mover "mover granule into a mesh record";
          assert recs[s2.rec].stream = s2.stream "FP8 data and scale bytes in one record";
          assert !(w_valid & w_burst.rec = s2.rec) "write buffer entry overwritten during its W beats";
          entry[s2.rec][recs[s2.rec].count] := recs[s2.rec].writer;
          recs[s2.rec].mask[recs[s2.rec].count] := true;
          recs[s2.rec].count := recs[s2.rec].count + 1;
          assert s2.complete | recs[s2.rec].count < GRANULES "mover record overfilled";
          if s2.complete then
            recs[s2.rec].state := REC_ISSUED;
            burst_fifo[burst_count].rec := s2.rec;
            burst_fifo[burst_count].mover := true;
            burst_fifo[burst_count].writer := recs[s2.rec].writer;
            burst_fifo[burst_count].length := recs[s2.rec].count;
            burst_count := burst_count + 1;
            mover_pending := mover_pending + 1;
          endif;
        case ST_DROP:
        endswitch;
      endif;
      s2 := next;

      -- slot free from the mem side returns a record to the free FIFO
      freed := false;
      if slot_free_count > 0 then
        freed := true;
        freed_rec := slot_free[0];
        for i: 0..RECORDS - 2 do
          if i + 1 < slot_free_count then slot_free[i] := slot_free[i + 1]; endif;
        end;
        undefine slot_free[slot_free_count - 1];
        slot_free_count := slot_free_count - 1;
        assert recs[freed_rec].state = REC_ISSUED "slot free for a record that expects none";
        clear_rec(freed_rec);
        push_free(freed_rec);
      endif;

      -- write ack to the hub
      if ack_valid & grant then
        assert op_state[ack_writer / 2][ack_writer % 2] = INSIDE "ack for a write that expects none";
        if ack_writer % 2 = 1 then
          assert op_state[ack_writer / 2][0] != INSIDE "writes of one source acknowledged out of order";
        endif;
        op_state[ack_writer / 2][ack_writer % 2] := DONE;
        ack_valid := false;
        undefine ack_writer;
      endif;

      -- B responses: the mesh ones take the ack information in order
      b_taken := false;
      if b_count > 0 then
        if b_fifo[0].mover then
          assert mover_pending > 0 "mover B response that expects none";
          mover_pending := mover_pending - 1;
          b_taken := true;
        elsif !ack_valid then
          assert ack_count > 0 "B response with no ack information";
          assert ack_info[0] = b_fifo[0].writer "B response matched to another write";
          ack_valid := true;
          ack_writer := ack_info[0];
          for i: 0..ACK_DEPTH - 2 do
            if i + 1 < ack_count then ack_info[i] := ack_info[i + 1]; endif;
          end;
          undefine ack_info[ack_count - 1];
          ack_count := ack_count - 1;
          b_taken := true;
        endif;
      endif;
      if b_taken then
        for i: 0..MEM_WRITES - 2 do
          if i + 1 < b_count then b_fifo[i] := b_fifo[i + 1]; endif;
        end;
        undefine b_fifo[b_count - 1];
        b_count := b_count - 1;
      endif;
    end;
  end;
end;

-- mem side, one action per mem_clk edge; the memory may stall AW and W
rule "mem side issues AW"
  !w_valid & burst_count > 0
==>
begin
  w_valid := true;
  w_burst := burst_fifo[0];
  w_beat := 0;
  for i: 0..RECORDS - 2 do
    if i + 1 < burst_count then burst_fifo[i] := burst_fifo[i + 1]; endif;
  end;
  undefine burst_fifo[burst_count - 1];
  burst_count := burst_count - 1;
end;

rule "mem side sends a W beat"
  w_valid & (w_beat + 1 < w_burst.length | mem_write_count < MEM_WRITES)
==>
begin
  assert entry[w_burst.rec][w_beat] = w_burst.writer "W beat carries another write's data";
  if w_beat + 1 < w_burst.length then
    w_beat := w_beat + 1;
  else
    mem_writes[mem_write_count].mover := w_burst.mover;
    mem_writes[mem_write_count].writer := w_burst.writer;
    mem_write_count := mem_write_count + 1;
    if !draining then
      slot_free[slot_free_count] := w_burst.rec;
      slot_free_count := slot_free_count + 1;
    elsif recs[w_burst.rec].state = REC_FREE then
      undefine entry[w_burst.rec];
    endif;
    w_valid := false;
    undefine w_burst;
    undefine w_beat;
  endif;
end;

-- B in order per AWID (mesh 0, mover 1), in any order across them
ruleset i: 0..MEM_WRITES - 1 do
  rule "memory completes a write"
    i < mem_write_count & (draining | b_count < MEM_WRITES)
    & !(exists j: 0..MEM_WRITES - 1 do j < i & mem_writes[j].mover = mem_writes[i].mover endexists)
  ==>
  var s: source_t;
  begin
    if !mem_writes[i].mover then
      s := mem_writes[i].writer / 2;
      assert mem_writes[i].writer % 2 + 1 > last_applied[s] "writes of one source applied out of order";
      last_applied[s] := mem_writes[i].writer % 2 + 1;
    endif;
    if !draining then
      b_fifo[b_count] := mem_writes[i];
      b_count := b_count + 1;
    endif;
    for j: 0..MEM_WRITES - 2 do
      if j >= i & j + 1 < mem_write_count then mem_writes[j] := mem_writes[j + 1]; endif;
    end;
    undefine mem_writes[mem_write_count - 1];
    mem_write_count := mem_write_count - 1;
  end;
end;

-- noc reset: tables and offers cleared, crossings held, mem side drains
rule "noc reset in mid-traffic"
  noc_resets > 0 & !noc_held
==>
begin
  noc_resets := noc_resets - 1;
  noc_held := true;
  for s: source_t do
    for o: op_t do
      if op_state[s][o] = INSIDE then op_state[s][o] := LOST; endif;
    end;
  end;
  if mover_step > 0 then mover_step := MOVER_GRANULES; endif;
  mover_fill := 0;
  reset_noc_tables();
  wr_in_valid := false;
  undefine wr_in;
  mv_valid := false;
  undefine mv_stream;
  undefine mv_last;
  undefine burst_fifo;
  burst_count := 0;
  undefine slot_free;
  slot_free_count := 0;
  undefine b_fifo;
  b_count := 0;
  draining := true;
end;

rule "noc side leaves reset"
  noc_held & (!WAIT_FOR_DRAIN | (!w_valid & mem_write_count = 0))
==>
begin
  noc_held := false;
  draining := false;
end;

invariant "one record per open write"
  forall a: rec_t do forall b: rec_t do
    (a != b & recs[a].state != REC_FREE & recs[b].state != REC_FREE)
    -> recs[a].writer != recs[b].writer
  end end;

invariant "source match names an open record of its source"
  forall s: source_t do
    match_valid[s] -> (recs[match_rec[s]].state = REC_OPEN & !recs[match_rec[s]].mover
                       & recs[match_rec[s]].writer / 2 = s)
  end;

invariant "free FIFO holds only free records"
  forall i: 0..RECORDS - 2 do
    i < free_count -> recs[free_fifo[i]].state = REC_FREE
  end;

liveness "every state can reach quiescence"
  quiescent();

cover "write data in the cycle after its request"
  s2.valid & s2.kind = ST_REQ & wr_in_valid & wr_in.kind = WR_DATA & wr_in.source = s2.source;

cover "last two granules of a write on consecutive edges"
  s2.valid & s2.kind = ST_DATA & !s2.complete & wr_in_valid & wr_in.kind = WR_DATA
  & wr_in.source = s2.source;

cover "mover borrows a shared record"
  exists r: rec_t do r > 0 & recs[r].state != REC_FREE & recs[r].mover endexists;

cover "mesh write request waits with every shared record taken"
  wr_in_valid & wr_in.kind = WR_REQ & free_count = 0 & !noc_held;

cover "scale granule follows a partial FP8 record"
  mv_valid & mv_stream = SCALES & recs[0].state != REC_FREE & recs[0].mover & recs[0].stream = FP8_DATA;

cover "noc side held while the mem side sends W beats"
  noc_held & w_valid;

cover "write data dropped after a noc reset"
  wr_in_valid & wr_in.kind = WR_DATA & op_state[wr_in.source][wr_in.op] = LOST & !noc_held;

cover "ack waits for the hub"
  ack_valid & b_count > 0 & !b_fifo[0].mover;
