-- Capture queue ring engine, cycle by cycle

const
  QUEUES: 2;
  PAGES: 3;
  PAGE_UNITS: 2;
  MAX_LEN: 2;
  SEQS: 3;
  LIMIT: 2;
  WQ_DEPTH: 2;
  RQ_DEPTH: 2;
  STAGE: 2;
  CREDIT_MAX: 3;
  IN_FLIGHT: 2;
  UNITS: PAGES * PAGE_UNITS;

  -- design choices the runs can turn off to replay a counterexample
  RETURN_REGISTER: true;
  EMPTY_STALL: true;
  ROLLBACK_STALL: true;
  UNLINK_BYPASS: true;
  RETURN_DRAINS_FIRST: true;
  NEXT_WAIT: true;
  BUSY_NOT_CHOSEN: true;
  ROOM_COUNTS_FLIGHT: true;
  POP_AFTER_POP: true;
  NEXT_SETTLE: true;
  LOCK_AFTER_BURST: true;


  -- NONE_ALIGNED samples the published flag, the room and staged count and the reader in one
  -- cycle of the requested queue. Without it the flags come from different cycles, at first
  -- from the previous request's queue, and "none" can be answered while a read of the queue
  -- is in flight (N1). CHECK_NONE checks the answer table.
  NONE_ALIGNED: true;
  CHECK_NONE: true;

type
  Queue: scalarset(QUEUES);
  Page: scalarset(PAGES);
  Slot: 0..PAGE_UNITS-1;
  Offset: 0..PAGE_UNITS;
  Unit: 0..MAX_LEN-1;
  Len: 1..MAX_LEN;
  Seq: 0..SEQS-1;
  -- the credit an answer compares, less the last answer's words for a request
  -- that follows one, so 1 stands for anything short of the smallest answer
  Credit: 1..CREDIT_MAX;
  Count: 0..UNITS;
  Change: -UNITS..UNITS;
  Amount: -2*UNITS..2*UNITS;
  Burst: 0..STAGE;

  Label: record
    q: Queue;
    seq: Seq;
    unit: Unit;
    len: Len;
  end;

  Cell: record
    label: Label;
    complete: boolean;
  end;

  WriteCmd: record
    page: Page;
    slot: Slot;
    label: Label;
    dead: boolean;
    last: boolean;
  end;

  ReadCmd: record
    page: Page;
    slot: Slot;
    release: boolean;
    q: Queue;
  end;

  Pointers: record
    empty: boolean;
    head: Page;
    rd: Offset;
    tail: Page;
    wr_page: Page;
    wr_off: Offset;
  end;

  WriteState: enum {WS_IDLE, WS_DECIDE, WS_START, WS_HEADER, WS_APPEND, WS_DROP, WS_ROLL};
  ReadState: enum {RS_IDLE, RS_READ, RS_UNLINK};
  AnswerState: enum {AS_IDLE, AS_LENGTH, AS_DECIDE, AS_STREAM};

var
  -- record source in front of the capture FIFO
  src_active: boolean;
  src_q: Queue;
  src_len: Len;
  src_unit: Unit;

  -- queue table and counters
  qs: array [Queue] of Pointers;
  next_page: array [Page] of Page;
  pages: array [Queue] of 0..PAGES;
  page_change: array [Queue] of -2..1;
  published: array [Queue] of Count;
  published_change: array [Queue] of Change;
  ready_words: array [Queue] of 0..STAGE;
  occupancy: array [Queue] of Amount;

  -- occupancy change register and a commit that waits for it
  occupancy_write: boolean;
  occupancy_q: Queue;
  occupancy_step: Change;
  commit_waiting: boolean;
  commit_q: Queue;
  commit_len: Len;

  -- free list, spare fetch, spare, return and release registers
  free_list: array [0..PAGES-1] of Page;
  free_n: 0..PAGES;
  fetching: boolean;
  fetch_page: Page;
  spare_valid: boolean;
  spare: Page;
  return_valid: boolean;
  return_page: Page;
  release_valid: boolean;
  release_page: Page;

  -- write side
  ws: WriteState;
  ws_q: Queue;
  ws_len: Len;
  ws_unit: Unit;
  ws_need: boolean;
  ws_full: boolean;
  ws_page: Page;
  ws_off: Offset;
  ws_alloc: boolean;
  ws_new: Page;
  ws_prev_empty: boolean;
  ws_prev_tail: Page;
  ws_reached: boolean;

  -- write pointer and publish entry, a cycle after the last word
  finished: boolean;
  finished_q: Queue;
  finished_page: Page;
  finished_off: Offset;

  -- publish entry popped by a write completion, counted a cycle later
  publishing: boolean;
  publish_q: Queue;
  publish_len: Len;

  -- burst choice and the burst's trail through published and room
  fetchable: array [Queue] of boolean;
  fetch_ready: boolean;
  fetch_q: Queue;
  fetch_len: Burst;
  started: boolean;
  started_q: Queue;
  started_len: Burst;
  room_taking: boolean;
  room_q: Queue;
  room_len: Burst;
  st_room: array [Queue] of -RQ_DEPTH..STAGE;

  -- read-ahead
  rs: ReadState;
  rs_q: Queue;
  rs_head: Page;
  rs_rd: Offset;
  rs_left: 0..STAGE;
  rs_idle: 0..2;
  next_read: Page;
  next_out: Page;
  next_settling: boolean;
  next_ready: boolean;
  next_is_new: boolean;
  tail_match: boolean;

  -- staging buffers and answers
  stage: array [Queue] of array [0..STAGE-1] of Label;
  stage_n: array [Queue] of 0..STAGE;
  answer: AnswerState;
  req_held: boolean;
  req_seen: boolean;
  req_q: Queue;
  rq_staged: boolean;
  rq_sample: boolean;
  rq_sample_old: boolean;
  rq_nothing: boolean;
  as_len: Len;
  as_covered: boolean;
  as_left: 0..MAX_LEN;
  as_seen: 0..2;
  as_popped: boolean;
  popped_q: Queue;

  -- SDRAM controller, with the command skids in front of it
  wq: array [0..WQ_DEPTH-1] of WriteCmd;
  wq_n: 0..WQ_DEPTH;
  wq_fresh: boolean;
  rq: array [0..RQ_DEPTH-1] of ReadCmd;
  rq_n: 0..RQ_DEPTH;
  mem: array [Page] of array [Slot] of Cell;

  -- ghost state: next sequence to append, next unit expected into staging and by the host
  wseq: array [Queue] of Seq;
  sseq: array [Queue] of Seq;
  sunit: array [Queue] of Unit;
  hseq: array [Queue] of Seq;
  live: 0..IN_FLIGHT;

-- Helpers

function next_seq(s: Seq): Seq;
begin
  if s = SEQS - 1 then return 0; else return s + 1; endif;
end;

function flight(q: Queue): 0..RQ_DEPTH;
var n: 0..RQ_DEPTH;
begin
  n := 0;
  for i := 0 to RQ_DEPTH - 1 do
    if i < rq_n then
      if rq[i].q = q then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function last_reader(q: Queue): boolean;
begin
  if isundefined(rs_q) then return false; endif;
  return rs_q = q;
end;

function fetch_ok(q: Queue): boolean;
begin
  if qs[q].empty | ready_words[q] = 0 | st_room[q] <= 0 then return false; endif;
  if BUSY_NOT_CHOSEN & last_reader(q) then
    if rs != RS_IDLE | (LOCK_AFTER_BURST & rs_idle != 2) then return false; endif;
  endif;
  return true;
end;

procedure make_empty(q: Queue);
begin
  undefine qs[q];
  qs[q].empty := true;
end;

procedure clear_write_side();
begin
  ws := WS_IDLE;
  undefine ws_q; undefine ws_len; undefine ws_unit; undefine ws_need; undefine ws_full;
  undefine ws_page; undefine ws_off; undefine ws_alloc; undefine ws_new;
  undefine ws_prev_empty; undefine ws_prev_tail; undefine ws_reached;
end;

procedure clear_answer();
begin
  answer := AS_IDLE;
  req_held := false;
  undefine as_len; undefine as_covered; undefine as_left;
end;

procedure reset_engine();
begin
  free_n := 0;
  for p: Page do
    free_list[free_n] := p;
    free_n := free_n + 1;
    undefine mem[p];
    undefine next_page[p];
  end;
  fetching := false;
  undefine fetch_page;
  spare_valid := false;
  undefine spare;
  return_valid := false;
  undefine return_page;
  release_valid := false;
  undefine release_page;
  for q: Queue do
    make_empty(q);
    pages[q] := 0;
    page_change[q] := 0;
    published[q] := 0;
    published_change[q] := 0;
    ready_words[q] := 0;
    occupancy[q] := 0;
    fetchable[q] := false;
    st_room[q] := STAGE;
    undefine stage[q];
    stage_n[q] := 0;
    wseq[q] := 0;
    sseq[q] := 0;
    sunit[q] := 0;
    hseq[q] := 0;
  end;
  occupancy_write := false;
  undefine occupancy_q; undefine occupancy_step;
  commit_waiting := false;
  undefine commit_q; undefine commit_len;
  clear_write_side();
  finished := false;
  undefine finished_q; undefine finished_page; undefine finished_off;
  publishing := false;
  undefine publish_q; undefine publish_len;
  fetch_ready := false;
  undefine fetch_q; undefine fetch_len;
  started := false;
  undefine started_q; undefine started_len;
  room_taking := false;
  undefine room_q; undefine room_len;
  rs := RS_IDLE;
  undefine rs_q; undefine rs_head; undefine rs_rd; undefine rs_left;
  rs_idle := 2;
  undefine next_read; undefine next_out; undefine tail_match;
  next_settling := false;
  next_ready := false;
  next_is_new := false;
  clear_answer();
  req_seen := false;
  undefine req_q;
  rq_staged := false;
  rq_sample := true;
  rq_sample_old := true;
  rq_nothing := false;
  as_seen := 0;
  as_popped := false;
  undefine popped_q;
  undefine wq; wq_n := 0;
  wq_fresh := false;
  undefine rq; rq_n := 0;
end;

-- A queue's sequence numbers are kept relative to the next one the host takes,
-- and go back to zero whenever none of its records is anywhere between the
-- write side and the host. Neither changes a check, and both keep the absolute
-- values out of the state.
function idle_queue(q: Queue): boolean;
begin
  if ws != WS_IDLE & ws != WS_DROP then
    if ws_q = q then return false; endif;
  endif;
  if rs != RS_IDLE then
    if rs_q = q then return false; endif;
  endif;
  if answer = AS_STREAM then
    if req_q = q then return false; endif;
  endif;
  if publishing then
    if publish_q = q then return false; endif;
  endif;
  if finished then
    if finished_q = q then return false; endif;
  endif;
  if published[q] > 0 | occupancy[q] > 0 | published_change[q] != 0
     | stage_n[q] > 0 | flight(q) > 0 then
    return false;
  endif;
  for i := 0 to WQ_DEPTH - 1 do
    if i < wq_n then
      if wq[i].label.q = q then return false; endif;
    endif;
  end;
  for p: Page do
    for s: Slot do
      if !isundefined(mem[p][s].label.q) then
        if mem[p][s].label.q = q then return false; endif;
      endif;
    end;
  end;
  return true;
end;

function back(s: Seq; d: Seq): Seq;
begin
  if s >= d then return s - d; endif;
  return s + SEQS - d;
end;

procedure rotate(q: Queue; d: Seq);
begin
  for i := 0 to WQ_DEPTH - 1 do
    if i < wq_n then
      if wq[i].label.q = q then wq[i].label.seq := back(wq[i].label.seq, d); endif;
    endif;
  end;
  for p: Page do
    for s: Slot do
      if !isundefined(mem[p][s].label.q) then
        if mem[p][s].label.q = q then mem[p][s].label.seq := back(mem[p][s].label.seq, d); endif;
      endif;
    end;
  end;
  for i := 0 to STAGE - 1 do
    if i < stage_n[q] then stage[q][i].seq := back(stage[q][i].seq, d); endif;
  end;
  wseq[q] := back(wseq[q], d);
  sseq[q] := back(sseq[q], d);
  hseq[q] := 0;
end;

procedure normalise();
begin
  for q: Queue do
    if idle_queue(q) then
      wseq[q] := 0;
      sseq[q] := 0;
      sunit[q] := 0;
      hseq[q] := 0;
    elsif hseq[q] != 0 then
      rotate(q, hseq[q]);
    endif;
  end;
end;

startstate "reset"
begin
  src_active := false;
  undefine src_q; undefine src_len; undefine src_unit;
  reset_engine();
  live := 0;
end;

ruleset q: Queue; len: Len do
  rule "enqueue"
    !src_active & live < IN_FLIGHT
  ==>
  begin
    live := live + 1;
    src_active := true;
    src_q := q;
    src_len := len;
    src_unit := 0;
  end;
end;

procedure advance_source();
begin
  if src_unit = src_len - 1 then
    src_active := false;
    undefine src_q; undefine src_len; undefine src_unit;
  else
    src_unit := src_unit + 1;
  endif;
end;

-- A burst choice is used only in a cycle that finds the read side idle, so it
-- is offered only when the read side can be idle in the next cycle.
function may_start_next(): boolean;
begin
  switch rs
  case RS_IDLE: return true;
  case RS_READ: return rs_left = 1;
  case RS_UNLINK: return rs_left = 0;
  endswitch;
end;

-- One sdram_clk cycle. Every unit reads the registers as they were at the
-- start of the cycle, and all writes land at the clock edge.
procedure cycle(capture: 0..2; write_done: boolean; read_done: boolean;
                request: boolean; request_in: Queue; credit: Credit;
                choose: boolean; choice: Queue; answer_room: boolean);
var
  before: array [Queue] of Pointers;
  next_before: array [Page] of Page;
  stage_before: array [Queue] of 0..STAGE;
  room_before: array [Queue] of -RQ_DEPTH..STAGE;
  delta_pages: array [Queue] of -2..1;
  delta_published: array [Queue] of Change;
  offered: boolean;
  cut: boolean;
  same_rs: boolean;
  write_risk: boolean;
  stalled: boolean;
  fetch_stalled: boolean;
  fetch_start: boolean;
  rolling: boolean;
  rollback_alloc: boolean;
  unlink_onto_new: boolean;
  rollback_empties: boolean;
  cancel_unlink: boolean;
  drop: boolean;
  starting: boolean;
  start_link: boolean;
  finishing: boolean;
  disturbed: boolean;
  data_issue: boolean;
  last_of_page: boolean;
  release_issue: boolean;
  release_empties: boolean;
  empty_by_read: boolean;
  empty_by_rollback: boolean;
  emptied_q: Queue;
  rolled_q: Queue;
  stage_pop: boolean;
  stage_peek: boolean;
  none: boolean;
  commit: boolean;
  staging: boolean;
  staged: Label;
  new_release: boolean;
  new_release_page: Page;
  returning: boolean;
  returned: Page;
  drain_return: boolean;
  writes: 0..3;
  list_write: boolean;
  list_page: Page;
  to_spare: boolean;
  fetch: boolean;
  new_fetchable: array [Queue] of boolean;
  new_fetch_ready: boolean;
  new_fetch_len: Burst;
  new_next_read: Page;
  new_next_out: Page;
  new_tail_match: boolean;
  new_is_new: boolean;
  new_seen: 0..2;
  new_sample: boolean;
  new_req_seen: boolean;
  owner: boolean;
  new_staged: boolean;
  rs_before: ReadState;
  new_nothing: boolean;
  occupancy_event: boolean;
  event_q: Queue;
  event_step: Change;
  new_fin: boolean;
  new_fin_q: Queue;
  new_fin_page: Page;
  new_fin_off: Offset;
  last_writes: 0..WQ_DEPTH;
  pushed_write: boolean;
  wcmd: WriteCmd;
  rcmd: ReadCmd;
  cell: Cell;
  label: Label;
  q: Queue;
  write_page: Page;
  write_off: Offset;
  unit: Unit;
  shift: 0..STAGE;
begin
  before := qs;
  rs_before := rs;
  next_before := next_page;
  for x: Queue do
    stage_before[x] := stage_n[x];
    room_before[x] := st_room[x];
    delta_pages[x] := 0;
    delta_published[x] := 0;
  end;
  staging := false;
  new_release := false;
  returning := false;
  empty_by_read := false;
  empty_by_rollback := false;
  occupancy_event := false;
  new_fin := false;
  pushed_write := false;

  offered := capture = 1;
  cut := capture = 2;

  -- hazard terms, all formed from registers
  same_rs := false;
  if ws != WS_IDLE & !isundefined(rs_q) then same_rs := rs_q = ws_q; endif;
  write_risk := (ws = WS_START & EMPTY_STALL) | (ws = WS_ROLL & ROLLBACK_STALL);
  stalled := write_risk & rs != RS_IDLE & same_rs;
  fetch_stalled := false;
  if write_risk & fetch_ready then fetch_stalled := fetch_q = ws_q; endif;
  fetch_start := rs = RS_IDLE & fetch_ready & !fetch_stalled;

  rolling := ws = WS_ROLL;
  rollback_alloc := rolling & ws_alloc;
  unlink_onto_new := rs = RS_UNLINK & same_rs & next_is_new;
  rollback_empties := false;
  if rollback_alloc then
    rollback_empties := ws_prev_empty | ws_reached | (UNLINK_BYPASS & unlink_onto_new);
  endif;
  cancel_unlink := rollback_empties & rs = RS_UNLINK & same_rs;

  drop := false;
  starting := false;
  start_link := false;
  if ws = WS_START then
    drop := ws_need & (!spare_valid | ws_full);
    starting := !drop;
    start_link := !drop & ws_need;
  endif;

  -- the write side holds a record that a page of its queue may be linked to
  owner := false;
  if (ws = WS_START & !drop) | ws = WS_HEADER | ws = WS_APPEND then
    if rs != RS_IDLE then owner := ws_q = rs_q; endif;
  endif;

  data_issue := false;
  last_of_page := false;
  if rs = RS_READ & rq_n < RQ_DEPTH & !stalled then
    last_of_page := rs_rd = PAGE_UNITS - 1;
    data_issue := !last_of_page | next_ready | !NEXT_WAIT;
  endif;
  release_issue := data_issue & last_of_page;
  release_empties := false;
  if release_issue then
    if isundefined(tail_match) then error "last read of a page without a tail compare"; endif;
    release_empties := tail_match;
  endif;

  stage_pop := false;
  if answer = AS_STREAM & as_left > 0 then
    stage_pop := as_seen = 2 | (as_seen = 1 & (!as_popped | !POP_AFTER_POP));
  endif;
  stage_peek := answer = AS_IDLE & req_seen & rq_staged;
  none := answer_room
          & ((answer = AS_IDLE & req_seen & !rq_staged & rq_nothing)
             | (answer = AS_DECIDE & !as_covered));
  commit := answer_room & answer = AS_DECIDE & as_covered;

  drain_return := RETURN_REGISTER & return_valid & !release_valid
                  & (RETURN_DRAINS_FIRST | !rollback_alloc);

  -- flags of the next cycle, from this cycle's registers
  for x: Queue do new_fetchable[x] := fetch_ok(x); end;

  new_fetch_ready := false;
  new_fetch_len := 0;
  if choose then
    new_fetch_ready := fetchable[choice] & !fetch_start & !started;
    new_fetch_len := ready_words[choice];
    if room_before[choice] < new_fetch_len then new_fetch_len := room_before[choice]; endif;
  endif;

  disturbed := fetch_start | rs = RS_UNLINK | ((start_link | rolling) & same_rs);

  undefine new_next_read;
  undefine new_next_out;
  undefine new_tail_match;
  new_is_new := false;
  if rs != RS_IDLE then
    if !isundefined(next_before[rs_head]) then new_next_read := next_before[rs_head]; endif;
    if !before[rs_q].empty then new_tail_match := before[rs_q].tail = rs_head; endif;
    if !isundefined(next_read) then new_next_out := next_read; endif;
    if !isundefined(next_out) then
      if ws = WS_START then
        if spare_valid then new_is_new := next_out = spare; endif;
      elsif ws = WS_HEADER | ws = WS_APPEND | ws = WS_ROLL then
        if ws_alloc then new_is_new := next_out = ws_new; endif;
      endif;
    endif;
  endif;

  new_seen := 0;
  if answer = AS_DECIDE | answer = AS_STREAM then
    new_seen := stage_n[req_q];
    if new_seen > 2 then new_seen := 2; endif;
  endif;

  new_req_seen := req_held & !none & !commit;
  new_staged := false;
  if !isundefined(req_q) then new_staged := stage_n[req_q] > 0; endif;

  -- request flags, three cycles old (or of mixed ages without NONE_ALIGNED)
  new_sample := true;
  new_nothing := false;
  if !isundefined(req_q) then
    if NONE_ALIGNED then
      new_sample := published[req_q] = 0 & st_room[req_q] + stage_n[req_q] = STAGE;
      if rs != RS_IDLE then
        if rs_q = req_q then new_sample := false; endif;
      endif;
      new_nothing := rq_sample_old;
    else
      new_sample := st_room[req_q] + stage_n[req_q] = STAGE;
      new_nothing := ready_words[req_q] = 0 & rq_sample_old;
      if rs != RS_IDLE then
        if rs_q = req_q then new_nothing := false; endif;
      endif;
    endif;
  endif;

  -- the answer table: "none" only when nothing is staged or on its way
  if CHECK_NONE & answer = AS_IDLE & req_seen & !rq_staged & rq_nothing then
    if stage_n[req_q] > 0 | flight(req_q) > 0 then
      error "none while words of the queue are on their way";
    endif;
    if rs != RS_IDLE then
      if rs_q = req_q then error "none while words of the queue are on their way"; endif;
    endif;
  endif;

  -- publish path: an entry popped last cycle counts now, a burst started last cycle leaves
  if publishing then
    delta_published[publish_q] := delta_published[publish_q] + publish_len;
  endif;
  if started then
    delta_published[started_q] := delta_published[started_q] - started_len;
  endif;
  publishing := false;
  undefine publish_q;
  undefine publish_len;

  -- write pointer of the record finished last cycle
  if finished then
    qs[finished_q].wr_page := finished_page;
    qs[finished_q].wr_off := finished_off;
  endif;

  -- write completion
  if write_done then
    wcmd := wq[0];
    if wcmd.last & !wcmd.dead then
      last_writes := 0;
      for i := 0 to WQ_DEPTH - 1 do
        if i < wq_n then
          if wq[i].last & !wq[i].dead then last_writes := last_writes + 1; endif;
        endif;
      end;
      if finished then
        if last_writes = 1 then error "publish entry not in place at the write completion"; endif;
      endif;
    endif;
    for i := 0 to WQ_DEPTH - 2 do
      if i + 1 < wq_n then wq[i] := wq[i + 1]; endif;
    end;
    undefine wq[wq_n - 1];
    wq_n := wq_n - 1;
    if wcmd.dead then
      undefine mem[wcmd.page][wcmd.slot];
    else
      mem[wcmd.page][wcmd.slot].label := wcmd.label;
      mem[wcmd.page][wcmd.slot].complete := false;
      if wcmd.last then
        q := wcmd.label.q;
        for p: Page do
          for s: Slot do
            if !isundefined(mem[p][s].label.q) then
              if mem[p][s].label.q = q & mem[p][s].label.seq = wcmd.label.seq then
                mem[p][s].complete := true;
              endif;
            endif;
          end;
        end;
        publishing := true;
        publish_q := q;
        publish_len := wcmd.label.len;
      endif;
    endif;
  endif;

  -- read completion into the staging buffer; a tagged read passes its page to the release register
  if read_done then
    rcmd := rq[0];
    for i := 0 to RQ_DEPTH - 2 do
      if i + 1 < rq_n then rq[i] := rq[i + 1]; endif;
    end;
    undefine rq[rq_n - 1];
    rq_n := rq_n - 1;
    cell := mem[rcmd.page][rcmd.slot];
    if isundefined(cell.label.q) then error "read of an unwritten unit"; endif;
    if !cell.complete then error "read of an unpublished unit"; endif;
    q := rcmd.q;
    if cell.label.q != q | cell.label.seq != sseq[q] | cell.label.unit != sunit[q] then
      error "staged unit out of order";
    endif;
    if cell.label.unit = cell.label.len - 1 then
      sseq[q] := next_seq(sseq[q]);
      sunit[q] := 0;
    else
      sunit[q] := cell.label.unit + 1;
    endif;
    if stage_before[q] = STAGE then error "staging overrun"; endif;
    staging := true;
    staged := cell.label;
    undefine mem[rcmd.page][rcmd.slot];
    if rcmd.release then
      undefine mem[rcmd.page];
      undefine next_page[rcmd.page];
      new_release := true;
      new_release_page := rcmd.page;
    endif;
  endif;

  -- write side
  switch ws
  case WS_IDLE:
    if offered then
      if src_unit != 0 then error "record word outside a record"; endif;
      ws := WS_DECIDE;
      ws_q := src_q;
      ws_len := src_len;
      advance_source();
    endif;

  case WS_DECIDE:
    if cut then
      live := live - 1;
      clear_write_side();
    else
      q := ws_q;
      ws_need := before[q].empty | before[q].wr_off + ws_len > PAGE_UNITS;
      ws_full := pages[q] >= LIMIT;
      ws := WS_START;
    endif;

  case WS_START:
    q := ws_q;
    if drop then
      live := live - 1;
      if ws_len > 1 & !cut then
        ws := WS_DROP;
        ws_unit := 1;
        undefine ws_need; undefine ws_full;
      else
        clear_write_side();
      endif;
    else
      -- a start goes ahead even with a cut, and the rollback takes it back a cycle later
      if before[q].empty & !ws_need then error "plain start on an empty queue"; endif;
      occupancy_event := true;
      event_q := q;
      event_step := ws_len;
      ws_alloc := ws_need;
      ws_prev_empty := before[q].empty;
      ws_reached := false;
      undefine ws_need; undefine ws_full;
      if before[q].empty then
        ws_page := spare;
        ws_off := 0;
        undefine ws_prev_tail;
      else
        ws_prev_tail := before[q].tail;
        ws_page := before[q].wr_page;
        ws_off := before[q].wr_off;
      endif;
      if start_link then
        ws_new := spare;
        delta_pages[q] := delta_pages[q] + 1;
        if before[q].empty then
          qs[q].empty := false;
          qs[q].head := spare;
          qs[q].rd := 0;
          qs[q].wr_page := spare;
          qs[q].wr_off := 0;
        else
          next_page[before[q].tail] := spare;
        endif;
        qs[q].tail := spare;
      else
        undefine ws_new;
      endif;
      ws_unit := 0;
      if cut then ws := WS_ROLL; else ws := WS_HEADER; endif;
    endif;

  case WS_HEADER, WS_APPEND:
    if unlink_onto_new then ws_reached := true; endif;
    if cut then
      ws := WS_ROLL;
    elsif wq_n < WQ_DEPTH & (ws = WS_HEADER | offered) then
      q := ws_q;
      unit := ws_unit;
      if ws = WS_APPEND then
        if src_q != q | src_unit != unit then error "record word out of order"; endif;
        advance_source();
      endif;
      if ws_off = PAGE_UNITS then
        if !ws_alloc then error "record runs past its pages"; endif;
        write_page := ws_new;
        write_off := 0;
      else
        write_page := ws_page;
        write_off := ws_off;
      endif;
      wq[wq_n].page := write_page;
      wq[wq_n].slot := write_off;
      wq[wq_n].label.q := q;
      wq[wq_n].label.seq := wseq[q];
      wq[wq_n].label.unit := unit;
      wq[wq_n].label.len := ws_len;
      wq[wq_n].dead := false;
      wq[wq_n].last := unit = ws_len - 1;
      wq_n := wq_n + 1;
      pushed_write := true;
      ws_page := write_page;
      ws_off := write_off + 1;
      if unit = ws_len - 1 then
        new_fin := true;
        new_fin_q := q;
        new_fin_page := write_page;
        new_fin_off := write_off + 1;
        wseq[q] := next_seq(wseq[q]);
        clear_write_side();
      else
        ws_unit := unit + 1;
        ws := WS_APPEND;
      endif;
    endif;

  case WS_ROLL:
    q := ws_q;
    live := live - 1;
    occupancy_event := true;
    event_q := q;
    event_step := -ws_len;
    for i := 0 to WQ_DEPTH - 1 do
      if i < wq_n then
        if wq[i].label.q = q & wq[i].label.seq = wseq[q] then
          wq[i].dead := true;
        endif;
      endif;
    end;
    for p: Page do
      for s: Slot do
        if !isundefined(mem[p][s].label.q) then
          if mem[p][s].label.q = q & mem[p][s].label.seq = wseq[q] & !mem[p][s].complete then
            undefine mem[p][s];
          endif;
        endif;
      end;
    end;
    if ws_alloc then
      delta_pages[q] := delta_pages[q] - 1;
      undefine mem[ws_new];
      undefine next_page[ws_new];
      returning := true;
      returned := ws_new;
      if rollback_empties then
        empty_by_rollback := true;
        rolled_q := q;
      else
        qs[q].tail := ws_prev_tail;
        undefine next_page[ws_prev_tail];
      endif;
    endif;
    clear_write_side();

  case WS_DROP:
    if cut then
      clear_write_side();
    elsif offered then
      if src_q != ws_q | src_unit != ws_unit then error "dropped record out of order"; endif;
      if ws_unit = ws_len - 1 then
        clear_write_side();
      else
        ws_unit := ws_unit + 1;
      endif;
      advance_source();
    endif;
  endswitch;

  -- read-ahead: start a burst, issue one read, or step to the next page
  switch rs
  case RS_IDLE:
    if fetch_start then
      q := fetch_q;
      if before[q].empty then error "read-ahead on an empty queue"; endif;
      if fetch_len = 0 | fetch_len > published[q] | (ROOM_COUNTS_FLIGHT & fetch_len > room_before[q]) then
        error "burst beyond the published words or the staging room";
      endif;
      rs := RS_READ;
      rs_q := q;
      rs_head := before[q].head;
      rs_rd := before[q].rd;
      rs_left := fetch_len;
    endif;

  case RS_READ:
    if data_issue then
      q := rs_q;
      rq[rq_n].page := rs_head;
      rq[rq_n].slot := rs_rd;
      rq[rq_n].release := last_of_page;
      rq[rq_n].q := q;
      rq_n := rq_n + 1;
      qs[q].rd := rs_rd + 1;
      rs_rd := rs_rd + 1;
      rs_left := rs_left - 1;
      if last_of_page then
        delta_pages[q] := delta_pages[q] - 1;
        if release_empties then
          if owner then error "queue emptied under the write side"; endif;
          if rs_left != 0 then error "queue emptied with units left to read"; endif;
          empty_by_read := true;
          emptied_q := q;
          rs := RS_IDLE;
        else
          rs := RS_UNLINK;
        endif;
      elsif rs_left = 0 then
        rs := RS_IDLE;
      endif;
    endif;

  case RS_UNLINK:
    q := rs_q;
    if cancel_unlink then
      if rs_left != 0 then error "unlink cancelled with units left"; endif;
      rs := RS_IDLE;
    else
      if isundefined(next_out) then error "unlink without a next page"; endif;
      qs[q].head := next_out;
      qs[q].rd := 0;
      rs_head := next_out;
      rs_rd := 0;
      if rs_left = 0 then rs := RS_IDLE; else rs := RS_READ; endif;
    endif;
  endswitch;

  if empty_by_rollback then make_empty(rolled_q); endif;
  if empty_by_read then make_empty(emptied_q); endif;

  -- answers from the staging buffer
  if stage_pop then
    q := req_q;
    if stage_n[q] = 0 then error "answer pops an empty staging buffer"; endif;
    label := stage[q][0];
    shift := 1;
    while shift < stage_n[q] do
      stage[q][shift - 1] := stage[q][shift];
      shift := shift + 1;
    end;
    undefine stage[q][stage_n[q] - 1];
    stage_n[q] := stage_n[q] - 1;
    if label.q != q | label.seq != hseq[q] | label.len != as_len | label.unit != as_len - as_left then
      error "host sees a wrong or misordered record";
    endif;
    as_left := as_left - 1;
    if as_left = 0 then
      hseq[q] := next_seq(hseq[q]);
      live := live - 1;
    endif;
  endif;
  if staging then
    stage[staged.q][stage_n[staged.q]] := staged;
    stage_n[staged.q] := stage_n[staged.q] + 1;
  endif;

  switch answer
  case AS_IDLE:
    if stage_peek then
      answer := AS_LENGTH;
    elsif none then
      req_held := false;
    elsif request then
      req_held := true;
      req_q := request_in;
    endif;
  case AS_LENGTH:
    if stage_before[req_q] = 0 then error "answer reads an empty staging buffer"; endif;
    label := stage[req_q][0];
    if label.unit != 0 then error "staged record does not start at its header"; endif;
    as_len := label.len;
    as_covered := label.len + 1 <= credit;
    answer := AS_DECIDE;
  case AS_DECIDE:
    if commit then
      as_left := as_len;
      req_held := false;
      undefine as_covered;
      answer := AS_STREAM;
    elsif none then
      clear_answer();
    endif;
  case AS_STREAM:
    if !stage_pop & as_left = 0 then clear_answer(); endif;
  endswitch;

  -- occupancy: one registered change a cycle, the write side first
  if occupancy_write then
    occupancy[occupancy_q] := occupancy[occupancy_q] + occupancy_step;
  endif;
  if commit & commit_waiting & occupancy_event then error "commit overrun"; endif;
  occupancy_write := true;
  if occupancy_event then
    occupancy_q := event_q;
    occupancy_step := event_step;
    if commit then
      commit_waiting := true;
      commit_q := req_q;
      commit_len := as_len;
    endif;
  elsif commit_waiting then
    occupancy_q := commit_q;
    occupancy_step := -commit_len;
    if commit then
      commit_q := req_q;
      commit_len := as_len;
    else
      commit_waiting := false;
      undefine commit_q; undefine commit_len;
    endif;
  elsif commit then
    occupancy_q := req_q;
    occupancy_step := -as_len;
  else
    occupancy_write := false;
    undefine occupancy_q; undefine occupancy_step;
  endif;

  -- free list: one write port, the release register first, and the spare refilled through a read
  writes := 0;
  if release_valid then
    writes := writes + 1;
    list_page := release_page;
  endif;
  if drain_return then
    writes := writes + 1;
    list_page := return_page;
    return_valid := false;
    undefine return_page;
  endif;
  if returning then
    if RETURN_REGISTER then
      if return_valid then error "return register overrun"; endif;
      return_valid := true;
      return_page := returned;
    else
      writes := writes + 1;
      list_page := returned;
    endif;
  endif;
  if writes > 1 then error "two free-list writes in one cycle"; endif;
  list_write := writes = 1;

  to_spare := list_write & free_n = 0 & !fetching & (!spare_valid | start_link);
  fetch := !fetching & free_n > 0 & (!spare_valid | start_link);
  if fetching then
    spare := fetch_page;
    spare_valid := true;
  elsif to_spare then
    spare := list_page;
    spare_valid := true;
  elsif start_link then
    spare_valid := false;
    undefine spare;
  endif;
  fetching := false;
  undefine fetch_page;
  if fetch then
    fetch_page := free_list[0];
    fetching := true;
    for i := 0 to PAGES - 2 do
      if i + 1 < free_n then free_list[i] := free_list[i + 1]; endif;
    end;
    undefine free_list[free_n - 1];
    free_n := free_n - 1;
  endif;
  if list_write & !to_spare then
    free_list[free_n] := list_page;
    free_n := free_n + 1;
  endif;
  release_valid := new_release;
  if new_release then release_page := new_release_page; else undefine release_page; endif;

  -- counters through their change registers
  for x: Queue do
    if published[x] > STAGE then ready_words[x] := STAGE; else ready_words[x] := published[x]; endif;
    pages[x] := pages[x] + page_change[x];
    page_change[x] := delta_pages[x];
    published[x] := published[x] + published_change[x];
    published_change[x] := delta_published[x];
  end;

  -- staging room: a burst takes its length three cycles after it starts, a pop gives a slot back a cycle late
  for x: Queue do
    if ROOM_COUNTS_FLIGHT then
      if room_taking then
        if room_q = x then st_room[x] := st_room[x] - room_len; endif;
      endif;
      if as_popped then
        if popped_q = x then st_room[x] := st_room[x] + 1; endif;
      endif;
    else
      st_room[x] := STAGE - stage_n[x];
    endif;
  end;
  room_taking := started;
  if started then
    room_q := started_q;
    room_len := started_len;
  else
    undefine room_q; undefine room_len;
  endif;
  started := fetch_start;
  if fetch_start then
    started_q := fetch_q;
    started_len := fetch_len;
  else
    undefine started_q; undefine started_len;
  endif;

  -- write pointer and publish entry of a record that ended in this cycle
  finished := new_fin;
  if new_fin then
    finished_q := new_fin_q;
    finished_page := new_fin_page;
    finished_off := new_fin_off;
  else
    undefine finished_q; undefine finished_page; undefine finished_off;
  endif;
  wq_fresh := pushed_write & wq_n = 1;

  -- burst choice three cycles ahead, from flags a cycle old
  for x: Queue do fetchable[x] := new_fetchable[x]; end;
  fetch_ready := new_fetch_ready & rs = RS_IDLE;
  if fetch_ready then
    fetch_q := choice;
    fetch_len := new_fetch_len;
  else
    undefine fetch_q;
    undefine fetch_len;
  endif;

  -- read side registers; the last queue read stays locked for two idle cycles
  if rs_before != RS_IDLE then
    rs_idle := 0;
  elsif rs_idle != 2 then
    rs_idle := rs_idle + 1;
  endif;
  if rs = RS_IDLE then
    undefine rs_head; undefine rs_rd; undefine rs_left;
    if rs_idle = 2 then undefine rs_q; endif;
  endif;

  -- next[head] through two registers, the tail compare and the unlink bypass compare
  if rs = RS_IDLE then
    next_settling := false;
    next_ready := false;
    undefine next_read; undefine next_out;
  else
    if NEXT_SETTLE then
      next_ready := next_settling & !disturbed;
    else
      next_ready := !disturbed;
    endif;
    next_settling := !disturbed;
    if isundefined(new_next_read) then undefine next_read; else next_read := new_next_read; endif;
    if isundefined(new_next_out) then undefine next_out; else next_out := new_next_out; endif;
  endif;
  if rs = RS_READ & rs_rd = PAGE_UNITS - 1 & !isundefined(new_tail_match) then
    tail_match := new_tail_match;
  else
    undefine tail_match;
  endif;
  next_is_new := rs = RS_UNLINK & new_is_new;

  -- answer registers
  req_seen := new_req_seen;
  as_seen := new_seen;
  as_popped := stage_pop;
  if stage_pop then popped_q := req_q; else undefine popped_q; endif;
  rq_sample_old := rq_sample;
  rq_sample := new_sample;

  -- flags that no cycle will read are cleared, to keep them out of the state
  if NONE_ALIGNED & request then
    rq_sample := false;
    rq_sample_old := false;
    rq_staged := false;
    rq_nothing := false;
  elsif req_held then
    rq_staged := new_staged;
    rq_nothing := new_nothing;
  else
    rq_staged := false;
    rq_nothing := false;
  endif;
  if !may_start_next() then
    for x: Queue do fetchable[x] := false; end;
  endif;

  normalise();
end;

procedure cut_source();
begin
  if src_active then
    if src_unit = 0 then live := live - 1; endif;
    src_active := false;
    undefine src_q; undefine src_len; undefine src_unit;
  endif;
end;

function inputs_useful(capture: 0..2; write_done: boolean; read_done: boolean): boolean;
begin
  if capture = 1 & !(src_active & (ws = WS_IDLE | ws = WS_APPEND | ws = WS_DROP)) then return false; endif;
  if capture = 2 & !src_active & ws = WS_IDLE then return false; endif;
  if write_done & (wq_n = 0 | (wq_n = 1 & wq_fresh)) then return false; endif;
  if read_done & rq_n = 0 then return false; endif;
  return true;
end;

-- The record FIFO's room is a free input, and it matters only in a cycle that
-- would answer.
function answer_due(): boolean;
begin
  return answer = AS_DECIDE | (answer = AS_IDLE & req_seen & !rq_staged & rq_nothing);
end;

-- The request's credit matters only when the answer reads the staged header, so
-- it is chosen in that cycle.
function credit_asked(): boolean;
begin
  return answer = AS_LENGTH;
end;

ruleset capture: 0..2; write_done: boolean; read_done: boolean; answer_room: boolean do
  ruleset credit: Credit do
    rule "cycle"
      inputs_useful(capture, write_done, read_done) & (answer_room | answer_due())
      & (credit = CREDIT_MAX | credit_asked())
    ==>
    var nobody: Queue;
    begin
      if capture = 2 then cut_source(); endif;
      undefine nobody;
      cycle(capture, write_done, read_done, false, nobody, credit, false, nobody, answer_room);
    end;

    ruleset f: Queue do
      rule "cycle with a burst choice"
        inputs_useful(capture, write_done, read_done) & (answer_room | answer_due())
        & (credit = CREDIT_MAX | credit_asked())
        & may_start_next() & fetchable[f]
      ==>
      var nobody: Queue;
      begin
        if capture = 2 then cut_source(); endif;
        undefine nobody;
        cycle(capture, write_done, read_done, false, nobody, credit, true, f, answer_room);
      end;
    end;
  end;

  ruleset q: Queue do
    rule "cycle with a read request"
      inputs_useful(capture, write_done, read_done) & (answer_room | answer_due())
      & !req_held & answer = AS_IDLE
    ==>
    var nobody: Queue;
    begin
      if capture = 2 then cut_source(); endif;
      undefine nobody;
      cycle(capture, write_done, read_done, true, q, CREDIT_MAX, false, nobody, answer_room);
    end;

    ruleset f: Queue do
      rule "cycle with a read request and a burst choice"
        inputs_useful(capture, write_done, read_done) & (answer_room | answer_due())
        & !req_held & answer = AS_IDLE
        & may_start_next() & fetchable[f]
      ==>
      begin
        if capture = 2 then cut_source(); endif;
        cycle(capture, write_done, read_done, true, q, CREDIT_MAX, true, f, answer_room);
      end;
    end;
  end;
end;

-- There is no SDRAM reset rule. That reset leads back to the start state, so it
-- adds no state, and without it the drain check cannot use it as a way out.

-- Properties

function ring_start(q: Queue): Page;
begin
  if rs = RS_UNLINK then
    if rs_q = q then return next_page[qs[q].head]; endif;
  endif;
  return qs[q].head;
end;

function in_ring(q: Queue; page: Page): boolean;
var
  p: Page;
  n: 0..PAGES;
begin
  if qs[q].empty then return false; endif;
  p := ring_start(q);
  n := 1;
  while true do
    if p = page then return true; endif;
    if p = qs[q].tail | n = PAGES then return false; endif;
    p := next_page[p];
    n := n + 1;
  end;
end;

function ring_length(q: Queue): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: Page do
    if in_ring(q, p) then n := n + 1; endif;
  end;
  return n;
end;

function is_free(page: Page): boolean;
begin
  for i := 0 to PAGES - 1 do
    if i < free_n then
      if free_list[i] = page then return true; endif;
    endif;
  end;
  if fetching then
    if fetch_page = page then return true; endif;
  endif;
  if spare_valid then
    if spare = page then return true; endif;
  endif;
  if return_valid then
    if return_page = page then return true; endif;
  endif;
  if release_valid then
    if release_page = page then return true; endif;
  endif;
  return false;
end;

function owners(page: Page): 0..QUEUES + PAGES + RQ_DEPTH + 4;
var n: 0..QUEUES + PAGES + RQ_DEPTH + 4;
begin
  n := 0;
  for i := 0 to PAGES - 1 do
    if i < free_n then
      if free_list[i] = page then n := n + 1; endif;
    endif;
  end;
  if fetching then
    if fetch_page = page then n := n + 1; endif;
  endif;
  if spare_valid then
    if spare = page then n := n + 1; endif;
  endif;
  if return_valid then
    if return_page = page then n := n + 1; endif;
  endif;
  if release_valid then
    if release_page = page then n := n + 1; endif;
  endif;
  for q: Queue do
    if in_ring(q, page) then n := n + 1; endif;
  end;
  for i := 0 to RQ_DEPTH - 1 do
    if i < rq_n then
      if rq[i].release & rq[i].page = page then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- units appended and not yet taken by a committed answer
function reserved(q: Queue): -UNITS..2 * UNITS;
var
  p: Page;
  n: -UNITS..2 * UNITS;
  k: 0..PAGES;
  wr_page: Page;
  wr_off: Offset;
begin
  n := 0;
  if !qs[q].empty then
    wr_page := qs[q].wr_page;
    wr_off := qs[q].wr_off;
    if finished then
      if finished_q = q then
        wr_page := finished_page;
        wr_off := finished_off;
      endif;
    endif;
    if !in_ring(q, wr_page) then
      -- the write pointer still names the end of a released page
      if wr_off != PAGE_UNITS | !((ws = WS_HEADER | ws = WS_APPEND | ws = WS_ROLL) & ws_q = q & ws_alloc) then
        return 2 * UNITS;
      endif;
    else
      p := qs[q].head;
      n := -qs[q].rd;
      k := 1;
      while p != wr_page & k < PAGES do
        n := n + PAGE_UNITS;
        p := next_page[p];
        k := k + 1;
      end;
      n := n + wr_off;
    endif;
  endif;
  if ws = WS_HEADER | ws = WS_APPEND | ws = WS_ROLL then
    if ws_q = q then n := n + ws_len; endif;
  endif;
  n := n + flight(q) + stage_n[q];
  if answer = AS_STREAM then
    if req_q = q then n := n - as_left; endif;
  endif;
  return n;
end;

function pending_occupancy(q: Queue): Amount;
var n: Amount;
begin
  n := occupancy[q];
  if occupancy_write then
    if occupancy_q = q then n := n + occupancy_step; endif;
  endif;
  if commit_waiting then
    if commit_q = q then n := n - commit_len; endif;
  endif;
  return n;
end;

function published_complete(q: Queue): boolean;
var
  p: Page;
  s: Offset;
  skip: 0..STAGE;
  total: -UNITS..2 * UNITS;
begin
  total := published[q] + published_change[q];
  if started then
    if started_q = q then total := total - started_len; endif;
  endif;
  if total < 0 then return false; endif;
  if qs[q].empty then return total = 0; endif;
  p := qs[q].head;
  s := qs[q].rd;
  skip := 0;
  if rs != RS_IDLE then
    if rs_q = q then skip := rs_left; endif;
  endif;
  for i := 1 to UNITS do
    if i <= total + skip then
      if s = PAGE_UNITS then
        if p = qs[q].tail then return false; endif;
        p := next_page[p];
        s := 0;
      endif;
      if isundefined(mem[p][s].label.q) then return false; endif;
      if !mem[p][s].complete | mem[p][s].label.q != q then return false; endif;
      s := s + 1;
    endif;
  end;
  return true;
end;

invariant "every page has exactly one owner"
  forall p: Page do owners(p) = 1 end;

invariant "page counts match the rings"
  forall q: Queue do ring_length(q) = pages[q] + page_change[q] & ring_length(q) <= LIMIT end;

invariant "occupancy matches the reserved units"
  forall q: Queue do pending_occupancy(q) = reserved(q) end;

invariant "published units are complete"
  forall q: Queue do published_complete(q) end;

invariant "no free page has a read outstanding"
  forall i: 0..RQ_DEPTH - 1 do
    i >= rq_n | !is_free(rq[i].page)
  end;

invariant "staging holds at most its size"
  forall q: Queue do stage_n[q] + flight(q) <= STAGE end;

invariant "a burst reads from the queue's read pointer"
  rs != RS_READ | (!qs[rs_q].empty & qs[rs_q].head = rs_head & qs[rs_q].rd = rs_rd);

liveness "the engine can drain"
  !src_active & ws = WS_IDLE & rs = RS_IDLE & wq_n = 0 & rq_n = 0 & !publishing
  & !return_valid & !release_valid & !fetching & spare_valid & free_n = PAGES - 1
  & answer = AS_IDLE & !req_held & forall q: Queue do stage_n[q] = 0 end;
