# Hold checking

Until now the run records said that nextpnr-ecp5 reports setup only, and no
place and route checked hold. That is not quite so. nextpnr 0.11.1 does time
hold after routing, but only on part of the design and with optimistic delays,
so we now check hold three ways on every seed of `make pnr`.

## What nextpnr checks

Its timing analyser computes a least arrival and a hold slack at every register
input, and after routing it prints `N Hold/min time violations` and stops with
an error when N is above zero. It prints nothing at all when N is zero. We made
the clock of a 256-flop shift register run on general routing
(`--no-promote-globals`) and got

```
Info: 2 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
Info:   clk-skew -0.71 -0.71 Net clk$TRELLIS_IO_IN (59,48) -> (58,48)
Info:   clk-to-q  0.33 -0.39 Source chain_TRELLIS_FF_Q_97.Q
Info:    routing  0.52  0.14 Net chain[96] (59,48) -> (58,48)
Info:       hold -0.23 -0.09 Source chain_TRELLIS_FF_Q_98.M
```

with exit status 1. The same design on a global clock passes. From the runs and
the analyser's source we found these limits:

- Only paths whose launch and capture clock are the same net and edge, or two
  nets with a single common driver through logic, are checked. Every crossing
  between our clocks is skipped, and so are paths from or to a pin, which start
  or end in the analyser's asynchronous domain.
- The hold check takes each wire's largest routing delay. Only cell delays
  have a least value (clock to output 0.33 instead of 0.40 ns). The SDF that
  nextpnr writes has the least value too: the wire above is `(440:481:523)` ps
  there, against the 0.52 ns used in the hold report.
- The primary clock network has no delay at all, so skew between two flops of
  one global clock is zero, and a PCLK pin reaches its buffer in a fixed 0.25 ns.
- The pad into an input DDR register is not timed, and the DDR cells carry
  placeholder figures (0.1 ns setup, no hold).
- For two clocks related through logic the clock-to-clock term enters hold with
  the wrong sign, and the routing between the logic cells is left out. The
  first probe (a clock delayed through eight LUTs) is such a case. It got
  1.44 ns of clk-to-clk and 2.59 ns of clk-skew added to its slack and passed,
  although the capture clock is really the later one.

## What make pnr checks now

| Check | Script | Fails on |
|---|---|---|
| nextpnr hold | `flow/pnr_summary.py` | any `Hold/min` count or path in the log after routing |
| readable log | `flow/pnr_summary.py` | no routing section, no Fmax after routing, no normal end, a missing seed check |
| least-delay hold | `flow/hold_bound.py` | a same-clock register input whose least arrival is under its clock wire plus hold plus 0.10 ns |
| crossings | `flow/crossing_report.py` | a bus whose latest bit, largest delay, is more than its bound after its earliest bit, least delay, and a time-count spread over the ports over 4 ns |
| I/O | `flow/io_timing.py` | an RGMII pin without its DDR cell, delay or clock, and any negative budget margin |

`flow/pnr.sh` writes an SDF for each seed and runs the two new scripts on it,
so seeds still run side by side, and the summary fails when either output is
missing. The least-delay check takes the SDF minimum of every wire and cell,
the largest wire into the capturing clock pin and the database hold figure.
The 0.10 ns stands in for clock skew within one global net, which the tools do
not give us.

## Before and after

Committed design 92ce324, grade 8, seed 1, with the new checks run on its SDF:

| Check | Before | After |
|---|---|---|
| nextpnr hold violations | not looked at | 0 |
| same-clock endpoints under the least-delay bound | not checked | 1 of 50,987 |
| RGMII receive pins with the delay the budget needs | not checked | 0 of 40 |
| bridge pins within their budget | not checked | 0 of 58 |
| `make pnr` | passes | fails |

The one same-clock endpoint is `sdram_reset.stage`, on sdram_clk_int, which has
so few sinks today that nextpnr leaves it on general routing. Its least arrival
is 5.89 ns against 6.03 ns of clock wire and hold. The bound takes the least
delay on the launch side and the largest on the capture side of one shared
clock route, so it is pessimistic here, but it will go away only when that
clock is promoted to a global net, which the SDRAM controller will do.

The receive delay is added in `rgmii_rx` (see the I/O timing document). On a
design with the real pins and the new `rgmii_rx`, every receive and transmit
row passes at grades 8 and 7, and the least-delay bound passes on all 318
endpoints.

## What stays unchecked

- Skew inside one global clock is covered only by the assumed 0.10 ns.
- Recovery and removal of asynchronous resets are timed by nextpnr as ordinary
  register inputs at most. We did not confirm more than that.
- The budgets rest on assumed device, PHY and bridge figures.
- The full-device runs of the design with the new receive cells, at grades 8
  and 7, were started but had not finished routing when this record was
  written. Their figures are still to be added here.
- The bridge misses its budget with fabric flops, so `make pnr` fails until the
  host link registers the bridge pins in their I/O cells.
