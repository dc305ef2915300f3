# Gate-level runs of the synthesized netlist

We simulate the netlist that `make synth` writes in two ways. `make gate` builds
the top-level testbench in Verilator against the gate netlist instead of the
RTL and runs two short cases. `make four-state` runs the same netlist in Icarus
with an idle board around it and fails if any control output is X or Z once
the configuration and PLL-lock resets have ended. Both read the netlist from
`build/gate/probe_top_gate.v`, which `flow/netlist.ys` writes from the
synthesis JSON with `write_verilog -noattr`.

Every figure below comes from commit 1dc959e plus the files of this record,
with the synthesis JSON of that commit (33,612 cells: 17,377 TRELLIS_FF,
13,473 LUT4, 2,164 CCU2C, 364 TRELLIS_DPR16X4, 106 DP16KD). Wall times are on
the 15-core build host, partly with other jobs running.

## Cell models

| Cells | Verilator (`make gate`) | Icarus (`make four-state`) |
|---|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 and the rest of the fabric | Yosys `common_sim.vh` and `ccu2c_sim.vh`, included where installed by `tb/gate/fabric_cells.v` | the same |
| `$_TBUF_` (38 on the bridge bus) | `tb/gate/fabric_cells.v` | the same |
| EHXPLLL, OSCG | `tb/models/ecp5_clock.sv` | `tb/gate/icarus_cells.v` |
| IDDRX1F, ODDRX1F | `tb/models/ecp5_io.sv` | the same |
| DP16KD, 74 instantiated by the classifier | `tb/models/ecp5_ram.sv` | `tb/gate/icarus_cells.v` |
| DP16KD, 32 inferred for the FIFOs | `tb/gate/dp16kd_inferred.sv` around the DP16KD model | the same, around the Icarus model |

The Yosys `cells_sim.v` is not read because it pulls in an empty DP16KD black
box that would clash with our model. Instead, `NO_INCLUDES` is defined and the
two files that hold the fabric cells are included alone.

Synthesis infers 32 block RAMs for the FIFOs (16 at 36 bits, 16 at 9 bits). These
carry CLKAMUX, CLKBMUX, INITVAL and, for the 9-bit ones, write mode
READBEFOREWRITE, none of which the DP16KD model takes. `flow/netlist.ys`
renames them to DP16KD_INFERRED and `tb/gate/dp16kd_inferred.sv` passes them to
the model with write mode NORMAL. A scan of the JSON showed that port A of every
inferred RAM only writes and its data outputs drive nothing, so the write mode
has no visible effect. That scan was run once by hand and is not repeated by
the flow.

The configuration resets `bridge_por` and `osc_por` start at ones in the RTL.
Yosys carries that initial value as `REGSET("SET")` on each TRELLIS_FF, and the
Yosys TRELLIS_FF model starts every flop at its REGSET value, as the device
does after configuration. The four-state run checks that `bridge_por[2:0]` and
`osc_por[2:0]` read 111 at time zero. The last stage of each is renamed by
synthesis and is not checked by name.

## Netlist smoke test

`make gate` runs `python3 tb/run_case.py --netlist line_rate_short errors`.
The gate netlist is flat, so the testbench's lookup probe at `u_classifier` is
cut from a generated copy of `tb_top.sv`. Every check that reads the lookup log
prints a SKIP line instead: the one-lookup-per-frame check, the stamp check
(not used by these two cases) and, in `errors`, the verdict of the 30 RX_ER
frames, which may take either action without the log. Forwarding, framing,
latency, register responses and statistics run as on the RTL.

| Case | Result | Worst latency | Simulated | Run wall time |
|---|---|---|---|---|
| line_rate_short | 28 passed, 0 failed, 1 skipped | 1,328 ns | 160.5 us | 9 s |
| errors | 29 passed, 0 failed, 2 skipped | 1,200 ns | 182.0 us | 10 s |

The first build used the runner's usual `-CFLAGS -O2` and took 387 s of wall
time for the whole command, almost all of it in the C++ compiler on one large
file of the flattened netlist. Netlist builds now use `-O1`. That build took
about 90 s (`make gate` 106 s in all). The runs still took 9 and 10 s, and a
rerun of line_rate_short wrote the same transmit and host logs as the -O2
build.

A one-off run with `D0` of the ODDRX1F that drives `rgmii_tx_ctl[0]` left
floating failed, as it must:

```
FAIL line_rate_short: port 1 to 0: frame 0 (udp) missing at the end, its verdict forwards it
FAIL line_rate_short: port 0: TX_ER outside a frame at 106171.0 ns
FAIL line_rate_short: statistics: port 1 FORWARDED is 32, expected 0
25 passed, 20 failed
```

The FORWARDED line reads oddly but is right. The counter counts what the
forwarder sent, and the check compares it with what reached the pins.

## Four-state run

`tb/gate/four_state.sh` compiles the netlist with `iverilog -g2012` under
`tb/gate/four_state_tb.sv` and runs 40 us. The harness drives the 25 MHz
reference, a 100 MHz bridge clock, eight 125 MHz receive clocks at different
phases with idle RX_CTL and RXD, and 1PPS low. The bridge chip has nothing to
send (RXF_N high) and room to receive (TXE_N low). It drives the data bus only
while the probe asserts OE_N, so the idle bus floats. MDIO has a pull-up.

Checking starts 200 ns after both configuration resets have ended and the PLL
has locked. The resets ended at 1,445 ns (the last OSCG edge of `osc_por`) and
LOCK rose at 1,420 ns, so checking started at 1,645 ns.

| Output | First known | At 40 us |
|---|---|---|
| relay_n[3:0] | 0 ns | 1111 |
| phy_reset_n[1:0] | 0 ns | 11 |
| bridge_oe_n, bridge_rd_n, bridge_wr_n, bridge_reset_n | 0 ns | 1 |
| rgmii_txc[7:0], rgmii_tx_ctl[7:0] | 148 ns (first tx_clk edge) | running, 0 |
| mdc[1:0] | 0 ns | 00 |
| sdram_clk, sdram_cke, sdram_dqm and the command pins | 0 ns | tied off |

No control output was X or Z after 1,645 ns. Compilation of the 25 MB netlist
took 1 min 45 s and the 40 us run 2 min 35 s, and `make four-state` took 261 s
in all. A 20 us run would still see every receive domain leave reset (1,024
receive clock cycles, 8.2 us) and would save about 75 s.

`make four-state-selftest` runs the check on two broken copies made by
`tb/gate/break_netlist.py`, for 5 us each, and fails unless the check fails on
both. It took 281 s.

| Broken copy | Four-state result |
|---|---|
| `por-init`: REGSET SET removed from the three `bridge_por` flops | FAIL, flops start at 000 |
| `relay-float`: D input of the `relay_n[0]` flop left floating | FAIL, `relay_n[0]` is z at 2,684 ns |

A first attempt floated the D input of the `bridge_oe_n` flop instead, and the
check passed on it. That flop is only enabled during a bus transfer, which the
idle harness never starts.

## Limits

Note that the X watch alone cannot catch a missing initial value. With
`bridge_por` starting at zero, no control output went unknown, because the
Yosys model starts every flop at its REGSET value, so only the explicit
`bridge_por` check failed. In this run an X can only come from the testbench
inputs, the floating bridge bus and the RAM and clock models.

The four-state run sees an idle board only. No host access, frame or 1PPS edge
reaches the netlist, so logic that is enabled only by traffic (the bridge
output enables, the MDIO engine, the forwarders) is not exercised.

The SDRAM controller is not built and its pins are constants in the RTL, so
their check is trivial for now.

Both simulations are zero-delay. The Yosys cell specify blocks are ignored by
Verilator and not annotated in Icarus, so neither run says anything about
timing.

The Icarus PLL, OSCG and DP16KD models in `tb/gate/icarus_cells.v` are separate
code from `tb/models`, because Icarus 13 cannot compile the PLL model (unpacked
array parameters) and aborts on the RAM model. They can drift apart. The
Icarus RAMs start at zero, as the device does, and the `tb/models` RAM starts
at X, which Verilator turns into a fixed value.

## With the capture path

At commit 2be427b, with the capture path, the bridge and SDRAM pin cells and
the policer's 4,096 x 4 block RAMs in the netlist, both runs first failed and
were mended in the harness, not in the design:

| Run | First result | Cause | Fix |
|---|---|---|---|
| `make gate` | Verilator refused the netlist: "tristate in top-level IO: 'T'" | the bridge and SDRAM data pins are now instantiated bidirectional pads, and the library's TRELLIS_IO model tests T against Z | `flow/netlist.ys` gives bidirectional pads the type TRELLIS_IO_BIDIR, modelled in `tb/gate/fabric_cells.v` |
| `make gate`, second reading | "16 DP16KD 4/4 bits, OUTREG/OUTREG: no second reading" | the policer's 4-bit mode had no Yosys-mapped shape | a 4 x 4,096 shape joins the second reading (35,634 reads, 0 differ) |
| `make four-state` | "DP16KD: widths 4 and 4 are not modelled" | the Icarus block RAM model knew 9, 18 and 36 bits and read through port B only | 4-bit mode and port-A reads added to `tb/gate/icarus_cells.v` |

After the fixes `make gate` printed 57 passed, 0 failed and 3 skipped (the
checks that need the lookup log), and every block RAM configuration had its
ports read twice. `make four-state` printed "PASS four-state: DONE 40.0 us
simulated, 0 failures". Neither run contains a capture case, because the
capture checks read signals inside the design that the flat netlist does not
keep.

## Rerun on the RTL that closes timing

`make gate` on commit d2415dd (the RTL of d8a6c48) passed 57 checks, failed
none and skipped the same three lookup-log checks: line_rate_short with a
worst latency of 1,337 ns and errors with 1,215 ns. The block RAM reading
passed for every mapped shape, and the output register of the RAMs that use it
is again read by our model alone.

## Rerun after the fixes for cut RX_ER frames, runt actions and the record rate

`make gate` on commit 55087ae passed 57 checks, failed none and skipped two
lookup-log checks. The third skip of earlier runs, the verdict of RX_ER frames
that depends on whether a lookup was issued, no longer arises, because the
errors case now cuts every RX_ER frame before byte 64, so no such frame can
have a lookup. The block RAM reading passed for every mapped shape. `make
four-state` on the same commit printed "PASS four-state: DONE 40.0 us
simulated, 0 failures".

## Rerun with two record requests in flight and the timing changes

`make gate` on commit ae9b9c3 passed 57 checks, failed none and skipped the two
lookup-log checks: line_rate_short with a worst latency of 1,353 ns and errors
with 1,167 ns. The block RAM reading compared 35,634 to 38,308 reads per
mapped shape with none differing, and the output register is again read by
our model alone. The run took 645 s beside a place-and-route run. `make
four-state` on the same netlist printed "PASS four-state: DONE 40.0 us
simulated, 0 failures". Icarus took about 38 minutes to compile the 52 MB
netlist beside two place-and-route runs, against under five minutes for the
whole target before.

## Rerun with the request follows bit

`make gate` on the RTL of commit 589a82e passed 57 checks, failed none and
skipped the two lookup-log checks: line_rate_short with a worst latency of
1,353 ns and errors with 1,167 ns. The block RAM reading passed for every
mapped shape. `make four-state` on the same netlist printed "PASS four-state:
DONE 40.0 us simulated, 0 failures". The two targets took 15 and 66 minutes
beside place-and-route runs.
