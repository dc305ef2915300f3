-- Bridge write offers, cycle by cycle, as host_link registers them

const
  IDS: 6;

  -- design choices the runs can turn off to replay a counterexample
  WITHHOLD_AFTER_REFUSAL: true;
  SKIP_OFFER_IN_FLIGHT: true;
  SHIFT_ON_LATE_ACCEPT: true;

type
  Id: 0..IDS-1;
  Count: 0..3;
  Pick: 0..2;
  Slot: 0..2;

var
  -- pins, as the chip sees them on the coming edge
  wr_pin: boolean;
  data_pin: Id;

  -- txe_n input register, true while the chip refused at the last edge
  txe_q: boolean;

  -- offer pipeline
  slot: boolean;
  planned: boolean;
  offered: boolean;
  offered_sampled: boolean;
  accepted_early: boolean;
  accepted_late: boolean;
  soon: Pick;
  pick: Pick;

  -- three-word window and the word source behind it
  window: array [Slot] of Id;
  window_count: Count;
  source_next: Id;

  -- ghost state
  expected: Id;
  delivered: boolean;

function next_id(i: Id): Id;
begin
  if i = IDS - 1 then return 0; else return i + 1; endif;
end;

function bit(b: boolean): 0..1;
begin
  if b then return 1; else return 0; endif;
end;

startstate "reset"
begin
  wr_pin := false;
  undefine data_pin;
  txe_q := false;
  slot := false;
  planned := false;
  offered := false;
  offered_sampled := false;
  accepted_early := false;
  accepted_late := false;
  soon := 0;
  pick := 0;
  undefine window;
  window_count := 0;
  source_next := 0;
  expected := 0;
  delivered := false;
end;

-- One clock edge. The chip chooses txe_n for this edge and the staging FIFO
-- may or may not have a word for the window.
ruleset txe_n: boolean; have_word: boolean do
rule "edge"
  var accepted: boolean;
      refused: boolean;
      offer: boolean;
      kept: 0..3;
      move: boolean;
      plan: boolean;
      pick_next: 0..2;
      shift: boolean;
      shown: Id;
begin
  -- transfer at this edge
  delivered := false;
  if wr_pin & !txe_n then
    if isundefined(data_pin) then error "word given with no data behind it"; endif;
    if data_pin != expected then error "host sees a wrong or misordered word"; endif;
    expected := next_id(expected);
    delivered := true;
  endif;

  -- combinational values of the cycle ending at this edge
  accepted := offered_sampled & !txe_q;
  refused := offered_sampled & txe_q;
  if WITHHOLD_AFTER_REFUSAL then
    offer := planned & !refused;
  else
    offer := planned;
  endif;
  if SHIFT_ON_LATE_ACCEPT then shift := accepted_late; else shift := accepted_early; endif;
  kept := window_count - bit(shift);
  move := have_word & kept != 3;
  plan := !slot & kept + bit(move) > soon;
  if SKIP_OFFER_IN_FLIGHT then
    pick_next := bit(accepted) + bit(offer);
  else
    pick_next := bit(accepted);
  endif;
  if pick < window_count then shown := window[pick]; else undefine shown; endif;

  if offer & offered then error "offers in two cycles running"; endif;

  -- registers
  wr_pin := offer;
  if isundefined(shown) then undefine data_pin; else data_pin := shown; endif;
  txe_q := txe_n;
  slot := !slot;
  planned := plan;
  -- Murphi assigns in order, so each pipeline is shifted from its far end
  offered_sampled := offered;
  offered := offer;
  accepted_late := accepted_early;
  accepted_early := accepted;
  pick := soon;
  soon := pick_next;

  if shift then
    for i: 0..1 do
      if isundefined(window[i + 1]) then undefine window[i]; else window[i] := window[i + 1]; endif;
    endfor;
    undefine window[2];
  endif;
  if move then
    window[kept] := source_next;
    source_next := next_id(source_next);
  endif;
  window_count := kept + bit(move);
end;
end;

-- The window never holds a word twice and holds exactly the words not yet
-- delivered, in order, once their acceptance has come through.
invariant "window holds the oldest undelivered word first"
  window_count > 0 & !offered_sampled & !accepted_early & !accepted_late & !wr_pin
    -> window[0] = expected;

invariant "an empty window has nothing in flight"
  window_count = 0 -> !wr_pin & !offered & !offered_sampled & !accepted_early & !accepted_late;

liveness "a word can always get through"
  delivered;
