"""Checks the capture core testbench log against the reference model."""

import argparse
import json
import sys
from collections import Counter, defaultdict
from types import SimpleNamespace

from sandakan.model import Key, Lfsr, Policer, RandomEarlyDrop, crc32c, flow_hash, record_words

OK, BAD_ADDR, REFUSED = 0, 1, 2
RED_DEFAULT = (0xFFFFFF, 0xFFFFFF, 0)


class Checker:
    def __init__(self, corrupt):
        self.errors = []
        self.corrupt = corrupt

    def fail(self, text):
        if len(self.errors) < 40:
            print(f"ERROR {text}")
        self.errors.append(text)

    def expect(self, condition, text):
        if not condition:
            self.fail(text)


def read_log(path, check):
    lines = []
    with open(path) as log:
        for number, text in enumerate(log, 1):
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "ERROR":
                check.fail(f"testbench: {text.strip()}")
                continue
            try:
                lines.append((fields[0], [int(f) for f in fields[1:]]))
            except ValueError:
                check.fail(f"log line {number} cannot be parsed: {text.strip()}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--corrupt", action="store_true", help="plant a wrong expectation")
    args = parser.parse_args()
    check = Checker(args.corrupt)

    with open(args.frames) as source:
        stimulus = json.load(source)
    frames = {}
    by_stamp = {}
    for entry in stimulus["frames"]:
        entry["bytes"] = bytes.fromhex(entry["frame"])
        entry["key_object"] = Key(**entry["key"]) if entry["key"] else None
        frames[(entry["port"], entry["frame_no"])] = entry
        by_stamp[(entry["sec"], entry["ns"])] = entry
    phases = stimulus["phases"]

    lines = read_log(args.log, check)
    if not lines or lines[-1][0] != "END":
        check.fail("log does not end with END (simulation cut short)")

    # Model state, replayed in log order
    policer = Policer()
    for channel, budget in stimulus["budgets"].items():
        policer.budget[int(channel)] = budget
    red = RandomEarlyDrop()
    queue_map = [i % 8 for i in range(256)]
    published_occupancy = [{0} for _ in range(8)]

    runt_action = {}
    runt_cycle = {}
    lookup_verdicts = {}
    pushes = set()
    published = set()
    lost_decisions = set()
    kept = []
    red_of = {}
    policed = []
    registers = []
    resets = []
    counts = Counter()
    hashes = 0
    hash_values = set()

    def reset_red():
        red.min_threshold = [RED_DEFAULT[0]] * 8
        red.max_threshold = [RED_DEFAULT[1]] * 8
        red.max_probability = [RED_DEFAULT[2]] * 8
        red.reset()

    for kind, values in lines:
        if kind == "HASH":
            _, port, frame_no, value = values
            entry = frames.get((port, frame_no))
            if entry is None or entry["key_object"] is None:
                check.fail(f"hash for a frame that made no lookup: port {port} frame {frame_no}")
                continue
            expected = flow_hash(entry["key_object"])
            check.expect(value == expected, f"flow hash port {port} frame {frame_no}: {value:#010x}, "
                                            f"model {expected:#010x}")
            hashes += 1
            hash_values.add(value)
        elif kind == "CRC":
            check.expect(values[0] == crc32c(b"123456789") == 0xE3069283,
                         f"CRC-32C check value {values[0]:#010x}")
            counts["crc"] += 1
        elif kind == "OCC":
            for queue, value in enumerate(values[1:]):
                published_occupancy[queue].add(value)
        elif kind == "RV":
            _, port, frame_no, action = values
            runt_action[(port, frame_no)] = action
            runt_cycle[(port, frame_no)] = values[0]
        elif kind == "PUB":
            published.add((values[1], values[2]))
        elif kind == "LV":
            lookup_verdicts[(values[1], values[2])] = values[0]
        elif kind == "PUSH":
            pushes.add((values[1], values[2]))
        elif kind == "LOSTDEC":
            lost_decisions.add((values[1], values[2]))
        elif kind in ("PRESET", "FRESET", "CRESET"):
            resets.append((kind, values[0]) + tuple(values[1:]))
            if kind == "CRESET":
                policer.reset()
                reset_red()
                published_occupancy = [{0} for _ in range(8)]
                counts["policer_refused"] = 0
        elif kind == "REG":
            cycle, we, address, status, data = values
            registers.append(dict(cycle=cycle, we=we, address=address, status=status, data=data))
            if we and status == OK:
                if 0x000400 <= address < 0x000800:
                    queue_map[(address - 0x400) // 4] = data & 7
                elif 0x000800 <= address < 0x000880:
                    queue, offset = (address - 0x800) // 16, address % 16
                    if offset == 0:
                        red.min_threshold[queue] = data & 0xFFFFFF
                    elif offset == 4:
                        red.max_threshold[queue] = data & 0xFFFFFF
                    elif offset == 8:
                        red.max_probability[queue] = data & 0xFF
        elif kind == "POL":
            cycle, port, frame_no, channel, length, interval, admit = values
            entry = frames.get((port, frame_no))
            if entry is None:
                check.fail(f"policer event for an unknown frame: port {port} frame {frame_no}")
                continue
            if entry["kind"] == 0:
                want_channel = entry["action"]["channel"]
            else:
                want_channel = runt_action.get((port, frame_no), -1) >> 4 & 0xFFF
            check.expect(channel == want_channel and length == len(entry["bytes"]),
                         f"policer offer port {port} frame {frame_no}: channel {channel} length {length}, "
                         f"expected {want_channel} and {len(entry['bytes'])}")
            expected = policer.offer(channel, length, interval)
            check.expect(bool(admit) == expected,
                         f"policer decision port {port} frame {frame_no} channel {channel}: {admit}, model {expected}")
            policed.append((cycle, port, frame_no, admit))
            if not admit:
                counts["policer_refused"] += 1
        elif kind == "RED":
            cycle, port, frame_no, queue, occupancy, random, drop = values
            entry = frames.get((port, frame_no))
            if entry is None:
                check.fail(f"distributor event for an unknown frame: port {port} frame {frame_no}")
                continue
            want_random = red.lfsr.next16()
            check.expect(random == want_random, f"LFSR value {random:#06x}, model {want_random:#06x}")
            want_queue = queue_map[flow_hash(entry["key_object"]) & 0xFF]
            check.expect(queue == want_queue, f"queue of port {port} frame {frame_no}: {queue}, model {want_queue}")
            check.expect(occupancy % 256 == 0 and occupancy // 256 in published_occupancy[queue],
                         f"occupancy {occupancy} of queue {queue} was never published")
            want_drop = red.drops(queue, occupancy, random)
            check.expect(bool(drop) == want_drop,
                         f"early drop port {port} frame {frame_no} queue {queue} Q {occupancy} R {random}: "
                         f"{drop}, model {want_drop}")
            red_of[(port, frame_no)] = (len(kept), queue, drop)
            if not drop:
                kept.append((cycle, port, frame_no, queue))
        elif kind == "END":
            pass
        elif kind == "BEHIND":
            counts["behind"] += 1
        elif kind not in ("OUT", "CAPDROP", "OVR"):
            check.fail(f"unknown log line {kind}")

    # Records on the capture FIFO
    records = []
    aborted_ports = []
    started = set()
    current = None

    def note_start(words):
        if len(words) >= 3:
            entry = by_stamp.get((words[1], words[2] & 0x3FFFFFFF))
            if entry is not None:
                started.add((entry["port"], entry["frame_no"]))

    reset_cycles = sorted((r[1], r[0]) for r in resets if r[0] in ("FRESET", "CRESET"))
    reset_pointer = 0
    for kind, values in lines:
        if kind != "OUT":
            continue
        cycle, first, last, abort, data = values
        while reset_pointer < len(reset_cycles) and reset_cycles[reset_pointer][0] < cycle:
            if current is not None:
                counts["records_flushed" if reset_cycles[reset_pointer][1] == "FRESET" else "records_cut_by_core"] += 1
                note_start(current)
            current = None
            reset_pointer += 1
        if first:
            check.expect(current is None, f"cycle {cycle}: record starts inside another")
            current = []
        if current is None:
            check.fail(f"cycle {cycle}: word outside a record")
            continue
        current.append(data)
        if last:
            note_start(current)
            if abort:
                counts["records_aborted"] += 1
                aborted_ports.append(current[3] >> 24 & 7 if len(current) >= 4 else -1)
            else:
                records.append((cycle, current))
            current = None

    last_index = -1
    recorded = set()
    corrupted = False
    for cycle, words in records:
        if len(words) < 4:
            check.fail(f"cycle {cycle}: record of {len(words)} words")
            continue
        entry = by_stamp.get((words[1], words[2] & 0x3FFFFFFF))
        if entry is None:
            check.fail(f"cycle {cycle}: record with an unknown stamp {words[1]}.{words[2] & 0x3FFFFFFF}")
            continue
        port, frame_no = entry["port"], entry["frame_no"]
        if (port, frame_no) not in red_of:
            check.fail(f"cycle {cycle}: record of port {port} frame {frame_no} that random early drop never saw")
            continue
        index, queue, drop = red_of[(port, frame_no)]
        check.expect(not drop, f"cycle {cycle}: record of port {port} frame {frame_no} was dropped early")
        check.expect(index > last_index, f"cycle {cycle}: record of port {port} frame {frame_no} out of order")
        last_index = index
        recorded.add((port, frame_no))
        if entry["kind"] == 0:
            action = entry["action"]
            verdict = SimpleNamespace(snap=action["snap"], matched=action["matched"], channel=action["channel"],
                                      rule=action["rule"])
        else:
            word = runt_action[(port, frame_no)]
            verdict = SimpleNamespace(snap=word >> 16 & 0x7FF, matched=False, channel=word >> 4 & 0xFFF, rule=0)
        expected = record_words(entry["bytes"], port, verdict, queue, entry["sec"], entry["ns"])
        if check.corrupt and not corrupted:
            expected[3] ^= 1 << 21
            corrupted = True
        if words != expected:
            detail = next((i for i in range(max(len(words), len(expected)))
                           if i >= len(words) or i >= len(expected) or words[i] != expected[i]), None)
            check.fail(f"cycle {cycle}: record of port {port} frame {frame_no} differs from the model at word "
                       f"{detail} ({len(words)} words, model {len(expected)})")

    # Completeness in the phases without resets
    def in_phase(entry, phase):
        first, last = phases[phase]
        return first - 1000 <= entry["t_dec"] < last

    def eligible(entry):
        key = (entry["port"], entry["frame_no"])
        if key not in published or key in lost_decisions:
            return False
        if entry["kind"] == 0:
            return entry["action"]["capture"]
        if entry["kind"] == 1:
            return key in runt_action and runt_action[key] >> 1 & 1
        return False

    policed_keys = {(port, frame_no) for _, port, frame_no, _ in policed}
    for (port, frame_no) in policed_keys:
        check.expect(eligible(frames[(port, frame_no)]),
                     f"port {port} frame {frame_no} reached the policer without a capture decision and a record")
    shares = Counter()
    for entry in stimulus["frames"]:
        key = (entry["port"], entry["frame_no"])
        for phase in ("traffic", "burst", "train"):
            if in_phase(entry, phase) and eligible(entry):
                check.expect(key in policed_keys, f"{phase}: port {key[0]} frame {key[1]} never reached the policer")
        if in_phase(entry, "fairness") and eligible(entry):
            counts[f"fair_eligible_{key[0]}"] += 1
            if key in policed_keys:
                shares[key[0]] += 1
            elif key[0] != 0:
                check.fail(f"fairness: port {key[0]} frame {key[1]} lost its policer slot")
    # Every port flooding: the policer slot goes round robin
    flood_share = Counter(port for cycle, port, frame_no, admit in policed
                          if phases["flood"][0] <= cycle < phases["flood"][1])
    total = sum(flood_share.values())
    for port in range(8):
        check.expect(flood_share[port] * 8 >= total * 0.9,
                     f"all ports flooding: port {port} got {flood_share[port]} of {total} policer decisions")
    for cycle, port, frame_no, queue in kept:
        entry = frames[(port, frame_no)]
        if any(in_phase(entry, phase) for phase in ("traffic", "fairness", "flood", "burst", "train")):
            check.expect((port, frame_no) in recorded, f"port {port} frame {frame_no} kept but never written")
    for cycle, port, frame_no, admit in policed:
        if admit and (in_phase(frames[(port, frame_no)], "traffic") or in_phase(frames[(port, frame_no)], "fairness")):
            check.expect((port, frame_no) in red_of, f"port {port} frame {frame_no} admitted but never offered to RED")

    # Registers
    def reads(address):
        return [r for r in registers if r["address"] == address and not r["we"]]

    config = [r for r in registers if r["cycle"] < phases["traffic"][0]]
    expected_config = {
        (0, 0x000200): (OK, 10), (0, 0x000204): (OK, 0), (0, 0x000208): (OK, 0), (0, 0x00020C): (BAD_ADDR, None),
        (0, 0x000300): (OK, 0), (0, 0x00031C): (OK, 0), (0, 0x000320): (BAD_ADDR, None),
        (0, 0x000414): (OK, queue_map[5]), (0, 0x000838): (OK, 128), (0, 0x010010): (OK, 6000),
        (0, 0x000880): (BAD_ADDR, None), (0, 0x000AFC): (BAD_ADDR, None), (0, 0x014000): (BAD_ADDR, None),
        (1, 0x000204): (BAD_ADDR, None),
    }
    for r in config:
        want = expected_config.get((r["we"], r["address"]))
        if r["we"] and r["address"] == 0x000200:
            want = (OK, None) if 10 <= r["data"] <= 1_000_000 else (REFUSED, None)
        elif r["we"] and want is None:
            want = (OK, None)
        if want is None:
            continue
        check.expect(r["status"] == want[0] and (want[1] is None or r["data"] == want[1]),
                     f"register {r['address']:#08x} ({'write' if r['we'] else 'read'}): status {r['status']} "
                     f"data {r['data']:#x}, expected {want}")
    counts["config_accesses"] = len(config)

    def counter_reads(first, last):
        found = {}
        for r in registers:
            if first <= r["cycle"] < last and not r["we"]:
                found[r["address"]] = r
        return found

    traffic_end = counter_reads(phases["traffic"][1], phases["fairness"][0])
    refused = sum(1 for cycle, _, _, admit in policed if not admit and cycle < phases["traffic"][1])
    red_dropped = Counter()
    for kind, values in lines:
        if kind == "RED" and values[6] and values[0] < phases["traffic"][1]:
            red_dropped[values[3]] += 1
    if 0x000204 not in traffic_end:
        check.fail("POLICER_DROPS was not read after the traffic phase")
    else:
        check.expect(traffic_end[0x000204]["data"] == refused,
                     f"POLICER_DROPS {traffic_end[0x000204]['data']}, {refused} refusals seen")
    for port in range(8):
        r = traffic_end.get(0x000300 + 4 * port)
        check.expect(r is not None and r["status"] == OK and r["data"] == 0,
                     f"CAPTURE_OVERRUNS port {port} after the traffic phase: {r}")
    for queue in range(8):
        r = traffic_end.get(0x00080C + 16 * queue)
        check.expect(r is not None and r["data"] == red_dropped[queue],
                     f"RED_DROPS queue {queue}: {r and r['data']}, {red_dropped[queue]} drops seen")

    fair_end = counter_reads(phases["fairness"][1], phases["flood"][0])
    burst_start = counter_reads(phases["flood"][1], phases["burst"][0])
    burst_end = counter_reads(phases["burst"][1], phases["train"][0])
    train_end = counter_reads(phases["train"][1], phases["resets"][0])
    for port in range(8):
        before, after = burst_start.get(0x000300 + 4 * port), burst_end.get(0x000300 + 4 * port)
        check.expect(before is not None and after is not None and before["data"] == after["data"],
                     f"CAPTURE_OVERRUNS port {port} changed during the bursts: {before}, {after}")
        later = train_end.get(0x000300 + 4 * port)
        check.expect(after is not None and later is not None and after["data"] == later["data"],
                     f"CAPTURE_OVERRUNS port {port} changed during the runt trains: {after}, {later}")

    # Runt trains: seven runt verdicts on the cycles right after the lookup
    # verdict of their port, and every decision written to its queue
    for train in stimulus["trains"]:
        port, lookup = train["port"], train["lookup"]
        start = lookup_verdicts.get((port, lookup))
        cycles = [runt_cycle.get((port, frame_no)) for frame_no in train["runts"]]
        if start is None:
            check.fail(f"train of port {port}: no lookup verdict for frame {lookup}")
        elif cycles != list(range(start + 1, start + 8)):
            check.fail(f"train of port {port}: lookup verdict at {start}, runt verdicts at {cycles}")
        for frame_no in [lookup] + train["runts"]:
            check.expect((port, frame_no) in pushes,
                         f"train of port {port}: decision of frame {frame_no} never reached the queue")
        counts["trains"] += 1
    check.expect(counts["behind"] > 0, "no lookup ever waited behind a runt of its own port")
    for port in range(1, 8):
        r = fair_end.get(0x000300 + 4 * port)
        check.expect(r is not None and r["data"] == 0, f"CAPTURE_OVERRUNS port {port} after the flood: {r}")
    flood_overruns = fair_end.get(0x000300, {}).get("data", 0)

    # Resets
    core_resets = [r[1] for r in resets if r[0] == "CRESET"]

    # A port reset and a capture FIFO reset, each part way through a record,
    # before the core reset: one record aborted, one flushed, one overrun each.
    # The port reset also flushes the records that its buffer held, and every
    # capture decision numbered before the port's next frame whose record never
    # reached the policer then counts. A decision whose copy had been dropped
    # counts only if the reader had not yet passed it, so it widens the range.
    cuts = Counter()
    flush_spread = Counter()
    window = (phases["resets"][0], core_resets[0] if core_resets else 10 ** 9)
    for port in aborted_ports:
        cuts[port] += 1
    for cycle, port, frame_no, queue in kept:
        if window[0] <= cycle < window[1] and (port, frame_no) not in started:
            cuts[port] += 1
    for kind, cycle, port, next_no in (r for r in resets if r[0] == "PRESET"):
        for key in pushes:
            entry = frames.get(key)
            distance = (next_no - key[1]) % 4096
            if key[0] != port or key in policed_keys or not 0 < distance < 2048 or entry is None \
                    or entry["t_dec"] < window[0]:
                continue
            if key in published:
                cuts[port] += 1
                counts["decisions_flushed"] += 1
            else:
                flush_spread[port] += 1
    check.expect(any(r[0] == "PRESET" for r in resets) and any(r[0] == "FRESET" for r in resets),
                 "the port reset or the capture FIFO reset never went off")
    check.expect(counts["decisions_flushed"] > 0, "the port reset found no record waiting, so no flush was counted")
    check.expect(counts["records_aborted"] == 1, f"{counts['records_aborted']} records aborted, expected 1")
    check.expect(counts["records_flushed"] == 1, f"{counts['records_flushed']} records flushed, expected 1")
    before_reset = counter_reads(phases["resets"][0], core_resets[0] if core_resets else 10 ** 9)
    for port in range(8):
        r = before_reset.get(0x000300 + 4 * port)
        before = train_end.get(0x000300 + 4 * port, {}).get("data", 0)
        check.expect(r is not None and before + cuts[port] <= r["data"] <= before + cuts[port] + flush_spread[port],
                     f"CAPTURE_OVERRUNS port {port} after the cuts: {r and r['data']}, expected {before} + "
                     f"{cuts[port]}" + (f" to {flush_spread[port]} more" if flush_spread[port] else ""))
    for reset in core_resets:
        release = reset + 30
        first_reads = [r for r in registers if release <= r["cycle"] < release + 40]
        check.expect(len(first_reads) >= 3, f"{len(first_reads)} register reads after the core reset")
        for r in first_reads[:3]:
            check.expect(r["status"] == OK and r["data"] == 0,
                         f"register {r['address']:#08x} right after the core reset: status {r['status']} "
                         f"data {r['data']}")
        clear_end = release + 4096
        during = [r for r in registers if clear_end - 320 <= r["cycle"] < clear_end - 200]
        drops = [r for r in during if r["address"] == 0x000204]
        status = [r for r in during if r["address"] == 0x000208]
        check.expect(drops and drops[0]["data"] == stimulus["during_clear"],
                     f"POLICER_DROPS during the clear: {drops and drops[0]['data']}, "
                     f"expected {stimulus['during_clear']}")
        check.expect(status and status[0]["data"] == 0, f"CAPTURE_STATUS during the clear: {status}")
        after = [r for r in registers if clear_end + 150 <= r["cycle"] < clear_end + 400 and r["address"] == 0x000208]
        check.expect(after and after[0]["data"] == 1, f"CAPTURE_STATUS after the clear: {after}")
        early = [p for p in policed if reset < p[0] < clear_end]
        check.expect(not early, f"{len(early)} policer decisions while the counts were clearing")
    final = counter_reads(phases["resets"][1], 10 ** 9)
    if core_resets:
        refused_after = sum(1 for cycle, _, _, admit in policed if not admit and cycle > core_resets[-1])
        check.expect(0x000204 in final and final[0x000204]["data"] == refused_after + stimulus["during_clear"],
                     f"POLICER_DROPS at the end: {final.get(0x000204)}, expected "
                     f"{refused_after + stimulus['during_clear']}")

    # Summary
    doc_hashes = [flow_hash(Key(sa=0x0A000001, sa_valid=True, da=0x0A000002, da_valid=True, proto=6,
                                proto_valid=True, sp=40000, sp_valid=True, dp=80, dp_valid=True)),
                  flow_hash(None)]
    check.expect(doc_hashes == [0xFD3421DF, 0xBC5BA5E4], f"model check values {doc_hashes}")
    check.expect(counts["crc"] == 1, "the testbench did not report its CRC-32C check value")
    for value in (0xFD3421DF, 0xA7A0B320, 0xBC5BA5E4):
        check.expect(value in hash_values, f"the design never produced the documented flow hash {value:#010x}")
    check.expect(hashes > 500, f"only {hashes} flow hashes checked")
    check.expect(len(records) > 500, f"only {len(records)} records checked")
    print(f"flow hashes {hashes}, policer decisions {len(policed)} ({counts['policer_refused']} refused since "
          f"the last reset), early drops {sum(1 for k, v in lines if k == 'RED' and v[6])}, records {len(records)}, "
          f"aborted {counts['records_aborted']}, flushed by a FIFO reset {counts['records_flushed']}, "
          f"decisions flushed by a port reset {counts['decisions_flushed']}, "
          f"lookups held behind a runt {counts['behind']}")
    print(f"runt trains {counts['trains']}, each a lookup and seven runt decisions")
    check.expect(counts["trains"] >= 64, f"only {counts['trains']} runt trains")
    print("all ports flooding: policer decisions per port " + ", ".join(
        f"{port}: {flood_share[port]}" for port in range(8)))
    print("fairness: policer decisions per port " + ", ".join(
        f"{port}: {shares[port]}/{counts[f'fair_eligible_{port}']}" for port in range(8))
        + f", flood port overruns {flood_overruns}")
    if check.errors:
        print(f"FAIL {len(check.errors)} errors")
        return 1
    print("checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
