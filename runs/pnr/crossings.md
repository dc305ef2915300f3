# Crossing checks on the synthesized and routed design

The routed crossing report measured only the nets into first synchronizer
stages, so about 500 crossing bits had no bound at all: the register-bus and
ring-register handshakes in both directions, the occupancy snapshot into
capture_core and the read data of the LUT-RAM FIFOs. nextpnr-ecp5 does not
time paths between unrelated clocks, so nothing else covered them. Nothing
checked either that a synchronizer's first stage is fed by a flop, and the
forwarding-stall flag of every port_tx reaches `u_safety.stall_sync` straight
from the compare `stall_count == STALL_CYCLES`. When `stall_count` steps from
8,191 to 8,192 every bit changes, the compare can pass through 12,500 for a
moment, and osc_clk can take that as a stall fault.

We added a source check on the synthesized netlist and rewrote the routed
check so that it finds every path between two clocks and bounds it by its
mechanism. Both ran on the `make pnr` outputs of commit 51e7191 (RTL of
d8a6c48), seeds 5, 25, 28 and 2.

## Source check

`flow/sync_sources.py` takes every flop that drives a net named `meta` (the
first stage of sync_bit, and so of toggle_sync, async_fifo and record_fifo) and
looks at the cell that drives its D input. It must be a flop. A pin is accepted
only for the 1PPS and MDIO synchronizers and the PLL's LOCK only for
`u_host.lock_sync` and `u_safety.level_sync`, which is how the Clock and reset
plan lists them. pytest runs it on `build/synth/probe_top.json`, which `make
ci` builds before the tests, and fails when the netlist is missing.

```
$ python3 flow/sync_sources.py build/synth/probe_top.json
1346 first synchronizer flops in 414 synchronizers, 8 not fed straight from a flop
listed non-flop source: u_host.lock_sync (PLL LOCK), 1 bits
listed non-flop source: u_host.mdio.in_sync (pin), 2 bits
listed non-flop source: u_safety.level_sync (PLL LOCK), 1 bits
listed non-flop source: u_time_base.pps_synchronizer (pin), 1 bits
| u_safety.stall_sync | 0 | osc_clk | pairs[0].u_port.g_port[0].transmit.fwd_stall_LUT4_Z | LUT4 |
...
| u_safety.stall_sync | 7 | osc_clk | pairs[3].u_port.g_port[1].transmit.fwd_stall_LUT4_Z | LUT4 |
```

The stall flag is the only violation. `test_synthesized_synchronizers_take_flops`
fails on this netlist and stays failing until port_tx registers `fwd_stall` in
tx_clk. The check also fails on a small design synthesized from
`tests/cases/flow/stall_flag.sv` with the compare in front of its sync_bit, and
passes with the flag registered.

The reset_sync inputs are not part of this check. 93 of the 184 reset_sync
instances take their asynchronous input through a LUT, each an OR of reset
levels (for example `wr_rst | rd_rst` in async_fifo). An OR does not pulse high
unless one of its inputs rises, so these need no register in front.

## Routed check

`flow/crossing_report.py` reads the seed's `placed.json`, `probe_top.sdf` and
`report.json`. It builds the timing graph from the SDF with the readers of
`flow/hold_bound.py` and `flow/setup_paths.py`, launches every flop and block
RAM output from its clock net, and carries the least and largest arrival per
launching clock to every timing check. A check reached from another clock is a
crossing, and it is bounded by what it ends on:

| Endpoint | Mechanism | Bound |
|---|---|---|
| first synchronizer stage | sync_bit | arrival under 8 ns, bit skew under 4 ns per gray_sync copy and 8 ns per tx_time_sync copy, all gray_sync arrivals plus 1.0 ns of assumed receive clock spread within 4 ns |
| register enabled by the second stage of a handshake's request synchronizer, from the request's clock | four-phase handshake | the request's least arrival plus N destination periods, less setup |
| register fed by the RAM of a listed LUT-RAM FIFO, from its write clock | LUT-RAM FIFO | one read period less setup |
| asynchronous LSR of a reset_sync flop | reset_sync | listed, no bound |
| anything else | none | fails as unlisted |

Arrivals run from the launching clock edge, so clock to Q is included. Periods
are the constraints in `report.json`. Three gaps in nextpnr's SDF had to be
filled:

- It has no arc from a distributed RAM's write clock to its output, so we add
  WCK to F from the Project Trellis timing database (0.706 to 0.717 ns at grade
  8, 0.806 to 0.823 ns at grade 7).
- IOLOGIC and SIOLOGIC cells have no arcs or checks, so paths start and end at
  their pins with no delay of their own, which is enough to show a path from
  another clock.
- Many routed flops carry Yosys net names rather than register names (a
  cross_rdata bit of core_regs is `phy_reset_n_LUT4_Z_1_D_..._TRELLIS_FF_Q`),
  so a bus register is recognized by what enables it rather than by its name.

Paths from input pins are left to the I/O timing check unless they end on a
first synchronizer stage or a reset_sync.

### Settling edges

Edge 1 is the destination edge on which the request's first synchronizer stage
takes the request, and the bus registers load on edge 1 + N. In each handshake
the source sets its bus on or before the edge that raises the request and holds
it until the acknowledge returns.

| Handshake | Request synchronizer | Bus registers | N | From the RTL |
|---|---|---|--:|---|
| register bus request, bridge_clk to core_clk | `u_host.registers.req_sync` | core_regs `we`, `addr`, `wdata` | 2 | req_seen is high after edge 2 and C_IDLE loads the bus on edge 3. host_command sets the bus in S_EXEC, a cycle before S_CROSS raises cross_req |
| register bus answer, core_clk to bridge_clk | `u_host.ack_sync` | host_command `status`, `rdata` | 2 | cross_ack is high after edge 2 and S_CROSS loads status and rdata on edge 3. core_regs sets cross_status and cross_rdata a cycle before C_ACK raises cross_ack |
| ring register request, core_clk to sdram_clk | `u_ring.registers.request_sync` | ring_registers `cross_status`, `cross_rdata`, `limit_write`, `limit_queue`, `limit_value` | 2 | request is high after edge 2 and execute loads them on edge 3 at the earliest (it also waits for armed and accept). core_regs sets ring_cross_we, addr and wdata in C_DECODE, a cycle before C_WAIT_RING raises ring_cross_req |
| ring register answer, sdram_clk to core_clk | `u_host.registers.ring_ack_sync` | core_regs `cross_status`, `cross_rdata` | 2 | ring_ack_seen is high after edge 2 and C_WAIT_RING loads on edge 3. ring_registers raises cross_ack on the edge that loads its answer |
| queue occupancy, sdram_clk to core_clk | `u_capture.occupancy_sync` | capture_core `occupancy_core` | 2 | toggle_seen changes after edge 2 while toggle_last still holds the old value, so occupancy_core loads on edge 3. ring_engine flips the toggle on the edge that loads the bus and holds the bus 16 cycles |

### Figures

`python3 flow/crossing_report.py --grade 8 build/pnr8/seedN`, slack in ns:

| Crossing | Bits | Seed 5 | Seed 25 | Seed 28 | Seed 2 |
|---|--:|--:|--:|--:|--:|
| first synchronizer stages, 300 synchronizers | 1,215 | 1.72 | 2.39 | 2.34 | 1.31 |
| gray_sync bit skew, 8 copies | 64 | 1.77 | 1.98 | 1.73 | 1.99 |
| gray_sync spread over ports, all bits together | 64 | 0.77 | 0.93 | -0.10 | 0.17 |
| tx_time_sync bit skew, 8 copies | 104 | 7.26 | 7.17 | 6.77 | 6.99 |
| register bus request | 57 | 15.09 | 14.84 | 15.39 | 15.62 |
| register bus answer | 35 | 17.88 | 18.34 | 17.60 | 18.14 |
| ring register request | 48 | 12.05 | 11.12 | 11.20 | 11.30 |
| ring register answer | 34 | 12.96 | 13.03 | 12.99 | 13.08 |
| queue occupancy | 120 | 15.17 | 15.96 | 15.13 | 15.13 |
| stamp FIFOs, 8 | 104 | 7.17 | 7.17 | 7.17 | 7.17 |
| verdict FIFOs, 8 | 104 | 7.17 | 7.17 | 7.17 | 7.17 |
| ring request FIFO | 27 | 7.17 | 7.17 | 7.17 | 7.17 |
| reset_sync inputs, 102 instances | 226 | listed | listed | listed | listed |
| unlisted | | 0 | 0 | 0 | 0 |

```
seed 5:  424 crossings, 1970 bits, 0 over their bound, 0 unlisted
seed 28: 424 crossings, 1970 bits, 1 over their bound, 0 unlisted
| gray_sync spread over ports, 1.0 ns clock spread assumed | gray count | core_clk | rx_clk | 64 | 4.10 | 4.00 | -0.10 |
```

That first version took the spread over all eight bits together. One gray bit
changes at a time, so two ports stamping one instant differ by the spread of
that one bit's paths over the ports, which is how the Clock and reset plan
words the bound. The check now groups the first stages by bit, from nextpnr's
net names (`...gray_sync.meta[7]`), and seed 28 passes:

```
seed 28: 424 crossings, 1970 bits, 0 over their bound, 0 unlisted
| gray_sync spread of one bit over ports, 1.0 ns clock spread assumed | gray count | core_clk | rx_clk | 64 | 3.86 | 4.00 | 0.14 |
```

All 235 FIFO read bits arrive 0.83 ns after the write clock, because each RAM
output goes straight into the read register beside it. The worst first-stage arrival is the PLL's
LOCK into `u_safety.level_sync` (6.28 ns on seed 5). One run takes 42 to 66 s
and 0.88 GB on one core.

| Seed 5 | Before | After |
|---|---|---|
| Synchronizer inputs bounded | 413 synchronizers, 1,344 bits | 300 synchronizers, 1,215 bits (the other 114 take a flop of their own clock) |
| Handshake bus bits | not checked | 294, least slack 12.05 ns |
| LUT-RAM FIFO read bits | not checked | 235, slack 7.17 ns |
| reset_sync inputs | not checked | 226 listed |
| Paths between clocks outside any mechanism | not looked for | 0 |
| gray_sync spread | 3.10 ns (net delay only) | 3.23 ns (from the launching edge) |
| Exit status | 0 | 0 |

The check fails on its fixtures in `tests/python/test_flow_reports.py` (an
unlisted register, a bus register without the request gate, a gated register
fed from a third clock, a path into an I/O register, a bus bit past its
settling time, a FIFO read past one period, time-count skew, a slow
synchronizer, a missing handshake, a missing section and an unparsed SDF line).
On a copy of seed 5 whose SDF had one `addr` bit stretched to 20 ns and one
added wire from core_regs `cross_ack` into a host_command register it reported
`1 over their bound, 1 unlisted` and exited 1.

## Open

- The time-count spread is within 0.14 ns of its 4 ns bound on seed 28, and
  the 1.0 ns of receive clock insertion spread in it is assumed.
- The settling edges are read from the RTL and written into the check, and the
  bound relies on every source setting its bus no later than its request. An
  RTL change to any of the five handshakes needs the table checked again.
- The LUT-RAM bound uses the database's WCK to F, which nextpnr does not time.
- No hold-type bound is checked on any crossing, and reset_sync releases are
  not bounded here.
- `u_capture.port_reset_sync`, `u_capture.fifo_reset_sync` and
  `u_host.reset_state_sync` take flops of their own clock, so their crossing is
  the FIFO or reset_sync in front of them.

## Run 27, commit ae9b9c3 with the pin plan of 7a96a6e

`flow/crossing_report.py --grade 8` on seed 25 of run 27 (the committed seed
of `make pnr`): 425 crossings, 1,978 bits, 0 over their bound, 0 unlisted,
exit 0.

```
| first synchronizer stages, 301 synchronizers | sync_bit | - | - | 1223 | 6.64 | 8.00 | 1.36 |
| gray_sync bit skew, 8 copies | gray count | - | - | 64 | 3.62 | 4.00 | 0.38 |
| gray_sync spread of one bit over ports, 1.0 ns clock spread assumed | gray count | core_clk | rx_clk | 64 | 3.68 | 4.00 | 0.32 |
| ring register request, 2 edges after u_ring.registers.request_sync | handshake | core_clk | sdram_clk | 48 | 5.50 | 17.14 | 11.64 |
| u_ring.request_fifo, 1 FIFOs | LUT-RAM FIFO | bridge_clk | sdram_clk | 27 | 0.83 | 8.00 | 7.17 |
```

The same check on seed 25 of run 26 (commit ae9b9c3 with the old pin plan)
found the time-count spread over the ports at 4.60 ns against 4.0 and exited
1, and on seed 3 of that run 3.93 ns. The spread moves with every placement,
because one register copy of the count feeds each side's four receive
domains.

## Run 29, the request follows bit (RTL of commit 589a82e)

`flow/crossing_report.py --grade 8` on seed 28 of run 29 (the committed seed
of `make pnr`): 425 crossings, 1,979 bits, 0 over their bound, 0 unlisted,
exit 0. The request FIFO is one bit wider for the follows bit.

```
| first synchronizer stages, 301 synchronizers | sync_bit | - | - | 1223 | 7.09 | 8.00 | 0.91 |
| gray_sync bit skew, 8 copies | gray count | - | - | 64 | 1.74 | 4.00 | 2.26 |
| gray_sync spread of one bit over ports, 1.0 ns clock spread assumed | gray count | core_clk | rx_clk | 64 | 3.37 | 4.00 | 0.63 |
| ring register request, 2 edges after u_ring.registers.request_sync | handshake | core_clk | sdram_clk | 48 | 6.84 | 16.93 | 10.09 |
| u_ring.request_fifo, 1 FIFOs | LUT-RAM FIFO | bridge_clk | sdram_clk | 28 | 0.83 | 8.00 | 7.17 |
```

On seed 25 of run 28, which missed timing and is not the committed seed any
more, the same check also found 0 over their bound, with a spread of 2.81 ns.
