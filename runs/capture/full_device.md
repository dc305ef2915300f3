# Capture core paths of the routed full device

Run 11 routed the full device on four seeds with core_clk at 87 to 95 MHz. The
capture core had one reset net reaching every part (9.8 ns of routing on seed
4). The merge's data take also reached into all eight port readers through two
3 ns hops, which left 220 to 960 failing endpoint pins per seed in the readers.

We gave each part of the core its own reset copy, made from the domain reset
so that every part releases on the same edge as the other units' copies. The
reader now sends its data words from a flop into a 16-word feed FIFO next to
the merge. Requests, the grant, the detail RAM output (two DP16KD in 36-bit
mode with the output register on), the offer acceptance and the output queue
all start from flops. The ring engine hands the core a capture ready made from
its FIFO's registered level, which never understates the fill. Out of context at
200 MHz on grade 8:

| Seed | Before | After |
|--:|--:|--:|
| 1 | 174.83 MHz | 186.64 MHz |
| 2 | 171.70 MHz | 189.04 MHz |
| 3 | 173.85 MHz | 179.37 MHz |
| 4 | 179.50 MHz | 189.18 MHz |

LUT4 went from 5,122 to 5,308, flip-flops from 5,236 to 5,932 (about 600 of
them the arrival head registers), and DP16KD stayed at 18. 200 MHz was not
reached. The worst paths are five to seven levels inside the core, 5.3 to
5.6 ns: arrival head to pick and lookup pop, merge state to the stream flag,
reader match to queue count. A block RAM read through its output register
caps the core near 190 MHz, because its clock-to-out is 4.26 ns.

Cycles that changed at the core's ports: every capture word leaves a cycle
later, a policer offer starts two cycles later after a reader's match, and a
grant in the cycle its port's reset is first seen now offers the record and
marks it cut. The unit testbenches (capture, policer, distributor) pass, and
so do the CI top-level cases (1,128 checks).

Not checked: the grant-in-reset path has no directed case, and the feed FIFO's
threshold passes one looser than needed, so the testbench never reaches its
worst-case fill.

## With the receive flush count

The readers' count of decisions lost to a receive reset (commit 075c7bd) was
timed the same way, on commit 783d4c9 with the changed files, at 167 MHz:

| Seed | 783d4c9 | With the flush count |
|--:|--:|--:|
| 1 | 186.64 MHz | 189.65 MHz |
| 2 | 189.04 MHz | 191.75 MHz |
| 3 | 179.37 MHz | 193.80 MHz |
| 4 | 189.18 MHz | 179.63 MHz |

The capture core grew to 5,394 LUT4, 801 CCU2C and 6,060 flops. Endpoint slack
at 5.988 ns on the routed runs kept the new flags (found_old_decision,
head_before, old_popped) 1.6 to 2.4 ns clear, so no worst path runs through
the new logic.
