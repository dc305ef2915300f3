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

type
  Queue: scalarset(QUEUES);
  Page: scalarset(PAGES);
  Slot: 0..PAGE_UNITS-1;
  Offset: 0..PAGE_UNITS;
  Unit: 0..MAX_LEN-1;
  Len: 1..MAX_LEN;
  Seq: 0..SEQS-1;
  Credit: 2..CREDIT_MAX;
  Count: 0..UNITS;
  Change: -2*MAX_LEN..2*MAX_LEN;
  Burst: 1..STAGE;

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

  WriteState: enum {WS_IDLE, WS_DECIDE, WS_START, WS_HEADER, WS_APPEND, WS_DROP};
  ReadState: enum {RS_IDLE, RS_READ, RS_UNLINK};
  AnswerState: enum {AS_IDLE, AS_DECIDE, AS_STREAM};

var
  -- record source in front of the capture FIFO
  src_active: boolean;
  src_q: Queue;
  src_len: Len;
  src_unit: Unit;

  -- queue table, with the counters and their one-cycle change registers
  qs: array [Queue] of Pointers;
  pages: array [Queue] of 0..PAGES;
  published: array [Queue] of Count;
  occupancy: array [Queue] of Count;
  published_change: array [Queue] of Change;
  occupancy_change: array [Queue] of Change;
  next_page: array [Page] of Page;

  -- free list, spare fetch, spare and return register
  free_list: array [0..PAGES-1] of Page;
  free_n: 0..PAGES;
  fetching: boolean;
  fetch_page: Page;
  spare_valid: boolean;
  spare: Page;
  return_valid: boolean;
  return_page: Page;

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

  -- publish entry popped by a write completion, counted a cycle later
  publishing: boolean;
  publish_q: Queue;
  publish_len: Len;

  -- read-ahead
  fetch_ready: boolean;
  fetch_q: Queue;
  fetch_len: Burst;
  rs: ReadState;
  rs_q: Queue;
  rs_head: Page;
  rs_rd: Offset;
  rs_left: 0..STAGE;
  next_read: Page;
  next_out: Page;
  next_fresh: boolean;
  tail_match: boolean;

  -- staging buffers and answers
  stage: array [Queue] of array [0..STAGE-1] of Label;
  stage_n: array [Queue] of 0..STAGE;
  answer: AnswerState;
  req_held: boolean;
  req_q: Queue;
  as_len: Len;
  as_covered: boolean;
  as_left: 0..MAX_LEN;
  as_seen: 0..2;
  as_popped: boolean;

  -- SDRAM controller
  wq: array [0..WQ_DEPTH-1] of WriteCmd;
  wq_n: 0..WQ_DEPTH;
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

function room(q: Queue): -RQ_DEPTH..STAGE;
begin
  if ROOM_COUNTS_FLIGHT then return STAGE - stage_n[q] - flight(q); endif;
  return STAGE - stage_n[q];
end;

function fetch_ok(q: Queue): boolean;
begin
  if qs[q].empty | published[q] = 0 | room(q) <= 0 then return false; endif;
  if BUSY_NOT_CHOSEN & rs != RS_IDLE then
    if rs_q = q then return false; endif;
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

procedure clear_read_side();
begin
  rs := RS_IDLE;
  undefine rs_q; undefine rs_head; undefine rs_rd; undefine rs_left;
end;

procedure clear_answer();
begin
  answer := AS_IDLE;
  req_held := false;
  undefine req_q; undefine as_len; undefine as_covered; undefine as_left;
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
  for q: Queue do
    make_empty(q);
    pages[q] := 0;
    published[q] := 0;
    occupancy[q] := 0;
    published_change[q] := 0;
    occupancy_change[q] := 0;
    undefine stage[q];
    stage_n[q] := 0;
    wseq[q] := 0;
    sseq[q] := 0;
    sunit[q] := 0;
    hseq[q] := 0;
  end;
  clear_write_side();
  publishing := false;
  undefine publish_q; undefine publish_len;
  fetch_ready := false;
  undefine fetch_q; undefine fetch_len;
  clear_read_side();
  undefine next_read; undefine next_out; undefine tail_match;
  next_fresh := false;
  clear_answer();
  as_seen := 0;
  as_popped := false;
  undefine wq; wq_n := 0;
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
  if published[q] > 0 | occupancy[q] > 0 | published_change[q] != 0 | occupancy_change[q] != 0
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

-- One sdram_clk cycle. Every unit reads the registers as they were at the
-- start of the cycle, and all writes land at the clock edge.
procedure cycle(capture: 0..2; write_done: boolean; read_done: boolean;
                request: boolean; request_q: Queue; credit: Credit;
                choose: boolean; choice: Queue);
var
  before: array [Queue] of Pointers;
  next_before: array [Page] of Page;
  stage_before: array [Queue] of 0..STAGE;
  answer_before: AnswerState;
  delta_pages: array [Queue] of -2..2;
  delta_published: array [Queue] of Change;
  delta_occupancy: array [Queue] of Change;
  offered: boolean;
  cut: boolean;
  write_risk: boolean;
  stalled: boolean;
  fetch_stalled: boolean;
  rolling: boolean;
  onto_new: boolean;
  rollback_empties: boolean;
  cancel_unlink: boolean;
  dropping: boolean;
  starting: boolean;
  start_link: boolean;
  fetch_start: boolean;
  data_issue: boolean;
  last_of_page: boolean;
  release_empties: boolean;
  empty_by_read: boolean;
  empty_by_rollback: boolean;
  emptied_q: Queue;
  rolled_q: Queue;
  stage_pop: boolean;
  staging: boolean;
  staged: Label;
  release_push: boolean;
  released: Page;
  returning: boolean;
  returned: Page;
  pushes: 0..3;
  pushed: array [0..2] of Page;
  to_spare: boolean;
  fetch: boolean;
  new_fetch_ready: boolean;
  new_fetch_len: -RQ_DEPTH..UNITS;
  nothing_coming: boolean;
  owner_valid: boolean;
  owner_q: Queue;
  new_next_read: Page;
  new_tail_match: boolean;
  new_fresh: boolean;
  new_seen: 0..2;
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
  next_before := next_page;
  answer_before := answer;
  for x: Queue do
    stage_before[x] := stage_n[x];
    delta_pages[x] := 0;
    delta_published[x] := 0;
    delta_occupancy[x] := 0;
  end;
  pushes := 0;
  returning := false;
  release_push := false;
  staging := false;
  empty_by_read := false;
  empty_by_rollback := false;

  offered := capture = 1;
  cut := capture = 2;

  -- next read-ahead choice, from this cycle's registers
  new_fetch_ready := false;
  new_fetch_len := 0;
  if choose then
    new_fetch_ready := true;
    new_fetch_len := published[choice];
    if room(choice) < new_fetch_len then new_fetch_len := room(choice); endif;
  endif;

  nothing_coming := false;
  if req_held then
    nothing_coming := published[req_q] = 0 & flight(req_q) = 0;
    if rs != RS_IDLE then
      if rs_q = req_q then nothing_coming := false; endif;
    endif;
  endif;

  -- hazard terms, all formed from registers
  write_risk := false;
  if ws = WS_START & EMPTY_STALL then write_risk := true; endif;
  if (ws = WS_HEADER & cut) | (ws = WS_APPEND & (cut | offered)) then
    if ROLLBACK_STALL then write_risk := true; endif;
  endif;
  stalled := false;
  fetch_stalled := false;
  if write_risk then
    if rs != RS_IDLE then stalled := ws_q = rs_q; endif;
    if fetch_ready then fetch_stalled := ws_q = fetch_q; endif;
  endif;

  rolling := cut & (ws = WS_HEADER | ws = WS_APPEND);
  onto_new := false;
  if (ws = WS_HEADER | ws = WS_APPEND) & rs = RS_UNLINK then
    if ws_alloc & rs_q = ws_q then onto_new := next_out = ws_new; endif;
  endif;
  rollback_empties := false;
  if rolling then
    if ws_alloc then
      rollback_empties := ws_prev_empty | ws_reached | (UNLINK_BYPASS & onto_new);
    endif;
  endif;
  cancel_unlink := false;
  if rollback_empties & rs = RS_UNLINK then cancel_unlink := rs_q = ws_q; endif;

  dropping := false;
  starting := false;
  if ws = WS_START & !cut then
    if ws_need & (!spare_valid | ws_full) then dropping := true; else starting := true; endif;
  endif;
  start_link := starting & ws_need;
  owner_valid := starting | ((ws = WS_HEADER | ws = WS_APPEND) & !rolling);
  if owner_valid then owner_q := ws_q; else undefine owner_q; endif;

  fetch_start := rs = RS_IDLE & fetch_ready & !fetch_stalled;

  data_issue := false;
  last_of_page := false;
  release_empties := false;
  if rs = RS_READ & rq_n < RQ_DEPTH & !stalled then
    last_of_page := rs_rd = PAGE_UNITS - 1;
    data_issue := !last_of_page | !next_fresh;
    if data_issue & last_of_page then release_empties := tail_match; endif;
  endif;

  stage_pop := false;
  if answer = AS_STREAM & as_left > 0 then
    if POP_AFTER_POP then
      stage_pop := as_seen = 2 | (as_seen = 1 & !as_popped);
    else
      stage_pop := as_seen >= 1;
    endif;
  endif;

  -- next-page table read, tail compare and the age of both
  undefine new_next_read;
  undefine new_tail_match;
  new_fresh := false;
  if rs != RS_IDLE then
    if !isundefined(next_before[rs_head]) then new_next_read := next_before[rs_head]; endif;
    if !before[rs_q].empty then new_tail_match := before[rs_q].tail = rs_head; endif;
    if (start_link | rolling) & ws_q = rs_q then new_fresh := true; endif;
  endif;
  if fetch_start | rs = RS_UNLINK then new_fresh := true; endif;

  new_seen := 0;
  if answer = AS_DECIDE | answer = AS_STREAM then
    new_seen := stage_n[req_q];
    if new_seen > 2 then new_seen := 2; endif;
  endif;

  -- publish path: an entry popped last cycle counts now
  if publishing then
    delta_published[publish_q] := delta_published[publish_q] + publish_len;
  endif;
  publishing := false;
  undefine publish_q;
  undefine publish_len;

  -- write completion
  if write_done then
    wcmd := wq[0];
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

  -- read completion into the staging buffer, release after the last read of a page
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
      release_push := true;
      released := rcmd.page;
    endif;
  endif;

  -- write side: rollback on a cut, else one step of the record
  if cut then
    switch ws
    case WS_DECIDE, WS_START:
      live := live - 1;
    case WS_HEADER, WS_APPEND:
      q := ws_q;
      live := live - 1;
      delta_occupancy[q] := delta_occupancy[q] - ws_len;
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
        if RETURN_REGISTER then
          returning := true;
          returned := ws_new;
        else
          pushes := pushes + 1;
          pushed[pushes - 1] := ws_new;
        endif;
        if rollback_empties then
          empty_by_rollback := true;
          rolled_q := q;
        else
          qs[q].tail := ws_prev_tail;
          undefine next_page[ws_prev_tail];
        endif;
      endif;
    endswitch;
    clear_write_side();
  else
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
      q := ws_q;
      ws_need := before[q].empty | before[q].wr_off + ws_len > PAGE_UNITS;
      ws_full := pages[q] >= LIMIT;
      ws := WS_START;

    case WS_START:
      q := ws_q;
      if dropping then
        live := live - 1;
        if ws_len > 1 then
          ws := WS_DROP;
          ws_unit := 1;
          undefine ws_need; undefine ws_full;
        else
          clear_write_side();
        endif;
      else
        delta_occupancy[q] := delta_occupancy[q] + ws_len;
        ws_alloc := ws_need;
        ws_prev_empty := before[q].empty;
        ws_reached := false;
        undefine ws_need; undefine ws_full;
        if before[q].empty then
          ws_page := spare;
          ws_off := 0;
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
        endif;
        ws := WS_HEADER;
        ws_unit := 0;
      endif;

    case WS_HEADER, WS_APPEND:
      if onto_new then ws_reached := true; endif;
      if wq_n < WQ_DEPTH & (ws = WS_HEADER | offered) then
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
        ws_page := write_page;
        ws_off := write_off + 1;
        if unit = ws_len - 1 then
          qs[q].wr_page := write_page;
          qs[q].wr_off := write_off + 1;
          wseq[q] := next_seq(wseq[q]);
          clear_write_side();
        else
          ws_unit := unit + 1;
          ws := WS_APPEND;
        endif;
      endif;

    case WS_DROP:
      if offered then
        if src_q != ws_q | src_unit != ws_unit then error "dropped record out of order"; endif;
        if ws_unit = ws_len - 1 then
          clear_write_side();
        else
          ws_unit := ws_unit + 1;
        endif;
        advance_source();
      endif;
    endswitch;
  endif;

  -- read-ahead: start a burst, issue one read, or step to the next page
  switch rs
  case RS_IDLE:
    if fetch_start then
      q := fetch_q;
      if before[q].empty then error "read-ahead on an empty queue"; endif;
      rs := RS_READ;
      rs_q := q;
      rs_head := before[q].head;
      rs_rd := before[q].rd;
      rs_left := fetch_len;
      delta_published[q] := delta_published[q] - fetch_len;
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
          if owner_valid then
            if owner_q = q then error "queue emptied under the write side"; endif;
          endif;
          if rs_left != 0 then error "queue emptied with units left to read"; endif;
          empty_by_read := true;
          emptied_q := q;
          clear_read_side();
        else
          rs := RS_UNLINK;
        endif;
      elsif rs_left = 0 then
        clear_read_side();
      endif;
    endif;

  case RS_UNLINK:
    q := rs_q;
    if cancel_unlink then
      if rs_left != 0 then error "unlink cancelled with units left"; endif;
      clear_read_side();
    else
      qs[q].head := next_out;
      qs[q].rd := 0;
      if rs_left = 0 then
        clear_read_side();
      else
        rs := RS_READ;
        rs_head := next_out;
        rs_rd := 0;
      endif;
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

  switch answer_before
  case AS_IDLE:
    if req_held then
      if stage_before[req_q] > 0 then
        label := stage[req_q][0];
        if label.unit != 0 then error "staged record does not start at its header"; endif;
        as_len := label.len;
        as_covered := label.len + 1 <= credit;
        answer := AS_DECIDE;
      elsif nothing_coming then
        clear_answer();
      endif;
    elsif request then
      req_held := true;
      req_q := request_q;
    endif;
  case AS_DECIDE:
    if as_covered then
      delta_occupancy[req_q] := delta_occupancy[req_q] - as_len;
      as_left := as_len;
      req_held := false;
      undefine as_covered;
      answer := AS_STREAM;
    else
      clear_answer();
    endif;
  case AS_STREAM:
    if !stage_pop & as_left = 0 then clear_answer(); endif;
  endswitch;
  as_seen := new_seen;
  as_popped := stage_pop;

  -- free list: one write port, and the spare refilled through a one-cycle read
  if RETURN_REGISTER & return_valid & !release_push & (RETURN_DRAINS_FIRST | !returning) then
    pushes := pushes + 1;
    pushed[pushes - 1] := return_page;
    return_valid := false;
    undefine return_page;
  endif;
  if release_push then
    pushes := pushes + 1;
    pushed[pushes - 1] := released;
  endif;
  if pushes > 1 then error "two free-list writes in one cycle"; endif;
  if returning then
    if return_valid then error "return register overrun"; endif;
    return_valid := true;
    return_page := returned;
  endif;

  to_spare := pushes = 1 & free_n = 0 & !fetching & (!spare_valid | start_link);
  fetch := !fetching & free_n > 0 & (!spare_valid | start_link);
  if fetching then
    spare := fetch_page;
    spare_valid := true;
  elsif to_spare then
    spare := pushed[0];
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
  if pushes = 1 & !to_spare then
    free_list[free_n] := pushed[0];
    free_n := free_n + 1;
  endif;

  -- counters: pages at once, published and occupancy through their change registers
  for x: Queue do
    pages[x] := pages[x] + delta_pages[x];
    published[x] := published[x] + published_change[x];
    occupancy[x] := occupancy[x] + occupancy_change[x];
    published_change[x] := delta_published[x];
    occupancy_change[x] := delta_occupancy[x];
  end;

  -- pipeline registers of the read-ahead
  fetch_ready := new_fetch_ready & !fetch_start;
  if fetch_ready then
    fetch_q := choice;
    fetch_len := new_fetch_len;
  else
    undefine fetch_q;
    undefine fetch_len;
  endif;
  if isundefined(next_read) then undefine next_out; else next_out := next_read; endif;
  if isundefined(new_next_read) then undefine next_read; else next_read := new_next_read; endif;
  if isundefined(new_tail_match) | rs != RS_READ then
    undefine tail_match;
  elsif rs_rd != PAGE_UNITS - 1 then
    undefine tail_match;
  else
    tail_match := new_tail_match;
  endif;
  next_fresh := NEXT_WAIT & new_fresh;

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
  if write_done & wq_n = 0 then return false; endif;
  if read_done & rq_n = 0 then return false; endif;
  return true;
end;

-- A read-ahead choice is used only in a cycle that finds the read side idle,
-- so it is offered only when the read side can be idle in the next cycle.
function may_start_next(): boolean;
begin
  switch rs
  case RS_IDLE: return true;
  case RS_READ: return rs_left = 1;
  case RS_UNLINK: return rs_left = 0;
  endswitch;
end;

-- The request's credit matters only when the answer reads the staged header, so
-- it is chosen in that cycle.
function credit_asked(): boolean;
begin
  if answer = AS_IDLE & req_held then
    return stage_n[req_q] > 0;
  endif;
  return false;
end;

ruleset capture: 0..2; write_done: boolean; read_done: boolean do
  ruleset credit: Credit do
    rule "cycle"
      inputs_useful(capture, write_done, read_done) & (credit = CREDIT_MAX | credit_asked())
    ==>
    var nobody: Queue;
    begin
      if capture = 2 then cut_source(); endif;
      undefine nobody;
      cycle(capture, write_done, read_done, false, nobody, credit, false, nobody);
    end;

    ruleset f: Queue do
      rule "cycle with a read-ahead choice"
        inputs_useful(capture, write_done, read_done) & (credit = CREDIT_MAX | credit_asked())
        & may_start_next() & fetch_ok(f)
      ==>
      var nobody: Queue;
      begin
        if capture = 2 then cut_source(); endif;
        undefine nobody;
        cycle(capture, write_done, read_done, false, nobody, credit, true, f);
      end;
    end;
  end;

  ruleset q: Queue do
    rule "cycle with a read request"
      inputs_useful(capture, write_done, read_done) & !req_held & answer = AS_IDLE
    ==>
    var nobody: Queue;
    begin
      if capture = 2 then cut_source(); endif;
      undefine nobody;
      cycle(capture, write_done, read_done, true, q, CREDIT_MAX, false, nobody);
    end;

    ruleset f: Queue do
      rule "cycle with a read request and a read-ahead choice"
        inputs_useful(capture, write_done, read_done) & !req_held & answer = AS_IDLE
        & may_start_next() & fetch_ok(f)
      ==>
      begin
        if capture = 2 then cut_source(); endif;
        cycle(capture, write_done, read_done, true, q, CREDIT_MAX, true, f);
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

function owners(page: Page): 0..QUEUES + PAGES + RQ_DEPTH + 3;
var n: 0..QUEUES + PAGES + RQ_DEPTH + 3;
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
  return false;
end;

-- units appended and not yet taken by a committed answer
function reserved(q: Queue): -UNITS..2 * UNITS;
var
  p: Page;
  n: -UNITS..2 * UNITS;
  k: 0..PAGES;
begin
  n := 0;
  if !qs[q].empty & !in_ring(q, qs[q].wr_page) then
    -- the write pointer still names the end of a released page
    if qs[q].wr_off != PAGE_UNITS | !((ws = WS_HEADER | ws = WS_APPEND) & ws_q = q & ws_alloc) then
      return 2 * UNITS;
    endif;
  elsif !qs[q].empty then
    p := qs[q].head;
    n := -qs[q].rd;
    k := 1;
    while p != qs[q].wr_page & k < PAGES do
      n := n + PAGE_UNITS;
      p := next_page[p];
      k := k + 1;
    end;
    n := n + qs[q].wr_off;
  endif;
  if ws = WS_HEADER | ws = WS_APPEND then
    if ws_q = q then n := n + ws_len; endif;
  endif;
  n := n + flight(q) + stage_n[q];
  if answer = AS_STREAM then
    if req_q = q then n := n - as_left; endif;
  endif;
  return n;
end;

function published_complete(q: Queue): boolean;
var
  p: Page;
  s: Offset;
  skip: 0..STAGE;
  total: -2 * MAX_LEN..UNITS + 2 * MAX_LEN;
begin
  total := published[q] + published_change[q];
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
  forall q: Queue do ring_length(q) = pages[q] & pages[q] <= LIMIT end;

invariant "occupancy matches the reserved units"
  forall q: Queue do occupancy[q] + occupancy_change[q] = reserved(q) end;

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
  & !return_valid & !fetching & spare_valid & free_n = PAGES - 1
  & answer = AS_IDLE & !req_held & forall q: Queue do stage_n[q] = 0 end;
