# Capture ring model check

Command: `bash formal/murphi/run.sh build/murphi2_w/model`, the script behind
`make model`. Rumur v2025.02.02-1 from the Debian package, verifiers compiled
with `cc -O2 -mcx16 ... -lpthread` and generated for the 15 hardware threads of
the machine, which other jobs were loading at the time (load average 12 to 20).
Wall time 19 min 3 s for the whole script, exit status 0.

The pipeline model now follows the re-pipelined ring engine: the rollback a
cycle after the cut, holds only in the start and rollback states, the two-cycle
wait before the last read of a page, the registered unlink compare, the burst
chosen three cycles ahead with its lock, the room taken three cycles after the
start, the delayed write pointer and publish entry, the release register before
the free-list write, the occupancy change register with its waiting commit, and
the answer's request flags at their RTL ages.

| Run | Expected | Result | States | Time |
|---|---|---|---|---|
| ring_messages | no error | pass | 4,023,042 | 99 s |
| ring_pipeline | no error | pass | 2,066,614 | 76 s |
| ring_pipeline_stage1 | no error | pass | 861,848 | 189 s |
| ring_pipeline_none_aligned | no error | pass | 1,448,584 | 34 s |
| bridge_offers | no error | pass | 300 | 0 s |
| ring_pipeline_none | none while words of the queue are on their way | error | 40,192 | 7 s |
| ring_messages without PUBLISH_BY_COUNT | read-ahead of an (unwritten unit or incomplete record) | error | 113,213 | 5 s |
| ring_messages without ROLLBACK_CHECKS_HEAD | every page has exactly one owner | error | 80,243 | 4 s |
| ring_messages without PUBLISH_ON_COMPLETION | published units are complete | error | 31 | 0 s |
| ring_messages without RELEASE_ON_COMPLETION | no free page has a read outstanding | error | 30,103 | 4 s |
| ring_messages without ROLLBACK_PAGE | next_page\[ws_page\] within rule "append" | error | 230,123 | 14 s |
| ring_messages without ROOM_COUNTS_FLIGHT | staging holds at most its size or staging overrun | error | 3,395 | 0 s |
| ring_messages without BRIDGE_CANCELS_ON_RESET | liveness property "the system can drain" violated | error | 4,070,874 | 121 s |
| ring_pipeline without RETURN_REGISTER | two free-list writes in one cycle | error | 71,457 | 13 s |
| ring_pipeline without EMPTY_STALL | queue emptied under the write side or every page has exactly one owner | error | 40,481 | 6 s |
| ring_pipeline without ROLLBACK_STALL | every page has exactly one owner | error | 40,891 | 7 s |
| ring_pipeline without UNLINK_BYPASS | every page has exactly one owner | error | 54,713 | 24 s |
| ring_pipeline without RETURN_DRAINS_FIRST | pass | pass | 2,066,614 | 123 s |
| ring_pipeline without NEXT_WAIT | queue emptied under the write side | error | 40,312 | 7 s |
| ring_pipeline without BUSY_NOT_CHOSEN | burst beyond the published words or published units are complete | error | 21,981 | 5 s |
| ring_pipeline without ROOM_COUNTS_FLIGHT | staging holds at most its size or staging overrun or burst beyond the published words or the staging room | error | 140,802 | 43 s |
| ring_pipeline without POP_AFTER_POP | answer pops an empty staging buffer | error | 143,447 | 31 s |
| ring_pipeline without NEXT_SETTLE | every page has exactly one owner | error | 41,181 | 7 s |
| ring_pipeline without LOCK_AFTER_BURST | burst beyond the published words or published units are complete | error | 30,060 | 5 s |
| bridge_offers without WITHHOLD_AFTER_REFUSAL | host sees a wrong or misordered word | error | 50 | 0 s |
| bridge_offers without SKIP_OFFER_IN_FLIGHT | host sees a wrong or misordered word | error | 36 | 0 s |
| bridge_offers without SHIFT_ON_LATE_ACCEPT | an empty window has nothing in flight | error | 38 | 0 s |

```
ok ring_messages: pass (4023042 states, 24111613 rules fired, 99 s)
ok ring_pipeline: pass (2066614 states, 19990472 rules fired, 76 s)
ok ring_pipeline_stage1: pass (861848 states, 7635561 rules fired, 189 s)
ok ring_pipeline_none_aligned: pass (1448584 states, 15003819 rules fired, 34 s)
ok ring_pipeline_none: error, expecting 'none while words of the queue are on their way' (40192 states, 210679 rules fired, 7 s)
ok ring_pipeline without RETURN_REGISTER: error, expecting 'two free-list writes in one cycle' (71457 states, 426671 rules fired, 13 s)
ok ring_pipeline without EMPTY_STALL: error, expecting 'queue emptied under the write side|every page has exactly one owner' (40481 states, 214490 rules fired, 6 s)
ok ring_pipeline without ROLLBACK_STALL: error, expecting 'every page has exactly one owner' (40891 states, 214788 rules fired, 7 s)
all model runs as expected, see build/murphi2_w/model/summary.md
exit 0 wall 1143 s
```

## Cause and fix

Against the model of the engine cycle before the re-pipelining:

| Run | Before | After |
|---|---|---|
| ring_pipeline, 2 units | 324,121 states, 71 s, drain proved | 2,066,614 states, 76 s, safety only |
| ring_pipeline, 2 units, drain check | in the run above | 570 s by hand, drain proved |
| ring_pipeline, 1 unit | 155,454 states, 32 s, drain proved | 861,848 states, 189 s, drain proved |
| replays | 16 | 18, and the N1 pair |

The new registers multiply the state count by six, and the drain check, which
rumur proves on one thread after the search, grew from seconds to 570 s at two
units of staging. That is past the 300 s limit, so `make model` now checks the
two-unit configuration for safety only and proves the drain at one unit. The
two-unit drain check was run by hand (the same rumur and cc commands) before
two later edits that leave the model of the RTL as built unchanged, the N1
switches and the room term of the S3 replay. It reported `No error found` with
2,066,614 states in 570 s, the same state count as the committed model's
safety run. An earlier version without the canonicalization of the request
flags took 583 s for 2,336,989 states.

The model found one fault in the RTL as built (N1). The answer decides "none"
from rq_nothing, which ANDs the published flag of the cycle before with a
room-plus-staged compare three cycles old, and for the first two cycles after a
request is taken that compare still belongs to the previous request's queue.
So "none" can be answered while a read of the queue is in flight, where the
answer table says the request waits. The shortest trace: a one-unit burst on
queue 1 starts, its read is issued a cycle later and stays in the controller,
the published count drops three cycles after the start, a request for queue 1
is taken, and two cycles later it is answered "none" from the previous queue's
compare. The same happens for a request already waiting, five cycles after the
burst start, when the published flag has dropped and the room compare does not
yet show the burst. No data is lost, since the record stays staged and the
bridge asks again, but the outcome differs from the specification. The model
passes the answer-table check when the three terms are sampled in one cycle of
the requested queue and the flags are cleared when a request is taken
(NONE_ALIGNED). The RTL is unchanged, so the check is off in the main runs and
the as-built run is kept with the error as its expected result.

Two rules of the re-pipelined engine were turned off to show why they are
there, and each gives a counterexample. Without the second wait cycle
(NEXT_SETTLE, S5), the unlink compare sees a next_out from before the link, a
rollback during the unlink onto the new page misses it, and page ownership
fails. Without the two idle cycles of the burst lock (LOCK_AFTER_BURST, S6), a
burst is sized from a published count that has not yet dropped for the last one.

Two replays now stop at a different error than before, on the same fault. With
the burst lock off (S2), the check that a burst is never longer than the
published count, which matches the RTL's burst_within_published assertion, fires
a cycle before the published-units invariant. With the room counting only
staged words (S3), the room drops to zero between the flag and the sizing and
the burst is empty, which the same check catches before any overrun. Both
expectations accept the old and the new message. P5 still cannot be reached.

## Checks of the check

A copy of the models with NEXT_SETTLE turned off and NONE_ALIGNED turned on was
run through a copy of the script (`build/murphi2_w/planted`). It failed, as it
should: `FAIL ring_pipeline: error (44776 states, ...)`, the stage-1 and
aligned-flag runs failed the same way, and the as-built N1 run failed because it
found another error first. The script ended with
`FAIL: see .../summary.md` and exit status 1. That run also showed that the
replay without NEXT_SETTLE passed on a copy where the switch was already off,
so the script now also requires each replayed switch to be on in the model
before it turns it off. That check was added after the recorded run and was
tried only with `bash -n` and by running its condition on this copy (`FAIL ring_pipeline without
NEXT_SETTLE: switch not found`).

## Not checked

What the models leave out is listed in the capture queue specification. The new
cases N1, S5 and S6 are not yet in the ring unit testbench. The model's read
returns may come a cycle after the read, sooner than the RTL allows, and its
burst choice is free, so the round robin's fairness is not checked. The run with
three records in flight was not repeated on the new engine cycle.

## Bridge write offers

The bridge's write offers became a protocol of their own once every bridge pin
moved into its I/O cell: txe_n answers an offer two edges late, so the probe
offers speculatively from a window of three words and withholds the offer after
a refusal. `formal/murphi/bridge_offers.m` models the offers, the chip's answers
and the window cycle by cycle, and checks delivery order, no double offer and
that an empty window has nothing in flight, with the liveness property that a
word can always get through. It was written after the RTL, not before, and it
leaves out the bus turns and frame building.

Run of `bash formal/murphi/run.sh build/model_lead` at commit 319031b with the
model added (all runs as expected, exit 0):

| Run | Expected | Result | States |
|---|---|---|---|
| bridge_offers | no error | pass | 300 |
| bridge_offers without WITHHOLD_AFTER_REFUSAL | host sees a wrong or misordered word | error | 50 |
| bridge_offers without SKIP_OFFER_IN_FLIGHT | host sees a wrong or misordered word | error | 36 |
| bridge_offers without SHIFT_ON_LATE_ACCEPT | an empty window has nothing in flight | error | 38 |

The ring model figures of the same run agree with the table above within a few
seconds (ring_messages liveness replay 119 s).

## The N1 fix

The ring engine now takes its "none" decision from one cycle of the requested
queue. The reader, room and staged terms pass one register more to meet
q_has_data, and a taken request clears the room pipe. NONE_ALIGNED and
CHECK_NONE are on in the model, so every pipeline run checks the answer table,
and N1 is replayed like the other findings by turning NONE_ALIGNED off.
`bash formal/murphi/run.sh build/ringn1_w/model` ran every model as expected
(exit 0, 15 min 8 s, load average 20 to 26).

| Run | Before | After |
|---|---|---|
| ring_pipeline, 2 units | 2,066,614 states, 76 s | 1,448,584 states, 30 s |
| ring_pipeline, 1 unit, drain | 861,848 states, 189 s | 685,452 states, 123 s |
| N1 | as-built run, 40,192 states, error expected | replay without NONE_ALIGNED, 40,192 states, 6 s, error |
| 2 units with drain check, by hand | 570 s | 1,448,584 states, 423 s, no error |

The replay without ROOM_COUNTS_FLIGHT now stops first at the answer-table
check, because a room that ignores reads in flight makes the queue look idle,
and its expectation accepts that message. The two-unit drain check still
exceeds the 300 s limit. The ring unit testbench has the N1 case in two parts
and the S5 case; part (a) fails on the RTL before the fix, and part (b) passes
on both, because the RTL's bursts of at least four words keep the reader term
true through the window where the old flags were stale.

## Rerun with the bridge's queue ready levels

`make model` at commit 55087ae ran every model as expected: ring_messages
4,023,042 states in 160 s, ring_pipeline 1,448,584 states in 69 s,
ring_pipeline_stage1 (drain with one unit) 685,452 states in 207 s,
bridge_offers 300 states, and every replay without one of its rules stopped on
the expected error (RETURN_DRAINS_FIRST, which the models cannot miss, passes
as expected). The models are unchanged. They let the bridge request any queue
at any time, so the ready levels, which only keep the bridge from asking
queues that hold nothing, remove behaviours the models already cover. The
two-unit drain check was not run by hand this time.

## Two record requests in flight

The bridge now keeps up to two record requests in flight, and the ring engine
starts an answer only while the record FIFO has room for the longest one. The
message model follows. Its bridge keeps a list of pending requests, retires
the oldest when the header or "none" of its answer is taken, and asks a queue
again while that queue's first request is unanswered only when the credit is
rich, carrying the credit less the longest answer. The engine answers the head
of a two-entry request FIFO, and starts "none" or a header only while the
record FIFO (now 4 words) has room for the longest answer. The stream pushes
without looking at the FIFO, so a missing gate shows as an overflow. A reset
of the record FIFO cancels every pending request.

The record sizes are scaled as follows. An answer is the header word plus one
or two units, so the longest is 3 words (517 in the RTL) and the smallest 2
(5). The rich threshold is 5, the longest plus the smallest. Like 1,024 it is
under twice the longest, so the reserve is what keeps the two records within
the credit. Credit runs from 0 to 5, and a request's credit above 3 is kept as
3 because the engine compares it only with answers of at most 3 words.

The bridge asks only a queue whose record is published, staged or on its way
to staging, or whose last record is still on its way to the host. This covers
the ready level with its few cycles of delay and removes the requests that
the old model made to empty queues. The pipeline model gets the room as a free
input in every cycle that would answer, so "none" and a commit can wait in the
RTL states that hold them.

New checks: credit never below zero (bridge counts and request credits), at
most two requests in flight, the record FIFO never overflows, and the answers
in the record FIFO and the requests in the request FIFO match the bridge's
pending list in order.

### The charge seen before the next request

The model found that a request chosen in the cycle a record header is taken
reads a credit that is already charged while its reserve was decided from the
pending count before the retire, so the credit is reduced twice. The shortest
trace: queue 1 holds a two-unit record, credit 5, a request carries 5 (kept as
3), the header is answered, and the bridge takes it while choosing queue 1
again. Credit drops to 2, and the new request carries 2 - 3 = -1. In the RTL
the same case is a credit of 1,024 to 1,033 with a record of about 517 words,
where the request's 24-bit credit would wrap. The eligible and rich flags are
also a cycle old, so a choice in the cycle after a header still sees the credit
before the charge (the host unit testbench found that case in the RTL).

The RTL issues no request in the cycle of a record start and the two cycles
after it (host_link's charged flags), which is what ISSUE_SEES_CHARGE models,
and the model passes with it. The replay without it gives the trace above.

### Figures

`make model` at commit d98d0ac (run.sh with the 900 s limit and the message
model for safety only), Rumur v2025.02.02-1, beside place-and-route runs:
every run as expected, exit 0, 26 min.

| Run | Expected | Result | States | Time |
|---|---|---|---|---|
| ring_messages | no error | pass, safety only | 26,619,608 | 245 s |
| ring_pipeline | no error | pass | 1,536,242 | 86 s |
| ring_pipeline_stage1 | no error | pass, drain proved | 694,944 | 292 s |
| bridge_offers | no error | pass | 300 | 0 s |
| ring_messages without REQUEST_LIMIT | at most two requests in flight | error | 1,220 | 0 s |
| ring_messages without RESERVE_LONGEST | credit below zero at a record header | error | 694,912 | 50 s |
| ring_messages without ISSUE_SEES_CHARGE | credit never below zero | error | 11,648 | 0 s |
| ring_messages without ROOM_GATE | record FIFO overflow | error | 240,976 | 15 s |
| ring_messages without ANSWER_IN_ORDER | answers in request order | error | 18,567 | 2 s |
| ring_messages without BRIDGE_CANCELS_ON_RESET | liveness property or answers in request order | error | 1,367 | 0 s |

Every older replay stopped on its expected error, and the replay without
RETURN_DRAINS_FIRST passed as expected (1,536,242 states, 66 s). Without
BRIDGE_CANCELS_ON_RESET the bridge now stops at the order check instead of the
drain check, since a request lost in the reset leaves room for a new one whose
answer meets the lost one in the pending list, and the expectation accepts
both messages.

An earlier run of the script, with the 300 s limit and the drain check of the
message model still on, timed out on ring_messages (safety search done, drain
check cut) and on ring_pipeline_stage1 (300 s, 434 s by hand), and exited 1.

| Run | Before | After |
|---|---|---|
| ring_messages | 4,023,042 states, 160 s, drain proved | 26,619,608 states, 245 s, drain not checked |
| ring_pipeline, 2 units | 1,448,584 states, 69 s | 1,536,242 states, 86 s |
| ring_pipeline, 1 unit, drain | 685,452 states, 207 s | 694,944 states, 292 s |

### Not checked

The message model with two requests holds about 26.6 million states. In the
earlier script run its safety search ended in about 230 s without an error,
but the drain check was still proving its 26.6 million liveness constraints
when the 300 s limit stopped it. A copy with one
request in flight was past 11 million states after 340 s on three threads and
was stopped. A drain check of the two-request model by hand on four threads,
beside a place-and-route run, was still proving its liveness constraints at
about 6,000 a second with 24.5 million left after 16 minutes, and was stopped.
The drain of the message model is therefore not checked, and run.sh runs that
model for safety only. The deeper record FIFO is the main cost, since the
engine can now run up to four words ahead of the bridge.

The model pushes an answer's words in single steps, so the 16 words that the
RTL allows for the previous answer still on its way from the staging buffer
are not modelled. The race with a "none" answer (which only reserves credit
that is not needed) is not checked.

## A second request to one queue that follows the first

The bridge now marks a second request to a queue whose first is unanswered as
following it, sends the queue's whole credit, and asks again once the credit is
rich, which is two of the smallest answers. The engine keeps the words of its
last answer (the longest after an SDRAM reset) and checks a following
request's record against the credit less those words. The message model
follows that before the RTL: `Request` carries `follows`, the engine keeps
`last_words`, RICH is 2 x SMALLEST, and CREDIT_MAX of 5 holds the longest and
the smallest answer together. A request that does not follow still carries at
most the longest answer's credit, which is all that its answer compares, and
one that follows keeps its whole credit. `last_words` is undefined wherever
the next request to be answered does not follow, so a read of it there is an
error, and the new invariant "follows refers to the answer before" ties it to
the answer ahead of a waiting following request. A bridge credit of 0 or 1 is
kept as 0, since neither covers a record and grants go straight to CREDIT_MAX.

The switch RESERVE_LONGEST became ENGINE_SUBTRACTS. Without it the engine
compares a following record with the whole credit, and the model finds "credit
below zero at a record header". The counterexample of ISSUE_SEES_CHARGE, a
choice from flags that miss a charge, sent a reserved credit below zero before.
With the whole credit sent, such a choice can only be answered "none" or have
its record taken off twice, so its replay now expects no error. With the core
reset that replay held about 32 million states and took 960 s on four threads,
over the 900 s limit, so it runs on every thread with the core reset cut out,
since a core reset
changes no published count and so nothing that the bridge or the answers
read. The rule that stops resets, which only the drain check needs, moved
below the drain property, so the safety runs that cut at the property leave
it out and the message model's safety run holds half the states.

`MODEL_THREADS=4 bash formal/murphi/run.sh build/model` (the script behind
`make model`, with every run capped at four threads), on the committed model
files, printed "all model runs as expected" in 2,466 s on a machine loaded with
simulation runs. The four-thread times are not comparable with the earlier
ones on fifteen threads:

| Run | Before (commit d98d0ac) | After |
|---|---|---|
| ring_messages | 26,619,608 states, 245 s | 13,807,746 states, 499 s |
| ring_pipeline | 1,536,242 states, 86 s | 1,549,132 states, 240 s |
| ring_pipeline, staging of 1 unit, drain | 694,944 states, 292 s | 707,415 states, 374 s |
| ring_messages without ENGINE_SUBTRACTS (was RESERVE_LONGEST) | error as expected | "credit below zero at a record header", 817,515 states, 61 s |
| ring_messages without ISSUE_SEES_CHARGE | "credit never below zero" | no error as expected, core reset cut, 4,223,125 states, 85 s |
| ring_messages without ANSWER_IN_ORDER | "answers in request order" | the same or "read of undefined value in last_words", 3,273 states |

The pipeline model takes the answer's credit as a free input, now from 1 (any
credit short of the smallest answer after the subtraction) to CREDIT_MAX, so
it covers the subtraction without modelling it. Not checked: the drain of the
message model, the ISSUE_SEES_CHARGE replay with core resets, and the 517-word
default after a reset, which a correct bridge never reaches because a
following request is always answered after the one it follows.
