"""Header FIFO stimulus for the parser testbench, built with the reference model's frame builder."""

import argparse
import json
import random
import struct
import sys

from sandakan.model import build_frame, fcs

HEADER_BYTES = 128
PREAMBLE = 7


def raw_frame(data, length=None):
    """A frame from raw bytes before the FCS, padded to 64 bytes or set to length."""
    wanted = 60 if length is None else length - 4
    data = bytes(data)
    data = data + bytes(max(0, wanted - len(data))) if len(data) <= wanted else data[:wanted]
    return data + fcs(data)


def ipv4_raw(version=4, ihl=5, proto=17, vlan=None, ethertype=0x0800, length=None, total=40):
    tag = struct.pack(">HH", 0x8100, vlan) if vlan is not None else b""
    header = struct.pack(">BBHHHBBH4s4s", version << 4 | ihl, 0, total, 7, 0, 64, proto, 0,
                         bytes([10, 1, 2, 3]), bytes([10, 4, 5, 6]))
    header += bytes(max(0, 4 * ihl - 20))
    ports = struct.pack(">HH", 5353, 53)
    return raw_frame(bytes(12) + tag + struct.pack(">H", ethertype) + header + ports, length)


def assorted(rng):
    """Every frame class the parser tells apart, in a shuffled order."""
    frames = [
        dict(frame=build_frame("udp")),
        dict(frame=build_frame("tcp", src="192.168.7.9", dst="172.16.0.1", sport=40000, dport=443)),
        dict(frame=build_frame("udp", vlan=0x123)),
        dict(frame=build_frame("tcp", vlan=0xFFF, sport=1, dport=65535)),
        dict(frame=build_frame("icmp")),
        dict(frame=build_frame("icmp", vlan=7)),
        dict(frame=build_frame("arp")),
        dict(frame=build_frame("arp", vlan=12)),
        dict(frame=build_frame("ipv6")),
        dict(frame=build_frame("ipv6", vlan=100, length=90)),
        dict(frame=build_frame("ip", proto=47)),
        dict(frame=build_frame("udp", ip_options=bytes(4))),
        dict(frame=build_frame("tcp", ip_options=bytes(range(40)), vlan=5)),
        dict(frame=build_frame("udp", ip_options=bytes(40), length=100)),
        dict(frame=build_frame("udp", more_fragments=True)),
        dict(frame=build_frame("udp", fragment_offset=185)),
        dict(frame=build_frame("tcp", more_fragments=True, fragment_offset=1, vlan=9)),
        dict(frame=build_frame("udp", bad_fcs=True)),
        dict(frame=build_frame("tcp", length=1518)),
        dict(frame=build_frame("udp", vlan=77, length=300)),
        dict(frame=build_frame("udp", length=129)),
        # headers cut by the FCS: IPv4 header or ports run into the last four bytes
        dict(frame=build_frame("udp", ip_options=bytes(40), vlan=3, length=64)),
        dict(frame=build_frame("udp", ip_options=bytes(40), vlan=3, length=80)),
        dict(frame=build_frame("udp", ip_options=bytes(40), vlan=3, length=81)),
        dict(frame=build_frame("udp", ip_options=bytes(40), vlan=3, length=82)),
        dict(frame=build_frame("udp", ip_options=bytes(40), vlan=3, length=86)),
        dict(frame=build_frame("tcp", ip_options=bytes(24), length=64)),
        dict(frame=build_frame("tcp", ip_options=bytes(24), length=65)),
        dict(frame=build_frame("tcp", ip_options=bytes(24), length=66)),
        dict(frame=build_frame("icmp", ip_options=bytes(40), vlan=3, length=78)),
        # raw headers the builder does not make
        dict(frame=ipv4_raw(ihl=4)),
        dict(frame=ipv4_raw(ihl=0)),
        dict(frame=ipv4_raw(version=6)),
        dict(frame=ipv4_raw(ihl=15, proto=6, vlan=0x100)),
        dict(frame=ipv4_raw(vlan=0x0800)),
        dict(frame=raw_frame(bytes(12) + bytes.fromhex("8100 0005 8100 0006 0800") + bytes(40))),
        dict(frame=raw_frame(bytes(12) + bytes.fromhex("88a8 0005 0800") + bytes(40))),
        # total length: ports only inside the datagram
        dict(frame=ipv4_raw(proto=6, total=20)),
        dict(frame=ipv4_raw(proto=17, total=23, vlan=5)),
        dict(frame=ipv4_raw(proto=17, total=24)),
        dict(frame=ipv4_raw(proto=6, total=19)),
        dict(frame=ipv4_raw(proto=6, total=0, vlan=2)),
        dict(frame=ipv4_raw(proto=17, total=0x0100)),
        dict(frame=ipv4_raw(proto=6, total=0xFFFF, ihl=15)),
        dict(frame=ipv4_raw(proto=17, ihl=15, total=63, vlan=9)),
        dict(frame=ipv4_raw(proto=17, ihl=15, total=64, vlan=9)),
        dict(frame=ipv4_raw(proto=6, ihl=9, total=40, length=100)),
        dict(frame=ipv4_raw(proto=6, ihl=9, total=39, length=100)),
        # runts, errors and aborts
        dict(frame=build_frame("udp", length=63)),
        dict(frame=build_frame("udp", length=60)),
        dict(frame=build_frame("udp", length=17)),
        dict(frame=build_frame("udp", length=5)),
        dict(frame=build_frame("udp", length=1)),
        dict(frame=build_frame("tcp", vlan=4, length=40)),
        dict(frame=build_frame("udp"), rx_er=True),
        dict(frame=build_frame("udp", length=200), rx_er=True),
        dict(frame=build_frame("udp", ip_options=bytes(40), vlan=3, length=80), rx_er=True),
        dict(frame=build_frame("udp", length=30), rx_er=True),
        dict(frame=build_frame("tcp", length=70), aborted=True),
        dict(frame=build_frame("tcp", ip_options=bytes(40), length=70), aborted=True),
        dict(frame=build_frame("udp"), lost=3),
        dict(frame=build_frame("arp"), lost=15),
    ]
    rng.shuffle(frames)
    return frames


class Schedule:
    def __init__(self, first_frame):
        self.lines = []
        self.frames = []
        self.cycle = [100, 100]
        self.frame_no = [first_frame, first_frame + 7]
        self.phase = "normal"

    def frame(self, port, item, gap, partial_words=None, cut=None):
        frame = item["frame"]
        start = self.cycle[port]
        number = self.frame_no[port] & 0xFFF
        self.frame_no[port] += 1
        length = len(frame)
        lost = item.get("lost", 0)
        self.lines.append(f"W {start} {port} 1 0 {lost << 28 | number << 8:08x}")
        header = frame[:HEADER_BYTES]
        words = [header[i:i + 4] for i in range(0, len(header), 4)]
        if partial_words is not None:
            words = words[:partial_words]
        for index, word in enumerate(words):
            value = int.from_bytes(word, "little")
            ready = start + 4 * index + len(word)
            self.lines.append(f"W {ready} {port} 0 {len(word) - 1} {value:08x}")
        record = dict(port=port, frame_no=number, frame=frame.hex(), start=start,
                      rx_er=item.get("rx_er", False), aborted=item.get("aborted", False),
                      lost=lost, cut=cut, received=sum(len(w) for w in words), phase=self.phase,
                      word_ready=[start + 4 * i + len(w) for i, w in enumerate(words)])
        if partial_words is None:
            eof = (number << 20 | item.get("aborted", False) << 17 | item.get("rx_er", False) << 16
                   | (length < 64) << 14 | (length & 0x3FFF))
            end = start + length + 1
            self.lines.append(f"W {end} {port} 2 0 {eof:08x}")
            record["eof"] = eof
            self.cycle[port] = start + length + PREAMBLE + gap
        else:
            self.cycle[port] = start + 4 * len(words) + 2
        self.frames.append(record)
        return record

    def cut(self, port, item, words, delay):
        """A frame whose receive domain is reset delay cycles after its last word is ready."""
        record = self.frame(port, item, 8, partial_words=words, cut="reset")
        reset_at = (record["word_ready"][-1] if words else record["start"]) + delay
        record["reset_at"] = reset_at
        self.lines.append(f"R {reset_at} {port} 40 0 0")
        self.cycle[port] = reset_at + 60
        return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=["full", "latency", "flood"], default="full")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    schedule = Schedule(4090)

    if args.mode == "flood":
        # Worst legal runt load: frames of no data 15 byte times apart on both ports (one
        # preamble byte dropped, 8-byte gaps), each run behind a frame whose lookup is still
        # out, with the classifier serving the pair only once in 32 cycles. No SOF may go stale.
        for index in range(24):
            for port in (0, 1):
                schedule.frame(port, dict(frame=build_frame("udp", sport=index, dport=port)), 8)
                for count in range(rng.randrange(1, 90)):
                    if count % 16 == 5:
                        runt = build_frame("udp", length=rng.choice([1, 9, 63]))
                        schedule.frame(port, dict(frame=runt), 8)
                    else:
                        schedule.frame(port, dict(frame=b""), 8)

        # a long run, which a statistics path paced at the runt rate itself never catches up with
        for index in range(1500):
            for port in (0, 1):
                if index % 100 == 99:
                    schedule.frame(port, dict(frame=build_frame("tcp", sport=index, dport=port)), 8)
                schedule.frame(port, dict(frame=b""), 8)

        # Out of specification: frames 3 byte times apart, far more than the parser can take.
        # Stamps must stay right, and the frames read too late are dropped.
        base = max(schedule.cycle) + 50
        schedule.cycle = [base, base + 3]
        schedule.phase = "overrun"
        for index in range(400):
            for port in (0, 1):
                if index % 50 == 0:
                    schedule.frame(port, dict(frame=build_frame("tcp", sport=index)), 8)
                schedule.frame(port, dict(frame=b""), -4)
        schedule.phase = "normal"
        base = max(schedule.cycle) + 4000
        schedule.cycle = [base, base]
        for index in range(20):
            for port in (0, 1):
                schedule.frame(port, dict(frame=build_frame("udp", sport=index)), 8)
                schedule.frame(port, dict(frame=b""), 8)
    elif args.mode == "latency":
        # one frame at a time, ports taking turns, classifier always ready
        for index, item in enumerate(assorted(rng) * 2):
            port = index % 2
            schedule.cycle[port] = max(schedule.cycle)
            schedule.frame(port, item, 200)
            schedule.cycle[port] += 300
    else:
        # assorted frames on both ports with short random gaps
        for _ in range(3):
            for port in (0, 1):
                for item in assorted(rng):
                    schedule.frame(port, item, rng.choice([8, 8, 9, 12, 20]))

        # line rate minimum frames on both ports, 8-byte gaps
        base = max(schedule.cycle) + 50
        schedule.cycle = [base, base + rng.randrange(79)]
        for index in range(300):
            for port in (0, 1):
                kind = ("udp", "tcp", "icmp", "arp")[(index + port) % 4]
                schedule.frame(port, dict(frame=build_frame(kind, vlan=index if index % 3 == 0 else None,
                                                             sport=index, dport=port)), 8)

        # port 0 stops mid-header and its receive domain is reset, port 1 keeps going
        base = max(schedule.cycle) + 50
        schedule.cycle = [base, base]
        for index in range(40):
            schedule.frame(1, dict(frame=build_frame("tcp", sport=index)), 8)
        schedule.frame(0, dict(frame=build_frame("udp", vlan=1)), 8)
        schedule.cut(0, dict(frame=build_frame("udp", sport=999)), 6, 3)
        for index in range(10):
            schedule.frame(0, dict(frame=build_frame("udp", sport=index + 7)), 8)

        # frames whose EOF word never comes, before and after their lookup
        base = max(schedule.cycle) + 50
        schedule.cycle = [base, base]
        for index in range(6):
            schedule.frame(1, dict(frame=build_frame("tcp", sport=index)), 8)
            schedule.frame(1, dict(frame=build_frame("udp", length=100)), 8,
                           partial_words=(8, 20)[index % 2], cut="no_eof")

        # runts after lookups on one port, so runt verdicts must wait for the lookups
        base = max(schedule.cycle) + 50
        schedule.cycle = [base, base]
        for index in range(60):
            schedule.frame(0, dict(frame=build_frame("udp", sport=index)), 8)
            schedule.frame(0, dict(frame=build_frame("udp", length=rng.choice([1, 10, 63]))), 8)
            schedule.frame(1, dict(frame=build_frame("udp", length=rng.choice([1, 20]))), 8)

        # receive resets around the word that completes the key, and at both ends of the header
        base = max(schedule.cycle) + 50
        schedule.cycle = [base, base]
        for delay in range(-3, 8):
            schedule.frame(0, dict(frame=build_frame("tcp", sport=delay + 100)), 8)
            schedule.cut(1, dict(frame=build_frame("udp", length=100, sport=delay + 200)), 16, delay)
            schedule.frame(1, dict(frame=build_frame("udp", sport=delay + 300)), 8)
            schedule.cycle[0] = max(schedule.cycle)
        schedule.cut(0, dict(frame=build_frame("udp", length=300)), 0, 1)
        schedule.cut(0, dict(frame=build_frame("udp", length=300)), 32, 6)
        schedule.cut(1, dict(frame=build_frame("udp", length=40)), 5, 1)
        schedule.frame(0, dict(frame=build_frame("udp")), 8)
        schedule.frame(1, dict(frame=build_frame("udp")), 8)

        # runt bursts: with the classifier stalled, each port's first runt verdict waits for a
        # lookup, the header FIFOs fill with 1-byte runts, and their frame ends then drain at once
        base = max(schedule.cycle) + 50
        schedule.cycle = [base, base + 7]
        schedule.phase = "stall"
        schedule.lines.append(f"S {base} 0 700 0 0")
        for port in (0, 1):
            schedule.frame(port, dict(frame=build_frame("udp", sport=port)), 13)
        for index in range(40):
            for port in (0, 1):
                lost = 1 + index % 15 if index < 30 else 0
                schedule.frame(port, dict(frame=build_frame("udp", length=1), lost=lost), 13)

    if args.mode == "full":
        # Lookups and runts interleaved on one port while the classifier is stalled. The runts
        # between two lookups are freed by the first result and must be gone before the second.
        base = max(schedule.cycle) + 800
        schedule.cycle = [base, base + 5]
        schedule.lines.append(f"S {base} 0 400 0 0")
        for index in range(3):
            for port in (0, 1):
                schedule.frame(port, dict(frame=build_frame("udp", sport=index)), 8)
                for _ in range(2 + 2 * index):
                    schedule.frame(port, dict(frame=b""), 8)
        schedule.cycle = [max(schedule.cycle) + 600] * 2

    end = max(schedule.cycle) + 400
    schedule.lines.sort(key=lambda line: int(line.split()[1]))
    with open(f"{args.out}/stimulus.txt", "w") as handle:
        handle.write("\n".join(schedule.lines) + f"\nE {end} 0 0 0 0\n")
    with open(f"{args.out}/frames.json", "w") as handle:
        json.dump(schedule.frames, handle)
    print(f"{len(schedule.frames)} frames, {len(schedule.lines)} lines, end at cycle {end}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
