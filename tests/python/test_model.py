"""Bit-exact model: parser, verdict, FCS, hash, policer, random early drop and capture record."""

import math
import pathlib
import random
import struct

import pytest

from sandakan import (Lfsr, Policer, QueueMap, RandomEarlyDrop, build_frame, compile_rules, crc32c,
                      evaluate_rules, fcs, fcs_ok, flow_hash, frame_verdict, parse, parse_rules, record_bytes,
                      record_words)
from sandakan.model import hash_message

ROOT = pathlib.Path(__file__).resolve().parents[2]
RULES = ROOT / "tests" / "cases" / "rules"


# frames built by hand

def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = crc >> 1 ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def castagnoli(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = crc >> 1 ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def with_fcs(data):
    return bytes(data) + struct.pack("<I", crc32(data))


def ethernet(ethertype, tags=()):
    header = bytes.fromhex("020000000002020000000001")
    for tci in tags:
        header += struct.pack(">HH", 0x8100, tci)
    return header + struct.pack(">H", ethertype)


def ipv4(proto, src=0x0A000001, dst=0x0A000002, ihl=5, flags_offset=0, version=4, total=None):
    total = ihl * 4 + 8 if total is None else total
    header = struct.pack(">BBHHHBBHII", version << 4 | ihl, 0, total, 1, flags_offset, 64, proto, 0, src, dst)
    return header + bytes(max(0, ihl * 4 - 20))


def address(text):
    octets = [int(octet) for octet in text.split(".")]
    return octets[0] << 24 | octets[1] << 16 | octets[2] << 8 | octets[3]


def fields(key):
    return {name: getattr(key, name) for name in (
        "port", "vlan", "vlan_valid", "sa", "sa_valid", "da", "da_valid", "proto", "proto_valid", "sp",
        "sp_valid", "dp", "dp_valid", "fragment", "header_length")}


def expected_key(port, vlan=None, sa=None, da=None, proto=None, sp=None, dp=None, fragment=False, length=14):
    return {
        "port": port, "vlan": vlan or 0, "vlan_valid": vlan is not None,
        "sa": sa or 0, "sa_valid": sa is not None, "da": da or 0, "da_valid": da is not None,
        "proto": proto or 0, "proto_valid": proto is not None, "sp": sp or 0, "sp_valid": sp is not None,
        "dp": dp or 0, "dp_valid": dp is not None, "fragment": fragment, "header_length": length,
    }


# parser

def test_parse_untagged_udp():
    """Bit-exact model, Parser: untagged UDP."""
    frame = build_frame(kind="udp", src="10.1.2.3", dst="172.16.0.9", sport=1234, dport=53)
    assert len(frame) == 64 and fcs_ok(frame)
    assert fields(parse(frame, 3)) == expected_key(3, sa=0x0A010203, da=0xAC100009, proto=17, sp=1234, dp=53,
                                                   length=38)


def test_parse_tagged_tcp():
    """Bit-exact model, Parser: one 802.1Q tag moves the IPv4 header by 4 bytes."""
    frame = build_frame(kind="tcp", vlan=100, sport=40000, dport=443)
    assert fields(parse(frame, 0)) == expected_key(0, vlan=100, sa=0x0A000001, da=0x0A000002, proto=6, sp=40000,
                                                   dp=443, length=42)


def test_parse_vid_low_bits():
    """Bit-exact model, Parser: the VID is the low 12 bits of the tag control word."""
    data = ethernet(0x0800, tags=(0xE064,)) + ipv4(17) + struct.pack(">HH", 7, 9) + bytes(30)
    key = parse(with_fcs(data), 1)
    assert (key.vlan, key.vlan_valid, key.sp, key.dp, key.header_length) == (0x064, True, 7, 9, 42)


@pytest.mark.parametrize("options, length", [(bytes(8), 46), (b"\x01\x01\x01", 42), (bytes(40), 78)])
def test_parse_ip_options(options, length):
    """Bit-exact model, Parser: options are skipped by IHL."""
    frame = build_frame(kind="tcp", ip_options=options, sport=5, dport=6, length=100)
    key = parse(frame, 2)
    assert (key.sp, key.sp_valid, key.dp, key.dp_valid, key.header_length) == (5, True, 6, True, length)
    assert key.sa == 0x0A000001 and key.proto == 6


def test_parse_worst_header():
    """Bit-exact model, Parser: one tag, a 60-byte IPv4 header and ports need 82 bytes."""
    frame = build_frame(kind="udp", vlan=4095, ip_options=bytes(40), sport=1, dport=2, length=128)
    key = parse(frame, 7)
    assert fields(key) == expected_key(7, vlan=4095, sa=0x0A000001, da=0x0A000002, proto=17, sp=1, dp=2, length=82)


@pytest.mark.parametrize("more, offset", [(True, 0), (True, 185), (False, 370)])
def test_parse_fragments_have_no_ports(more, offset):
    """Bit-exact model, Parser: MF or a non-zero offset makes a fragment without ports."""
    frame = build_frame(kind="udp", more_fragments=more, fragment_offset=offset, sport=1000, dport=80)
    assert fields(parse(frame, 4)) == expected_key(4, sa=0x0A000001, da=0x0A000002, proto=17, fragment=True,
                                                   length=34)
    tagged = build_frame(kind="tcp", vlan=3, more_fragments=more, fragment_offset=offset)
    assert fields(parse(tagged, 4)) == expected_key(4, vlan=3, sa=0x0A000001, da=0x0A000002, proto=6,
                                                    fragment=True, length=38)


def test_parse_fragment_flag_bits():
    """Bit-exact model, Parser: MF is bit 13 and the offset bits 12:0, DF does not count."""
    for word, fragment in ((0x4000, False), (0x2000, True), (0x0001, True), (0x1FFF, True), (0x0000, False)):
        data = ethernet(0x0800) + ipv4(6, flags_offset=word) + struct.pack(">HH", 1, 2) + bytes(30)
        key = parse(with_fcs(data), 0)
        assert key.fragment == fragment and key.sp_valid == (not fragment)


@pytest.mark.parametrize("kind, proto", [("icmp", 1), ("ip", 47), ("ip", 132)])
def test_parse_other_protocols_have_no_ports(kind, proto):
    """Bit-exact model, Parser: only protocols 6 and 17 have ports."""
    frame = build_frame(kind=kind, proto=proto if kind == "ip" else None)
    assert fields(parse(frame, 5)) == expected_key(5, sa=0x0A000001, da=0x0A000002, proto=proto, length=34)


@pytest.mark.parametrize("kind", ["arp", "ipv6"])
def test_parse_not_ipv4(kind):
    """Bit-exact model, Parser: ARP and IPv6 have only the ingress port and VLAN."""
    assert fields(parse(build_frame(kind=kind, src="0.0.0.1", dst="0.0.0.2"), 6)) == expected_key(6)
    assert fields(parse(build_frame(kind=kind, vlan=9), 6)) == expected_key(6, vlan=9, length=18)


def test_parse_cut_headers():
    """Bit-exact model, Parser: a header that does not fit the data bytes is not used."""
    ports = struct.pack(">HH", 1111, 2222)

    cut_ip = with_fcs(ethernet(0x0800) + ipv4(6)[:19])
    assert fields(parse(cut_ip, 0)) == expected_key(0)

    whole_ip = with_fcs(ethernet(0x0800) + ipv4(6))
    assert fields(parse(whole_ip, 0)) == expected_key(0, sa=0x0A000001, da=0x0A000002, proto=6, length=34)

    # the FCS would hold the ports, but the parser never reads it
    fcs_as_ports = with_fcs(ethernet(0x0800) + ipv4(17) + ports[:2])
    assert fields(parse(fcs_as_ports, 0)) == expected_key(0, sa=0x0A000001, da=0x0A000002, proto=17, length=34)

    exact = with_fcs(ethernet(0x0800) + ipv4(17) + ports)
    assert fields(parse(exact, 0)) == expected_key(0, sa=0x0A000001, da=0x0A000002, proto=17, sp=1111, dp=2222,
                                                   length=38)

    padded_long_header = with_fcs((ethernet(0x0800) + ipv4(6, ihl=15))[:60])
    assert len(padded_long_header) == 64
    assert fields(parse(padded_long_header, 0)) == expected_key(0)


def test_parse_padding_is_not_ports():
    """Bit-exact model, Parser: a 20-byte TCP datagram padded to 64 bytes has no ports."""
    frame = with_fcs(ethernet(0x0800) + ipv4(6, total=20) + bytes(26))
    assert len(frame) == 64
    assert fields(parse(frame, 0)) == expected_key(0, sa=0x0A000001, da=0x0A000002, proto=6, length=34)

    # a rule on port 0 must not match the padding
    image = compile_rules("dport=0 action=drop\naction=forward\n", 0)
    assert frame_verdict(image, frame, 0).forward


@pytest.mark.parametrize("ihl, total, ports", [
    (5, 23, False), (5, 24, True), (5, 28, True), (5, 0xFFFF, True), (5, 0x0100, True),
    (6, 27, False), (6, 28, True), (15, 63, False), (15, 64, True), (15, 20, False),
])
def test_parse_ports_inside_total_length(ihl, total, ports):
    """Bit-exact model, Parser: ports count only when total length >= IHL x 4 + 4."""
    data = ethernet(0x0800, tags=(7,)) + ipv4(17, ihl=ihl, total=total) + struct.pack(">HH", 3, 4) + bytes(30)
    key = parse(with_fcs(data), 2)
    assert (key.sp_valid, key.dp_valid) == (ports, ports)
    assert (key.sp, key.dp) == ((3, 4) if ports else (0, 0))
    assert key.header_length == 18 + 4 * ihl + (4 if ports else 0)


@pytest.mark.parametrize("total", [0, 1, 19])
def test_parse_total_length_under_header(total):
    """Bit-exact model, Parser: a total length under IHL x 4 keeps addresses and protocol, no ports."""
    data = ethernet(0x0800) + ipv4(6, total=total) + struct.pack(">HH", 80, 443) + bytes(30)
    assert fields(parse(with_fcs(data), 1)) == expected_key(1, sa=0x0A000001, da=0x0A000002, proto=6, length=34)


def test_parse_cut_tag():
    """Bit-exact model, Parser: a tag with fewer than 18 data bytes leaves a 14-byte layer 2 header."""
    short_tag = with_fcs(ethernet(0x8100)[:12] + struct.pack(">HH", 0x8100, 0x0123))
    assert fields(parse(short_tag, 0)) == expected_key(0)


def test_parse_bad_ipv4_headers():
    """Bit-exact model, Parser: version other than 4, IHL under 5 and a second tag are not IPv4."""
    tail = struct.pack(">HH", 1, 2) + bytes(40)
    for header in (ipv4(6, version=6), ipv4(6, ihl=4), ipv4(6, ihl=0)):
        assert fields(parse(with_fcs(ethernet(0x0800) + header + tail), 1)) == expected_key(1)
    double = ethernet(0x0800, tags=(0x0005, 0x0006)) + ipv4(6) + tail
    assert fields(parse(with_fcs(double), 1)) == expected_key(1, vlan=5, length=18)
    assert fields(parse(with_fcs(ethernet(0x86DD) + ipv4(6) + tail), 1)) == expected_key(1)


# frame verdict

VERDICT_RULES = "runt action=capture snap=64 channel=9\ndport=80 action=drop\naction=forward,capture channel=3\n"


def test_runt_takes_runt_action():
    """Bit-exact model, Frame verdict: a frame under 64 bytes takes RUNT_ACTION without a lookup."""
    image = compile_rules(VERDICT_RULES, 0)
    verdict = frame_verdict(image, build_frame(kind="udp", dport=80, length=63), 0)
    assert (verdict.matched, verdict.rule, verdict.action) == (False, 0, 0x00400092)
    assert (verdict.lookup, verdict.runt, verdict.key) == (False, True, None)
    assert verdict.capture and not verdict.forward and verdict.snap == 64 and verdict.channel == 9

    full = frame_verdict(image, build_frame(kind="udp", dport=80, length=64), 0)
    assert (full.matched, full.rule, full.action, full.lookup, full.runt) == (True, 0, 0, True, False)
    assert full.key is not None and full.key.dp == 80

    for length in (1, 17, 60):
        assert frame_verdict(image, bytes(length), 0).runt


def test_runt_reset_action():
    """Bit-exact model, Frame verdict: without a runt line the runt action is 0 (drop)."""
    image = compile_rules("action=forward,capture", 0)
    verdict = frame_verdict(image, build_frame(length=40), 1)
    assert (verdict.action, verdict.forward, verdict.capture, verdict.lookup) == (0, False, False, False)


def test_runt_action_comes_from_the_bank_image():
    """Bit-exact model, Frame verdict: a runt takes the runt word its own bank holds, never another set's."""
    runt = build_frame(length=60)
    old = compile_rules("runt action=forward\ndefault action=drop\n", 0)
    new = compile_rules("dport=80 action=forward\n", 1)
    for image, word in ((old, 0x00000001), (new, 0x00000000)):
        verdict = frame_verdict(image, runt, 3)
        assert (verdict.action, verdict.lookup, verdict.runt) == (word, False, True)
        assert image.register_writes()[-1] == (0x100000 + 0x40000 * image.bank + 0x30804, word)


def test_rx_error_before_and_after_lookup():
    """Bit-exact model, Frame verdict: RX_ER takes the runt action only when no lookup was issued."""
    image = compile_rules(VERDICT_RULES, 1)
    frame = build_frame(kind="tcp", dport=80, length=300)
    early = frame_verdict(image, frame, 2, rx_er=True, lookup_issued=False)
    assert (early.action, early.lookup, early.key) == (0x00400092, False, None)
    late = frame_verdict(image, frame, 2, rx_er=True, lookup_issued=True)
    assert (late.matched, late.rule, late.action, late.lookup) == (True, 0, 0, True)


def test_bad_fcs_is_classified():
    """Bit-exact model, Frame verdict: a bad FCS is parsed and classified."""
    image = compile_rules(VERDICT_RULES, 0)
    frame = build_frame(kind="udp", dport=81, bad_fcs=True)
    assert not fcs_ok(frame)
    verdict = frame_verdict(image, frame, 0)
    assert (verdict.matched, verdict.rule, verdict.action, verdict.lookup) == (True, 1, 0x33, True)


# DR-04

ABSENT_CASES = [
    ("ARP with zero addresses", dict(kind="arp", src="0.0.0.5", dst="0.0.0.6"), 0, 5),
    ("ARP on port 6", dict(kind="arp", src="0.0.0.5", dst="0.0.0.6"), 6, 4),
    ("tagged ARP", dict(kind="arp", vlan=12, src="0.0.0.0", dst="0.0.0.0"), 1, 5),
    ("IPv6", dict(kind="ipv6"), 1, 5),
    ("IPv6 on port 6", dict(kind="ipv6"), 6, 4),
    ("ICMP", dict(kind="icmp"), 2, 5),
    ("ICMP from 0/8", dict(kind="icmp", src="0.0.0.9"), 2, 0),
    ("first fragment to port 80", dict(kind="udp", sport=0, dport=80, more_fragments=True), 3, 5),
    ("middle fragment", dict(kind="udp", sport=0, dport=80, more_fragments=True, fragment_offset=185), 3, 5),
    ("last fragment", dict(kind="udp", sport=0, dport=53, fragment_offset=370), 3, 5),
    ("fragment from 0/8", dict(kind="udp", src="0.1.2.3", dport=80, more_fragments=True), 3, 0),
    ("UDP to port 80", dict(kind="udp", dport=80), 3, 1),
    ("UDP from port 0", dict(kind="udp", sport=0, dport=1000), 3, 2),
    ("UDP to port 53", dict(kind="udp", dport=53), 3, 3),
    ("TCP to port 53", dict(kind="tcp", dport=53), 3, 5),
    ("TCP on port 6", dict(kind="tcp", dport=53), 6, 4),
    ("UDP from 0/8", dict(kind="udp", src="0.0.0.0", dport=80), 3, 0),
]


@pytest.mark.parametrize("name, frame_fields, port, rule", ABSENT_CASES, ids=[case[0] for case in ABSENT_CASES])
def test_dr04_absent_fields(name, frame_fields, port, rule):
    """DR-04: ARP, IPv6, ICMP and fragments against address and port rules."""
    text = (RULES / "absent_fields.rules").read_text()
    image = compile_rules(text, 0)
    frame = build_frame(length=96, **frame_fields)
    verdict = frame_verdict(image, frame, port)
    assert (verdict.matched, verdict.rule, verdict.lookup) == (True, rule, True), name
    direct = evaluate_rules(parse_rules(text), parse(frame, port))
    assert (direct.matched, direct.rule, direct.action) == (True, rule, verdict.action)
    assert verdict.action == image.action[rule]


def test_dr04_absent_rows():
    """DR-04 and Rule compiler, Value and mask fields: row 16 is set only for an open field."""
    image = compile_rules((RULES / "absent_fields.rules").read_text(), 0)
    rows = [[image.stride[t][0][16] >> rule & 1 for t in range(26)] for rule in range(6)]
    assert rows[0] == [0] * 8 + [1] * 18
    assert rows[1] == [1] * 22 + [0] * 4
    assert rows[2] == [1] * 18 + [0] * 4 + [1] * 4
    assert rows[3] == [1] * 16 + [0] * 2 + [1] * 4 + [0] * 4
    assert rows[4] == [1] * 26
    assert rows[5] == [1] * 26


# FCS

@pytest.mark.parametrize("data, check", [
    (b"123456789", 0xCBF43926),
    (b"", 0x00000000),
    (b"The quick brown fox jumps over the lazy dog", 0x414FA339),
])
def test_fcs_check_values(data, check):
    """Bit-exact model, Frame verdict: fcs gives the IEEE 802.3 CRC-32, least significant byte first."""
    assert fcs(data) == struct.pack("<I", check)
    assert fcs_ok(data + struct.pack("<I", check))
    assert not fcs_ok(data + struct.pack(">I", check ^ 1))


def test_fcs_random_and_residue():
    """Bit-exact model, Frame verdict: fcs against a bitwise CRC-32, and the 802.3 residue."""
    rng = random.Random(32)
    for _ in range(50):
        data = rng.randbytes(rng.randrange(1, 200))
        assert fcs(data) == struct.pack("<I", crc32(data))
        assert crc32(data + fcs(data)) == 0x2144DF1C
        broken = bytearray(data + fcs(data))
        broken[rng.randrange(len(broken))] ^= 1 << rng.randrange(8)
        assert not fcs_ok(bytes(broken))


def test_build_frame_lengths_and_fcs():
    """Bit-exact model, Frame verdict: build_frame pads to 64, cuts to length, and bad_fcs inverts."""
    for length in (None, 20, 63, 64, 65, 1518):
        frame = build_frame(kind="tcp", length=length)
        assert len(frame) == (64 if length is None else length)
        assert frame[-4:] == struct.pack("<I", crc32(frame[:-4]))
    bad = build_frame(kind="udp", bad_fcs=True, length=80)
    assert bad[-4:] == bytes(byte ^ 0xFF for byte in struct.pack("<I", crc32(bad[:-4])))
    payload = build_frame(kind="udp", payload=b"\xAA" * 300)
    assert len(payload) == 14 + 20 + 8 + 300 + 4 and payload[42:342] == b"\xAA" * 300


# flow hash and queue

def test_crc32c_check_values():
    """Bit-exact model, Flow hash and queue: CRC-32C check value and 13 zero bytes."""
    assert crc32c(b"123456789") == 0xE3069283
    assert crc32c(bytes(13)) == 0xBC5BA5E4
    rng = random.Random(3)
    for _ in range(50):
        data = rng.randbytes(rng.randrange(40))
        assert crc32c(data) == castagnoli(data)


HASH_EXAMPLES = [
    (dict(kind="tcp", src="10.0.0.1", dst="10.0.0.2", sport=40000, dport=80),
     "0a0000019c40 0a0000020050 06", 0xFD3421DF, 7),
    (dict(kind="tcp", src="10.0.0.2", dst="10.0.0.1", sport=80, dport=40000),
     "0a0000019c40 0a0000020050 06", 0xFD3421DF, 7),
    (dict(kind="udp", src="192.168.1.7", dst="192.168.1.3", more_fragments=True),
     "c0a801030000 c0a801070000 11", 0xA7A0B320, 0),
    (dict(kind="arp"), "000000000000 000000000000 00", 0xBC5BA5E4, 4),
]


@pytest.mark.parametrize("frame_fields, message, value, queue", HASH_EXAMPLES)
def test_flow_hash_examples(frame_fields, message, value, queue):
    """Bit-exact model, Flow hash and queue: the examples table."""
    key = parse(build_frame(**frame_fields), 0)
    assert bytes(hash_message(key)) == bytes.fromhex(message.replace(" ", ""))
    assert flow_hash(key) == value
    assert QueueMap().queue(key) == queue


def test_flow_hash_without_lookup():
    """Bit-exact model, Flow hash and queue: a record without a lookup hashes as 13 zero bytes."""
    assert flow_hash(None) == 0xBC5BA5E4
    assert QueueMap().table == [i % 8 for i in range(256)]


def reference_message(sa, sp, da, dp, proto):
    first, second = sorted((sa << 16 | sp, da << 16 | dp))
    return first.to_bytes(6, "big") + second.to_bytes(6, "big") + bytes([proto])


def test_dr09_fragments_share_queue():
    """DR-09: every fragment of a datagram, the first one too, lands in one queue."""
    rng = random.Random(9)
    queues = QueueMap()
    seen = set()
    for _ in range(300):
        src, dst = (".".join(str(rng.randrange(256)) for _ in range(4)) for _ in range(2))
        kind = rng.choice(("udp", "tcp"))
        common = dict(kind=kind, src=src, dst=dst, sport=rng.randrange(65536), dport=rng.randrange(65536),
                      vlan=rng.choice((None, 7)), length=rng.choice((64, 200, 1500)))
        fragments = [build_frame(more_fragments=True, fragment_offset=0, **common),
                     build_frame(more_fragments=True, fragment_offset=185, **common),
                     build_frame(more_fragments=False, fragment_offset=370, **common)]
        keys = [parse(frame, rng.randrange(8)) for frame in fragments]
        message = reference_message(address(src), 0, address(dst), 0, 6 if kind == "tcp" else 17)
        assert {bytes(hash_message(key)) for key in keys} == {message}
        assert {flow_hash(key) for key in keys} == {castagnoli(message)}
        assert len({queues.queue(key) for key in keys}) == 1
        seen.add(queues.queue(keys[0]))
    assert len(seen) == 8


def test_dr09_flow_directions_share_queue():
    """DR-09 and Bit-exact model, Flow hash and queue: both directions of a TCP flow share a queue."""
    rng = random.Random(90)
    queues = QueueMap()
    for index in range(256):
        queues.table[index] = rng.randrange(8)
    for _ in range(300):
        a, b = (".".join(str(rng.randrange(256)) for _ in range(4)) for _ in range(2))
        pa, pb = rng.randrange(65536), rng.randrange(65536)
        forward = parse(build_frame(kind="tcp", src=a, dst=b, sport=pa, dport=pb), 0)
        backward = parse(build_frame(kind="tcp", src=b, dst=a, sport=pb, dport=pa, vlan=3), 1)
        message = reference_message(address(a), pa, address(b), pb, 6)
        assert bytes(hash_message(forward)) == bytes(hash_message(backward)) == message
        assert flow_hash(forward) == flow_hash(backward) == castagnoli(message)
        assert queues.queue(forward) == queues.queue(backward) == queues.table[castagnoli(message) & 0xFF]


# channel policer

def test_policer_example():
    """Bit-exact model, Channel policer: the W = 1,000 example on channel 3."""
    policer = Policer()
    policer.budget[3] = 1000
    assert [policer.offer(3, length, 5) for length in (600, 400, 64)] == [True, True, False]
    assert policer.count(3, 5) == 1000
    assert policer.offer(3, 64, 6) and policer.count(3, 6) == 64
    assert policer.count(3, 5) == 0 and policer.count(3, 7) == 0


def test_policer_back_to_back_and_channels():
    """Bit-exact model, Channel policer: back-to-back frames on one channel see each other."""
    policer = Policer()
    policer.budget[10] = 200
    policer.budget[11] = 200
    assert policer.offer(10, 100, 1) and policer.offer(11, 150, 1)
    assert policer.offer(10, 100, 1) and not policer.offer(10, 1, 1)
    assert not policer.offer(11, 51, 1) and policer.offer(11, 50, 1)
    assert policer.count(10, 1) == 200 and policer.count(11, 1) == 200


def test_policer_refused_frame_moves_interval():
    """Bit-exact model, Channel policer: a refused frame still writes the count and its interval."""
    policer = Policer()
    policer.budget[0] = 100
    assert policer.offer(0, 100, 4)
    assert not policer.offer(0, 101, 9)
    assert policer.count(0, 9) == 0 and policer.count(0, 4) == 0
    assert policer.offer(0, 100, 9)


def test_policer_limits():
    """Bit-exact model, Channel policer: zero budgets, the 28-bit budget and reset."""
    policer = Policer()
    assert all(budget == 0 for budget in policer.budget) and len(policer.budget) == 4096
    assert not policer.offer(4095, 1, 0)

    policer.budget[1] = 0x0FFFFFFF
    assert policer.offer(1, 0x0FFFFFFF, 2) and not policer.offer(1, 1, 2)

    policer.budget[2] = 1 << 28 | 1000
    assert not policer.offer(2, 1001, 0) and policer.offer(2, 1000, 0)

    policer.budget[5] = 500
    policer.offer(5, 400, 3)
    policer.reset()
    assert policer.count(5, 3) == 0 and policer.budget[5] == 500
    assert policer.offer(5, 500, 3)


# random early drop

def reference_lfsr(count, state=0xACE1ACE1):
    values = []
    for _ in range(count):
        for _ in range(16):
            low = state & 1
            state >>= 1
            if low:
                state ^= 0x80200003
        values.append(state & 0xFFFF)
    return values


def test_lfsr_sequence():
    """Bit-exact model, Random early drop: seed, step rule and the first three values of R."""
    lfsr = Lfsr()
    assert lfsr.state == 0xACE1ACE1
    assert [lfsr.next16() for _ in range(3)] == [0x1223, 0x6183, 0x7D4E]
    lfsr.reset()
    assert lfsr.state == 0xACE1ACE1
    assert [lfsr.next16() for _ in range(500)] == reference_lfsr(500)

    lfsr.reset()
    state = 0xACE1ACE1
    for _ in range(1000):
        state = state >> 1 ^ (0x80200003 if state & 1 else 0)
        lfsr.step()
        assert lfsr.state == state


def test_lfsr_polynomial():
    """Bit-exact model, Random early drop: output follows 1 + x + x^2 + x^22 + x^32, which is primitive."""
    lfsr = Lfsr()
    bits = []
    for _ in range(2000):
        bits.append(lfsr.state & 1)
        lfsr.step()
    assert all(bits[t] == bits[t - 1] ^ bits[t - 2] ^ bits[t - 22] ^ bits[t - 32] for t in range(32, 2000))

    modulus = 1 << 32 | 1 << 22 | 1 << 2 | 1 << 1 | 1

    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a >> 32 & 1:
                a ^= modulus
        return product

    def power(exponent):
        result, base = 1, 2
        while exponent:
            if exponent & 1:
                result = multiply(result, base)
            base = multiply(base, base)
            exponent >>= 1
        return result

    period = (1 << 32) - 1
    assert power(period) == 1
    assert all(power(period // factor) != 1 for factor in (3, 5, 17, 257, 65537))


def test_red_example():
    """Bit-exact model, Random early drop: MIN 1,000, MAX 3,000, P 128 at Q 2,000."""
    red = RandomEarlyDrop()
    red.min_threshold[2], red.max_threshold[2], red.max_probability[2] = 1000, 3000, 128
    assert red.drops(2, 2000, 16383) and not red.drops(2, 2000, 16384)
    assert sum(red.drops(2, 2000, r) for r in range(65536)) == 16384
    assert red.offer(2, 2000) is False


def test_red_thresholds():
    """Bit-exact model, Random early drop: never below MIN, always at MAX or above."""
    rng = random.Random(7)
    red = RandomEarlyDrop()
    for _ in range(40):
        queue = rng.randrange(8)
        low = rng.randrange(1 << 24)
        high = rng.randrange(low + 1, 1 << 24) if low < (1 << 24) - 1 else low
        red.min_threshold[queue], red.max_threshold[queue] = low, high
        red.max_probability[queue] = rng.choice((0, 1, 128, 255))
        for random_value in (0, 1, rng.randrange(65536), 65535):
            if low:
                assert not red.drops(queue, rng.randrange(low), random_value)
            assert red.drops(queue, high, random_value)
            assert red.drops(queue, rng.randrange(high, 1 << 24), random_value)
    for _ in range(200):
        assert red.offer(rng.randrange(8), 0) is True


def test_red_ramp_probability():
    """Bit-exact model, Random early drop: the ramp drops ceil((Q - MIN) P 256 / (MAX - MIN)) of 65,536."""
    red = RandomEarlyDrop()
    for low, high, probability, occupancy in ((1000, 3000, 128, 1500), (0, 70000, 255, 69999),
                                              (10, 17, 3, 16), (5000, 5001, 200, 5000)):
        red.min_threshold[1], red.max_threshold[1], red.max_probability[1] = low, high, probability
        expected = -(-(occupancy - low) * probability * 256 // (high - low))
        assert sum(red.drops(1, occupancy, r) for r in range(65536)) == expected


def test_red_empty_ramp_and_reset_values():
    """Bit-exact model, Random early drop: MAX <= MIN drops exactly at MAX, and the reset thresholds."""
    red = RandomEarlyDrop()
    assert red.min_threshold == [0xFFFFFF] * 8 and red.max_threshold == [0xFFFFFF] * 8
    assert red.max_probability == [0] * 8
    assert not any(red.drops(q, 0x800000, r) for q in range(8) for r in (0, 65535))
    red.min_threshold[4], red.max_threshold[4], red.max_probability[4] = 5000, 3000, 255
    assert not red.drops(4, 2999, 0)
    assert red.drops(4, 3000, 65535) and red.drops(4, 4000, 65535) and red.drops(4, 6000, 65535)


def test_red_steps_lfsr_for_every_offer():
    """Bit-exact model, Random early drop: one LFSR steps 16 times per offer, whatever the outcome."""
    values = reference_lfsr(200)
    red = RandomEarlyDrop()
    red.min_threshold[0], red.max_threshold[0], red.max_probability[0] = 0, 256, 128
    red.min_threshold[1] = 100
    rng = random.Random(5)
    for index in range(200):
        if rng.random() < 0.5:
            assert red.offer(1, rng.randrange(100)) is True
        else:
            # drop exactly when R x 256 < 128 x 128 x 256
            assert red.offer(0, 128) is (values[index] >= 16384)
    red.reset()
    red.min_threshold[0], red.max_threshold[0], red.max_probability[0] = 1000, 3000, 128
    assert red.offer(0, 2000) is False


# capture record

def reference_record(frame, port, matched, rule, action, queue, sec, ns):
    snap = action >> 16 & 0x7FF
    captured = min(len(frame), snap)
    bad = frame[-4:] != struct.pack("<I", crc32(frame[:-4]))
    words = [
        captured << 16 | len(frame),
        sec,
        ns | bad << 30 | matched << 31,
        (action >> 4 & 0xFFF) | (rule if matched else 0) << 12 | queue << 21 | port << 24,
    ]
    body = frame[:captured] + bytes(-captured % 4)
    words += [int.from_bytes(body[i:i + 4], "little") for i in range(0, len(body), 4)]
    return words


def test_record_example():
    """Bit-exact model, Capture record: the 64-byte frame on port 5 with snap 16."""
    image = compile_rules("dport=1\ndport=2\ndport=3\naction=capture snap=16 channel=2", 0)
    frame = build_frame(kind="udp", dport=80)
    verdict = frame_verdict(image, frame, 5)
    assert (verdict.rule, verdict.snap, verdict.channel) == (3, 16, 2)
    words = record_words(frame, 5, verdict, 6, 7, 250)
    assert words[:4] == [0x00100040, 0x00000007, 0x800000FA, 0x05C03002]
    assert words[4:] == list(struct.unpack("<4I", frame[:16]))
    data = record_bytes(frame, 5, verdict, 6, 7, 250)
    assert data == struct.pack("<4I", *words[:4]) + frame[:16]


def test_record_fields():
    """Interface, Capture record: every field, random frames, snap lengths and verdicts."""
    rng = random.Random(44)
    text = "\n".join(
        [f"dport={port} action=capture snap={rng.randrange(2048)} channel={rng.randrange(4096)}"
         for port in range(1, 400)]
        + ["default action=capture snap=100 channel=4000", "runt action=capture snap=2047 channel=17"])
    image = compile_rules(text, 0)
    for _ in range(300):
        length = rng.choice((rng.randrange(1, 64), rng.randrange(64, 1519), 64, 1518))
        frame = build_frame(kind=rng.choice(("udp", "tcp", "arp")), dport=rng.randrange(1, 500), length=length,
                            bad_fcs=rng.random() < 0.3, payload=rng.randbytes(rng.randrange(100)))
        port, queue = rng.randrange(8), rng.randrange(8)
        sec, ns = rng.getrandbits(32), rng.randrange(1000000000)
        verdict = frame_verdict(image, frame, port)
        expected = reference_record(frame, port, verdict.matched, verdict.rule, verdict.action, queue, sec, ns)
        words = record_words(frame, port, verdict, queue, sec, ns)
        assert words == expected
        assert len(words) == 4 + math.ceil(min(len(frame), verdict.snap) / 4)
        assert record_bytes(frame, port, verdict, queue, sec, ns) == struct.pack(f"<{len(words)}I", *words)


def test_record_unmatched_and_runt():
    """Interface, Capture record: default action and runt action carry rule 0 and bit 31 clear."""
    image = compile_rules("dport=80 action=capture snap=64 channel=1\ndefault action=capture snap=8 channel=5\n"
                          "runt action=capture snap=2047 channel=6", 0)
    frame = build_frame(kind="udp", dport=81, length=70)
    words = record_words(frame, 3, frame_verdict(image, frame, 3), 1, 0, 999999999)
    assert words[0] == 8 << 16 | 70 and words[2] == 999999999 and words[3] == 5 | 1 << 21 | 3 << 24
    assert len(words) == 6

    runt = build_frame(kind="udp", dport=80, length=50, bad_fcs=True)
    words = record_words(runt, 7, frame_verdict(image, runt, 7), 7, 1, 2)
    assert words[0] == 50 << 16 | 50 and words[2] == 2 | 1 << 30 and words[3] == 6 | 7 << 21 | 7 << 24
    assert len(words) == 4 + 13 and words[-1] >> 16 == 0

    snapless = build_frame(kind="udp", dport=80)
    image = compile_rules("action=capture", 0)
    assert len(record_words(snapless, 0, frame_verdict(image, snapless, 0), 0, 0, 0)) == 4
