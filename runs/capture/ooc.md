# Capture core out of context at grade 8

We timed capture_core with the policer inside, alone, at 167 MHz on speed
grade 8, four seeds side by side:

    flow/ooc.sh capture_core OUT 167 SEED 8 -- -DSYNTHESIS flow/ecp5_cells.sv \
        rtl/pkg/probe_pkg.sv rtl/capture/capture_pkg.sv rtl/lib/sync_bit.sv \
        rtl/capture/capture_hash.sv rtl/capture/policer_ram.sv \
        rtl/capture/capture_policer.sv rtl/capture/capture_distributor.sv \
        rtl/capture/capture_reader.sv rtl/capture/capture_core.sv

The starting point already had the capture hash working on the one request
that the classifier accepts (commit 81d366e). It missed 167 MHz on every seed.

## Cause

Each seed failed on a different path, all of the same kind. They were six LUT
levels between flops, and routing made up about three quarters of the delay
(4.4 to 4.7 ns of routing against 1.1 to 1.3 ns of logic). The four worst were:

    seed 1  distributor.reg_index -> RED field select -> reg_value_q     6.16 ns
    seed 2  port_reset -> reader pop -> queue count subtract -> head_valid   6.08 ns
    seed 3  fifo_reset -> out_push -> merge_free -> pipe_read CE        6.01 ns
    seed 4  red_order_read -> red_order RAM -> entry_port -> release_red    6.10 ns

We placed and routed seed 1 again with `--detailed-timing-report` and listed
every endpoint by arrival time. 67 endpoint pins arrived within 0.5 ns of the
period, so fixing only the four reported paths would have moved the failure
somewhere else. The groups were the merge's free of the pipe entry,
the reader's queue pop, the RED result index, the host read of the RED window,
the tap FIFO head, the arrival FIFO counts, the output queue room and the
policer offer.

## Fix

Every fix either moved a decision onto a flop or formed a value a cycle ahead.
The behaviour at the core's ports is unchanged. These cycles changed inside
the core:

* The merge frees its pipe entry from a flop in the cycle after each record
  ends. Skipping a dead or cut entry takes two cycles instead of one.
* A record whose last word goes out in the cycle its port is cut now ends as
  merged. Before, the abort path took priority and sent an abort word after
  the complete record. If the output queue had no room in that cycle, the pipe
  entry could also be freed twice.
* The merge copies the pipe entry into flops while idle and has its own copy
  of the capture FIFO reset flag.
* An offer waits one cycle before the policer takes it. In that cycle the
  captured length and the detail word (out of its block RAM) are registered.
  The policer is busy for seven cycles after each offer, so throughput is
  unchanged.
* The tap FIFO reads the capture flag and port of the next head ahead into
  flops. A lookup that finds the FIFO empty reaches its marker a cycle later.
* CAPTURE_OVERRUNS counts of records flushed by a capture FIFO reset land one
  cycle later.

These changes keep every cycle: the reader's queue flags and offer flop, the
RED result index, the output queue room, the arrival FIFO counts, the
registered LFSR jump and shift-add addends, and the registered RED fields.

## Results

| Seed | Before, 81d366e | After |
|--:|--:|--:|
| 1 | 162.42 MHz | 174.83 MHz |
| 2 | 164.53 MHz | 171.70 MHz |
| 3 | 166.28 MHz | 173.85 MHz |
| 4 | 163.96 MHz | 179.50 MHz |

| Synthesis | Before | After |
|---|--:|--:|
| LUT4 | 5,010 | 5,122 |
| CCU2C | 688 | 752 |
| TRELLIS_DPR16X4 | 331 | 331 |
| LUT eq. (LUT4 + 2 CCU2C + 6 DPR16X4) | 8,372 | 8,612 |
| Flip-flops | 4,871 | 5,236 |
| DP16KD | 18 | 18 |
| TRELLIS_COMB after packing | 8,778 | 9,050 |

The worst paths after the change have four to seven levels:

    seed 1  grant_port -> reader head index -> detail_mem address        5.72 ns
    seed 2  arrival FIFO count -> pick round robin -> read registers     5.82 ns
    seed 3  grant_port -> reader head index -> detail_mem address        5.75 ns
    seed 4  tap_read -> tap_read_next -> flag_mem -> head_port           5.57 ns

The three unit testbenches pass (capture, policer, distributor). The top-level
capture cases pass as they did before: capture_snap_2047,
capture_flow_both_ways, capture_policer_shared, capture_red_fill,
capture_runt_burst, dr01_capture_overload, default_commit, dr03_domain_resets,
dr05_runt_flood, dr08_single_capture, dr09_fragments, dr12_host_stall,
dr16_reset_mid_record and dr17_core_reset_capture. In total 560 checks passed.

## Not covered

capture_domain_resets still fails its two known checks (CAPTURE_OVERRUNS of
port 1 is 1, expected 4 to 8). The cause is outside the capture core, because
a receive reset flushes records without counting them. Grade 7 was not run.
These figures are for the core alone, and placement in the full device will
take some of the margin back. The new cut-at-last-word outcome has no directed
test. The random top-level runs do not show whether they ever hit that cycle.

## Runt fields beside the arrival FIFO (commit 55087ae)

The runt action's snap and channel now travel with each runt, in a LUT RAM
beside every arrival FIFO that is read a cycle after the pop. With the same
command at commit 55087ae, seeds 1 and 2:

    seed 1  core_clk 177.59 MHz (PASS at 167.00 MHz)
    seed 2  core_clk 169.32 MHz (PASS at 167.00 MHz)

Seed 2's worst path is the new read: the popped address register, one port's
runt RAM, the AND-OR over the eight ports and the decision register, 5.91 ns.
A first try that widened the arrival FIFO itself put the snap and channel on
the head's read address and missed core_clk by 0.17 ns on the full device
(run 20, seed 8, grade 8 run record). Seeds 3 and 4 were not run.

## Core and transmit paths for the full device (commits 1e0c00f and ae9b9c3)

The full-device near misses of run 21 fell on the arbiter's request select,
the capture FIFO heads and write slot, the parser and the forward buffer's
read side, so those units were timed alone at 190 MHz as well as 167, to
show the long routes and LUT levels the full device will stretch. In the
capture core the arrival FIFOs are split in five parts with their own read
pointer copies, the pop is decided a cycle ahead from a flop (head_waits),
the runt fields are read at the flop pointer in the pick cycle, and the
detail RAM is written a cycle after the queue push from flops.

| Unit, seeds 1 to 4, MHz | Before (55087ae) | After, 190 MHz target | After, 167 MHz target (ae9b9c3) |
|---|---|---|---|
| capture_core | 177.6, 169.3, 183.8, 183.5 | 167.8, 191.4, 183.7, 185.9 | 167.8, 191.4, 183.7, 185.9 |
| port_pair tx_clk | 173.6, 176.9, 177.5, 179.4 | 187.2, 193.0, 181.2, 190.8 | 187.2, 193.0, 181.2, 190.8 |
| parser | 200.3, 208.9, 217.9, 211.5 | 242.5, 228.1, 246.4, 233.4 | 240.9, 254.3 (seeds 1 and 2) |
| classifier | 186.4, 188.0, 195.4, 192.2 (190 MHz target) | 186.4, 199.2, 195.9, 194.7 | 198.1, 195.2 (seeds 1 and 2) |

The 190 MHz column is from the unit's own RTL at 1e0c00f (the classifier's
before its round robin was registered, the parser's before ae9b9c3), and the
167 MHz column is `flow/ooc.sh` at commit ae9b9c3 for every unit. In the
capture core, endpoints below zero at 190 MHz fell from 39, 49, 9 and 4 to 1,
0 and 0 (seeds 1 to 3, on a revision with two more edits that synthesis had
undone, so with the same netlist shape). Seed 1's worst path is now the offer accept into the
pipe room, which was not changed:

    capture_core seed 1  core_clk 167.81 MHz (PASS at 167.00 MHz)

The other units at commit ae9b9c3 and 167 MHz, seeds 1 and 2: ring engine
sdram_clk 174.5 and 175.1 MHz, host block bridge_clk 162.9 and 140.4 MHz
(against 133 for its 100 MHz clock) and core_clk 176.9 and 164.5 MHz. The
host block's seed 2 misses 167 on the register response into the reset
request enables, a path the changes here did not touch. Grade 7 was not run.

## Ring engine and host block with the request follows bit (commit 589a82e)

The request change adds a subtract of the last answer's words to the ring
engine's request take and widens its request FIFO by a bit, and it removes a
subtract from the bridge's credit read. `flow/ooc.sh` at 167 MHz and grade 8:

| Unit, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|--:|--:|--:|--:|
| ring_engine sdram_clk | 160.6 | 177.5 | 186.0 | 180.7 |
| host_block bridge_clk (against 133) | 165.9 | 159.9 | not run | not run |
| host_block core_clk | 175.7 | 181.8 | not run | not run |

Seed 1 of the ring engine misses 167 MHz on the write side, a path the change
did not touch: the fetch decision through five LUTs and 1.24 ns of route into
the write enable of the page table's LUT RAM (6.23 ns). At commit ae9b9c3 the
same seed gave 174.5 MHz, so the new netlist moved its placement. The host
block's core_clk, which missed on seed 2 at commit ae9b9c3 (164.5 MHz), meets
on both seeds now, though its register response path is unchanged.
