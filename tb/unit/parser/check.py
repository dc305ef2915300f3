"""Compares the parser testbench log with the reference model's parse(), frame by frame."""

import argparse
import json
import sys
from collections import defaultdict

from sandakan.model import parse

FIRST_PORT = 2
RUNT_FORWARD = 1
EVENT_GAP = 8
HEADER_BYTES = 128
HISTORY = 256
STALE_CYCLES = 224
SAMPLE_LAG = 3
RUNT_LIMIT = 7
FIELDS = ("sa_valid", "sa", "da_valid", "da", "proto_valid", "proto", "sp_valid", "sp",
          "dp_valid", "dp", "fragment", "vlan_valid", "vlan")


def classifier_forward(port, frame_no):
    return int(not ((frame_no & 1) ^ (port & 1)))


def ipv4_needed(frame):
    """Data bytes the parser must see before the key is complete, or 0 for a non-IPv4 type."""
    data = frame[:-4]
    if len(data) < 14:
        return 0
    ethertype, l2 = data[12] << 8 | data[13], 14
    if ethertype == 0x8100 and len(data) >= 18:
        ethertype, l2 = data[16] << 8 | data[17], 18
    if ethertype != 0x0800 or len(data) <= l2:
        return 0
    version, ihl = data[l2] >> 4, data[l2] & 0xF
    if version != 4 or ihl < 5:
        return 0
    ip_end = l2 + 4 * ihl
    if ip_end > len(data):
        return ip_end
    flags = data[l2 + 6] << 8 | data[l2 + 7]
    fragment = bool(flags & 0x2000) or (flags & 0x1FFF) != 0
    total = data[l2 + 2] << 8 | data[l2 + 3]
    if not fragment and data[l2 + 9] in (6, 17) and total >= 4 * ihl + 4:
        return ip_end + 4
    return ip_end


def issue_byte(frame, received):
    """Bytes received when the lookup can go, or None when it has to wait for the EOF word."""
    needed = max(64, ipv4_needed(frame) + 4)
    return needed if received >= needed else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--mode", choices=["full", "latency", "flood"], default="full")
    parser.add_argument("--break-expectation", choices=["key", "abort", "pacing", "stamp"],
                        help="expect a wrong source address, no frame end for a cut frame, a "
                             "longer gap between statistics events or a runt stamp 8 ns later, "
                             "to see the check fail")
    args = parser.parse_args()

    frames = json.load(open(args.frames))
    events = defaultdict(list)
    done = False
    for line in open(args.log):
        word = line.split()
        if word[0] == "DONE":
            done = True
        events[word[0]].append(word[1:])
    errors = []
    if not done:
        errors.append("the testbench log has no DONE line")

    requests = defaultdict(list)
    for word in events["REQ"]:
        cycle, port, frame_no = map(int, word[:3])
        values = [int(word[3]), int(word[4], 16), int(word[5]), int(word[6], 16), int(word[7]),
                  int(word[8], 16), int(word[9]), int(word[10], 16), int(word[11]), int(word[12], 16),
                  int(word[13]), int(word[14]), int(word[15], 16)]
        requests[port, frame_no].append(dict(cycle=cycle, values=values,
                                             stamp=(int(word[16]), int(word[17]))))
    stamps = {(int(w[1]), int(w[2])): (int(w[3]), int(w[4])) for w in events["STAMP"]}
    verdicts = defaultdict(list)
    verdict_stamps = {}
    for word in events["VERDICT"]:
        port, number, forward, runt = map(int, word[1:5])
        verdicts[port].append((number, forward, runt))
        if runt:
            verdict_stamps[port, number] = (int(word[5]), int(word[6]))
    stale = {(int(w[1]), int(w[2])) for w in events["STALE"]}
    ends = defaultdict(list)
    for word in events["END"]:
        ends[int(word[1])].append(int(word[2], 16))
    lost = defaultdict(list)
    for word in events["LOST"]:
        lost[int(word[1])].append(int(word[2]))
    end_cycles = defaultdict(list)
    for word in events["END"]:
        end_cycles[int(word[1])].append(int(word[0]))
    lost_cycles = defaultdict(list)
    for word in events["LOST"]:
        lost_cycles[int(word[1])].append(int(word[0]))
    reads = defaultdict(dict)
    runs = defaultdict(dict)
    for word in events["READ"]:
        reads[int(word[1])][int(word[2])] = int(word[0])
        runs[int(word[1])][int(word[2])] = int(word[3])
    resets = {(int(w[1]), int(w[0])) for w in events["RESET"]}

    expected_verdicts = defaultdict(list)
    expected_ends = defaultdict(list)
    expected_lost = defaultdict(list)
    latency_issue = []
    latency_key = []
    lookups = runts = 0
    broken = args.break_expectation != "key"
    abort_broken = args.break_expectation != "abort"
    stamp_broken = args.break_expectation != "stamp"
    cuts = cut_lookups = dropped = 0
    oldest = defaultdict(lambda: (0, None))
    for record in frames:
        port = FIRST_PORT + record["port"]
        frame = bytes.fromhex(record["frame"])
        number = record["frame_no"]
        seen = requests.pop((port, number), [])
        early = issue_byte(frame, record["received"])

        # A stale SOF costs the frame its lookup and verdict and counts as a lost header. The
        # parser may only drop an SOF after its FIFO has shown words for STALE_CYCLES without a
        # break, and only under overload. Every other SOF must be read inside the history.
        read = reads[port].get(record["start"])
        if (port, number) in stale:
            dropped += 1
            if record["phase"] == "normal":
                errors.append(f"port {port} frame {number}: dropped as stale under legal load")
            if runs[port].get(record["start"], 0) < STALE_CYCLES - 4:
                errors.append(f"port {port} frame {number}: dropped as stale after "
                              f"{runs[port].get(record['start'])} busy cycles")
            expected_lost[port].append(min(15, record["lost"] + 1))
            if record["cut"] is None:
                expected_ends[port].append(record["eof"])
            if seen:
                errors.append(f"port {port} frame {number}: lookup for a stale frame")
            continue
        if record["lost"]:
            expected_lost[port].append(record["lost"])
        if read is not None:
            age = read + 1 - record["start"] + SAMPLE_LAG
            oldest[record["phase"]] = max(oldest[record["phase"]], (age, f"port {port} frame {number}"))
            if age >= HISTORY:
                errors.append(f"port {port} frame {number}: SOF sample {age} cycles old at its lookup")
        if record["cut"] == "reset":
            # A cut frame ends with the bytes parsed so far and the aborted flag. Its lookup goes
            # only if the word that allows it was taken before the reset.
            cuts += 1
            reset_at = record["reset_at"]
            if (port, reset_at) not in resets:
                errors.append(f"port {port} frame {number}: no receive reset logged at {reset_at}")
            taken = [reads[port].get(ready) for ready in [record["start"]] + record["word_ready"]]
            if taken[0] is None:
                continue
            parsed = sum(min(4, record["received"] - 4 * index)
                         for index, cycle in enumerate(taken[1:]) if cycle is not None)
            if abort_broken:
                expected_ends[port].append(number << 20 | 1 << 17 | min(parsed, HEADER_BYTES))
            else:
                abort_broken = True
            allowed = early is not None and taken[1 + (early - 1) // 4] is not None \
                and taken[1 + (early - 1) // 4] <= reset_at - 1
            if not allowed:
                if seen:
                    errors.append(f"port {port} frame {number}: lookup for a frame cut by a receive reset")
                continue
            cut_lookups += 1
        if record["cut"] is None:
            expected_ends[port].append(record["eof"])
        bad = len(frame) < 64 or record["rx_er"] or record["aborted"] or record["cut"] == "no_eof"
        if bad and early is None:
            runts += 1
            expected_verdicts[port].append((number, RUNT_FORWARD, 1))
            if seen:
                errors.append(f"port {port} frame {number}: lookup for a runt or early error frame")
            want_stamp = stamps.get((port, number))
            if not stamp_broken and want_stamp is not None:
                want_stamp = (want_stamp[0], want_stamp[1] + 8)
                stamp_broken = True
            got_stamp = verdict_stamps.get((port, number))
            if got_stamp is not None and got_stamp != want_stamp:
                errors.append(f"port {port} frame {number}: runt stamp {got_stamp}, sampled {want_stamp}")
            continue
        lookups += 1
        expected_verdicts[port].append((number, classifier_forward(port, number), 0))
        if len(seen) != 1:
            errors.append(f"port {port} frame {number}: {len(seen)} lookups, expected one")
            continue
        key = parse(frame, port)
        want = [int(getattr(key, name)) for name in FIELDS]
        if not broken and key.sa_valid:
            want[1] ^= 1
            broken = True
        if seen[0]["values"] != want:
            diff = [f"{name} {got:#x}/{exp:#x}" for name, got, exp in zip(FIELDS, seen[0]["values"], want)
                    if got != exp]
            errors.append(f"port {port} frame {number} ({len(frame)} bytes): rtl/model " + ", ".join(diff))
        if seen[0]["stamp"] != stamps.get((port, number)):
            errors.append(f"port {port} frame {number}: stamp {seen[0]['stamp']}, "
                          f"sampled {stamps.get((port, number))}")
        if early is not None:
            ready = record["word_ready"]
            latency_issue.append(seen[0]["cycle"] - ready[(early - 1) // 4])
            if early > 64:
                latency_key.append(seen[0]["cycle"] - ready[(key.header_length - 1) // 4])

    for key, seen in requests.items():
        errors.append(f"lookup for unknown frame {key}")
    for port in sorted(set(expected_verdicts) | set(verdicts)):
        if verdicts[port] != expected_verdicts[port]:
            got, want = verdicts[port], expected_verdicts[port]
            index = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
            errors.append(f"port {port}: verdict {index} is {got[index:index + 1]}, expected "
                          f"{want[index:index + 1]} ({len(got)} verdicts, {len(want)} expected)")
        if ends[port] != expected_ends[port]:
            errors.append(f"port {port}: {len(ends[port])} frame ends, {len(expected_ends[port])} expected, "
                          "or their words differ")
        if lost[port] != expected_lost[port]:
            errors.append(f"port {port}: headers_lost {lost[port]}, expected {expected_lost[port]}")

    # Statistics pacing: one event per input and port per EVENT_GAP cycles. The runt bursts of
    # the full run must really meet the limit, or this part tests nothing.
    gap = EVENT_GAP + (args.break_expectation == "pacing")
    paced = {}
    for name, table in (("frame end", end_cycles), ("headers_lost", lost_cycles)):
        for port, cycles in sorted(table.items()):
            spacing = [b - a for a, b in zip(cycles, cycles[1:])]
            close = [(cycles[i], d) for i, d in enumerate(spacing) if d < gap]
            if close:
                errors.append(f"port {port}: {len(close)} {name} events under {gap} cycles apart, "
                              f"first at cycle {close[0][0]} ({close[0][1]} cycles)")
            run = longest = 0
            for d in spacing:
                run = run + 1 if d == EVENT_GAP else 0
                longest = max(longest, run)
            paced[name, port] = longest
    if args.mode == "full":
        for name in ("frame end", "headers_lost"):
            for port in (FIRST_PORT, FIRST_PORT + 1):
                if paced.get((name, port), 0) < 8:
                    errors.append(f"port {port}: the longest run of {name} events at the limit is "
                                  f"{paced.get((name, port), 0)}, the runt burst did not reach the limit")

    # The full run must fill a runt queue, so that the results after the classifier stall free
    # a whole queue at once
    runt_peak = [int(w) for w in events["RUNT_PEAK"][0]] if events["RUNT_PEAK"] else [0, 0]
    print(f"runt queue peak {runt_peak[0]} and {runt_peak[1]} of {RUNT_LIMIT}")
    if args.mode == "full" and max(runt_peak) != RUNT_LIMIT:
        errors.append(f"runt queues peaked at {max(runt_peak)}, the stall did not fill one")
    if max(runt_peak) > RUNT_LIMIT:
        errors.append(f"a runt queue held {max(runt_peak)} entries, more than {RUNT_LIMIT}")

    peak = events["PEAK"][0] if events["PEAK"] else ["?", "?"]
    print(f"{len(frames)} frames, {lookups} lookups, {runts} runt verdicts, {dropped} dropped as stale, "
          f"header FIFO peak {peak[0]} and {peak[1]} words")
    for phase, (age, where) in sorted(oldest.items()):
        print(f"oldest SOF sample at its history lookup, {phase} load: {age} cycles ({where}), "
              f"window {HISTORY}")
    if latency_issue:
        print(f"cycles from the word that allows the lookup to its acceptance: "
              f"{min(latency_issue)} to {max(latency_issue)}")
    if latency_key:
        print(f"cycles from the word holding the last key byte to its acceptance, keys past byte 60: "
              f"{min(latency_key)} to {max(latency_key)} ({len(latency_key)} frames)")
    if cuts:
        print(f"{cuts} frames cut by a receive reset, {cut_lookups} of them with a lookup")
    if paced:
        print(f"longest runs of statistics events at the {EVENT_GAP}-cycle limit: "
              + ", ".join(f"{name} port {port} {count}" for (name, port), count in sorted(paced.items())))
    for error in errors[:30]:
        print("FAIL", error)
    if errors:
        print(f"FAIL {len(errors)} mismatches")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
