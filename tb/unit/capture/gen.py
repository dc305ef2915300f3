"""Stimulus for the capture core testbench: frames, decisions, records and host accesses."""

import argparse
import json
import random

from sandakan.model import build_frame, fcs, fcs_ok, parse

CAPTURE_COPY = 2048
CLEAR_CYCLES = 4096

# Phases, in core cycles after the first reset ends
PHASE_TRAFFIC = (5_000, 65_000)
PHASE_FAIRNESS = (70_000, 100_000)
PHASE_FLOOD = (101_000, 108_000)
PHASE_BURST = (109_000, 115_000)
PHASE_TRAIN = (117_000, 127_000)
PHASE_RESETS = (130_000, 175_000)
END = 181_000

BUDGETS = {c: 0x0FFFFFFF for c in range(16)}
BUDGETS.update({4: 6_000, 5: 20_000, 6: 1_500, 15: 0})

# Queue 3 ramps between its thresholds, queue 5 has an empty ramp
RED = {3: (2_560, 20_000, 128), 5: (1_000, 500, 200)}

SNAPS = [0, 1, 2, 3, 4, 5, 7, 8, 16, 63, 64, 65, 100, 128, 1518, 2047]

DOC_FRAMES = [
    dict(kind="tcp", src="10.0.0.1", dst="10.0.0.2", sport=40000, dport=80),
    dict(kind="tcp", src="10.0.0.2", dst="10.0.0.1", sport=80, dport=40000),
    dict(kind="udp", src="192.168.1.7", dst="192.168.1.3", more_fragments=True),
    dict(kind="arp"),
]


def address(rng):
    return ".".join(str(rng.randrange(256)) for _ in range(4))


def random_frame(rng, length):
    choice = rng.random()
    fields = dict(length=length, bad_fcs=rng.random() < 0.08)
    if rng.random() < 0.3:
        fields["vlan"] = rng.randrange(4096)
    if choice < 0.06:
        spec = dict(rng.choice(DOC_FRAMES))
    elif choice < 0.12:
        spec = dict(kind=rng.choice(["arp", "ipv6"]), src=address(rng), dst=address(rng))
    elif choice < 0.20:
        spec = dict(kind="udp", src=address(rng), dst=address(rng), more_fragments=rng.random() < 0.5,
                    fragment_offset=rng.choice([0, 0, 185, 8191]))
    elif choice < 0.26:
        spec = dict(kind="icmp", src=address(rng), dst=address(rng))
    elif choice < 0.30:
        spec = dict(kind="ip", proto=rng.randrange(256), src=address(rng), dst=address(rng))
    else:
        spec = dict(kind=rng.choice(["tcp", "udp"]), src=address(rng), dst=address(rng),
                    sport=rng.randrange(65536), dport=rng.randrange(65536))
        if rng.random() < 0.1:
            spec["dst"] = spec["src"]
    spec.update(fields)
    return build_frame(**spec)


def runt_frame(rng, length):
    data = bytes(rng.randrange(256) for _ in range(max(0, length - 4)))
    frame = data + fcs(data)
    if rng.random() < 0.2:
        frame = frame[:-1] + bytes([frame[-1] ^ 0x55])
    return frame[:length] if length < 4 else frame


def words_of(frame):
    copy = bytes(frame[:CAPTURE_COPY])
    copy += bytes(-len(copy) % 4)
    return [int.from_bytes(copy[i:i + 4], "little") for i in range(0, len(copy), 4)]


class Port:
    def __init__(self, number):
        self.number = number
        self.frame_no = 0
        self.last_decision = 0
        self.last_record = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    frames = []
    controls = []
    stamps = set()

    def control(cycle, *fields):
        controls.append((cycle, len(controls), " ".join(str(f) for f in fields)))

    def unique_stamp():
        while True:
            stamp = (rng.randrange(1 << 32), rng.randrange(1_000_000_000))
            if stamp not in stamps:
                stamps.add(stamp)
                return stamp

    def add_frame(port, start, kind, frame, action, dec_delay, rec_delay, publish=True):
        sec, ns = unique_stamp()
        t_dec = max(port.last_decision + 1, start + dec_delay)
        t_rec = max(port.last_record + 1, start + rec_delay)
        port.last_decision, port.last_record = t_dec, t_rec
        key = parse(frame, port.number) if kind == 0 else None
        entry = dict(port=port.number, frame_no=port.frame_no, kind=kind, publish=publish,
                     t_dec=t_dec, t_rec=t_rec, frame=frame.hex(), fcs_bad=not fcs_ok(frame),
                     sec=sec, ns=ns, action=action, key=key.__dict__ if key else None)
        frames.append(entry)
        port.frame_no = (port.frame_no + 1) % 4096

    def lookup_action(capture_rate=0.75):
        matched = rng.random() < 0.6
        return dict(capture=rng.random() < capture_rate, snap=rng.choice(SNAPS + [rng.randrange(2048)]),
                    channel=rng.randrange(16), matched=matched, rule=rng.randrange(512) if matched else 0)

    ports = [Port(p) for p in range(8)]
    for port in ports:
        port.frame_no = rng.randrange(4096)

    # Configuration
    cycle = 100
    control(cycle, "PHASE", "config")
    for channel, budget in BUDGETS.items():
        cycle += 24
        control(cycle, "W", 0x010000 + 4 * channel, budget)
    cycle += 24
    control(cycle, "W", 0x000200, 10)
    queue_map = {}
    for index in rng.sample(range(256), 48):
        queue_map[index] = rng.randrange(8)
        cycle += 24
        control(cycle, "W", 0x000400 + 4 * index, queue_map[index])
    for queue, (low, high, probability) in RED.items():
        for offset, value in ((0, low), (4, high), (8, probability)):
            cycle += 24
            control(cycle, "W", 0x000800 + 0x10 * queue + offset, value)
    for address_ in (0x000200, 0x000204, 0x000208, 0x00020C, 0x000300, 0x00031C, 0x000320, 0x000400 + 4 * 5,
                     0x000808 + 0x30, 0x010000 + 4 * 4, 0x000880, 0x000AFC, 0x014000):
        cycle += 24
        control(cycle, "R", address_)
    cycle += 24
    control(cycle, "W", 0x000204, 1)
    cycle += 24
    control(cycle, "W", 0x000200, 5)
    assert cycle < PHASE_TRAFFIC[0] - 500

    def occupancy_updates(first, last, every):
        for when in range(first, last, every):
            values = [rng.randrange(0, 110) for _ in range(8)]
            values[rng.randrange(8)] = rng.choice([0, 0x7FFF])
            control(when, "OCC", *values)

    # Random traffic
    first, last = PHASE_TRAFFIC
    control(first - 10, "PHASE", "traffic")
    control(first - 10, "READY", 1)
    control(first - 10, "RUNT", 0x0020_0072)
    control(first + 20_000, "RUNT", 0x0005_0092)
    control(first + 35_000, "RUNT", 0x0040_0011)
    control(first + 45_000, "RUNT", 0x07FF_00F2)
    occupancy_updates(first, last, 1_500)
    for port in ports:
        start = first + rng.randrange(300)
        while True:
            start += rng.randrange(200, 1_100)
            if start > last - 3_000:
                break
            roll = rng.random()
            if roll < 0.12:
                length = rng.randrange(1, 64)
                frame = runt_frame(rng, length)
                add_frame(port, start, 1, frame, None, rng.randrange(10, 80), rng.randrange(1, 40),
                          publish=rng.random() < 0.96)
                continue
            length = rng.choice([64, 64, 65, 66, 67, 100, 128, 300, 512, 1000, 1518, 2047, 2048, 2049,
                                 2100, rng.randrange(64, 2200)])
            frame = random_frame(rng, length)
            kind = 0 if roll < 0.93 else 2
            add_frame(port, start, kind, frame, lookup_action() if kind == 0 else None,
                      rng.randrange(20, 250), length // 4 + rng.randrange(4, 40),
                      publish=rng.random() < 0.95)
    control(last, "READ_COUNTERS")

    # One port floods runts, seven carry minimum frames
    first, last = PHASE_FAIRNESS
    control(first - 1_000, "PHASE", "fairness")
    control(first - 1_000, "READY", 0)
    for queue in RED:
        for offset in (0, 4, 8):
            control(first - 900 + 40 * queue + 10 * offset, "W", 0x000800 + 0x10 * queue + offset,
                    0 if offset == 8 else 0xFFFFFF)
    control(first - 10, "RUNT", 0x0008_0012)
    control(first - 10, "OCC", *([0] * 8))
    flood = ports[0]
    start = first
    while start < last - 2_000:
        add_frame(flood, start, 1, runt_frame(rng, 4), None, 40, 5)
        start += 16
    for port in ports[1:]:
        start = first + rng.randrange(84)
        while start < last - 2_000:
            frame = build_frame("udp", src=address(rng), dst=address(rng), sport=rng.randrange(65536),
                                dport=rng.randrange(65536), length=64)
            action = dict(capture=True, snap=8, channel=2, matched=True, rule=port.number)
            add_frame(port, start, 0, frame, action, 60, 20)
            start += 84
    control(last, "READ_COUNTERS")

    # Every port floods runts, so the policer slot is always contended
    first, last = PHASE_FLOOD
    control(first - 500, "PHASE", "flood")
    for port in ports:
        start = first + port.number
        while start < last - 1_000:
            add_frame(port, start, 1, runt_frame(rng, 4), None, 40, 5)
            start += 16
    control(last, "READ_COUNTERS")

    # Bursts: every port sends two runts and then a frame at the same moment,
    # and lookups come back after 3 cycles, so a lookup result finds runts of
    # its own port still waiting for the queue write. The classifier takes a
    # request every 3 cycles here, faster than it ever does.
    first, last = PHASE_BURST
    control(first - 500, "PHASE", "burst")
    control(first - 500, "LATENCY", 3)
    control(first - 500, "GAP", 3)
    for burst, start in enumerate(range(first, last - 1_000, 250)):
        for port in ports:
            add_frame(port, start, 1, runt_frame(rng, 4), None, 40, 5)
            add_frame(port, start, 1, runt_frame(rng, 4), None, 40, 5)
            if port.number in (burst % 8, (burst + 3) % 8):
                frame = build_frame("tcp", src=address(rng), dst=address(rng), sport=rng.randrange(65536),
                                    dport=rng.randrange(65536), length=64)
                action = dict(capture=True, snap=8, channel=1, matched=True, rule=9)
                add_frame(port, start + 1, 0, frame, action, 40, 25)
    control(last, "LATENCY", 11)
    control(last, "GAP", 8)
    control(last, "READ_COUNTERS")

    # Runt trains: every port's lookup frame is followed by seven 6-byte runts,
    # which wait in the parser for its result and then leave on the seven
    # cycles after its verdict. Results come every 8 cycles, so the trains of
    # the eight ports overlap on the queue writes.
    first, last = PHASE_TRAIN
    control(first - 500, "PHASE", "train")
    control(first - 500, "RUNT", 0x0008_0012)
    trains = []
    for start in range(first, last - 1_000, 1_000):
        for port in ports:
            frame = build_frame("udp", src=address(rng), dst=address(rng), sport=rng.randrange(65536),
                                dport=rng.randrange(65536), length=64)
            action = dict(capture=True, snap=8, channel=1, matched=True, rule=port.number)
            lookup = port.frame_no
            add_frame(port, start + port.number, 0, frame, action, 40, 25)
            runts = []
            for _ in range(7):
                runts.append(port.frame_no)
                add_frame(port, start + port.number + 1, 1, runt_frame(rng, 6), None, 40, 30)
            trains.append(dict(port=port.number, lookup=lookup, runts=runts))
    control(last, "READ_COUNTERS")

    # Resets in traffic
    first, last = PHASE_RESETS
    control(first - 1_000, "PHASE", "resets")
    control(first - 1_000, "READY", 1)
    control(first - 10, "RUNT", 0x0010_0032)
    occupancy_updates(first, last, 2_000)
    rx_reset, fifo_reset, core_reset = first + 5_000, first + 10_000, first + 15_000
    clear_end = core_reset + 30 + CLEAR_CYCLES
    control(rx_reset, "PRESET", 2, 64)
    control(fifo_reset, "FRESET", 40)
    control(core_reset - 300, "READ_COUNTERS")
    control(core_reset, "CRESET", 30)
    control(core_reset + 30, "R", 0x000208)
    control(core_reset + 31, "R", 0x000204)
    control(core_reset + 32, "R", 0x000300)
    control(clear_end - 300, "R", 0x000204)
    control(clear_end - 290, "R", 0x000208)
    control(clear_end + 200, "R", 0x000208)
    control(clear_end + 300, "W", 0x000200, 10)
    quiet = (core_reset - 400, clear_end + 500)
    during_clear = 0
    for port in ports:
        start = first + rng.randrange(300)
        waiting = port.number == 2
        while start < last - 3_000:
            start += rng.randrange(300, 1_200)
            if quiet[0] - 600 <= start <= quiet[1]:
                continue
            # Four short records published behind a long one that is still in
            # the merge when the port reset goes off
            if waiting and start > rx_reset - 800:
                long_capture = dict(capture=True, snap=2047, channel=0, matched=False, rule=0)
                add_frame(port, rx_reset - 700, 0, random_frame(rng, 1518), long_capture, 40, 390)
                for k in range(4):
                    short_capture = dict(capture=True, snap=64, channel=0, matched=True, rule=2)
                    add_frame(port, rx_reset - 600 + 20 * k, 0, random_frame(rng, 64), short_capture, 40, 300)
                start = max(start, rx_reset + 300)
                waiting = False
            if port.number == 2 and rng.random() < 0.6:
                length = 1518
                action = dict(capture=True, snap=2047, channel=0, matched=False, rule=0)
            elif rng.random() < 0.1:
                add_frame(port, start, 1, runt_frame(rng, rng.randrange(1, 64)), None, 30, 5)
                continue
            else:
                length = rng.choice([64, 128, 400, 1518])
                action = lookup_action(0.9)
            add_frame(port, start, 0, random_frame(rng, length), action, rng.randrange(20, 200),
                      length // 4 + rng.randrange(4, 40))
    # Captures that meet the policer clearing its counts after the core reset
    port = ports[4]
    port.last_decision = port.last_record = core_reset + 200
    for start in range(core_reset + 600, core_reset + 3_000, 500):
        action = dict(capture=True, snap=64, channel=0, matched=True, rule=1)
        add_frame(port, start, 0, random_frame(rng, 200), action, 40, 70)
        during_clear += 1
    control(last, "READ_COUNTERS")
    control(END, "END")

    controls.sort()
    with open(f"{args.out}/stimulus.txt", "w") as out:
        for cycle, _, text in controls:
            out.write(f"C {cycle} {text}\n")
        for entry in sorted(frames, key=lambda f: (f["port"], f["t_dec"])):
            action = entry["action"]
            if entry["kind"] == 0:
                key = entry["key"]
                action_word = (action["snap"] << 16 | action["channel"] << 4 | action["capture"] << 1)
                fields = [action_word, int(action["matched"]), action["rule"],
                          int(key["sa_valid"]), key["sa"], int(key["da_valid"]), key["da"],
                          int(key["proto_valid"]), key["proto"], int(key["sp_valid"]), key["sp"],
                          int(key["dp_valid"]), key["dp"], int(key["fragment"]), int(key["vlan_valid"]),
                          key["vlan"]]
            else:
                fields = [0] * 16
            words = words_of(bytes.fromhex(entry["frame"]))
            length = len(entry["frame"]) // 2
            out.write(f"F {entry['port']} {entry['frame_no']} {entry['kind']} {int(entry['publish'])} "
                      f"{entry['t_dec']} {entry['t_rec']} {length} {int(entry['fcs_bad'])} "
                      f"{entry['sec']} {entry['ns']} {' '.join(str(f) for f in fields)} {len(words)}\n")
            out.write(" ".join(f"{w:08x}" for w in words) + "\n")
    with open(f"{args.out}/stimulus.json", "w") as out:
        json.dump(dict(frames=frames, budgets=BUDGETS, red=RED, queue_map=queue_map,
                       phases=dict(traffic=PHASE_TRAFFIC, fairness=PHASE_FAIRNESS, flood=PHASE_FLOOD,
                                   burst=PHASE_BURST, train=PHASE_TRAIN, resets=PHASE_RESETS),
                       trains=trains,
                       during_clear=during_clear), out)


if __name__ == "__main__":
    main()
