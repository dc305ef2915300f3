# Unit sizes against the plan's estimates

We synthesized every unit of commit 145e827 on its own, with the settings of
`make synth` (read_slang with `-D SYNTHESIS` and the vendor cell black boxes,
then `synth_ecp5 -nowidelut`), and set each figure beside the estimate of the
plan's Budgets table. The command was

    python3 flow/unit_sizes.py --commit 145e827

which ran 15 synthesis runs side by side in 173 s on the 15-core build host
with other jobs running. The same run synthesizes the whole design and packs it
once with nextpnr-ecp5.

## Units and rows

The RTL does not follow the plan's rows one to one, so each row is made from
one or more runs.

| Plan row | Synthesized as | Instances |
|---|---|---|
| RGMII MAC with buffers and counters | port_pair with port_tx as a black box (two receive MACs, their clock guards and three buffers each) | 4 pairs, 8 MACs |
| Parser and timestamper, per pair | parser, which holds the time history | 4 |
| Rule classifier | classifier | 1 |
| Channel policer | capture_policer | 1 |
| Inline forwarder, per pair | port_tx, one per direction | 8 |
| Flow hash and queue distributor | capture_core with capture_policer as a black box | 1 |
| SDRAM controller and queue rings | ring_engine and sdram_ctrl | 1 each |
| Bridge, register bus, statistics | host_block, bridge_pins and safety_monitor | 1 each |
| 1PPS time base | time_base | 1 |

The forward buffer is written and read inside port_rx, but the plan books its
two EBRs per direction to the forwarder. The script moves those 16 EBRs to the
forwarder row by their cell names (`forward_fifo`). The forward buffer's own
logic (135 LUT eq. per direction) stays in the MAC row. The top level's own
cells (PLL, reset synchronizers, the four register slices in front of the
classifier, the gray count copies) belong to no row and appear only in the
whole-design figures.

A black box is cut with read_slang's `--blackboxed-module`. To check that the
cut is clean, the script also runs port_pair and capture_core whole. The parts
add up to within 2 % of the whole:

| Run alone | LUT eq. | FF | EBR | Parts | LUT eq. | FF | EBR |
|---|--:|--:|--:|---|--:|--:|--:|
| port_pair | 3,089 | 2,780 | 10 | port_pair less port_tx + 2 x port_tx | 3,154 | 2,780 | 10 |
| capture_core | 8,919 | 4,871 | 18 | capture_core less capture_policer + capture_policer | 8,903 | 4,880 | 18 |

## LUT equivalent

We count LUT sites as LUT4 + 2 x CCU2C + 6 x DPR16X4. A CCU2C fills two LUT
sites. A DPR16X4 fills the four LUT sites of its two RAM slices and blocks the
two of the slice that holds its write port. nextpnr counts exactly this before
packing, and the script fails if its count of the whole design differs:

```
Info:     Total LUT4s:     41507/83640    49%
Info:         logic LUTs:  26621/83640    31%
Info:         carry LUTs:   8154/83640     9%
Info:           RAM LUTs:   4488/10455    42%
Info:          RAMW LUTs:   2244/20910    10%
...
Info: 	        TRELLIS_COMB:   44559/  83640    53%
```

After packing nextpnr reports 3,052 more TRELLIS_COMB than that. A packed
netlist written once by hand showed 3,016 of them as carry cells that the
packer adds to carry chains (`$nextpnr_CCU2C...`) and 36 as logic cells. A
placed design therefore needs about 7 % more sites than the LUT eq. column.

## Results

| Unit | RTL | Instances | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT eq. | Estimate LUTs | Estimate EBRs | LUT eq. against estimate |
|---|---|--:|--:|--:|--:|--:|--:|--:|--:|--:|--:|
| RGMII MAC with buffers and counters | port_pair less port_tx | 4 | 7,144 | 736 | 32 | 8,280 | 24 | 8,808 | 16,000 | 24 | -45 % |
| Parser and timestamper, per pair | parser | 4 | 3,580 | 476 | 432 | 4,984 | 4 | 7,124 | 5,600 | 4 | +27 % |
| Rule classifier | classifier | 1 | 2,121 | 354 | 120 | 2,173 | 74 | 3,549 | 9,500 | 72 | -63 % |
| Channel policer | capture_policer | 1 | 258 | 110 | 0 | 371 | 16 | 478 | 2,500 | 16 | -81 % |
| Inline forwarder, per pair | port_tx | 8 | 2,512 | 552 | 32 | 2,840 | 16 | 3,808 | 4,800 | 16 | -21 % |
| Flow hash and queue distributor | capture_core less capture_policer | 1 | 5,283 | 578 | 331 | 4,509 | 2 | 8,425 | 3,000 | 2 | +181 % |
| SDRAM controller and queue rings | ring_engine, sdram_ctrl | 1, 1 | 3,118 | 734 | 199 | 3,112 | 6 | 5,780 | 4,000 | 8 | +44 % |
| Bridge, register bus, statistics | host_block, bridge_pins, safety_monitor | 1, 1, 1 | 3,086 | 451 | 16 | 3,797 | 8 | 4,084 | 3,500 | 8 | +17 % |
| 1PPS time base | time_base | 1 | 352 | 80 | 0 | 338 | 0 | 512 | 600 | 0 | -15 % |
| Sum of the units | | | 27,454 | 4,071 | 1,162 | 30,404 | 150 | 42,568 | 49,500 | 150 | -14 % |
| Whole design | probe_top | 1 | 26,621 | 4,077 | 1,122 | 30,795 | 150 | 41,507 | 49,500 | 150 | -16 % |

The whole design uses 49.6 % of the device's 83,640 LUT sites before packing
(53.3 % as TRELLIS_COMB after) and 150 of 208 EBRs. Each row's EBRs, counted by
cell name in the whole-design netlist, match the row's own run. The whole
design has 1,061 LUT eq. fewer and 391 flops more than the sum of the units.
The register slices alone hold about 740 flops, and in context synthesis
removes logic that drives nothing at the top level or whose inputs are tied
there.

The first run of the script was on commit dd14cb8, before the ring engine was
reworked for timing. Only the ring engine changed between the two:

| Figure | dd14cb8 | 145e827 |
|---|--:|--:|
| ring_engine, LUT eq. | 6,027 | 4,037 |
| ring_engine, FF | 2,908 | 2,456 |
| ring_engine, EBR | 5 | 6 |
| SDRAM row against its estimate | +94 % | +44 % |
| Whole design, LUT eq. | 43,410 | 41,507 |
| Whole design, FF | 31,247 | 30,795 |
| Whole design, EBR | 149 | 150 |

## Rows more than 25 % off

Each reason below comes from the same unit synthesized with its hierarchy kept
(`flow/unit_sizes.py --commit 145e827 --breakdown MODULE`, which uses read_slang
`--best-effort-hierarchy` and `synth_ecp5 -noflatten`). Those totals are within
6 % of the flat runs, except the classifier's, which is 4,213 against 3,549.

**RGMII MAC, 45 % under.** One port comes to 1,101 LUT eq. against the
estimate's 2,000. With its hierarchy kept it splits into the receive logic
(425), the capture buffer (242), the forward buffer (135), the header FIFO
(116), the stamp FIFO (88), two read-ahead stages (92) and the clock guard
(36). The three frame buffers are in EBR, and the per-port counters that the
estimate includes are kept in the statistics RAM of host_stats, one EBR per
port, in the bridge row.

**Parser, 27 % over.** One pair comes to 1,781 LUT eq. against 1,400. The
parser's own logic holds 108 DPR16X4 (648 LUT eq., a third of the unit) for
queues in distributed RAM: the lookup request queue and, per port, the runt
queue and the frame-end queue. Another 400 or so LUTs build the lookup request
from the selected port's fields. The time history is small (46 LUT eq. and one
EBR).

**Rule classifier, 63 % under.** All tables sit in 74 EBRs, and the eight
slices keep the AND and the priority select 64 bits wide, so the fabric holds
only the search and control. With its hierarchy kept: two interval searches
(891 each, with 176 CCU2C of boundary comparators and 60 DPR16X4 of
boundaries), the arbiter's select of one of four whole lookup requests (1,034),
the AND of the slice vectors with its pipeline (1,130), the select (208) and
the encoder (59). The EBR count is 74 against the plan's 72 because the
specification quarters the action table into four RAMs.

**Channel policer, 81 % under.** Budgets and counts live in 16 EBRs (7 and 9
blocks of 4,096 x 4). The fabric holds only the serial read-modify-write, the
interval tag check and the scrubber (258 LUT4 and 110 CCU2C). Nothing per
channel is kept in flops.

**Flow hash and queue distributor, 181 % over.** The row holds everything in
capture_core except the policer. The hash (853) and the distributor (1,696)
come to 2,549, which is 15 % under the estimate. The rest has no row in the
plan: the eight capture readers that pair records with decisions (243 each,
1,944 in all) and capture_core's own logic (4,028). That logic holds 227
DPR16X4 (1,362 LUT eq.), mostly the 16-deep decision queue of each port, and
the record pipeline and the merge that trims each record to its snap length.

**SDRAM controller and queue rings, 44 % over.** The ring engine comes to
4,037 LUT eq. and the SDRAM controller to 1,743. With its hierarchy kept,
ring_control takes 3,417 with 606 CCU2C and 74 DPR16X4. The DPR16X4 hold its
per-queue fields (ring pointers, published counts, occupancy, page limits and
drop counts, the last three with a second copy for register reads). By cell
name, most of the carry cells are the per-queue counters behind the fetch
decision and the publish path. The SDRAM controller spends 1,177 LUT eq. on
its two 64-word batch FIFOs in distributed RAM (120 DPR16X4). The row has 6
EBRs against 8, which hold the capture FIFO, the record FIFO (two), the staging
buffers, the free list and the next-page table.

## Not checked

Each unit is synthesized with every input free and every output kept, so a
unit can be larger alone than in context, and the rows are not an exact split
of the whole design. Only the whole design was packed, and the carry cells that
packing adds are not given per unit. The plan's estimates say LUTs, and we
compare them with LUT sites, carries and distributed RAM included. The
estimates are those of the plan's Budgets table (24 EBRs for the MACs and 72
for the classifier), not the older ones of the requirements table (16 and 64).
The classifier's submodules carry `keep_hierarchy`, but read_slang elaborates
the design flat, so the attribute never reaches synth_ecp5. The flat run is free
to merge logic across those boundaries, and the classifier's hierarchy-kept
total is 19 % larger than its flat one.

## Failing runs

The script was seen to fail once on each kind of bad input, each time with a
non-zero exit and no table. These runs used commit dd14cb8.

| Planted fault | Message |
|---|---|
| time_base reads an undeclared signal (copy of the tree) | `FAIL time_base: yosys exit 1: rtl/core/time_base.sv:191:24: error: use of undeclared identifier 'time_counter'`, and the same for probe_top, then `2 of 15 runs failed` |
| A wrapper cuts time_base's statistics file to 200 bytes | `FAIL time_base: cell counts of time_base cannot be read from .../time_base/stat.json (JSONDecodeError(...))` |
| The black box of the MAC run names a module that does not exist | `FAIL port_receive: no instance of port_transmit was kept as a black box` |
| The rule counts a DPR16X4 as 4 sites | `nextpnr counts 43410 LUT4s in the whole design, the rule gives 41246` |

## Rerun at commit 61d171d

After the timing work on the full device (reset copies, register stages on the
parser's and capture core's ports, the capture core's feed FIFO, the receive
flush count), `python3 flow/unit_sizes.py --commit 61d171d --jobs 8` ran the
same 15 syntheses in 185 s. The parts still add up to the whole within 1 %
(port_pair 3,217 alone against 3,172 from its parts, capture_core 9,030 against
9,045).

| Unit | LUT eq. at 145e827 | LUT eq. at 61d171d | FF at 145e827 | FF at 61d171d |
|---|--:|--:|--:|--:|
| RGMII MAC with buffers and counters | 8,808 | 8,728 | 8,280 | 8,704 |
| Parser and timestamper, per pair | 7,124 | 7,608 | 4,984 | 5,608 |
| Rule classifier | 3,549 | 3,824 | 2,173 | 3,239 |
| Channel policer | 478 | 449 | 371 | 388 |
| Inline forwarder, per pair | 3,808 | 3,960 | 2,840 | 3,136 |
| Flow hash and queue distributor | 8,425 | 8,596 | 4,509 | 5,681 |
| SDRAM controller and queue rings | 5,780 | 5,864 | 3,112 | 3,195 |
| Bridge, register bus, statistics | 4,084 | 4,061 | 3,797 | 3,799 |
| 1PPS time base | 512 | 512 | 338 | 338 |
| Whole design | 41,507 | 42,787 | 30,795 | 34,853 |

The logic grew by 3 % and the flops by 13 %, most of them register stages and
copies that the routed design needed. The EBR count is unchanged at 150.
