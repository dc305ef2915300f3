# Full-device place and route, speed grade 8

Every run is `make pnr`: Yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1
on the LFE5U-85F in CABGA554 with `--placer static`, the committed LPF and no
timing override, on seed 1 (the committed seed) and seeds 2 to 4 side by side.
The capture path (policer, distributor, SDRAM controller) is not built, so
these runs cover the forwarding path, the classifier and the host side only.
nextpnr-ecp5 reports setup only, so hold is not checked by any of these runs.

## Run 1, commit 5853522

The first complete place and route. Every receive clock, tx_clk, bridge_clk
and osc_clk met its target, and core_clk failed on every seed.

```
ERROR: Max frequency for clock '$glbnet$core_clk': 89.17 MHz (FAIL at 125.00 MHz)
  clk-to-q 4.26  header_fifo.mem (block RAM output)
  ... parser issue and pick logic ...
  routing  0.86  header_fifo.rptr_plus_one
  routing  0.80  header_fifo.mem (RAM address)
```

The path started at the header FIFO's block RAM output (4.26 ns clock to
output), ran through the parser's decision to read and came back to the same
RAM's read address in one cycle. Seed 4 was still routing, heavily congested,
when it was stopped for run 2.

## Run 2, commit f1629fe

Fix: a two-entry register stage after the header and capture FIFOs, and a
registered read-valid flag inside the dual-clock FIFO. The RAM-to-RAM path
disappeared. core_clk rose to 100 to 112 MHz and its worst path moved into the
parser's issue logic (about ten LUT levels, 8.9 to 10.0 ns). tx_clk's worst
path was one reset synchronizer flop driving all eight forwarders across the
device, because synthesis had merged the eight synchronizers.

## Run 3, commit 9f69a0f

Fix: `keep` on the synchronizer and reset-sync processes, so each receiver has
its own flops. tx_clk met 125 MHz on all four seeds. The parser's issue logic
was still the worst core path, now through the classifier's arbitration.

| Clock, MHz | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 116.7 | 122.2 | 116.8 | 101.4 |
| tx_clk | 125 | 146.3 | 136.3 | 141.1 | 132.2 |
| bridge_clk | 100 | 118.4 | 108.3 | 109.5 | 107.9 |
| rgmii_rxc[1] (worst receive clock) | 125 | 149.3 | 151.4 | 155.9 | 148.5 |

Utilization on seed 1: 20,325 TRELLIS_COMB, 15,275 TRELLIS_FF, 103 DP16KD,
204 I/O, 12 global clock buffers. The capture buffers' block RAMs are removed
by synthesis because nothing reads their data yet, so the EBR count is below
the plan's.

Worst core path on seed 1 (8.57 ns): a parser's request-queue read pointer,
the classifier's round-robin pick (`next_pick`), the parser's queue RAM output
and the classifier's `early_ports` register.

## Run 4, commit 89f1840

Fixes since run 3: a register slice on each parser's request stream into the
classifier, a registered issue decision in the parser, paced statistics events,
and the classifier reading every table through the block RAM output register.
core_clk rose to 112 to 119 MHz on the three seeds that finished. Seed 2 was
still routing after about 12 minutes with some 29,000 overused wires and was
stopped, so it has no figure.

| Clock, MHz | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 118.7 | stopped | 118.3 | 112.3 |
| tx_clk | 125 | 145.5 | stopped | 130.0 | 131.3 |
| bridge_clk | 100 | 110.8 | stopped | 106.9 | 112.0 |

The worst core paths moved again. On seeds 1 and 4 they ran from the host
register request through the classifier's table-window compare (a carry chain)
into the stride tables' write enables (8.4 and 8.9 ns). On seed 3 the
receive-domain reset level, an OR of two flops, fanned out into the parser's
word pick and the header register stage (8.45 ns). Both were registered for
run 5.

## Run 5, commit 927f3a2

Every clock met its target on all four seeds, and each seed's bitstream packed
with ecppack.

| Clock, MHz | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 142.3 | 140.9 | 138.3 | 142.9 |
| tx_clk | 125 | 135.2 | 136.0 | 138.4 | 136.4 |
| worst receive clock | 125 | 136.2 | 148.5 | 150.7 | 153.0 |
| bridge_clk | 100 | 106.6 | 108.1 | 107.3 | 101.9 |
| osc_clk | 2.42 | 173.8 | 180.8 | 192.0 | 187.8 |

Utilization, the same on every seed: 21,609 TRELLIS_COMB (26 %), 17,377
TRELLIS_FF, 106 DP16KD, 204 I/O, 12 DCCA global buffers, one EHXPLLL and the
OSCG. The worst core path on seed 1 is now 7.03 ns inside the host's core
register fabric.

bridge_clk has the thinnest margin (2 % on seed 4, 9.82 ns), on a path from
the registered byte enables of the bridge bus through the read strobe and the
command decode into a carry chain. Hold is not reported by
nextpnr-ecp5 and was not checked.

## Run 6, commit 2f94413

The release candidate: run 5 plus paced statistics events in the forwarders,
with the crossing report added to the flow. `make pnr` exited 0. Every clock
met on all four seeds, and all four bitstreams packed.

| Clock, MHz | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 125 | 146.2 | 138.2 | 141.8 | 140.5 |
| tx_clk | 125 | 144.9 | 138.1 | 149.3 | 131.0 |
| worst receive clock | 125 | 150.8 | 162.7 | 155.0 | 150.9 |
| bridge_clk | 100 | 102.2 | 104.2 | 103.0 | 107.4 |
| osc_clk | 2.42 | 178.0 | 195.9 | 173.3 | 179.3 |

Utilization: 23,087 TRELLIS_COMB (28 %), 17,761 TRELLIS_FF, 106 DP16KD, 204
I/O, 12 DCCA. bridge_clk keeps the thinnest margin, 2 % on seed 1.

Crossing report of seed 1 (`flow/crossing_report.py`, routed net delay from the
driving flop to each synchronizer's first flop, so clock insertion is not in
it):

```
173 synchronizers, 967 bits, 0 over their bound
| pairs[0].u_port.g_port[0].transmit.tx_rst_sync | 1 | 4.85 | 0.00 | - | yes |
| u_time_base.pps_synchronizer | 1 | 3.92 | 0.00 | - | yes |
| pairs[0].u_port.g_port[1].receive.gray_sync | 8 | 2.13 | 0.58 | 4.0 | yes |
time-count copies: 8, worst bit skew 0.58 ns
```

## Before and after

| Run | Commit | core_clk, best to worst seed | tx_clk | Cause addressed |
|---|---|---|---|---|
| 1 | 5853522 | 93.9 to 89.2 (3 seeds) | 147.5 to 140.4 | none |
| 2 | f1629fe | 112.0 to 100.3 | 161.2 to 139.0 | header RAM read loop |
| 3 | 9f69a0f | 122.2 to 101.4 | 146.3 to 132.2 | merged reset synchronizers |
| 4 | 89f1840 | 118.7 to 112.3 (3 seeds) | 145.5 to 130.0 | parser issue logic, classifier RAM outputs |
| 5 | 927f3a2 | 142.9 to 138.3 | 138.4 to 135.2 | classifier write decode, receive-reset level |
| 6 | 2f94413 | 146.2 to 138.2 | 149.3 to 131.0 | none (release candidate) |

## Runs 7 to 9: the design with the capture path

With the capture path, the bridge and SDRAM pin cells and the banked actions,
synthesis gives 41,507 LUT sites before packing and 44,559 TRELLIS_COMB after,
with 30,682 TRELLIS_FF, 150 DP16KD, 204 I/O and 14 DCCA, about twice run 6.

Run 7, commit bf76701, the flow of run 6 (static placer, router1): routing did
not converge. After 49 minutes three of the four seeds still had 150,000 to
180,000 arcs left to route and were not gaining, so the runs were stopped.

Run 8, commit 2be427b, router2 with the static placer: router2 converges far
faster on congested designs, but all four seeds stalled with 3,000 to 7,000
overused wires after 35 to 90 iterations, and the overuse was rising again. A
router2 heat map of a test run placed the congestion in a block around X 60 to
75, Y 55 to 80, which a placement dump showed to be the classifier (2,068 of
the 2,674 cells there), with the parsers and the register slices beside it. The
static placer packs the classifier and everything it talks to tightly.

Run 9, commit d784430, router2 with the HeAP placer: seeds 2 and 4 routed
(overuse reached zero after 81 and 56 iterations); seeds 1 and 3 still had
2,181 and 6,473 overused wires after 35 and 50 iterations and were stopped. The
routed seeds miss timing on four clocks. nextpnr reports no hold violation.

| Clock | Target | Seed 2 | Seed 4 |
|---|---|---|---|
| core_clk | 125 | 91.1 | 95.0 |
| tx_clk | 125 | 72.0 | 123.7 |
| sdram_clk | 125 | 100.6 | 116.8 |
| bridge_clk | 100 | 84.4 | 76.1 |
| worst receive clock | 125 | 135.5 | 137.5 |

The worst paths, read from the reports:

| Clock | Path | Logic, routing (ns) |
|---|---|---|
| tx_clk, seed 2 | tx_reset's output flop to a transmitter across the die | 0.75, 13.14 |
| sdram_clk, seed 2 | sdram_reset's output flop into the controller | 0.68, 9.26 |
| core_clk, seed 2 | classifier table write data to an interval vector block RAM | 0.57, 10.40 |
| core_clk, seed 4 | classifier boundary write address through the column write decode to a search register enable | 1.12, 9.41 |
| bridge_clk, both | record FIFO block RAM output through host_link's staging back to the FIFO's read address | 5.34, 7.81 |
| sdram_clk, seed 4 | a read completion through the page release into the free-list RAM's write data | 1.29, 7.27 |
| tx_clk, seed 4 | forward FIFO block RAM output into the transmitter's head stage | 4.44, 3.64 |

Fixes put into the next run: every unit takes its domain reset from a copy flop
of its own (commit d9d36d2), the record FIFO is read through a register stage
and a freed page passes a release register before the free-list write (ring
engine), and the classifier's table writes are pipelined towards each RAM
group. The forward FIFO's output path has no fix yet, because the inferred block
RAM has no output register; it met 123.7 MHz on seed 4.

Run 10, commit 74a066c (the RTL of b483ef4, with the reset copies, the ring
engine's record stage and release register, and the pipelined classifier table
writes), HeAP with router2: no seed routed. After 14 to 30 router2 iterations
the four seeds still had 5,553 to 10,587 overused wires, rising, against 2,181
to 6,473 for the same iteration counts of run 9. The table-write registers add
about 950 flops to the classifier, which sits in the congested block, so the
fix for the core_clk write paths made the congestion worse. The runs were
still going when this record was written and are not counted as routed.

Where this leaves grade 8: the forwarding-path clocks and the receive clocks
meet with margin on the seeds that route, and the capture path's clocks do
not. The next step is to relieve the classifier block rather than to pipeline
inside it: move the stride-table write registers out of the block (one per
column of block RAMs, at the column's edge), take the capture tap's 4 x 186-bit
request mux out of the block by exporting the request the classifier already
registers, and let the placer spread the classifier (a lower HeAP density for
that region, or a looser placement of the parsers' register slices).

## Runs 11 to 15: fixed block RAM sites

A placement-only run of commit 74a066c's RTL (`--no-route`) showed why the
classifier block congested: HeAP had legalized the block RAMs wherever a site
was free. A classifier table's two halves sat up to 60 columns apart, its
tables filled the whole EBR row at Y 70 and spilled into the rows at Y 22 and
Y 46, the policer's 16 RAMs spread over the whole width of row 22, and a
port's buffers sat beside another pair. A wire demand estimate from the
placement (the half-perimeter of each net spread over its box, nets of more
than 200 loads left out) peaked at 285 in the band at Y 66 to 71, and 38 % of
the demand there came from the stride tables' nets. The logic also left the
bottom 20 rows of the die empty.

`flow/floorplan.py`, run by nextpnr's `--pre-place`, now fixes the site of
every one of the 150 block RAMs. The classifier's eight RAMs of each AND group
of four stride tables sit side by side in the rows at Y 82, 70 and 46, each
port's five buffers in the row nearest its pins, and the policer's, ring
engine's and statistics RAMs in the top rows near their logic. The script
fails when a planned RAM is missing from the netlist or a RAM has no site
(seen once, on a small netlist: `floorplan: 150 planned RAMs not in the
netlist ..., 1 RAMs without a site ['m.0.0']`).

| Placement of one seed, commit 74a066c's RTL | Placer wirelength | Peak demand estimate |
|---|--:|--:|
| RAMs left to HeAP | 441,768 | 285 |
| Classifier RAMs fixed | 335,896 | 160 |
| Every RAM fixed | 317,622 | 143 |

Run 11, commit 0340765 with the floorplan: all four seeds routed, in 43 to 66
router2 iterations and 12 minutes for the four side by side, where run 10 had
not routed at all. core_clk reached 87 to 95 MHz.
`flow/setup_paths.py`, which times every same-clock endpoint from the routed
SDF the way nextpnr does (largest delays, no clock insertion) and groups the
failing ones by unit, counted 727 to 1,249 failing endpoints per seed. Its
worst path agrees with nextpnr's (10.48 ns on seed 4 against nextpnr's 95.40
MHz). The causes fell into three kinds:

- single nets of 8 to 10 ns: the capture core's one reset copy across the
  core, the SDRAM read data flops' reset, one stride read-address select
  shared by all 54 stride RAMs in three rows;
- paths of five to nine LUTs with two or three 3 ns hops inside a unit
  stretched between its pins and the middle of the die, above all the
  parsers (150 to 350 endpoints per seed);
- the request select between the four lookup slices, with the slices' valid
  flags reaching the classifier's start and the select across 40 columns.

Runs 12 to 15 took fixes of each kind: reset copies for every parser, port
pair and core unit, and inside the capture core for each part; no reset on the
SDRAM read data; copies of the stride read-address control for each group of
tables; a classifier start from flops alone; interface paths of the parser and
capture core from and to flops (their own run records); a bridge release from a
flop; the register decode without a priority chain.

| Run | Commit | core_clk | tx_clk | sdram_clk | bridge_clk | Failing endpoints |
|---|---|---|---|---|---|---|
| 11 | 0340765 | 86.9 to 95.4 | 129.1 to 133.5 | 111.9 to 134.9 | 95.7 to 109.4 | 727 to 1,249 |
| 12 | 30c6ec2 | 90.2 to 101.1 | 120.8 to 132.0 | 121.3 to 138.9 | 103.3 to 113.1 | 629 to 986 |
| 15 | c59f439 | 88.1 to 99.8 | 119.6 to 136.6 | 124.0 to 134.9 | 107.9 to 115.7 | 552 to 867 |

Two placement boxes were tried and dropped. Boxes for the four parsers next to
their ports (run 12a, commit 0340765) and a box of 22 by 14 tiles for the
lookup slices and the request select (run 13, commit 4e7da90) each left three
of four seeds with 1,000 to 1,800 overused wires after 50 to 75 router2
iterations, rising, so the runs were stopped. Run 14 (commit 726e60f, the new
parser, no box) left three seeds unrouted as well, and its routed seed failed
core_clk on single reset nets of 10 ns into a parser and the capture core.
Run 15, with the reset copies of c59f439, routed all four seeds again. We did
not find what made run 14 harder to route.

## Runs 15t to 18: timing-driven placement and routing

Seeds 2 and 3 of run 15 came within 2 ns of the period on a few hundred
endpoints, and almost every failing path had one or two routing hops of 3 to
6 ns on an otherwise short path. HeAP weighs a net by its criticality only ten
times its wirelength by default, and router2 routes for congestion without
ripping up a routed arc that fails its slack. Run 15t placed and routed the
netlist of run 15 with `--placer-heap-timingweight 30` and `--tmg-ripup`:
seeds 2 and 3 reached 123.6 and 124.2 MHz on core_clk with 5 failing endpoints
each, against 98.6 and 88.1 MHz and 607 and 867 endpoints with the defaults.
The two options were applied together and not measured apart.

router2's rip-up does not stop while an arc still fails its slack. Seeds 1 and
4 of run 15t were still ripping up after 700 iterations with 30 and 66 arcs
failing, and in runs 16 to 19 about half the seeds diverged, with overuse and
failing arcs both rising. Those seeds were stopped by hand in runs 15t to 18.
`flow/pnr.sh` now stops the rip-up after 35 minutes and routes the seed again
without it, from the same placement, so that every seed reports its figures.

| Run | Commit | Seeds that finished the rip-up | core_clk of those seeds, MHz | Worst slack, ns | Other clocks |
|---|---|---|---|---|---|
| 15t | c59f439 | 2, 3 of 4 | 123.6, 124.2 | -0.09, -0.05 | met |
| 16 | ffecda8 | 2, 3 of 4 | 123.7, 124.0 | -0.09, -0.06 | met |
| 17 | 61d171d | 2, 3, 4 of 4 | 123.7, 123.1, 123.9 | -0.08, -0.12, -0.07 | met |
| 18 | 0d9a351 | 2, 3, 6 of 8 | 123.9, 125.3, 124.0 | -0.07, met, -0.06 | met |

The near misses of runs 16 to 18 were a handful of endpoints each, most of them
in the parser's decode of the word it has just taken (the word's kind and the
frame's open state into the data, start and end decisions, five LUTs with a
2 ns hop) and in the classifier's request select. Commit 0d9a351 folded the
data decision into one flag and run 18's seed 3 met every clock. Its seeds 2
and 6 still missed by 0.07 and 0.06 ns on the start decision, which commit
d8a6c48 decodes into flags of its own as the word is registered.

Run 18 seed 3, every clock met (`flow/pnr_summary.py`):

```
nextpnr exit status 0
nextpnr hold violations: 0
hold_bound: 101694 same-clock endpoints on 13 clocks, least routing delays, margin 0.10 ns: 0 under the margin (exit 0)
io_timing: 0 I/O problems (exit 0)
| $glbnet$core_clk | 125.3 | 125.0 | yes |
| $glbnet$tx_clk | 129.2 | 125.0 | yes |
| $glbnet$sdram_clk_int | 152.6 | 125.0 | yes |
| $glbnet$bridge_clk$TRELLIS_IO_IN | 111.5 | 100.0 | yes |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 141.7 | 125.0 | yes |
```

## Run 19: the release candidate, 32 seeds

Commit d8a6c48, `flow/pnr.sh` on seeds 1 to 32 side by side (eight, twelve,
then twelve more) with the flow as committed, and the figures read with
`flow/pnr_summary.py` and `flow/setup_paths.py`. Seeds 5, 25 and 28 met every
clock, passed the hold bound and the I/O timing check, and packed. Eleven more
seeds finished the rip-up and missed by 0.02 to 0.15 ns on 1 to 21 endpoints
each, each time on a different path (the classifier's request select, its
bank-idle count, a stride table read, the parser's start decision, and
bridge_clk on three seeds, where the one read was the record-request plan in
host_link). The other eighteen were stopped by hand after 45 to 490 router2
iterations, most of them with
overuse and failing arcs rising, three with 3 to 11 arcs failing and no
overuse.

| Seed | core_clk | tx_clk | sdram_clk | bridge_clk | Failing endpoints |
|---|---|---|---|---|---|
| 5 | 125.2 | 141.3 | 132.7 | 103.0 | 0, hold bound and I/O checks pass |
| 25 | 125.5 | 138.5 | 126.3 | 103.9 | 0, hold bound and I/O checks pass |
| 28 | 125.0 | 126.4 | 137.9 | 107.0 | 0, hold bound and I/O checks pass |
| 2 | 124.2 | 126.5 | 153.3 | 101.7 | 3 |
| 10 | 124.2 | 143.1 | 130.1 | 106.4 | 1 |
| 13 | 124.7 | 131.8 | 139.7 | 99.5 | 3 |
| 14 | 124.1 | 135.7 | 132.7 | 106.9 | 1 |
| 17 | 123.9 | 130.3 | 139.3 | 103.3 | 3 |
| 19 | 124.5 | 130.8 | 150.1 | 98.8 | 3 |
| 20 | 122.6 | 134.9 | 149.1 | 103.7 | 21 |
| 21 | 124.9 | 130.0 | 128.5 | 107.6 | 4 |
| 24 | 124.8 | 134.5 | 145.6 | 108.3 | 1 |
| 27 | 123.3 | 134.1 | 129.5 | 105.4 | 3 |
| 29 | 123.0 | 138.1 | 138.1 | 99.2 | 4 |

The receive clocks met on every finished seed (131.6 MHz and up on the three
that met). The Makefile names seed 5 as the committed seed and 25, 28 and 2 as
the others, so `make pnr` reproduces three seeds that meet every clock and one
that misses. Three of the 32 seeds met, and three of the fourteen that
finished the rip-up.

Seed 5 (`flow/pnr_summary.py`):

```
nextpnr exit status 0
nextpnr hold violations: 0
hold_bound: 101706 same-clock endpoints on 13 clocks, least routing delays, margin 0.10 ns: 0 under the margin (exit 0)
io_timing: 0 I/O problems (exit 0)
| TRELLIS_COMB | 45709 | 83640 |
| $glbnet$core_clk | 125.2 | 125.0 | yes |
| $glbnet$sdram_clk_int | 132.7 | 125.0 | yes |
| $glbnet$tx_clk | 141.3 | 125.0 | yes |
| $glbnet$bridge_clk$TRELLIS_IO_IN | 103.0 | 100.0 | yes |
```

Crossing report of seed 5 (`flow/crossing_report.py`):

```
413 synchronizers, 1344 bits, 0 over their bound
| u_capture.port_reset_sync | 8 | 4.36 | 2.55 | - | yes |
time-count copies: 8, worst bit skew 2.10 ns
time-count paths over 8 ports: 1.14 to 3.24 ns, with 1.0 ns assumed receive clock spread 3.10 ns against 4.0 ns, yes
```

The placement picture of run 19 was replaced by that of run 21, seed 25, below.

One colour per unit, drawn by `flow/placement_png.py` from the routed seed 5:
pair 0 green, pair 1 blue, pair 2 orange, pair 3 purple, the capture core
magenta, the classifier olive, the host side teal, the ring engine brown, the
SDRAM controller maroon, I/O and top-level cells cyan, and units under 2 % of
the cells red. The classifier's tables sit in the EBR rows at the bottom, and
the rows below Y 72 stay nearly empty.

What is left: the core_clk margin is 0 to 0.4 % on the seeds that meet, and
the near misses fall on a different endpoint each time, so most seeds need
more margin on those paths or a router whose rip-up converges.
The host_link record-request plan is seven LUTs deep behind the ring's request
FIFO, and the classifier's request select still crosses between the four
slices in one cycle.

## Run 20: the fixes for cut RX_ER frames, runt actions, queue ready levels and the stall flag

Commit a8b0681 (RTL), twelve seeds side by side with the settings of run 19.
The RTL adds the framing change in port_rx, the runt snap and channel carried
in capture_core's arrival FIFO, the queue ready levels from the ring engine
into host_link and a flop on each port's stall flag. Seed 10 met every clock.

| Seed | core_clk | tx_clk | sdram_clk | bridge_clk | nextpnr exit |
|---|---|---|---|---|---|
| 10 | 125.4 | 134.9 | 140.7 | 103.5 | 0 |
| 2 | 122.4 | 124.8 | 130.9 | 107.1 | 1 |
| 25 | 123.9 | 132.3 | 141.1 | 99.3 | 1 |
| 28 | 124.6 | 136.0 | 144.8 | 105.0 | 1 |
| 3 | 123.8 | 131.3 | 133.7 | 99.0 | 1 |
| 4 | 123.5 | 135.9 | 134.1 | 107.0 | 1 |
| 8 | 122.5 | 131.7 | 150.7 | 98.3 | 1 |
| 9 | 123.1 | 120.3 | 135.5 | 107.2 | 1 |

Seeds 1, 5, 6 and 7 were still in rip-up after 35 minutes and were stopped
without the second routing, because the RTL had changed by then.
`flow/setup_paths.py` on seeds 8, 9 and 25 gave two new groups among the
usual near misses:

```
core_clk u_capture.fifo_head: -0.17 ns (seed 8)
     0.40  u_capture.fifo_head_TRELLIS_FF_Q_783/Q
     1.38  u_capture.fifo_pop_LUT4_Z_1/B
     1.44  u_capture.arrivals[0].read_next_LUT4_Z/D
     4.29  u_capture.arrivals[0].fifo_mem.0.13$DPRAM_COMB0/C
bridge_clk u_host.link: -0.17 ns (seed 8), -0.07 ns (seed 25)
     0.40  u_ring.record_skid.out_data_TRELLIS_FF_Q_27/Q
     ... seven LUTs ...
     4.27  u_host.link.next_queue_..._TRELLIS_FF_Q_1/CE
```

The first is ours: 23 bits of snap and channel had widened every arrival FIFO
from 10 to 16 LUT-RAM cells, all on the head's read address. The second is the
record start into the credit registers' enable, which decoded the head word of
the record FIFO again although the registered covered flag had already seen
it. Commit 55087ae moves the snap and channel into a RAM beside each FIFO, read
a cycle after the pop, and starts a record from covered and the head's valid
bit. The tx_clk misses on seeds 2 and 9 are the forward buffer's read side
into the transmitter (the port_pair out-of-context near miss), untouched here.
The routed crossing check on seed 10 found 425 crossings, 1,978 bits, 0 over
their bound and 0 unlisted.

## Run 21: commit 55087ae, 22 seeds

The RTL of run 20 with the two fixes above. Seeds 5, 25, 28, 2, 10, 1, 3, 4, 8,
9 and 11 went through `make pnr`, and seeds 12 to 32 through `flow/pnr.sh`
beside it. Seed 25 met every clock, with the hold bound, the I/O checks and
the routed crossing check passing (425 crossings, 1,978 bits, 0 over their
bound, 0 unlisted). Thirteen other seeds finished the timing-driven routing
and missed: core_clk by 0.03 to 0.22 ns, or, on seed 23, tx_clk (122.9 MHz)
with core_clk met. Seeds 31 and 32 were routed again without the rip-up and
came out far slower (core_clk 103.1 and 92.9 MHz). Seeds 2, 4, 8, 14 to 17,
19, 21, 22, 24, 26, 29 and 30 were stopped in routing, with timing failures in
the hundreds or thousands or overuse rising, to free cores.

| Seed | core_clk | tx_clk | sdram_clk | bridge_clk | nextpnr exit |
|---|---|---|---|---|---|
| 25 | 125.7 | 129.7 | 134.3 | 108.1 | 0, hold bound, I/O and crossing checks pass |
| 5 | 123.7 | 126.0 | 129.3 | 103.6 | 1 |
| 28 | 123.6 | 133.7 | 127.1 | 115.9 | 1 |
| 1 | 122.8 | 137.2 | 129.9 | 105.9 | 1 |
| 3 | 123.6 | 126.7 | 124.6 | 102.0 | 1 |
| 9 | 124.4 | 137.3 | 143.6 | 106.6 | 1 |
| 10 | 123.1 | 121.4 | 125.6 | 105.6 | 1 |
| 11 | 124.5 | 132.8 | 140.7 | 109.3 | 1 |
| 12 | 124.6 | 139.4 | 136.0 | 110.5 | 1 |
| 13 | 123.8 | 129.8 | 131.1 | 107.3 | 1 |
| 18 | 121.7 | 136.3 | 135.7 | 105.8 | 1 |
| 20 | 124.3 | 132.1 | 142.8 | 105.4 | 1 |
| 23 | 125.4 | 122.9 | 126.0 | 103.9 | 1 |
| 27 | 124.3 | 130.2 | 140.7 | 100.9 | 1 |
| 31 | 103.1 | 131.6 | 136.0 | 109.8 | 1, routed again without rip-up |
| 32 | 92.9 | 130.6 | 128.1 | 106.5 | 1, routed again without rip-up |

Seed 25 (`flow/pnr_summary.py` and `flow/crossing_report.py --grade 8`):

```
nextpnr exit status 0
nextpnr hold violations: 0
hold_bound: 102886 same-clock endpoints on 13 clocks, least routing delays, margin 0.10 ns: 0 under the margin (exit 0)
io_timing: 0 I/O problems (exit 0)
| TRELLIS_COMB | 46223 | 83640 |
| $glbnet$core_clk | 125.7 | 125.0 | yes |
| $glbnet$tx_clk | 129.7 | 125.0 | yes |
425 crossings, 1978 bits, 0 over their bound, 0 unlisted
| gray_sync spread of one bit over ports, 1.0 ns clock spread assumed | gray count | core_clk | rx_clk | 64 | 3.23 | 4.00 | 0.77 |
| ring register request, 2 edges after u_ring.registers.request_sync | handshake | core_clk | sdram_clk | 48 | 6.23 | 17.32 | 11.10 |
```

bridge_clk now meets on every seed that finished the timing-driven routing
(100.9 to 115.9 MHz, against 98.3 to 107.2 in run 20). The Makefile now
commits seed 25, with seeds 23, 12 and 11 as the other three, so `make pnr`
reproduces the one seed that meets and three near misses. `flow/setup_paths.py` on eight of the failing seeds:

| Seed | Failing groups, worst slack in ns |
|---|---|
| 1 | u_classifier.bank_idle -0.14 |
| 3 | pairs[].u_parser -0.09, u_classifier.u_arbiter -0.07, u_host.registers -0.06, u_sdram.write_fifo -0.02 |
| 9 | pairs[].u_parser -0.04, u_classifier.u_arbiter -0.02 |
| 10 | tx_clk pairs[].u_port -0.23, u_capture.fifo_head -0.12, u_classifier.g_port[] -0.10, u_classifier.u_arbiter -0.06 |
| 11 | u_classifier.u_arbiter -0.03, u_capture.fifo_head -0.02 |
| 12 | u_capture.readers[] -0.03, u_capture.write_slot -0.01 |
| 13 | u_capture.write_slot -0.07, pairs[].u_parser -0.03, u_capture.readers[] -0.01, u_classifier.u_arbiter -0.00 |
| 28 | u_classifier.u_arbiter -0.09 |

The classifier arbiter's request select is in six of the eight. Its one-hot
pick of the four lookup streams fans out to some 230 select LUTs, and the net
took 4.0 to 4.5 ns to route on every one of them:

```
core_clk u_classifier.u_arbiter: -0.09 ns (seed 28)
     0.40  lookup_slices[2].slice.out_valid_TRELLIS_FF_Q/Q
     1.34  u_classifier.u_arbiter.next_pick_LUT4_Z_C_LUT4_Z_1/B
     0.77  u_classifier.u_arbiter.next_pick_LUT4_Z_2/C
     4.30  lookup_slices[0].slice.out_data_LUT4_B_Z_LUT4_D_Z_LUT4_Z_119_D_LUT4_Z/C
     0.45  lookup_slices[0].slice.out_data_LUT4_B_Z_LUT4_D_Z_LUT4_Z_119/C
     0.12  u_classifier.u_arbiter.early_TRELLIS_FF_Q_38/DI
```

The other groups each appear on one to three seeds.

## Runs 22 and 23: two trials that were not kept

Run 22 gave each quarter of the arbiter's early request, and its port copy, a
pick of its own from a last-grant flop of its own (kept apart in synthesis and
held equal to the last grant by a simulation check). The worst route of the
select fell from 4.3 to 2.7 ns, but synthesis then built the round robin in
three LUT levels, and seed 28 still missed on it by 0.05 ns. Run 23 added to
that a change to the capture FIFO heads (arrival FIFOs and the readers'
decision queues): each head register took the entry at the read pointer or the
one after it, both read at flop addresses, with the pop choosing between them
instead of steering the read address. Both changes keep the function. With the
arbiter change every top-level case passed but capture_rate_header_only (the
coverage run printed 2,233 passed and that one failed), and the head change
passed the capture, policer and distributor unit testbenches. The head
change's top-level cases were not run.

| Run | Seeds finished | core_clk of each, MHz | Met |
|---|---|---|---|
| 22 | 2, 28, 9 | 123.5, 124.2, 122.9 | none |
| 23 | 11, 12, 2, 25, 28, 5 | 123.8, 123.0, 121.9, 122.3, 124.1, 124.0 | none |

Seven seeds of run 22 and one of run 23 were stopped in the rip-up. Neither
trial raised the share of seeds that meet, and each would have needed every
release check again, so neither was kept, and the design stays at commit
55087ae. The near misses of both runs were again spread over the arbiter, the
capture FIFO heads, the parsers and the classifier's search.

The picture of run 21 was replaced by that of run 27 below.

## Run 24: a trial of the arbiter, parser and transmit changes

Eight seeds of an intermediate RTL that was not committed: commit 11a638a
with the classifier, parser and port changes of commit 1e0c00f, without its
capture core changes and with the arbiter's round robin still formed
combinationally from the registered valid flags. Seeds 25, 28, 11 and 9
finished the timing-driven routing, and the other four were stopped in it
when the capture changes were ready.

| Seed | core_clk | tx_clk | nextpnr exit |
|---|---|---|---|
| 25 | 124.5 | 133.1 | 1 |
| 28 | 123.4 | 151.9 | 1 |
| 11 | 122.1 | 130.7 | 1 |
| 9 | 123.3 | 149.8 | 1 |

tx_clk now met with room on every finished seed. Seed 25 missed core_clk on
two endpoints only:

```
core_clk pairs[].u_parser: -0.03 ns
     4.24  pairs[3].u_parser.dp_TRELLIS_FF_Q_6/CE
core_clk u_classifier.u_arbiter: -0.02 ns
     ... six LUT levels from a valid-flag copy through the select ...
     0.12  u_classifier.u_arbiter.early_TRELLIS_FF_Q_99/DI
```

Synthesis had folded the round robin into every select LUT, six levels deep,
so commit 1e0c00f registers the round robin in each copy as well.

## Run 25: commit 1e0c00f

Twelve seeds side by side. Seed 3 met every clock. Seeds 25, 28, 9 and 5
missed core_clk, and the other seven were stopped in the rip-up to free
cores once the parser fix below was ready.

| Seed | core_clk | tx_clk | sdram_clk | bridge_clk | nextpnr exit |
|---|---|---|---|---|---|
| 3 | 125.2 | 144.2 | 133.9 | 112.9 | 0 |
| 25 | 123.8 | 145.5 | 135.8 | 110.7 | 1 |
| 28 | 123.2 | 147.9 | 133.8 | 110.0 | 1 |
| 9 | 124.5 | 136.8 | 129.6 | 107.2 | 1 |
| 5 | 123.0 | 144.6 | 142.7 | 107.0 | 1 |

`flow/setup_paths.py` on seeds 25, 28 and 9 found two, three and four failing
endpoints, and the parser was in all three:

```
core_clk pairs[].u_parser: -0.08 ns (seed 25)
     0.40  pairs[2].u_parser.s1_port_TRELLIS_FF_Q/Q
     1.94  pairs[2].u_parser.s1_at_LUT4_C_1/D
     4.57  pairs[2].u_parser.da_TRELLIS_FF_Q_34/CE
core_clk pairs[].u_parser: -0.11 ns (seed 28)
     0.40  pairs[1].u_parser.s1_data_TRELLIS_FF_Q_22/Q
     2.91  pairs[1].u_parser.at_inner_type_LUT4_C_1_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1/B
     ... six LUT levels of the ethertype compares ...
```

The others were the register block (-0.02 ns) and a capture reader (-0.02
ns). Commit ae9b9c3 registers the two ethertype compares with the word and
writes the address and port fields a cycle after their word from a flop per
field and port.

## Run 26: commit ae9b9c3, the four seeds named beforehand

The Makefile named seeds 25, 3, 28 and 9 before this run (commit 701bcbc),
and seeds 5, 11, 12 and 13 ran beside them. Seeds 25 and 3 met every clock,
with the hold bound and I/O checks passing.

| Seed | core_clk | tx_clk | sdram_clk | bridge_clk | nextpnr exit |
|---|---|---|---|---|---|
| 25 | 126.1 | 140.2 | 140.9 | 106.2 | 0 |
| 3 | 126.0 | 149.4 | 142.3 | 109.0 | 0 |
| 28 | 124.0 | 145.6 | 138.5 | 110.2 | 1 |
| 5 | 123.2 | 142.1 | 137.7 | 111.2 | 1 |
| 11 | 124.0 | 148.5 | 132.2 | 102.6 | 1 |
| 12 | 124.1 | 149.7 | 135.2 | 106.2 | 1 |

Seeds 9 and 13 were still in the rip-up, with timing failures in the
hundreds, when the run was set aside. The misses of seed 28 were spread again
(the classifier's register response into the tx reset request, -0.06 ns, the
parser's stamp history address, -0.05 ns, and the capture FIFO heads, -0.02
ns).

The run could not be released for two reasons. The routed crossing check on
seed 25 found the time count's spread over the ports at 4.60 ns against its
4.0 ns bound (3.93 ns on seed 3). And no seed had a bitstream: ecppack stopped
on both seeds that met, and on seed 3 of run 25, with "no word named
'IOLOGICA.DELAY.DEL_VALUE'". The pin AD3,
which held bridge_data[31] with its input register and delay, is the
device's only SPICB0 tile, for which the Trellis database has no I/O logic
bits. pnr.sh had written nextpnr's status and not the packer's, so the
failure went unseen since the bridge pins were first registered. Commit
7a96a6e gives AD3 to the bridge reset, a constant with no I/O logic, moves
bridge_data[31] to the reset's old pin (A19), makes the pin check fail any
other port on such a pin, and makes `make pnr` fail on a seed whose
bitstream does not pack.

## Run 27: the release, commit 7a96a6e (RTL of ae9b9c3)

`make pnr` on the four seeds that the Makefile names (25, 3, 28 and 9), with
the new pin plan, and eight more seeds through `flow/pnr.sh` beside it. Seeds
25, 28 and 9 met every clock, with no hold violation, the hold bound, the I/O
checks and the bitstream packing passing on each, and so did seeds 11, 5 and
2 of the extra eight.

| Seed | core_clk | tx_clk | sdram_clk | bridge_clk | Receive clocks, least | nextpnr exit | Bitstream |
|---|---|---|---|---|---|---|---|
| 25 | 128.8 | 130.4 | 138.2 | 101.6 | 139.1 | 0 | 1,444,225 bytes |
| 28 | 126.7 | 142.9 | 138.8 | 106.8 | 143.3 | 0 | 1,442,218 bytes |
| 9 | 125.5 | 150.7 | 131.3 | 101.9 | 150.4 | 0 | 1,437,429 bytes |
| 3 | - | - | - | - | - | stopped in routing | - |
| 11 | 125.7 | 145.6 | 130.4 | 101.4 | | 0 | packed |
| 5 | 125.1 | 143.0 | 134.7 | 105.8 | | 0 | packed |
| 2 | 125.5 | 141.1 | 136.6 | 103.5 | | 0 | packed |
| 1 | 125.0 | 145.3 | 131.0 | 105.3 | | 1 (core_clk reported as FAIL at 125.00) | |
| 6 | 124.8 | 151.9 | 140.8 | 104.1 | | 1 | |
| 4 | 123.8 | 149.9 | 134.6 | 105.8 | | 1 | |
| 12 | 123.2 | 154.4 | 130.3 | 104.4 | | 1 | |
| 13 | 123.2 | 135.3 | 138.0 | 121.1 | | 1 | |

Seed 3 ran into the 35-minute limit of the timing-driven rip-up, and the
routing again without it diverged: overused wires fell to 249 by its 30th
iteration and then rose to 5,902 by its 71st, and it was stopped after 54
minutes, so it has no figures. `make pnr` then failed in its summary, which
stopped at the missing report, so the summary was run again by hand on the
four seeds after `flow/pnr_summary.py` was changed to report every seed
before it fails. The whole target took 88 minutes beside the eight extra
seeds.

Seed 25 (`flow/pnr_summary.py`, `flow/crossing_report.py --grade 8`):

```
nextpnr exit status 0
nextpnr hold violations: 0
hold_bound: 105190 same-clock endpoints on 13 clocks, least routing delays, margin 0.10 ns: 0 under the margin (exit 0)
io_timing: 0 I/O problems (exit 0)
ecppack: bitstream of 1444225 bytes (exit 0)
| TRELLIS_COMB | 48693 | 83640 |
| $glbnet$core_clk | 128.8 | 125.0 | yes |
425 crossings, 1978 bits, 0 over their bound, 0 unlisted
```

| Runs on the committed seed and three others | Met |
|---|---|
| Run 21, commit 55087ae | 1 of 4 (seed 25), 1 of 14 finished seeds |
| Run 26, commit ae9b9c3, old pin plan | 2 of 4 (25, 3), 2 of 6 finished seeds; no bitstream, spread over its bound on seed 25 |
| Run 27, commit 7a96a6e | 3 of 4 (25, 28, 9), 6 of 11 finished seeds |

`flow/setup_paths.py` on two of the missing extra seeds: seed 12 failed on
three endpoints of the time base's time_now (-0.12 ns), seed 4 on one of a
parser (-0.08 ns) and one of the register block (-0.07 ns).

The design grew from 46,223 to 48,693 TRELLIS_COMB cells between runs 21 and
27, most of it in the read stages of the port buffers and the classifier's
select copies. The misses left fall on different paths from seed to seed, and
the least core_clk of a meeting named seed is 125.5 MHz.

Run 27, seed 25, was drawn by `flow/placement_png.py` with the colours of run 19; its picture gave way to run 29's.

## Runs 28 and 29: the request follows bit (RTL of commit 589a82e)

The ring engine takes its last answer off the credit of a following request,
and the bridge no longer subtracts 517 words, which changed the netlist little
(48,602 TRELLIS_COMB cells against 48,693). Run 28 was `make pnr` on the
Makefile's seeds 25, 3, 28 and 9, with seeds 11, 5 and 2 through `flow/pnr.sh`
beside it, on a machine loaded with simulation and model runs (load average
about 20 on 15 cores). Seeds 28, 9 and 2 met every clock. Seed 25, the
committed seed, ran into the 35-minute limit of the timing-driven rip-up, and
its routing again without it missed core_clk at 105.8 MHz, bridge_clk at 84.5
and sdram_clk at 124.3. The others missed core_clk by 0.06 to 0.08 ns on
paths that the change did not touch:

| Seed | Worst core_clk endpoints (`flow/setup_paths.py`) |
|---|---|
| 3 | a parser's stamp history address (-0.06 ns), the register block (-0.06 ns), the capture readers (-0.03 ns) |
| 11 | the capture distributor's select (-0.07 ns) |
| 5 | the ring registers' status read (-0.07 ns) |

The Makefile now commits seed 28, with seeds 9, 2 and 3. Run 29 is `make pnr`
with those seeds on the same netlist, and it repeated run 28's figures and
bitstream sizes exactly for all four, in 25 minutes. It exits 2 because seed 3
misses.

| Seed | core_clk | tx_clk | sdram_clk | bridge_clk | Receive clocks, least | nextpnr exit | Bitstream |
|---|---|---|---|---|---|---|---|
| 28 | 125.6 | 149.8 | 134.5 | 110.0 | 132.7 | 0 | 1,438,273 bytes |
| 9 | 125.4 | 140.5 | 141.8 | 100.6 | 146.0 | 0 | 1,438,272 bytes |
| 2 | 128.1 | 148.6 | 144.7 | 102.5 | 141.1 | 0 | 1,436,025 bytes |
| 3 | 124.0 | 149.9 | 135.5 | 109.3 | 137.6 | 1 | |
| 25 (run 28) | 105.8 | 130.2 | 124.3 | 84.5 | 135.1 | 1 (routed again without rip-up) | |
| 11 (run 28) | 124.0 | 145.7 | 139.0 | 109.8 | | 1 | |
| 5 (run 28) | 123.85 | 151.0 | 126.3 | 105.1 | | 1 | |

Seed 28 (`flow/pnr_summary.py`, `flow/crossing_report.py --grade 8`):

```
nextpnr exit status 0
nextpnr hold violations: 0
hold_bound: 105237 same-clock endpoints on 13 clocks, least routing delays, margin 0.10 ns: 0 under the margin (exit 0)
io_timing: 0 I/O problems (exit 0)
ecppack: bitstream of 1438273 bytes (exit 0)
| TRELLIS_COMB | 48602 | 83640 |
| $glbnet$core_clk | 125.6 | 125.0 | yes |
425 crossings, 1979 bits, 0 over their bound, 0 unlisted
```

| Runs on the committed seed and three others | Met |
|---|---|
| Run 27, commit 7a96a6e | 3 of 4 (25, 28, 9), 6 of 11 finished seeds |
| Run 28, RTL of commit 589a82e, seeds 25, 3, 28, 9 | 2 of 4 (28, 9), 3 of 7 seeds; the committed seed stopped in rip-up |
| Run 29, the same netlist, seeds 28, 9, 2, 3 | 3 of 4 (28, 9, 2) |

The 35-minute rip-up limit is wall clock, so a loaded machine can reach it on
a seed that would finish in time with less load. Seed 25 met in run 27 on the
RTL before, and it was not run again alone on this netlist. The core_clk
margin of the seeds that meet is 0.3 to 2.5 %.

![placement, run 29 seed 28](grade8-run29-seed28.png)

Run 29, seed 28, drawn by `flow/placement_png.py` with the colours of run 19.

