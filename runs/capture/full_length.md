# Full-length runs of the capture back end

The top-level testbench simulates about 40 us of the probe per second, so a
100 ms host stall with its drain would take hours. We therefore run the capture
back end alone at full length. A bench source writes capture records into the
capture FIFO of `ring_engine` in core_clk, in the form the capture core's
merge sends them (Capture queues, Appending records). Behind it
are the real ring engine, `sdram_ctrl` with the SDRAM model on its pins, and
`host_block` with `bridge_pins`, whose pins a bridge chip model drives. The
clocks come from the PLL model with the probe's settings: core_clk and
sdram_clk at 125 MHz, and the SDRAM pin clock 3.2 ns behind them, as
`probe_top` makes it. bridge_clk runs at 100 MHz.

The host keeps 8,192 words of credit per queue and tops a queue up once half of
it is spent. It reads the ring registers through the register bus at the start,
at the end of a stall and at the end. Every run is `tb/full/run.sh`, which
builds the bench, runs its scenarios side by side and hands each run's logs to
`tb/full/check_full.py`.

## Records

The source paces its words with a budget of 1.2 Gb/s (0.3 words per core
cycle) and sends a record's words back to back, as the merge does. Each record
goes to one of the eight queues at random and carries its queue's record number
in header word 1.

| Mix | Wire length | Snap length | Record |
|---|---|---|---|
| small | 64 bytes | whole frame | 20 words |
| mix | 64, 594 and 1,518 bytes in the ratio 7:4:1 | 128 bytes for 3 records in 4, otherwise the whole frame | 20 to 384 words |
| mix, 1 record in 128 | 9,000 bytes | 2,047 bytes | 516 words |

The mix averages about 44 words a record, so 1.2 Gb/s is 0.85 M records/s.

## Checks

A run fails when its simulation exits non-zero or times out, when a log is
missing or a line cannot be parsed, or on any of these:

| Check | Fails on |
|---|---|
| records | a record lost, duplicated, out of its queue's order, or with a different length or word signature (FNV-1a over every word) than was offered |
| stream | an abort word, an unknown frame word, byte enables other than all ones, a record beyond its queue's credit, a length that does not match header word 0 |
| SDRAM | any timing violation, which stops the model with `$fatal` |
| registers | QUEUE_LIMIT other than 512 at the start, QUEUE_DROPS or QUEUE_OCCUPANCY other than 0 at the end, free pages and queue pages not adding up to 512 |
| source | the capture FIFO holding the source back by more than 1,024 words (one port's capture buffer) |
| rate | under 99.5 % of 1.2 Gb/s offered, under 99 % of it delivered, or either half of the window under 98 % (no steady state) |
| stall | a record delivered during the stall, a backlog at its end under 95 % of the words offered during it, or no drain before the run limit |

Drain time runs from the end of the stall until every queue reads under 256
words on the occupancy bus, the figure that random early drop sees.

## Commands

    tb/full/run.sh --short   # CI: 2 ms stall and 2 ms of small records, about 30 s
    tb/full/run.sh --full    # the three runs below, about 25 min on three cores

Logs and figures go to `build/full_w/MODE/RUN`. `--corrupt=KIND` plants a
fault, and `--seed=N` changes the records.

## Results

`tb/full/run.sh --full` at commit 2be427b (the RTL of 145e827, with the
re-pipelined ring engine), 12 min 26 s on three cores, every run passed. The
figures below are from that run. Two earlier runs, one with the ring engine of
commit 6ceb093 and a credit window of 65,536 words and one with an uncommitted
step of the re-pipelining, gave the same rates and a drain time within 0.2 ms.
The stall run offered and delivered 374,056 records.

### Sustained rate, 20 ms windows after 2 ms of warm-up

| Figure | mix | small |
|---|---|---|
| records offered and delivered | 18,564 | 41,251 |
| offered | 37.50 M words/s (1.200 Gb/s) | 37.50 M words/s (1.200 Gb/s) |
| delivered to the host | 37.50 M words/s, 0.850 M records/s | 37.50 M words/s, 1.875 M records/s |
| halves of the window | 37.52 and 37.49 M words/s | 37.50 and 37.50 M words/s |
| bridge words, with link headers and responses | 38.35 M words/s | 39.38 M words/s |
| record latency, median and largest | 1.8 and 11.7 us | 1.7 and 7.3 us |
| largest backlog | 384 words | 100 words |
| SDRAM writes and reads | 37.50 and 37.49 M words/s | 37.50 and 37.50 M words/s |
| SDRAM words per cycle, refresh included | 0.600 | 0.600 |
| refreshes | 69.5 per ms | 69.5 per ms |
| controller not ready | 0.0 % of cycles | 0.0 % of cycles |

Writes plus reads take 2.4 Gb/s of the SDRAM's 4.0 Gb/s peak, the figure of
the specification. The SDRAM is never the limit in these runs, so the words per
cycle show the load, not what the controller can reach (its own unit
testbench measures that).

### Host stall of 100 ms (DR-12)

The backlog we expect is 37.5 M words/s times 100 ms, 3.75 M words (15 MB).
The bridge moves at most one probe word every two cycles (50 M words/s), and
link headers, responses and credit turns leave about 48.7 M words/s of records,
so the backlog shrinks at about 11.2 M words/s and should be gone about
0.33 s after the stall.

| Figure | Value |
|---|---|
| records offered and delivered | 374,056, none lost, duplicated, reordered or corrupted |
| offered during the stall | 3,749,997 words at 37.50 M words/s |
| occupancy at the end of the stall (QUEUE_OCCUPANCY) | 3,749,594 words, 44.7 % of the SDRAM |
| pages at the end of the stall | 236 in the queues, 276 free, page limits 512 |
| peak on the occupancy bus | 3,749,632 words |
| records of the stall delivered | 77.3 ms after the stall |
| drain time | 333.9 ms |
| drain rate at the host | 48.73 M words/s of records, 49.83 M words/s on the bridge |
| SDRAM during the stall | 37.50 M words/s written, 0.300 words per cycle |
| SDRAM during the drain | 37.50 written and 48.73 M words/s read, 0.690 words per cycle, controller not ready in 2.8 % (write) and 1.6 % (read) of cycles |

The ring engine read ahead its 64-word staging buffers in the first
microseconds of the stall and then read nothing until the stall ended.

The drain takes 3.3 times as long as the stall, because the host link carries
only about 0.36 Gb/s more than the capture rate. One 100 ms stall is ridden out
with 276 pages to spare, but stalls of 100 ms that come more often than about
every 0.43 s build up the backlog until the page limits drop records.

### A bridge chip that refuses words

`tb/full/run.sh --short --refuse=N` holds txe_n high at N % of the bridge edges,
at random. These runs are outside the committed scenarios.

| Refused | Records at the host | Drain time after a 2 ms stall |
|---|---|---|
| 0 % | 48.67 M words/s while draining | 6.7 ms |
| 5 % | 44.11 M words/s while draining | 11.2 ms |
| 20 % | 32.51 M words/s (mix) and 31.61 M words/s (small, 1.01 Gb/s), under the 37.5 of capture | none, the backlog grew until the 20 ms run limit |

A refused word costs four bridge cycles (bridge pins run record), so the
1.2 Gb/s holds only while the chip rarely refuses.

## What the bench leaves out

- The receive side, capture buffers, capture core, policer and random early
  drop. Records arrive as the merge would send them, and nothing acts on the
  occupancy bus (early drop is off at its reset thresholds anyway).
- Resets of any domain, PLL loss and clock drift. Every clock is nominal and
  the tx domain is absent (the host block sees it in reset with the core).
- Register traffic beyond the ring registers, and refusals by the chip except
  in the hand-run table above.
- SDRAM I/O timing beyond the model's lumped board delay.

## What failed

Each check was seen failing once, on the short runs:

| Planted fault | Switch | Seen |
|---|---|---|
| record 1,000 of the stall's host log deleted | `--corrupt=lost` | `FAIL: 1 records lost`, queue 3 record 127 |
| the same record also delivered later | `--corrupt=duplicate` | `FAIL: 1 records duplicated` |
| swapped with the next record of its queue | `--corrupt=reorder` | `FAIL: 1 records reordered` |
| one bit of its signature flipped | `--corrupt=flip` | `FAIL: 1 records corrupted` |
| credit withheld for ever from the stall on | `--corrupt=credit` | `run limit of 20000 us reached`, exit 1 |
| controller built with tRCD of 2 cycles | `--corrupt=trcd` | `sdram_model: tRCD violated at 116686.2 ns`, exit 1 |

The final `--full` run printed the figures and a PASS line for each of its
three runs, but no closing PASS line, because its script was edited while it
ran and bash read the changed file. The script is unchanged since, and the
short run passes with it.

The credit fault passed at first, because a window of 65,536 words per queue
outlasted the whole short run. The window is now 8,192 words, which runs out
within about 1.3 ms of the end of the stall.

## Rerun on the RTL that closes timing

`tb/full/run.sh --full` on commit d2415dd (the RTL of d8a6c48, with the ring
engine's N1 fix and the capture ready from the FIFO level) passed every
scenario in 12 minutes of wall clock:

| Scenario | Records offered | Delivered | Figures |
|---|--:|--:|---|
| stall, mix, 100 ms | 374,230 | 374,230 | drain 334.1 ms, 48.72 M words/s at the host, occupancy peak 3,749,578 words (44.7 % of the SDRAM) |
| rate_mix, 20 ms | 18,564 | 18,564 | 1.200 Gb/s offered and delivered |
| rate_small, 20 ms | 41,251 | 41,251 | 1.200 Gb/s offered and delivered |

During the drain the SDRAM moved 0.690 words per cycle (0.300 written, 0.390
read) and the controller refused a write in 2.8 % of cycles and a read in
1.6 %.

## Rerun with the bridge asking only queues that hold records

`tb/full/run.sh --full` on commit 55087ae, where the bridge skips queues
without a record and starts a record from its registered covered flag, passed
every scenario:

| Scenario | Records offered | Delivered | Figures |
|---|--:|--:|---|
| stall, mix, 100 ms | 373,969 | 373,969 | drain 333.8 ms, 48.73 M words/s at the host, occupancy peak 3,749,376 words (44.7 % of the SDRAM) |
| rate_mix, 20 ms | 18,564 | 18,564 | 1.200 Gb/s offered and delivered |
| rate_small, 20 ms | 41,251 | 41,251 | 1.200 Gb/s offered and delivered |

The drain is unchanged, because in this bench every queue holds records, so
no request was lost to an empty queue before either. The stall scenario
offered 373,969 records against 374,230 in the previous run, and we did not
trace the difference.

## Rerun with two record requests in flight

`tb/full/run.sh --full` on commit ae9b9c3 (from `make full`), where the bridge
keeps two requests in flight and the ring engine starts an answer only with
room in the record FIFO, passed every scenario:

| Scenario | Records offered | Delivered | Figures |
|---|--:|--:|---|
| stall, mix, 100 ms | 372,638 | 372,638 | drain 332.2 ms, 48.79 M words/s at the host and 49.89 on the bridge, occupancy peak 3,749,376 words (44.7 % of the SDRAM), controller not ready in 4.6 % (write) and 2.2 % (read) of drain cycles |
| rate_mix, 20 ms | 18,564 | 18,564 | 1.200 Gb/s offered and delivered |
| rate_small, 20 ms | 41,251 | 41,251 | 1.200 Gb/s offered and delivered |

The drain rate is the same, since records of this mix are long enough to hide
one request's round trip. `tb/full/run.sh --short --refuse=20` at commit
11a638a, whose bridge and ring RTL is that of ae9b9c3, delivered 31.61 M
words/s of records (1.012 Gb/s) and 33.19 M words/s on the bridge, against
31.60 and 33.18 at commit e372ba5 with one request in flight.

## Rerun with the request follows bit

`tb/full/run.sh --full` on the RTL of commit 589a82e (from `make full`)
passed every scenario with the same figures as the run before: the stall
scenario offered and delivered 372,638 records and drained in 332.2 ms at
48.79 M words/s at the host and 49.89 on the bridge, and rate_mix and
rate_small delivered 1.200 Gb/s. `tb/full/run.sh --short --refuse=20` delivered
31.61 M words/s of records (1.012 Gb/s) and 33.19 M words/s on the bridge, also
as before.
