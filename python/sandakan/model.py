"""Bit-exact reference model of the probe's per-frame decisions."""

import struct
import zlib
from dataclasses import dataclass

from .compiler import (ABSENT_ROW, INGRESS_TABLE, RuleSet, SLICE_MASK, SLICE_WIDTH, SLICES,
                       STRIDE_FIELDS)

MIN_FRAME = 64
CHANNELS = 4096
QUEUES = 8
BUDGET_MASK = 0x0FFFFFFF
DEFAULT_RESET_ACTION = 0x00000001
RUNT_RESET_ACTION = 0x00000000


# parser

@dataclass
class Key:
    port: int = 0
    vlan: int = 0
    vlan_valid: bool = False
    sa: int = 0
    sa_valid: bool = False
    da: int = 0
    da_valid: bool = False
    proto: int = 0
    proto_valid: bool = False
    sp: int = 0
    sp_valid: bool = False
    dp: int = 0
    dp_valid: bool = False
    fragment: bool = False
    header_length: int = 14


def parse(frame, port):
    data = bytes(frame[:-4]) if len(frame) >= 4 else b""
    key = Key(port=port)
    if len(data) < 14:
        return key

    ethertype = data[12] << 8 | data[13]
    l2 = 14
    if ethertype == 0x8100 and len(data) >= 18:
        key.vlan = (data[14] << 8 | data[15]) & 0xFFF
        key.vlan_valid = True
        ethertype = data[16] << 8 | data[17]
        l2 = 18
    key.header_length = l2

    if ethertype != 0x0800 or len(data) <= l2:
        return key
    version, ihl = data[l2] >> 4, data[l2] & 0xF
    ip_end = l2 + 4 * ihl
    if version != 4 or ihl < 5 or ip_end > len(data):
        return key

    key.sa, key.sa_valid = int.from_bytes(data[l2 + 12:l2 + 16], "big"), True
    key.da, key.da_valid = int.from_bytes(data[l2 + 16:l2 + 20], "big"), True
    key.proto, key.proto_valid = data[l2 + 9], True
    flags = data[l2 + 6] << 8 | data[l2 + 7]
    key.fragment = bool(flags & 0x2000) or (flags & 0x1FFF) != 0
    key.header_length = ip_end

    total_length = data[l2 + 2] << 8 | data[l2 + 3]
    ports_inside = total_length >= 4 * ihl + 4
    if not key.fragment and key.proto in (6, 17) and ports_inside and ip_end + 4 <= len(data):
        key.sp, key.sp_valid = data[ip_end] << 8 | data[ip_end + 1], True
        key.dp, key.dp_valid = data[ip_end + 2] << 8 | data[ip_end + 3], True
        key.header_length = ip_end + 4
    return key


# lookup

@dataclass
class Result:
    matched: bool
    rule: int
    action: int

    @property
    def forward(self):
        return bool(self.action & 1)

    @property
    def capture(self):
        return bool(self.action >> 1 & 1)

    @property
    def channel(self):
        return self.action >> 4 & 0xFFF

    @property
    def snap(self):
        return self.action >> 16 & 0x7FF


def _field_value(key, name):
    return {
        "src": (key.sa_valid, key.sa),
        "dst": (key.da_valid, key.da),
        "proto": (key.proto_valid, key.proto),
        "sport": (key.sp_valid, key.sp),
        "dport": (key.dp_valid, key.dp),
    }[name]


def classify(image, key):
    rows = []
    for name, first, width in STRIDE_FIELDS:
        valid, value = _field_value(key, name)
        for stride in range(width // 4):
            row = value >> (width - 4 * (stride + 1)) & 0xF if valid else ABSENT_ROW
            rows.append((first + stride, row))
    rows.append((INGRESS_TABLE, key.port))

    intervals = []
    for f, (valid, value) in enumerate(((key.sp_valid, key.sp), (key.dp_valid, key.dp))):
        if valid:
            intervals.append((f, sum(1 for b in image.bounds[f] if b <= value)))

    for s in range(SLICES):
        vector = SLICE_MASK
        for table, row in rows:
            vector &= image.stride[table][s][row]
        for f, k in intervals:
            vector &= image.ivec[f][k][s]
        if vector:
            rule = s * SLICE_WIDTH + ((vector & -vector).bit_length() - 1)
            return Result(True, rule, image.action[rule])

    default = image.default_action
    return Result(False, 0, DEFAULT_RESET_ACTION if default is None else default)


def evaluate_rules(rules, key):
    default = None
    if isinstance(rules, RuleSet):
        default = rules.default
        rules = rules.rules
    for index, rule in enumerate(rules):
        if key.port not in rule.ingress:
            continue
        if all(getattr(rule, name).accepts(*_field_value(key, name))
               for name in ("src", "dst", "proto", "sport", "dport")):
            return Result(True, index, rule.action)
    return Result(False, 0, DEFAULT_RESET_ACTION if default is None else default)


# frame verdict

@dataclass
class Verdict(Result):
    lookup: bool = False
    runt: bool = False
    key: Key | None = None


def frame_verdict(image, frame, port, rx_er=False, lookup_issued=False):
    runt = len(frame) < MIN_FRAME
    if runt or (rx_er and not lookup_issued):
        action = image.runt_action
        action = RUNT_RESET_ACTION if action is None else action
        return Verdict(False, 0, action, lookup=False, runt=runt, key=None)
    key = parse(frame, port)
    result = classify(image, key)
    return Verdict(result.matched, result.rule, result.action, lookup=True, runt=False, key=key)


# FCS and test frames

def fcs(data):
    return struct.pack("<I", zlib.crc32(bytes(data)) & 0xFFFFFFFF)


def fcs_ok(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == bytes(frame[-4:])


def _address(text):
    return bytes(int(octet) for octet in text.split("."))


def _checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def build_frame(kind="udp", src="10.0.0.1", dst="10.0.0.2", sport=1024, dport=80, proto=None,
                vlan=None, ip_options=b"", more_fragments=False, fragment_offset=0, payload=b"",
                length=None, bad_fcs=False, dst_mac=bytes.fromhex("020000000002"),
                src_mac=bytes.fromhex("020000000001")):
    if kind == "arp":
        ethertype = 0x0806
        body = struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + src_mac + _address(src) \
            + bytes(6) + _address(dst) + payload
    elif kind == "ipv6":
        ethertype = 0x86DD
        body = struct.pack(">IHBB", 0x60000000, len(payload), 59, 64) + bytes(32) + payload
    else:
        ethertype = 0x0800
        if kind == "tcp":
            number = 6
            layer4 = struct.pack(">HHIIBBHHH", sport, dport, 1, 0, 0x50, 0x02, 8192, 0, 0)
        elif kind == "udp":
            number = 17
            layer4 = struct.pack(">HHHH", sport, dport, 8 + len(payload), 0)
        elif kind == "icmp":
            number = 1
            layer4 = struct.pack(">BBHHH", 8, 0, 0, 1, 1)
        elif kind == "ip":
            number = proto
            layer4 = b""
        else:
            raise ValueError(f"unknown frame kind {kind!r}")
        options = bytes(ip_options) + bytes(-len(ip_options) % 4)
        ihl = 5 + len(options) // 4
        total = 4 * ihl + len(layer4) + len(payload)
        flags = (0x2000 if more_fragments else 0) | (fragment_offset & 0x1FFF)
        header = struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, 0, total, 1, flags, 64, number, 0,
                             _address(src), _address(dst)) + options
        header = header[:10] + struct.pack(">H", _checksum(header)) + header[12:]
        body = header + layer4 + payload

    tag = struct.pack(">HH", 0x8100, vlan & 0xFFF) if vlan is not None else b""
    data = bytes(dst_mac) + bytes(src_mac) + tag + struct.pack(">H", ethertype) + body
    wanted = MIN_FRAME - 4 if length is None else length - 4
    if length is None:
        data = data + bytes(max(0, wanted - len(data)))
    elif wanted >= len(data):
        data = data + bytes(wanted - len(data))
    else:
        data = data[:max(0, wanted)]
    check = fcs(data)
    if bad_fcs:
        check = bytes(b ^ 0xFF for b in check)
    return data + check


# channel policer

class Policer:
    def __init__(self):
        self.budget = [0] * CHANNELS
        self.reset()

    def reset(self):
        self._count = [0] * CHANNELS
        self._interval = [None] * CHANNELS

    def count(self, channel, interval):
        return self._count[channel] if self._interval[channel] == interval else 0

    def offer(self, channel, length, interval):
        count = self.count(channel, interval)
        admitted = count + length <= self.budget[channel] & BUDGET_MASK
        self._count[channel] = count + length if admitted else count
        self._interval[channel] = interval
        return admitted


# flow hash and queue

def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def hash_message(key):
    if key is None or not key.sa_valid:
        return bytes(13)
    first = key.sa << 16 | (key.sp if key.sp_valid else 0)
    second = key.da << 16 | (key.dp if key.dp_valid else 0)
    low, high = min(first, second), max(first, second)
    return low.to_bytes(6, "big") + high.to_bytes(6, "big") + bytes([key.proto])


def flow_hash(key):
    return crc32c(hash_message(key))


class QueueMap:
    def __init__(self):
        self.table = [i % QUEUES for i in range(256)]

    def queue(self, key):
        return self.table[flow_hash(key) & 0xFF]


# random early drop

class Lfsr:
    SEED = 0xACE1ACE1
    TAPS = 0x80200003

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = self.SEED

    def step(self):
        low = self.state & 1
        self.state >>= 1
        if low:
            self.state ^= self.TAPS
        return self.state

    def next16(self):
        for _ in range(16):
            self.step()
        return self.state & 0xFFFF


class RandomEarlyDrop:
    def __init__(self):
        self.min_threshold = [0xFFFFFF] * QUEUES
        self.max_threshold = [0xFFFFFF] * QUEUES
        self.max_probability = [0] * QUEUES
        self.lfsr = Lfsr()

    def reset(self):
        self.lfsr.reset()

    def drops(self, queue, occupancy, random):
        low, high = self.min_threshold[queue], self.max_threshold[queue]
        if occupancy >= high:
            return True
        if occupancy < low:
            return False
        return random * (high - low) < ((occupancy - low) * self.max_probability[queue]) << 8

    def offer(self, queue, occupancy):
        return not self.drops(queue, occupancy, self.lfsr.next16())


# capture record

def record_words(frame, port, verdict, queue, sec, ns):
    wire = len(frame)
    captured = min(wire, verdict.snap)
    header = [
        captured << 16 | wire,
        sec & 0xFFFFFFFF,
        (ns & 0x3FFFFFFF) | (0 if fcs_ok(frame) else 1 << 30) | (int(verdict.matched) << 31),
        verdict.channel | (verdict.rule if verdict.matched else 0) << 12 | (queue & 7) << 21
        | (port & 7) << 24,
    ]
    body = bytes(frame[:captured]) + bytes(-captured % 4)
    return header + list(struct.unpack(f"<{len(body) // 4}I", body))


def record_bytes(frame, port, verdict, queue, sec, ns):
    words = record_words(frame, port, verdict, queue, sec, ns)
    return struct.pack(f"<{len(words)}I", *words)
