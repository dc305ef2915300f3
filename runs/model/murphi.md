# Capture ring model check

Command: `bash formal/murphi/run.sh build/model`, the script behind `make model`.
Rumur v2025.02.02-1 from the Debian package, verifiers compiled with
`cc -O2 -mcx16 ... -lpthread` and generated for the 15 hardware threads of the
machine that ran them, which other jobs were loading at the time. Wall time
11 min 12 s for the whole script, exit status 0. The models now describe the
ring engine as built, with the read-ahead into per-queue staging buffers.

| Run | Expected | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| ring_messages | no error | pass, drain proved | 4,023,042 | 24,111,613 | 118 s |
| ring_pipeline | no error | pass, drain proved | 324,121 | 3,704,328 | 71 s |
| ring_pipeline, staging of 1 unit | no error | pass, drain proved | 155,454 | 1,506,459 | 32 s |
| ring_messages without PUBLISH_BY_COUNT (M1) | read-ahead of an unwritten unit | error | 113,213 | 564,897 | 5 s |
| ring_messages without ROLLBACK_CHECKS_HEAD (M2) | page ownership | error | 80,243 | 391,822 | 3 s |
| ring_messages without PUBLISH_ON_COMPLETION | published units are complete | error | 31 | 61 | 0 s |
| ring_messages without RELEASE_ON_COMPLETION | no free page has a read outstanding | error | 30,103 | 136,638 | 1 s |
| ring_messages without ROLLBACK_PAGE | undefined next page in append | error | 230,123 | 1,158,304 | 13 s |
| ring_messages without ROOM_COUNTS_FLIGHT | staging size | error | 3,395 | 12,680 | 0 s |
| ring_messages without BRIDGE_CANCELS_ON_RESET | the system can drain (liveness) | error | 4,070,874 | 24,359,009 | 152 s |
| ring_pipeline without RETURN_REGISTER (P1) | two free-list writes in one cycle | error | 5,783 | 35,962 | 1 s |
| ring_pipeline without EMPTY_STALL (P2) | queue emptied under the write side | error | 4,441 | 25,728 | 0 s |
| ring_pipeline without ROLLBACK_STALL (P3) | page ownership | error | 4,652 | 26,745 | 1 s |
| ring_pipeline without UNLINK_BYPASS (P4) | page ownership | error | 5,751 | 35,926 | 1 s |
| ring_pipeline without RETURN_DRAINS_FIRST (P5) | no error, no longer reachable | pass | 324,121 | 3,704,328 | 71 s |
| ring_pipeline without NEXT_WAIT (S1) | queue emptied under the write side | error | 5,607 | 35,494 | 0 s |
| ring_pipeline without BUSY_NOT_CHOSEN (S2) | published units are complete | error | 2,020 | 8,887 | 0 s |
| ring_pipeline without ROOM_COUNTS_FLIGHT (S3) | staging size | error | 15,612 | 89,742 | 1 s |
| ring_pipeline without POP_AFTER_POP (S4) | answer pops an empty staging buffer | error | 12,229 | 68,165 | 1 s |

```
ok ring_messages: pass (4023042 states, 24111613 rules fired, 118 s)
ok ring_pipeline: pass (324121 states, 3704328 rules fired, 71 s)
ok ring_pipeline_stage1: pass (155454 states, 1506459 rules fired, 32 s)
ok ring_pipeline without RETURN_DRAINS_FIRST: pass, expecting 'pass' (324121 states, 3704328 rules fired, 71 s)
ok ring_pipeline without NEXT_WAIT: error, expecting 'queue emptied under the write side' (5607 states, 35494 rules fired, 0 s)
all model runs as expected
```

Against the models of the probe-read design:

| Run | Before (probe read per request) | After (read-ahead into staging) |
|---|---|---|
| ring_messages | 6,611,808 states, 127 s, pass | 4,023,042 states, 118 s, pass |
| ring_pipeline | 26,885 states, 12 s, pass | 324,121 states, 71 s, pass |
| ring_pipeline, staging of 1 unit | not run | 155,454 states, 32 s, pass |
| replays | 11, each failing as expected | 16, fifteen failing as expected and P5 passing |
| drain check | could leave through an SDRAM reset | no reset on the way |

## What changed in the models

The message model gained staging buffers filled by a read-ahead step that
takes one published unit of any queue with room, unlinks at a page end in the
same step and tags the read that releases the page. Requests are answered from
the staging buffer, and a request whose buffer is empty waits while anything is
on its way. The pipeline model follows the RTL register by register where the
ordering depends on it: the start decision two cycles after the header, the
publish register and the change registers of published and occupancy, the
two-stage burst choice, the next-page read through two registers and the
registered tail compare, the read holds, the spare refill through the free-list
read, and the answer unit that pops from a one-cycle-old staged count.

Neither model found a fault in the ring engine as built. Turning off each rule
of the read-ahead shows why it is there (S1 to S4 in the capture queue
specification). Without the one-cycle wait, a burst held at the last word of a
queue's only page by a record start issues that read in the next cycle with a
tail compare that still names the old tail, and empties a queue the write side
has just linked a page to. Without keeping the busy queue out of the choice, a
second one-unit burst is sized from a published count that has not yet dropped
for the first, and reads past the published units. Without counting reads in
flight, a burst overfills its staging buffer. Without the last pop in the
answer's count, the answer pops an empty buffer.

P5 no longer replays. Two rollbacks that allocated pages are now at least four
cycles apart in the model (decide, start, header write), and three pages cannot
keep the free-list port busy that long, so the return register always drains in
between. The replay is kept with "no error" as its expected result, so that the
target fails if the fault becomes reachable again. In the RTL the two rollbacks
are at least six cycles apart, and the port would have to carry six release
returns in a row, one from each of six queues whose reads reached a page end in
the same read batch. The models are far too small to show whether that can
happen, and only the ring RTL's return-overrun assertion watches for it.

## Drain check

The earlier drain checks could reach the drained state through an SDRAM reset
from anywhere, because the reset empties every queue and frees every page. They
showed the bridge's cancel on reset and little else. The message model now has
a ghost rule that turns both resets off for good, and the drained state must be
reachable from every state after it. The pipeline model lost its SDRAM reset
rule, which led back to the start state and so added no reachable state. Cuts
stay enabled there, but the write side can always finish or drop its record
without one.

## Cutting the models down

| Model version | Outcome |
|---|---|
| pipeline, 2 units of staging, sequence numbers reset only on idle queues | safety done at 3.69 M states in 124 s, drain check unfinished |
| pipeline, 1 unit of staging, no SDRAM reset rule | pass, 1.75 M states, 462 s (a second run shared the machine) |
| pipeline, 1 unit of staging, credit chosen at the header, burst choice only when it can start | pass, 1.65 M states, 369 s |
| both models with sequence numbers relative to the host's next | pipeline 324,121 states (2 units), 155,454 (1 unit) |
| message model, two-word record FIFO, resets able to stop | pass, 9.6 M states, 236 s |
| message model, one-word record FIFO | pass, 4.0 M states, 118 s |

Keeping each queue's sequence numbers relative to the next one the host takes
cut the pipeline model tenfold. The drain check is the slow part, because
rumur proves it on one thread after the search.

The pipeline model with three records in flight was run by hand (IN_FLIGHT set
to 3 and the liveness property removed with sed, then the same rumur and cc
commands). It passed with 4,439,413 states in 315 s on the loaded machine and
is not part of `make model`.

## Checks of the check

The run script was run on a copy of the models with NEXT_WAIT turned off in the
pipeline model. It failed, as it should: both pipeline runs reported an error
(`FAIL ring_pipeline: error (1234 states, ...)`), and so did every pipeline
replay whose expected error differs from the planted one, including the P5
replay that expects no error. With a PATH that had no rumur, it printed
`FAIL: rumur is missing and could not be installed` and exited 1.

## Not checked

What the models leave out is listed in the capture queue specification (sizes,
batch timing, limit changes, the occupancy crossing, the SDRAM command sequence,
controller stalls other than a full queue). The models describe the ring engine
as it was first built with the read-ahead. The re-pipelined ring engine, written
at the same time and landed since, takes the rollback a cycle after the cut,
holds reads only in its start and rollback states, waits two cycles before the
last read of a page, compares the unlink with the new page from registers, and
moves the write pointer and publish entry a cycle after the last word. A copy
of the pipeline model with all of these except the last was run by hand and
passed with the drain check (446,066 states in 89 s, and 215,115 states in 40 s
with one unit of staging). Its four hold and bypass replays failed as expected.
That copy is not in the repository, because it was made while the RTL was still
changing and covers only part of it. The delayed write pointer and publish
entry, the burst choice three cycles ahead with its two-cycle lock, and the
registered copies of the queue table are not modeled.

The message model and its liveness replay take 118 s and 152 s against the
300 s limit on a loaded machine. The ring unit testbench now forces S1 to S4 as
directed cases in their exact cycles and checks them with the assertions
last_read_sees_tail, burst_within_published, staging_overrun and stage_underrun,
each seen firing on a planted fault.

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
