# Record rate under a credit window

With two record requests in flight (commit ae9b9c3), the bridge asked a queue
again while its first request was unanswered only with 1,024 words of credit
or more, and that request carried the credit less 517 words. A host that keeps
a window of credit on a queue, topping it up as records arrive, stays under
1,024 words, and its header-only records went one request at a time at about
20 bridge cycles a record. The new cases capture_rate_window_1000 and
capture_rate_window_200 show it: 720 header-only records wait in queue 3 while
the host keeps a window of 1,000 or 200 words on every queue.

## Cause

A record of n words costs about n + 15 bridge cycles with one request in
flight, which is more than the 2n cycles of its words on the pins for records
under about 15 words. A second request to the same queue hides that round trip
only if both answers fit the credit. Carrying the credit less the longest
record keeps them within it but needs 522 words at the least, whatever the
records are.

## Fix

The ring engine answers requests in order, so it knows what its answer to the
first request took. A request now carries a follows bit, set by the bridge when
its one unanswered request is to the same queue, and the whole credit. The
engine checks a following request's record against the credit less its last
answer's words (517 after an SDRAM reset, when the last answer is unknown), and
the bridge asks again once the credit covers two of the smallest records (10
words). The Murphi message model was changed first, then the RTL
(`host_link.sv`, `ring_control.sv`, the request FIFO in `ring_engine.sv`
widened to 28 bits), then the host and ring unit testbenches.

## Results

`python3 tb/run_case.py NAME`, header-only records from queue 3:

| Case | Window, words | Before (commit 8d34296) | After (commit 589a82e) |
|---|--:|--:|--:|
| capture_rate_window_1000 | 1,000 | 0.797 Gb/s, FAIL | 1.572 Gb/s, pass |
| capture_rate_window_200 | 200 | 0.785 Gb/s, FAIL | 1.471 Gb/s, pass |
| capture_rate_window_50 (not in CI) | 50 | not run | 1.178 Gb/s, FAIL |
| capture_rate_header_only | 0xFFFFFF | 1.600 Gb/s | 1.600 Gb/s |

The "before" column is from the two cases run on commit 8d34296, where both
failed on the rate alone, and the "after" column from the coverage run of
`make coverage` on the new RTL. The window cases keep the queue's credit
between half the window and the whole, checked at the bridge pins in a trace
of both runs before the change.

What is left comes from the credit commands. The host sends one every half
window, and each turns the bus for about 18 bridge cycles, so header-only
records reach about 1.6 Gb/s x w / (w + 18) for a window of w words. That
gives 1.568 and 1.468 Gb/s for the two CI windows against 1.572 and 1.471
measured, and 1.2 Gb/s at a window of 54 words. A probe with a window of 100
words gave 1.359 Gb/s (1.356 by the formula), and capture_rate_window_50 gives
1.178 Gb/s (1.176), so it is kept as a listed miss.

`tb/full/run.sh --short --refuse=20` on the new RTL delivered 31.61 M words/s
of records (1.012 Gb/s) and 33.19 M words/s on the bridge, as before. The host
unit testbench's window stimulus (one queue of 5-word records, windows of 200
and 1,000 words) measured 34.9 bridge cycles per record against 70.0 with the
rich flag held low.
