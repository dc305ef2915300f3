#!/usr/bin/env python3
"""Checks one full-length back-end run and prints its figures."""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

COUNTERS = ("time", "offered_words", "offered_records", "delivered_words", "delivered_records",
            "link_words", "sdram_writes", "sdram_reads", "sdram_cycles", "refreshes",
            "write_waits", "read_waits", "occupancy", "occupancy_peak", "lag")
PAGES = 512
LAG_LIMIT = 1024


class RunError(Exception):
    pass


def parse_events(path):
    settings, marks, samples, registers, errors = {}, {}, [], defaultdict(dict), []
    bench_errors = None
    block = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "setting" and len(fields) == 3:
                settings[fields[1]] = fields[2]
            elif kind in ("mark", "sample") and len(fields) == 2 + len(COUNTERS):
                values = dict(zip(COUNTERS, map(int, fields[2:])))
                if kind == "mark":
                    marks[fields[1]] = values
                else:
                    samples.append(values)
            elif kind == "registers" and len(fields) == 2:
                block = fields[1]
            elif kind == "reg" and len(fields) == 6 and block:
                name, queue, value, status, _ = fields[1], int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])
                registers[block][(name, queue)] = (value, status)
            elif kind == "error":
                errors.append(line)
            elif kind == "bench_errors" and len(fields) == 2:
                bench_errors = int(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RunError(f"{path.name} line {number} cannot be parsed: {line!r}")
    return settings, marks, samples, registers, errors, bench_errors


def parse_records(path, tag):
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 6 or fields[0] != tag:
                raise ValueError
            records.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5], 16)))
        except ValueError:
            raise RunError(f"{path.name} line {number} cannot be parsed: {line!r}")
    return records


def compare_records(offered, delivered, failures):
    """Every offered record reaches the host once, in its queue's order, word for word."""
    by_queue_offered = defaultdict(dict)
    for time, queue, number, words, signature in offered:
        if number in by_queue_offered[queue]:
            raise RunError(f"bench offered record {number} of queue {queue} twice")
        by_queue_offered[queue][number] = (time, words, signature)
    for queue, table in by_queue_offered.items():
        if sorted(table) != list(range(len(table))):
            raise RunError(f"bench record numbers of queue {queue} are not consecutive")

    by_queue_delivered = defaultdict(list)
    for record in delivered:
        by_queue_delivered[record[1]].append(record)

    lost = duplicated = reordered = corrupted = early = 0
    examples = []
    latencies = []
    for queue in range(8):
        table = by_queue_offered.get(queue, {})
        seen = Counter()
        last = -1
        for time, _, number, words, signature in by_queue_delivered.get(queue, []):
            seen[number] += 1
            if number not in table:
                corrupted += 1
                examples.append(f"queue {queue} delivered record {number}, never offered")
                continue
            if seen[number] > 1:
                duplicated += 1
                examples.append(f"queue {queue} record {number} delivered {seen[number]} times")
                continue
            if number < last:
                reordered += 1
                examples.append(f"queue {queue} record {number} delivered after record {last}")
            last = max(last, number)
            offered_time, offered_words, offered_signature = table[number]
            if (words, signature) != (offered_words, offered_signature):
                corrupted += 1
                examples.append(f"queue {queue} record {number}: {words} words signature {signature:08x}, "
                                f"offered {offered_words} words signature {offered_signature:08x}")
            if time < offered_time:
                early += 1
                examples.append(f"queue {queue} record {number} delivered before it was offered")
            latencies.append((offered_time, time - offered_time))
        missing = sorted(set(table) - set(seen))
        lost += len(missing)
        if missing:
            examples.append(f"queue {queue} lost {len(missing)} records, first {missing[0]}")

    for name, count in (("lost", lost), ("duplicated", duplicated), ("reordered", reordered),
                        ("corrupted", corrupted), ("delivered early", early)):
        if count:
            failures.append(f"{count} records {name}")
    failures.extend(examples[:10])
    return latencies


def rate(start, end, key):
    """Words per second between two counter sets."""
    return (end[key] - start[key]) / ((end["time"] - start["time"]) * 1e-9)


def words_in(records, start_ns, end_ns):
    return sum(words for time, _, _, words, _ in records if start_ns < time <= end_ns)


def sdram_lines(start, end):
    cycles = end["sdram_cycles"] - start["sdram_cycles"]
    writes = end["sdram_writes"] - start["sdram_writes"]
    reads = end["sdram_reads"] - start["sdram_reads"]
    milliseconds = (end["time"] - start["time"]) * 1e-6
    return [
        f"SDRAM writes             {rate(start, end, 'sdram_writes') / 1e6:8.2f} M words/s",
        f"SDRAM reads              {rate(start, end, 'sdram_reads') / 1e6:8.2f} M words/s",
        f"SDRAM words per cycle    {(writes + reads) / cycles:8.3f} (writes {writes / cycles:.3f}, reads {reads / cycles:.3f})",
        f"refreshes                {(end['refreshes'] - start['refreshes']) / milliseconds:8.1f} per ms",
        f"controller not ready     {(end['write_waits'] - start['write_waits']) / cycles:8.1%} of cycles for a write, "
        f"{(end['read_waits'] - start['read_waits']) / cycles:.1%} for a read",
    ]


def check_registers(registers, failures):
    start = registers.get("start")
    end = registers.get("end")
    if not start or not end:
        raise RunError("ring registers were not read at the start and the end")
    for block, table in registers.items():
        for (name, queue), (_, status) in table.items():
            if status != 0:
                failures.append(f"{name} of queue {queue} answered status {status} ({block})")
    for queue in range(8):
        if start.get(("QUEUE_LIMIT", queue), (None,))[0] != PAGES:
            failures.append(f"QUEUE_LIMIT of queue {queue} is not its reset value {PAGES}")
        for name in ("QUEUE_DROPS", "QUEUE_OCCUPANCY"):
            value = end.get((name, queue), (None,))[0]
            if value != 0:
                failures.append(f"{name} of queue {queue} reads {value} at the end")
    for block, table in registers.items():
        status_word = table.get(("RING_STATUS", 0), (0,))[0]
        free = (status_word >> 16) & 0x3FF
        pages = sum(table.get(("QUEUE_PAGES", q), (0,))[0] for q in range(8))
        if not status_word & 1:
            failures.append(f"RING_STATUS shows the SDRAM uninitialized ({block})")
        if free + pages != PAGES:
            failures.append(f"{free} free pages and {pages} queue pages make {free + pages}, not {PAGES} ({block})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path)
    parser.add_argument("--scenario", choices=("rate", "stall"), required=True)
    parser.add_argument("--window-us", type=float, required=True,
                        help="shortest measuring window (rate) or stall (stall)")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        for name in ("events.log", "offered.log", "delivered.log"):
            if not (args.run / name).is_file():
                raise RunError(f"{args.run / name} is missing")
        settings, marks, samples, registers, errors, bench_errors = parse_events(args.run / "events.log")
        offered = parse_records(args.run / "offered.log", "o")
        delivered = parse_records(args.run / "delivered.log", "d")

        failures.extend(errors[:10])
        if "limit" in marks:
            failures.append("the run reached its time limit")
        if "end" not in marks or bench_errors is None:
            raise RunError("the run did not finish (no end mark)")
        if bench_errors:
            failures.append(f"bench counted {bench_errors} errors")
        target_mbps = int(settings["rate_mbps"])
        if not offered:
            raise RunError("no record was offered")

        latencies = compare_records(offered, delivered, failures)
        check_registers(registers, failures)

        lag = marks["end"]["lag"]
        if lag > LAG_LIMIT:
            failures.append(f"the capture FIFO held the source back by up to {lag} words (limit {LAG_LIMIT})")

        lines.append(f"mix {settings['mix']}, {target_mbps} Mb/s offered, seed {settings['seed']}")
        lines.append(f"records offered          {len(offered):8d}, delivered {len(delivered)}")
        lines.append(f"largest source lag       {lag:8d} words")
        lines.append(f"occupancy peak (bus)     {marks['end']['occupancy_peak']:8d} words")

        if args.scenario == "rate":
            start, end = marks["measure"], marks["stop"]
            window_us = (end["time"] - start["time"]) / 1e3
            if window_us < args.window_us:
                failures.append(f"measuring window {window_us:.0f} us is shorter than {args.window_us:.0f} us")
            middle = (start["time"] + end["time"]) // 2
            seconds = (end["time"] - start["time"]) * 1e-9
            offered_rate = words_in(offered, start["time"], end["time"]) / seconds
            delivered_rate = words_in(delivered, start["time"], end["time"]) / seconds
            records_rate = sum(1 for r in delivered if start["time"] < r[0] <= end["time"]) / seconds
            halves = [words_in(delivered, a, b) / ((b - a) * 1e-9)
                      for a, b in ((start["time"], middle), (middle, end["time"]))]
            window_latency = sorted(l for t, l in latencies if start["time"] < t <= end["time"])
            backlog = max(s["offered_words"] - s["delivered_words"] for s in samples
                          if start["time"] <= s["time"] <= end["time"])
            lines.append(f"window                   {window_us:8.0f} us")
            lines.append(f"offered                  {offered_rate / 1e6:8.2f} M words/s ({offered_rate * 32 / 1e9:.3f} Gb/s)")
            lines.append(f"delivered to the host    {delivered_rate / 1e6:8.2f} M words/s ({delivered_rate * 32 / 1e9:.3f} Gb/s)")
            lines.append(f"delivered records        {records_rate / 1e6:8.3f} M records/s")
            lines.append(f"halves of the window     {halves[0] / 1e6:8.2f} and {halves[1] / 1e6:.2f} M words/s")
            lines.append(f"bridge words             {rate(start, end, 'link_words') / 1e6:8.2f} M words/s (link headers and responses included)")
            lines.append(f"record latency           {window_latency[len(window_latency) // 2] / 1e3:8.1f} us median, "
                         f"{window_latency[-1] / 1e3:.1f} us largest")
            lines.append(f"largest backlog          {backlog:8d} words (offered, not yet delivered)")
            lines.extend(sdram_lines(start, end))
            if offered_rate * 32 < 0.995 * target_mbps * 1e6:
                failures.append(f"offered {offered_rate * 32 / 1e6:.0f} Mb/s against {target_mbps} Mb/s")
            if delivered_rate < 0.99 * offered_rate:
                failures.append("the host received under 99 % of the offered words")
            if any(half < 0.98 * offered_rate for half in halves):
                failures.append("a half of the window delivered under 98 % of the offered rate (no steady state)")
        else:
            for name in ("stall_start", "stall_end", "stall_records_delivered", "drained"):
                if name not in marks:
                    raise RunError(f"no {name} mark")
            start, end = marks["stall_start"], marks["stall_end"]
            stall_us = (end["time"] - start["time"]) / 1e3
            if stall_us < args.window_us:
                failures.append(f"stall of {stall_us:.0f} us is shorter than {args.window_us:.0f} us")
            during = [r for r in delivered if start["time"] + 1000 < r[0] <= end["time"]]
            if during:
                failures.append(f"{len(during)} records reached the host during the stall")
            offered_stall = words_in(offered, start["time"], end["time"])
            offered_rate = offered_stall / ((end["time"] - start["time"]) * 1e-9)
            if offered_rate * 32 < 0.995 * target_mbps * 1e6:
                failures.append(f"offered {offered_rate * 32 / 1e6:.0f} Mb/s during the stall against {target_mbps} Mb/s")
            table = registers.get("stall_end", {})
            occupancy = sum(table.get(("QUEUE_OCCUPANCY", q), (0,))[0] for q in range(8))
            pages = sum(table.get(("QUEUE_PAGES", q), (0,))[0] for q in range(8))
            free = (table.get(("RING_STATUS", 0), (0,))[0] >> 16) & 0x3FF
            records_done = marks["stall_records_delivered"]
            drained = marks["drained"]
            drain_us = (drained["time"] - end["time"]) / 1e3
            lines.append(f"stall                    {stall_us:8.0f} us")
            lines.append(f"offered during the stall {offered_rate / 1e6:8.2f} M words/s, {offered_stall} words")
            lines.append(f"occupancy at stall end   {occupancy:8d} words ({occupancy / (PAGES * 16384):.1%} of the SDRAM) "
                         f"in {pages} pages, {free} pages free")
            lines.append(f"stall records delivered  {(records_done['time'] - end['time']) / 1e3:8.0f} us after the stall")
            lines.append(f"drain time               {drain_us:8.0f} us (every queue under 256 words again)")
            lines.append(f"drain, host side         {rate(end, drained, 'delivered_words') / 1e6:8.2f} M words/s, "
                         f"bridge {rate(end, drained, 'link_words') / 1e6:.2f} M words/s")
            lines.append("SDRAM during the stall")
            lines.extend("  " + line for line in sdram_lines(start, end))
            lines.append("SDRAM during the drain")
            lines.extend("  " + line for line in sdram_lines(end, drained))
            if occupancy < 0.95 * offered_stall:
                failures.append(f"occupancy {occupancy} at the stall end is under 95 % of the {offered_stall} words offered")
    except RunError as error:
        failures.append(str(error))
    except KeyError as error:
        failures.append(f"missing entry {error} in the run's logs")

    print(f"== {args.run.name} ({args.scenario})")
    for line in lines:
        print("  " + line)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS {args.run.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
