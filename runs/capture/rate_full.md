# Capture at 1.2 Gb/s through the whole probe, 10 ms

Case capture_rate_full of the top-level testbench, run with
`python3 tb/run_case.py capture_rate_full` at commit bf76701 (the first commit
with the capture path wired into the top level), Verilator 5.046.

All eight ports receive 1,518-byte frames at line rate, every frame is captured
with a 216-byte snap, and the host grants credit freely. That makes 1.2 Gb/s of
records. The run simulates 10.26 ms in 411 s of wall clock.

| Figure | Value |
|---|---|
| Frames received and forwarded | 6,504, every one exact and in order |
| Worst first byte in to first byte out | 1,335 ns |
| Records delivered, each equal to the model's record_words | 6,504, none lost, duplicated or aborted |
| Record words at the host | 383,736 in 9,999.6 us, 1.23 Gb/s |
| Last record word after its frame's SFD, worst | 35.6 us |
| Drop counters | all zero |

The case first failed on its own coverage floor, which asked for 50,000 records.
Eight ports at one 1,518-byte frame per 12.3 us give 6,504 records in 10 ms, so
the floor was wrong by the arithmetic and is now 6,000. Every record check passed
in that run. The whole-probe 100 ms stall (dr12_host_stall_full) was not run,
because at this speed it needs about eight hours; the 100 ms stall runs on the
capture back end alone (full_length.md).

## Rerun on the RTL that closes timing

`python3 tb/run_case.py capture_rate_full` on commit d2415dd (the RTL of
d8a6c48, after the capture core's timing rework and the receive flush count)
passed 35 checks and none failed. The host took 383,736 words of records in
10,000.7 us, 1.23 Gb/s, and all 6,504 records matched the model in queue
order, with every drop counter at 0. The worst first byte in to first byte out
was 1,340 ns. The run simulated 10.26 ms in 397 s of wall clock.

## Rerun after the fixes for cut RX_ER frames, runt actions and the record rate

`python3 tb/run_case.py capture_rate_full` on commit 55087ae passed 35 checks
and none failed. The host took 383,736 words of records in 10,000.3 us, 1.23
Gb/s, and all 6,504 records matched the model in queue order, with every drop
counter at 0. The run simulated 10.26 ms in 772 s of wall clock beside a
place-and-route run.

## Rerun with two record requests in flight

`python3 tb/run_case.py capture_rate_full` on commit ae9b9c3 (from `make full`)
passed 35 checks and none failed. The host took 383,736 words of records in
10,001.3 us, 1.23 Gb/s, and all 6,504 records matched the model in queue
order, with every drop counter at 0. The worst first byte in to first byte out
was 1,356 ns. The run simulated 10.26 ms in 905 s of wall clock beside two
place-and-route runs.

## Rerun with the request follows bit

`python3 tb/run_case.py capture_rate_full` on the RTL of commit 589a82e
(from `make full`) passed 35 checks and none failed. The host took 383,736
words of records in 10,001.3 us, 1.23 Gb/s, and all 6,504 records matched the
model in queue order, with every drop counter at 0. The run simulated 10.26 ms
in 1,057 s of wall clock beside place-and-route runs. Its host grants far more
credit than the records need, so the follows bit does not change its figures.
