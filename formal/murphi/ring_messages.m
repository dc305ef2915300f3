-- Capture queue ring protocol, message level

const
  QUEUES: 2;
  PAGES: 3;
  PAGE_UNITS: 2;
  MAX_LEN: 2;
  SEQS: 3;
  IN_FLIGHT: 2;
  LIMIT: 2;
  CAP_DEPTH: 1;
  WQ_DEPTH: 2;
  RQ_DEPTH: 2;
  OUT_DEPTH: 4;
  STAGE: 1;
  CREDIT_MAX: 5;
  UNITS: PAGES * PAGE_UNITS;

  -- Answer sizes in words (a header word and the record's units). LONGEST
  -- and SMALLEST stand for 517 and 5, and RICH for 10, two of the smallest.
  -- CREDIT_MAX holds the longest and the smallest together, so a request that
  -- follows a long answer can still be answered by a record, but not two of
  -- the longest.
  LONGEST: MAX_LEN + 1;
  SMALLEST: 2;
  RICH: 2 * SMALLEST;
  REQUESTS: 2;

  -- design choices the runs can turn off to replay a counterexample
  PUBLISH_ON_COMPLETION: true;
  PUBLISH_BY_COUNT: true;
  RELEASE_ON_COMPLETION: true;
  ROLLBACK_PAGE: true;
  ROLLBACK_CHECKS_HEAD: true;
  BRIDGE_CANCELS_ON_RESET: true;
  ROOM_COUNTS_FLIGHT: true;
  REQUEST_LIMIT: true;
  ENGINE_SUBTRACTS: true;
  ISSUE_SEES_CHARGE: true;
  ROOM_GATE: true;
  ANSWER_IN_ORDER: true;

type
  Queue: scalarset(QUEUES);
  Page: scalarset(PAGES);
  Slot: 0..PAGE_UNITS-1;
  Offset: 0..PAGE_UNITS;
  Unit: 0..MAX_LEN-1;
  Len: 1..MAX_LEN;
  Seq: 0..SEQS-1;
  -- also the engine's credit less its last answer, which a charge between
  -- the issue decision and the credit read can take below zero
  Credit: -LONGEST..CREDIT_MAX;
  Words: 0..LONGEST;
  Pending: 0..REQUESTS + 1;

  Request: record
    q: Queue;
    credit: Credit;
    follows: boolean;
  end;

  Label: record
    q: Queue;
    seq: Seq;
    unit: Unit;
    len: Len;
  end;

  -- ghost view of one SDRAM unit, undefined when unwritten or garbage
  Cell: record
    label: Label;
    complete: boolean;
  end;

  CapWord: record
    q: Queue;
    len: Len;
    unit: Unit;
  end;

  WriteCmd: record
    page: Page;
    slot: Slot;
    label: Label;
    dead: boolean;
    last: boolean;
    wr_page: Page;
    wr_off: Offset;
  end;

  ReadCmd: record
    page: Page;
    slot: Slot;
    release: boolean;
    q: Queue;
  end;

  OutKind: enum {OUT_NONE, OUT_HEAD, OUT_DATA};

  OutWord: record
    kind: OutKind;
    q: Queue;
    len: Len;
    label: Label;
  end;

  QueueState: record
    empty: boolean;
    head: Page;
    rd: Offset;
    tail: Page;
    wr_page: Page;
    wr_off: Offset;
    pub_page: Page;
    pub_off: Offset;
    published: 0..UNITS;
    pages: 0..PAGES;
  end;

  WriteState: enum {WS_IDLE, WS_APPEND, WS_DROP};
  BridgeState: enum {BR_IDLE, BR_SEND};

var
  -- distributor, core_clk
  dist_active: boolean;
  dist_q: Queue;
  dist_len: Len;
  dist_unit: Unit;

  -- capture FIFO, core_clk to sdram_clk
  cap: array [0..CAP_DEPTH-1] of CapWord;
  cap_n: 0..CAP_DEPTH;
  cap_cut: boolean;

  -- ring tables, sdram_clk
  free_list: array [0..PAGES-1] of Page;
  free_n: 0..PAGES;
  next_page: array [Page] of Page;
  qs: array [Queue] of QueueState;

  -- write side
  ws: WriteState;
  ws_q: Queue;
  ws_len: Len;
  ws_unit: Unit;
  ws_page: Page;
  ws_off: Offset;
  ws_alloc: boolean;
  ws_new: Page;
  ws_prev_empty: boolean;
  ws_prev_tail: Page;

  -- SDRAM controller, one queue per direction, each in order
  wq: array [0..WQ_DEPTH-1] of WriteCmd;
  wq_n: 0..WQ_DEPTH;
  rq: array [0..RQ_DEPTH-1] of ReadCmd;
  rq_n: 0..RQ_DEPTH;
  mem: array [Page] of array [Slot] of Cell;

  -- staging buffers, filled by the read-ahead and emptied by answers
  stage: array [Queue] of array [0..STAGE-1] of Label;
  stage_n: array [Queue] of 0..STAGE;
  answering: boolean;
  as_q: Queue;
  as_left: 0..MAX_LEN;

  -- words of the last answer (0 for "none"), and a ghost of its queue
  last_words: Words;
  last_queue: Queue;

  -- read requests, bridge_clk to sdram_clk, and the record FIFO back
  -- one entry more than the bridge may use, so that a third request is seen
  asks: array [0..REQUESTS] of Request;
  ask_n: Pending;
  out: array [0..OUT_DEPTH-1] of OutWord;
  out_n: 0..OUT_DEPTH;

  -- bridge, bridge_clk
  credit: array [Queue] of Credit;
  br: BridgeState;
  br_q: Queue;
  pend: array [0..REQUESTS] of Queue;
  pend_n: Pending;
  br_len: Len;
  br_left: 0..MAX_LEN;
  link_cut: boolean;

  -- ghost sequence numbers: next to append, next into staging, next the host takes
  wseq: array [Queue] of Seq;
  sseq: array [Queue] of Seq;
  sunit: array [Queue] of Unit;
  hseq: array [Queue] of Seq;

  -- ghost switch that turns resets off for good, so that the drain check
  -- cannot use a reset as its way out
  quiet: boolean;

  -- ghost count of records between the distributor and the host
  live: 0..IN_FLIGHT;

-- Helpers

function next_seq(s: Seq): Seq;
begin
  if s = SEQS - 1 then return 0; else return s + 1; endif;
end;

procedure free_push(p: Page);
begin
  assert free_n < PAGES "free list overflow";
  free_list[free_n] := p;
  free_n := free_n + 1;
end;

function free_pop(): Page;
var p: Page;
begin
  p := free_list[0];
  for i := 0 to PAGES - 2 do
    if i + 1 < free_n then free_list[i] := free_list[i + 1]; endif;
  end;
  undefine free_list[PAGES - 1];
  free_n := free_n - 1;
  return p;
end;

procedure out_push(kind: OutKind; q: Queue; len: Len; label: Label);
begin
  assert out_n < OUT_DEPTH "record FIFO overflow";
  out[out_n].kind := kind;
  out[out_n].q := q;
  if kind = OUT_NONE then
    undefine out[out_n].len;
  else
    out[out_n].len := len;
  endif;
  if kind = OUT_DATA then
    out[out_n].label := label;
  else
    undefine out[out_n].label;
  endif;
  out_n := out_n + 1;
end;

procedure out_pop();
var i: 0..OUT_DEPTH;
begin
  i := 1;
  while i < out_n do
    out[i - 1] := out[i];
    i := i + 1;
  end;
  undefine out[out_n - 1];
  out_n := out_n - 1;
end;

procedure cap_pop();
var i: 0..CAP_DEPTH;
begin
  i := 1;
  while i < cap_n do
    cap[i - 1] := cap[i];
    i := i + 1;
  end;
  undefine cap[cap_n - 1];
  cap_n := cap_n - 1;
end;

procedure clear_page(p: Page);
begin
  undefine mem[p];
  undefine next_page[p];
end;

procedure make_empty(q: Queue);
begin
  undefine qs[q];
  qs[q].empty := true;
  qs[q].published := 0;
  qs[q].pages := 0;
end;

procedure reset_sdram_side();
begin
  free_n := 0;
  for p: Page do
    free_list[free_n] := p;
    free_n := free_n + 1;
    clear_page(p);
  end;
  for q: Queue do
    make_empty(q);
    undefine stage[q];
    stage_n[q] := 0;
    wseq[q] := 0;
    sseq[q] := 0;
    sunit[q] := 0;
  end;
  ws := WS_IDLE;
  undefine ws_q; undefine ws_len; undefine ws_unit; undefine ws_page; undefine ws_off;
  undefine ws_alloc; undefine ws_new; undefine ws_prev_empty; undefine ws_prev_tail;
  undefine wq; wq_n := 0;
  undefine rq; rq_n := 0;
  answering := false;
  undefine as_q; undefine as_left;
  last_words := LONGEST;
  undefine last_queue;
  undefine asks; ask_n := 0;
  undefine out; out_n := 0;
  undefine cap; cap_n := 0;
  cap_cut := false;
end;

-- The last answer matters only to a request with follows set, so it is
-- undefined while the next request to be answered cannot have it. A read of
-- it there is then an error.
procedure forget_last_answer();
begin
  if ask_n = 0 & pend_n = 0 | ask_n > 0 & !asks[0].follows then
    undefine last_words;
    undefine last_queue;
  endif;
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

-- A queue's sequence numbers are kept relative to the next one the host takes,
-- and go back to zero whenever none of its records is anywhere between the
-- write side and the host. Neither changes a check, and both keep the absolute
-- values out of the state.
function idle_queue(q: Queue): boolean;
begin
  if ws = WS_APPEND & ws_q = q then return false; endif;
  if answering & as_q = q then return false; endif;
  if br = BR_SEND & br_q = q then return false; endif;
  if qs[q].published > 0 | stage_n[q] > 0 | flight(q) > 0 then return false; endif;
  for i := 0 to WQ_DEPTH - 1 do
    if i < wq_n then
      if wq[i].label.q = q then return false; endif;
    endif;
  end;
  for i := 0 to OUT_DEPTH - 1 do
    if i < out_n then
      if out[i].kind = OUT_DATA & out[i].q = q then return false; endif;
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
  for i := 0 to OUT_DEPTH - 1 do
    if i < out_n then
      if out[i].kind = OUT_DATA & out[i].q = q then out[i].label.seq := back(out[i].label.seq, d); endif;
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

-- Startup

startstate "reset"
begin
  dist_active := false;
  undefine dist_q; undefine dist_len; undefine dist_unit;
  reset_sdram_side();
  for q: Queue do
    credit[q] := 0;
    hseq[q] := 0;
  end;
  br := BR_IDLE;
  undefine br_q; undefine br_len; undefine br_left;
  undefine pend; pend_n := 0;
  link_cut := false;
  live := 0;
  quiet := false;
  forget_last_answer();
end;

-- Distributor: whole records, one unit at a time

ruleset q: Queue; len: Len do
  rule "enqueue"
    !dist_active & live < IN_FLIGHT
  ==>
  begin
    live := live + 1;
    dist_active := true;
    dist_q := q;
    dist_len := len;
    dist_unit := 0;
  end;
end;

rule "capture push"
  dist_active & cap_n < CAP_DEPTH
==>
begin
  cap[cap_n].q := dist_q;
  cap[cap_n].len := dist_len;
  cap[cap_n].unit := dist_unit;
  cap_n := cap_n + 1;
  if dist_unit = dist_len - 1 then
    dist_active := false;
    undefine dist_q; undefine dist_len; undefine dist_unit;
  else
    dist_unit := dist_unit + 1;
  endif;
end;

-- Write side: append, allocate at record start, publish on completion

rule "append"
  cap_n > 0 & !cap_cut & ws != WS_DROP & wq_n < WQ_DEPTH
==>
var
  word: CapWord;
  q: Queue;
  need: boolean;
begin
  word := cap[0];
  cap_pop();
  q := word.q;

  if word.unit = 0 then
    if ws != WS_IDLE then error "record start inside a record"; endif;
    need := qs[q].empty | qs[q].wr_off + word.len > PAGE_UNITS;
    if need & (free_n = 0 | qs[q].pages >= LIMIT) then
      -- no room: drop the whole record
      live := live - 1;
      if word.len > 1 then
        ws := WS_DROP;
        ws_q := q;
        ws_len := word.len;
        ws_unit := 1;
      endif;
    else
      ws := WS_APPEND;
      ws_q := q;
      ws_len := word.len;
      ws_alloc := need;
      ws_prev_empty := qs[q].empty;
      if !qs[q].empty then
        ws_prev_tail := qs[q].tail;
        ws_page := qs[q].wr_page;
        ws_off := qs[q].wr_off;
      endif;
      if need then
        ws_new := free_pop();
        if qs[q].empty then
          qs[q].empty := false;
          qs[q].head := ws_new;
          qs[q].rd := 0;
          if !PUBLISH_BY_COUNT then
            qs[q].pub_page := ws_new;
            qs[q].pub_off := 0;
          endif;
          qs[q].wr_page := ws_new;
          qs[q].wr_off := 0;
          ws_page := ws_new;
          ws_off := 0;
        else
          next_page[qs[q].tail] := ws_new;
        endif;
        qs[q].tail := ws_new;
        qs[q].pages := qs[q].pages + 1;
      endif;
    endif;
  else
    if ws = WS_IDLE then error "record word outside a record"; endif;
    if word.q != ws_q | word.unit != ws_unit then error "record word out of order"; endif;
  endif;

  if ws = WS_APPEND then
    if ws_off = PAGE_UNITS then
      ws_page := next_page[ws_page];
      ws_off := 0;
    endif;
    wq[wq_n].page := ws_page;
    wq[wq_n].slot := ws_off;
    wq[wq_n].label.q := q;
    wq[wq_n].label.seq := wseq[q];
    wq[wq_n].label.unit := word.unit;
    wq[wq_n].label.len := word.len;
    wq[wq_n].dead := false;
    ws_off := ws_off + 1;
    wq[wq_n].last := word.unit = word.len - 1;
    undefine wq[wq_n].wr_page;
    undefine wq[wq_n].wr_off;
    if word.unit = word.len - 1 then
      if !PUBLISH_BY_COUNT then
        wq[wq_n].wr_page := ws_page;
        wq[wq_n].wr_off := ws_off;
      endif;
      qs[q].wr_page := ws_page;
      qs[q].wr_off := ws_off;
      wseq[q] := next_seq(wseq[q]);
      if !PUBLISH_ON_COMPLETION then
        if !PUBLISH_BY_COUNT then
          qs[q].pub_page := ws_page;
          qs[q].pub_off := ws_off;
        endif;
        qs[q].published := qs[q].published + word.len;
        for p: Page do
          for s: Slot do
            if !isundefined(mem[p][s].label.q) & mem[p][s].label.q = q then
              mem[p][s].complete := true;
            endif;
          end;
        end;
      endif;
      ws := WS_IDLE;
      undefine ws_q; undefine ws_len; undefine ws_unit; undefine ws_page; undefine ws_off;
      undefine ws_alloc; undefine ws_new; undefine ws_prev_empty; undefine ws_prev_tail;
    else
      ws_unit := word.unit + 1;
    endif;
    wq_n := wq_n + 1;
  elsif ws = WS_DROP & word.unit != 0 then
    if word.unit = word.len - 1 then
      ws := WS_IDLE;
      undefine ws_q; undefine ws_len; undefine ws_unit;
    else
      ws_unit := word.unit + 1;
    endif;
  endif;
end;

rule "drop"
  cap_n > 0 & !cap_cut & ws = WS_DROP
==>
var word: CapWord;
begin
  word := cap[0];
  cap_pop();
  if word.unit = 0 | word.q != ws_q | word.unit != ws_unit then error "dropped record out of order"; endif;
  if word.unit = word.len - 1 then
    ws := WS_IDLE;
    undefine ws_q; undefine ws_len; undefine ws_unit;
  else
    ws_unit := word.unit + 1;
  endif;
end;

rule "rollback"
  cap_cut
==>
var q: Queue;
begin
  if ws = WS_APPEND then
    q := ws_q;
    live := live - 1;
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
    if ws_alloc & ROLLBACK_PAGE then
      qs[q].pages := qs[q].pages - 1;
      clear_page(ws_new);
      free_push(ws_new);
      if ws_prev_empty | (ROLLBACK_CHECKS_HEAD & qs[q].head = ws_new) then
        make_empty(q);
      else
        qs[q].tail := ws_prev_tail;
        undefine next_page[ws_prev_tail];
      endif;
    endif;
  endif;
  ws := WS_IDLE;
  undefine ws_q; undefine ws_len; undefine ws_unit; undefine ws_page; undefine ws_off;
  undefine ws_alloc; undefine ws_new; undefine ws_prev_empty; undefine ws_prev_tail;
  cap_cut := false;
  normalise();
end;

rule "write completes"
  wq_n > 0
==>
var
  cmd: WriteCmd;
  q: Queue;
begin
  cmd := wq[0];
  for i := 0 to WQ_DEPTH - 2 do
    if i + 1 < wq_n then wq[i] := wq[i + 1]; endif;
  end;
  undefine wq[WQ_DEPTH - 1];
  wq_n := wq_n - 1;

  if cmd.dead then
    undefine mem[cmd.page][cmd.slot];
  else
    mem[cmd.page][cmd.slot].label := cmd.label;
    mem[cmd.page][cmd.slot].complete := false;
    if cmd.last & PUBLISH_ON_COMPLETION then
      q := cmd.label.q;
      if !PUBLISH_BY_COUNT then
        qs[q].pub_page := cmd.wr_page;
        qs[q].pub_off := cmd.wr_off;
      endif;
      qs[q].published := qs[q].published + cmd.label.len;
      for p: Page do
        for s: Slot do
          if !isundefined(mem[p][s].label.q) then
            if mem[p][s].label.q = q & mem[p][s].label.seq = cmd.label.seq then
              mem[p][s].complete := true;
            endif;
          endif;
        end;
      end;
    endif;
  endif;
  normalise();
end;

-- Read-ahead into the staging buffers, eager unlink at a page end

function nothing_published(q: Queue): boolean;
begin
  if qs[q].empty then return true; endif;
  if PUBLISH_BY_COUNT then return qs[q].published = 0; endif;
  return qs[q].head = qs[q].pub_page & qs[q].rd = qs[q].pub_off;
end;

function room(q: Queue): -RQ_DEPTH..STAGE;
begin
  if ROOM_COUNTS_FLIGHT then return STAGE - stage_n[q] - flight(q); endif;
  return STAGE - stage_n[q];
end;

ruleset q: Queue do
  rule "read ahead"
    !nothing_published(q) & room(q) > 0 & rq_n < RQ_DEPTH
  ==>
  var
    page: Page;
    cell: Cell;
  begin
    page := qs[q].head;
    cell := mem[page][qs[q].rd];
    if isundefined(cell.label.q) then error "read-ahead of an unwritten unit"; endif;
    if !cell.complete then error "read-ahead of an incomplete record"; endif;
    rq[rq_n].page := page;
    rq[rq_n].slot := qs[q].rd;
    rq[rq_n].release := false;
    rq[rq_n].q := q;
    if qs[q].published > 0 then
      qs[q].published := qs[q].published - 1;
    endif;
    qs[q].rd := qs[q].rd + 1;
    if qs[q].rd = PAGE_UNITS then
      if page != qs[q].tail then
        qs[q].head := next_page[page];
        qs[q].rd := 0;
        qs[q].pages := qs[q].pages - 1;
        rq[rq_n].release := true;
      elsif ws = WS_APPEND & ws_q = q then
        error "queue emptied under the write side";
      else
        make_empty(q);
        rq[rq_n].release := true;
      endif;
      if !RELEASE_ON_COMPLETION then
        rq[rq_n].release := false;
        free_push(page);
        undefine next_page[page];
      endif;
    endif;
    rq_n := rq_n + 1;
  end;
end;

rule "read completes"
  rq_n > 0
==>
var
  cmd: ReadCmd;
  cell: Cell;
  q: Queue;
begin
  cmd := rq[0];
  for i := 0 to RQ_DEPTH - 2 do
    if i + 1 < rq_n then rq[i] := rq[i + 1]; endif;
  end;
  undefine rq[RQ_DEPTH - 1];
  rq_n := rq_n - 1;

  cell := mem[cmd.page][cmd.slot];
  if isundefined(cell.label.q) then error "read of an unwritten unit"; endif;
  if !cell.complete then error "read of an unpublished unit"; endif;
  q := cmd.q;
  if cell.label.q != q | cell.label.seq != sseq[q] | cell.label.unit != sunit[q] then
    error "staged unit out of order";
  endif;
  if cell.label.unit = cell.label.len - 1 then
    sseq[q] := next_seq(sseq[q]);
    sunit[q] := 0;
  else
    sunit[q] := cell.label.unit + 1;
  endif;
  if stage_n[q] = STAGE then error "staging overrun"; endif;
  stage[q][stage_n[q]] := cell.label;
  stage_n[q] := stage_n[q] + 1;
  undefine mem[cmd.page][cmd.slot];
  if cmd.release then
    clear_page(cmd.page);
    free_push(cmd.page);
  endif;
  normalise();
end;

-- Answers: "none", or a header and then the record's units as they are staged

procedure ask_pop(i: Pending);
var j: Pending;
begin
  j := i + 1;
  while j < ask_n do
    asks[j - 1] := asks[j];
    j := j + 1;
  end;
  undefine asks[ask_n - 1];
  ask_n := ask_n - 1;
end;

function answer_room(): boolean;
begin
  if ROOM_GATE then return out_n + LONGEST <= OUT_DEPTH; endif;
  return out_n < OUT_DEPTH;
end;

ruleset i: 0..REQUESTS do
  rule "answer"
    i < ask_n & (i = 0 | !ANSWER_IN_ORDER) & !answering & answer_room()
    & (stage_n[asks[i].q] > 0 | (nothing_published(asks[i].q) & flight(asks[i].q) = 0))
  ==>
  var
    q: Queue;
    credit_asked: Credit;
    first: Label;
    dummy: Label;
  begin
    q := asks[i].q;
    credit_asked := asks[i].credit;
    if asks[i].follows & ENGINE_SUBTRACTS then
      credit_asked := credit_asked - last_words;
    endif;
    ask_pop(i);
    undefine dummy;
    last_words := 0;
    last_queue := q;
    if stage_n[q] = 0 then
      out_push(OUT_NONE, q, 1, dummy);
    else
      first := stage[q][0];
      if first.unit != 0 then error "staged record does not start at its header"; endif;
      if first.len + 1 > credit_asked then
        out_push(OUT_NONE, q, 1, dummy);
      else
        out_push(OUT_HEAD, q, first.len, dummy);
        last_words := first.len + 1;
        answering := true;
        as_q := q;
        as_left := first.len;
      endif;
    endif;
    forget_last_answer();
  end;
end;

-- The stream pushes without looking at the record FIFO, as the engine does.
rule "answer streams"
  answering & stage_n[as_q] > 0
==>
var
  q: Queue;
  label: Label;
  i: 0..STAGE;
begin
  q := as_q;
  label := stage[q][0];
  i := 1;
  while i < stage_n[q] do
    stage[q][i - 1] := stage[q][i];
    i := i + 1;
  end;
  undefine stage[q][stage_n[q] - 1];
  stage_n[q] := stage_n[q] - 1;
  out_push(OUT_DATA, q, label.len, label);
  as_left := as_left - 1;
  if as_left = 0 then
    answering := false;
    undefine as_q; undefine as_left;
  endif;
  normalise();
end;

-- Bridge and host

function asked_before(q: Queue): boolean;
begin
  for i := 0 to REQUESTS do
    if i < pend_n then
      if pend[i] = q then return true; endif;
    endif;
  end;
  return false;
end;

-- The bridge asks a queue whose record is published, staged or on its way to
-- staging, or whose last record is still on its way to the host, which covers
-- a ready level a few cycles stale. A queue is asked again while its first
-- request is unanswered only when its credit is rich. The bound only saves
-- requests that would be answered "none", since the engine's subtraction
-- keeps both answers within the credit.
function ready(q: Queue): boolean;
begin
  if qs[q].published > 0 | stage_n[q] > 0 | flight(q) > 0 then return true; endif;
  if answering & as_q = q then return true; endif;
  if br = BR_SEND & br_q = q then return true; endif;
  for i := 0 to OUT_DEPTH - 1 do
    if i < out_n then
      if out[i].kind = OUT_DATA & out[i].q = q then return true; endif;
    endif;
  end;
  return false;
end;

function may_ask(q: Queue; flags: Credit): boolean;
begin
  if link_cut | flags < SMALLEST | !ready(q) then return false; endif;
  if REQUEST_LIMIT & pend_n >= REQUESTS then return false; endif;
  return !(asked_before(q) & flags < RICH);
end;

-- A request without follows is compared only with answers of at most LONGEST
-- words, so more credit than that is kept as LONGEST. One that follows keeps
-- its whole credit, because the engine takes the last answer off it first.
procedure ask(q: Queue; follows: boolean);
begin
  asks[ask_n].q := q;
  asks[ask_n].credit := credit[q];
  if !follows & credit[q] > LONGEST then asks[ask_n].credit := LONGEST; endif;
  asks[ask_n].follows := follows;
  ask_n := ask_n + 1;
  pend[pend_n] := q;
  pend_n := pend_n + 1;
end;

ruleset q: Queue do
  rule "credit grant"
    credit[q] < CREDIT_MAX
  ==>
  begin
    credit[q] := CREDIT_MAX;
  end;

  rule "bridge asks"
    may_ask(q, credit[q])
  ==>
  begin
    ask(q, asked_before(q));
    forget_last_answer();
  end;
end;

procedure retire();
var i: Pending;
begin
  i := 1;
  while i < pend_n do
    pend[i - 1] := pend[i];
    i := i + 1;
  end;
  undefine pend[pend_n - 1];
  pend_n := pend_n - 1;
end;

procedure take();
var word: OutWord;
begin
  word := out[0];
  out_pop();
  switch br
  case BR_IDLE:
    if pend_n = 0 then error "record word with no request"; endif;
    if word.kind = OUT_DATA then error "record data before its header"; endif;
    if word.q != pend[0] then error "answer out of request order"; endif;
    if word.kind = OUT_HEAD then
      if credit[word.q] < word.len + 1 then error "credit below zero at a record header"; endif;
      credit[word.q] := credit[word.q] - (word.len + 1);

      -- Credit short of the smallest answer is kept as 0. It covers no
      -- record either way, and grants go straight to CREDIT_MAX.
      if credit[word.q] < SMALLEST then credit[word.q] := 0; endif;

      br := BR_SEND;
      br_q := word.q;
      br_len := word.len;
      br_left := word.len;
    endif;
    retire();
  case BR_SEND:
    if word.kind != OUT_DATA then error "record cut short"; endif;
    if word.label.q != br_q | word.label.seq != hseq[br_q] | word.label.len != br_len
       | word.label.unit != br_len - br_left then
      error "host sees a wrong or misordered record";
    endif;
    br_left := br_left - 1;
    if br_left = 0 then
      live := live - 1;
      hseq[br_q] := next_seq(hseq[br_q]);
      br := BR_IDLE;
      undefine br_q; undefine br_len; undefine br_left;
    endif;
  endswitch;
  normalise();
end;

rule "bridge takes"
  out_n > 0 & !link_cut
==>
begin
  take();
  forget_last_answer();
end;

-- The bridge issues a request in two cycles, the queue and follows from its
-- registers first and the credit a cycle later, and its eligible and rich
-- flags are a cycle old. A record header taken in the cycle of the choice is
-- charged before the credit is read but after follows is decided, so the
-- engine subtracts that record twice. A header taken a cycle before the choice
-- has retired its request, but the flags still show the credit before the
-- charge. With ISSUE_SEES_CHARGE the choice sees both, which is the same as
-- taking the header first and asking after. Without it a stale choice can only
-- be answered "none". Choosing another queue than the header's in that cycle
-- also reaches only what taking and then asking reaches, so it is left out.
ruleset q: Queue; late: boolean do
  rule "bridge takes a header and asks"
    !ISSUE_SEES_CHARGE & out_n > 0 & !link_cut & br = BR_IDLE & pend_n > 0
    & out[0].kind = OUT_HEAD & out[0].q = pend[0] & out[0].q = q
  ==>
  var
    flags: Credit;
    allowed: boolean;
    follows: boolean;
  begin
    flags := credit[q];
    allowed := may_ask(q, flags);
    follows := asked_before(q);
    take();
    if late then
      allowed := may_ask(q, flags);
      follows := asked_before(q);
    endif;
    if allowed then ask(q, follows); endif;
    forget_last_answer();
  end;
end;

-- The bridge pads a record cut by an SDRAM reset and sends the abort word.
rule "bridge sees sdram reset"
  link_cut
==>
begin
  if br = BR_SEND then
    live := live - 1;
    br := BR_IDLE;
    undefine br_q; undefine br_len; undefine br_left;
  endif;
  if BRIDGE_CANCELS_ON_RESET then
    undefine pend; pend_n := 0;
  endif;
  link_cut := false;
  normalise();
  forget_last_answer();
end;

-- Resets

rule "core reset"
  !quiet
==>
begin
  if dist_active & dist_unit = 0 then
    live := live - 1;
  endif;
  for i := 0 to CAP_DEPTH - 1 do
    if i < cap_n then
      if cap[i].unit = 0 then live := live - 1; endif;
    endif;
  end;
  dist_active := false;
  undefine dist_q; undefine dist_len; undefine dist_unit;
  undefine cap; cap_n := 0;
  cap_cut := true;
end;

rule "sdram reset"
  !quiet
==>
begin
  dist_active := false;
  undefine dist_q; undefine dist_len; undefine dist_unit;
  reset_sdram_side();
  for q: Queue do
    hseq[q] := 0;
  end;
  if br = BR_SEND then live := 1; else live := 0; endif;
  link_cut := true;
  normalise();
  forget_last_answer();
end;

-- Properties

function ring_length(q: Queue): 0..PAGES;
var
  p: Page;
  n: 0..PAGES;
begin
  if qs[q].empty then return 0; endif;
  p := qs[q].head;
  n := 1;
  while p != qs[q].tail & n < PAGES do
    p := next_page[p];
    n := n + 1;
  end;
  if p != qs[q].tail then return 0; endif;
  return n;
end;

function in_ring(q: Queue; page: Page): boolean;
var
  p: Page;
  n: 0..PAGES;
begin
  if qs[q].empty then return false; endif;
  p := qs[q].head;
  n := 1;
  while true do
    if p = page then return true; endif;
    if p = qs[q].tail | n = PAGES then return false; endif;
    p := next_page[p];
    n := n + 1;
  end;
end;

function owners(page: Page): 0..QUEUES + PAGES + RQ_DEPTH;
var n: 0..QUEUES + PAGES + RQ_DEPTH;
begin
  n := 0;
  for i := 0 to PAGES - 1 do
    if i < free_n then
      if free_list[i] = page then n := n + 1; endif;
    endif;
  end;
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

invariant "every page has exactly one owner"
  forall p: Page do owners(p) = 1 end;

invariant "page counts match the rings"
  forall q: Queue do
    ring_length(q) = qs[q].pages & qs[q].pages <= LIMIT
  end;

invariant "no free page has a read outstanding"
  forall i: 0..RQ_DEPTH - 1 do
    i >= rq_n | forall j: 0..PAGES - 1 do j >= free_n | free_list[j] != rq[i].page end
  end;

function published_complete(q: Queue): boolean;
var
  p: Page;
  s: Offset;
begin
  if nothing_published(q) then return true; endif;
  p := qs[q].head;
  s := qs[q].rd;
  for i := 1 to UNITS do
    if i <= qs[q].published then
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

invariant "published units are complete"
  forall q: Queue do published_complete(q) end;

invariant "staging holds at most its size"
  forall q: Queue do stage_n[q] + flight(q) <= STAGE end;

invariant "credit never below zero"
  forall q: Queue do credit[q] >= 0 end
  & forall i: 0..REQUESTS do i >= ask_n | asks[i].credit >= 0 end;

invariant "at most two requests in flight"
  pend_n <= REQUESTS;

-- Answers in the record FIFO, then requests in the request FIFO, match the
-- bridge's pending requests one for one. A reset of the record FIFO empties
-- both FIFOs before the bridge sees it.
function in_request_order(): boolean;
var n: Pending;
begin
  if link_cut then return true; endif;
  n := 0;
  for i := 0 to OUT_DEPTH - 1 do
    if i < out_n then
      if out[i].kind != OUT_DATA then
        if n >= pend_n then return false; endif;
        if pend[n] != out[i].q then return false; endif;
        n := n + 1;
      endif;
    endif;
  end;
  for i := 0 to REQUESTS do
    if i < ask_n then
      if n >= pend_n then return false; endif;
      if pend[n] != asks[i].q then return false; endif;
      n := n + 1;
    endif;
  end;
  return n = pend_n;
end;

invariant "answers in request order"
  in_request_order();

-- A request with follows set waits right behind the answer or request it
-- follows, which is to its own queue. While that answer is in the record FIFO,
-- the engine's last answer has its words.
function follows_own_queue(): boolean;
var
  answer: OutWord;
  found: boolean;
begin
  for i := 0 to REQUESTS do
    if i < ask_n then
      if asks[i].follows then
        if i > 0 then
          if asks[i - 1].q != asks[i].q then return false; endif;
        else
          if isundefined(last_queue) | isundefined(last_words) then return false; endif;
          if last_queue != asks[0].q then return false; endif;
          found := false;
          for j := 0 to OUT_DEPTH - 1 do
            if j < out_n then
              if out[j].kind != OUT_DATA then
                answer := out[j];
                found := true;
              endif;
            endif;
          end;
          if found then
            if answer.q != asks[0].q then return false; endif;
            if answer.kind = OUT_NONE & last_words != 0 then return false; endif;
            if answer.kind = OUT_HEAD & last_words != answer.len + 1 then return false; endif;
          endif;
        endif;
      endif;
    endif;
  end;
  return true;
end;

invariant "follows refers to the answer before"
  follows_own_queue();

liveness "the system can drain"
  !dist_active & cap_n = 0 & !cap_cut & ws = WS_IDLE & wq_n = 0 & rq_n = 0
  & !answering & ask_n = 0 & out_n = 0 & br = BR_IDLE & !link_cut
  & pend_n = 0
  & free_n = PAGES & forall q: Queue do stage_n[q] = 0 end;

-- Kept after the drain property, so that a safety run, which cuts the file
-- from the property on, has no copy of every state with the resets off.
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;
