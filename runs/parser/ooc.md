# Parser out of context at grade 8

We timed the parser alone at 200 MHz on four seeds side by side with
`flow/ooc.sh`, once bare and once with a flop on every port
(`tb/unit/parser/parser_ooc.sv`), so that the paths into and out of the parser
are timed as well. The routed full device of runs 11 and 12 had failed core_clk
in the parser on 150 to 350 endpoints per seed.

## Cause

The runt queue decided a pop from a LUT RAM read, a compare and the classifier
result, then fed the level counter, six LUTs in all. The history RAM was read
without its output register (4.26 ns), and the IP length check chained two
carry chains. Paths entering from hdr_valid, res and req_ready took four to
five LUT levels before a flop.

## Fix

The two ports take turns, and whether the next port may take a word is settled
a cycle ahead into flops. req_valid is a flop. The classifier result reaches
only the verdict flops and one event register. Only the head runt's wait is
kept in flops. The history is read through the block RAM's output register, and
the seconds rebuild compares and selects in separate cycles.

| MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|--:|--:|--:|--:|
| Bare, before | 187.7 | 189.0 | 188.1 | 191.6 |
| Bare, after | 205.9 | 223.4 | 227.1 | 214.0 |
| With port flops, before | 180.7 | 185.5 | 165.0 | 178.5 |
| With port flops, after | 236.6 | 218.9 | 227.0 | 219.0 |

The worst paths after the change are internal, at most four LUT levels with 3.1
to 3.7 ns of routing (hold1_wait to head_wait, s1_kind to the next_req fields).
Every port of the parser is now at most two LUT levels from a flop, except the
request, which leaves through the LUT RAM read of the request queue.

One parser comes to 1,902 LUT sites (1,056 LUT4, 93 CCU2C, 110 DPR16X4) and
1,402 flops, from 1,781 and 1,246.

## Cycles that changed

A port's header word can wait a cycle for its turn. An SOF or EOF can wait one
turn when the port's runt queue holds six. req_valid falls for one cycle after
each transfer, which the register slice in front of the classifier needed
anyway. A data word taken in the last cycle before rx_in_reset rises may now
issue its lookup. The history is written a cycle later and the seconds use a
two-cycle-old time, and the stamp values are unchanged. The parser unit
testbench checks every stamp exactly, and the CI top-level cases passed 1,128
of 1,128 checks on commit 4e7da90 with these two files.

## Not checked

The runt ordering rests on two bounds, classifier results at least 8 cycles
apart and at most 7 runts per port, which simulation assertions watch and no
proof covers.
