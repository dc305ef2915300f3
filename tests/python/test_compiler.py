"""Rule compiler: syntax, refusals, table images and lookup."""

import functools
import json
import os
import pathlib
import random
import re
import subprocess
import sys

import pytest

import sandakan
from sandakan import CompileError, classify, compile_rules, evaluate_rules, parse_rules
from sandakan.model import Key

ROOT = pathlib.Path(__file__).resolve().parents[2]
RULES = ROOT / "tests" / "cases" / "rules"
PACKAGE_PARENT = pathlib.Path(sandakan.__file__).resolve().parents[1]

SLICES = 8
FIELD_TABLES = {"src": (0, 32), "dst": (8, 32), "proto": (16, 8), "sport": (18, 16), "dport": (22, 16)}
INGRESS_TABLE = 26
PROTO_NAMES = {"tcp": 6, "udp": 17, "icmp": 1}
TABLE_WRITES = 27 * 8 * 17 * 2 + 2 * 127 + 2 * 128 * 8 * 2 + 512 + 2


# reference reading of the rule syntax

def number(text):
    return int(text, 16) if text.startswith("0x") else int(text)


def dotted(text):
    octets = [int(octet) for octet in text.split(".")]
    return octets[0] << 24 | octets[1] << 16 | octets[2] << 8 | octets[3]


def address_field(text):
    if text == "any":
        return ("mask", 0, 0)
    if "/" not in text:
        return ("mask", dotted(text), 0xFFFFFFFF)
    value, mask = text.split("/")
    if "." in mask:
        mask = dotted(mask)
    else:
        length = int(mask)
        mask = ((1 << length) - 1) << (32 - length)
    return ("mask", dotted(value) & mask, mask)


def proto_field(text):
    if text == "any":
        return ("mask", 0, 0)
    if text in PROTO_NAMES:
        return ("mask", PROTO_NAMES[text], 0xFF)
    if "/" in text:
        value, mask = (number(part) for part in text.split("/"))
        return ("mask", value & mask, mask)
    return ("mask", number(text), 0xFF)


def port_field(text):
    if text == "any":
        return ("mask", 0, 0)
    if "/" in text:
        value, mask = (number(part) for part in text.split("/"))
        return ("mask", value & mask, mask)
    if "-" in text:
        low, high = (number(part) for part in text.split("-"))
        size = high - low + 1
        if size & (size - 1) == 0 and low % size == 0:
            return ("mask", low, 0xFFFF & ~(size - 1))
        return ("range", low, high)
    return ("mask", number(text), 0xFFFF)


def ingress_field(text):
    if text == "any":
        return set(range(8))
    ports = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        ports.update(range(int(low), int(high or low) + 1))
    return ports


def action_field(values):
    bits = values.get("action", "forward").split(",")
    word = (1 if "forward" in bits else 0) | (2 if "capture" in bits else 0)
    return word | number(values.get("channel", "0")) << 4 | number(values.get("snap", "0")) << 16


@functools.lru_cache(maxsize=16)
def reference_rules(text):
    """Rules as (fields, ingress, action) plus the default and runt words."""
    rules, default, runt = [], None, None
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        keyword = words[0] if words[0] in ("default", "runt") else None
        values = dict(word.split("=", 1) for word in words[1 if keyword else 0:])
        if keyword == "default":
            default = action_field(values)
            continue
        if keyword == "runt":
            runt = action_field(values)
            continue
        fields = {
            "src": address_field(values.get("src", "any")),
            "dst": address_field(values.get("dst", "any")),
            "proto": proto_field(values.get("proto", "any")),
            "sport": port_field(values.get("sport", "any")),
            "dport": port_field(values.get("dport", "any")),
        }
        rules.append((fields, ingress_field(values.get("in", "any")), action_field(values)))
    return rules, default, runt


def key_fields(key):
    return {
        "src": (key.sa_valid, key.sa), "dst": (key.da_valid, key.da), "proto": (key.proto_valid, key.proto),
        "sport": (key.sp_valid, key.sp), "dport": (key.dp_valid, key.dp),
    }


def field_accepts(field, present, value):
    mode, first, second = field
    if mode == "mask" and second == 0:
        return True
    if not present:
        return False
    if mode == "range":
        return first <= value <= second
    return value & second == first


def reference_lookup(text, key):
    """(matched, rule, action) by testing each rule in order."""
    rules, default, _ = reference_rules(text)
    present = key_fields(key)
    for index, (fields, ingress, action) in enumerate(rules):
        if key.port in ingress and all(field_accepts(fields[name], *present[name]) for name in fields):
            return True, index, action
    return False, 0, 1 if default is None else default


def reference_tables(text):
    """Stride, boundary, interval vector and action tables built from the rule text."""
    rules, _, _ = reference_rules(text)
    stride = [[[0] * 17 for _ in range(SLICES)] for _ in range(27)]
    bounds = [[0xFFFF] * 127 for _ in range(2)]
    ivec = [[[0] * SLICES for _ in range(128)] for _ in range(2)]
    action = [0] * 512

    for index, (fields, ingress, word) in enumerate(rules):
        slice_, bit = divmod(index, 64)
        action[index] = word
        for name, (table, width) in FIELD_TABLES.items():
            mode, value, mask = fields[name]
            for position in range(width // 4):
                shift = width - 4 * (position + 1)
                for row in range(16):
                    if mode == "range" or row & (mask >> shift & 15) == value >> shift & 15 & mask >> shift:
                        stride[table + position][slice_][row] |= 1 << bit
                if mode == "mask" and mask == 0:
                    stride[table + position][slice_][16] |= 1 << bit
        for port in ingress:
            stride[INGRESS_TABLE][slice_][port] |= 1 << bit
        if len(ingress) == 8:
            stride[INGRESS_TABLE][slice_][16] |= 1 << bit

    for f, name in enumerate(("sport", "dport")):
        edges = set()
        for fields, _, _ in rules:
            mode, low, high = fields[name]
            if mode == "range":
                edges.update((low, high + 1))
        edges = sorted(edges - {0, 65536})
        bounds[f][:len(edges)] = edges
        starts = [0] + edges
        ends = [edge - 1 for edge in edges] + [65535]
        for k in range(128):
            first, last = starts[min(k, len(edges))], ends[min(k, len(edges))]
            for index, (fields, _, _) in enumerate(rules):
                mode, low, high = fields[name]
                if mode == "mask" or (low <= first and last <= high):
                    ivec[f][k][index // 64] |= 1 << index % 64
    return stride, bounds, ivec, action


def reference_writes(text, bank):
    stride, bounds, ivec, action = reference_tables(text)
    _, default, runt = reference_rules(text)
    base = 0x100000 + 0x40000 * bank
    writes = []
    for t in range(27):
        for slice_ in range(SLICES):
            for row in range(17):
                entry = stride[t][slice_][row]
                address = base + ((t * 8 + slice_) * 32 + row) * 8
                writes += [(address, entry & 0xFFFFFFFF), (address + 4, entry >> 32)]
    for f in range(2):
        for i in range(127):
            writes.append((base + 0x10000 + (f * 128 + i) * 4, bounds[f][i]))
    for f in range(2):
        for k in range(128):
            for slice_ in range(SLICES):
                entry = ivec[f][k][slice_]
                address = base + 0x20000 + ((f * 128 + k) * 8 + slice_) * 8
                writes += [(address, entry & 0xFFFFFFFF), (address + 4, entry >> 32)]
    for r in range(512):
        writes.append((base + 0x30000 + 4 * r, action[r]))
    writes.append((base + 0x30800, 0x00000001 if default is None else default))
    writes.append((base + 0x30804, 0x00000000 if runt is None else runt))
    return writes


def refusal(text, bank=0):
    with pytest.raises(CompileError) as caught:
        compile_rules(text, bank)
    return str(caught.value)


# refusals

SYNTAX_REFUSALS = [
    ("dport 80", "line 1: bad token 'dport'"),
    ("color=red action=drop", "line 1: unknown key 'color'"),
    ("DPORT=80", "line 1: unknown key 'DPORT'"),
    ("dport=80 dport=81", "line 1: dport given twice"),
    ("src=256.0.0.1", "line 1: bad value for src: '256.0.0.1'"),
    ("dst=10.0.0.0/33", "line 1: bad value for dst: '10.0.0.0/33'"),
    ("src=10.0.0", "line 1: bad value for src: '10.0.0'"),
    ("src=10.0.0.0/255.0.0.256", "line 1: bad value for src: '10.0.0.0/255.0.0.256'"),
    ("dport=70000", "line 1: bad value for dport: '70000'"),
    ("sport=0x10000", "line 1: bad value for sport: '0x10000'"),
    ("sport=10-5", "line 1: bad value for sport: '10-5'"),
    ("proto=256", "line 1: bad value for proto: '256'"),
    ("proto=TCP", "line 1: bad value for proto: 'TCP'"),
    ("channel=4096", "line 1: bad value for channel: '4096'"),
    ("snap=2048", "line 1: bad value for snap: '2048'"),
    ("snap=-1", "line 1: bad value for snap: '-1'"),
    ("action=reject", "line 1: bad value for action: 'reject'"),
    ("action=drop,forward", "line 1: bad value for action: 'drop,forward'"),
    ("in=8", "line 1: bad value for in: '8'"),
    ("in=0,8", "line 1: bad value for in: '0,8'"),
    ("default action=drop src=10.0.0.1", "line 1: default takes only action, snap and channel"),
    ("runt action=drop dport=80", "line 1: runt takes only action, snap and channel"),
    ("default action=drop\ndefault action=forward", "line 2: second default line"),
    ("runt action=drop\nrunt action=forward", "line 2: second runt line"),
    ("# header\n\nsrc=10.0.0.1 action=drop   # fine\n   # indented comment\nsnap=2048",
     "line 5: bad value for snap: '2048'"),
    ("snap=2048\nchannel=4096", "line 1: bad value for snap: '2048'"),
]


@pytest.mark.parametrize("text, message", SYNTAX_REFUSALS)
def test_refusal_syntax(text, message):
    """Rule compiler, Refusals: each bad line gives its message with the 1-based line number."""
    assert refusal(text) == message
    with pytest.raises(CompileError) as caught:
        parse_rules(text)
    assert str(caught.value) == message


def test_compile_error_is_value_error():
    """Rule compiler, Python interface: CompileError is a ValueError."""
    assert issubclass(CompileError, ValueError)


def test_refusal_rule_table():
    """Rule compiler, Refusals: more than 512 rules names the rule table and the count."""
    assert refusal("action=forward\n" * 513) == "rule table: 513 rules, capacity 512"
    assert refusal("dport=80\n" * 600) == "rule table: 600 rules, capacity 512"
    assert compile_rules("action=forward\n" * 512, 0).rule_count == 512


def ranges(count, start=1000, width=3, step=10):
    """Non-overlapping ranges of a size that is never a power of two."""
    return [(start + step * i, start + step * i + width - 1) for i in range(count)]


@pytest.mark.parametrize("field, table", [("sport", "source port"), ("dport", "destination port")])
def test_refusal_interval_table(field, table):
    """Rule compiler, Port ranges and Refusals: 63 separate ranges fit, 64 need 129 intervals."""
    fits = [f"{field}={low}-{high} action=drop" for low, high in ranges(63)]
    index = 0 if field == "sport" else 1
    assert compile_rules("\n".join(fits), 0).interval_counts[index] == 127
    full = compile_rules("\n".join(fits + [f"{field}=60000-65535"]), 0)
    assert full.interval_counts[index] == 128
    assert full.bounds[index][-1] == 60000

    too_many = "\n".join(f"{field}={low}-{high} action=drop" for low, high in ranges(64))
    assert refusal(too_many) == f"{table} interval table: 129 elementary intervals, capacity 128"

    wide = "\n".join(f"{field}={low}-{high}" for low, high in ranges(80))
    assert refusal(wide) == f"{table} interval table: 161 elementary intervals, capacity 128"


def test_refusal_order():
    """Rule compiler, Refusals: syntax first, then rule table, source port, destination port."""
    sport = [f"sport={low}-{high}" for low, high in ranges(64)]
    dport = [f"dport={low}-{high}" for low, high in ranges(64)]
    assert refusal("\n".join(dport + sport)).startswith("source port interval table:")
    assert refusal("\n".join(dport + sport + ["action=forward"] * 400)).startswith("rule table: 528 rules")
    assert refusal("\n".join(dport + sport + ["action=forward"] * 400 + ["snap=4000"])) \
        == "line 529: bad value for snap: '4000'"


def test_refusal_bank():
    """Rule compiler, Refusals: a bank other than 0 or 1."""
    for bank in (2, -1):
        assert refusal("action=drop", bank) == "bank must be 0 or 1"


def test_interval_boundaries_merge_and_drop_ends():
    """Rule compiler, Port ranges: shared ends merge, and 0 and 65536 split nothing."""
    chained = "\n".join(f"dport={1001 + 3 * i}-{1003 + 3 * i}" for i in range(100))
    image = compile_rules(chained, 0)
    assert image.interval_counts == [1, 102]
    assert image.bounds[1][:101] == [1001 + 3 * i for i in range(101)]
    assert image.bounds[1][101:] == [0xFFFF] * 26

    edges = ["sport=0-2", "sport=65533-65535"] + [f"sport={low}-{high}" for low, high in ranges(62)]
    image = compile_rules("\n".join(edges), 0)
    assert image.interval_counts == [127, 1]
    assert image.bounds[0][0] == 3 and image.bounds[0][125] == 65533 and image.bounds[0][126] == 0xFFFF


# DR-10

def dr10_rule_set():
    widths = (3, 5, 6, 7, 11, 81, 150)
    lines = []
    for i in range(60):
        low = 2000 + 200 * i
        lines.append(f"proto=tcp sport={low}-{low + widths[i % 7] - 1} action=drop")
    for i in range(60):
        low = 20000 + 300 * i + i % 5
        lines.append(f"proto=udp dport={low}-{low + widths[(i + 3) % 7] - 1} action=capture snap=96 channel={i}")
    for i in range(512 - len(lines)):
        lines.append(f"src=10.{i % 256}.{i // 256}.0/24 dport={i + 1} action=forward,capture channel={i}")
    return "\n".join(lines)


def test_dr10_capacity():
    """DR-10: 512 rules with 60 non-prefix ranges in each port field are accepted."""
    image = compile_rules(dr10_rule_set(), 0)
    assert image.rule_count == 512
    assert image.interval_counts == [121, 121]


def test_dr10_lookup():
    """DR-10: the accepted 512-rule set looks up like a direct evaluation of its rules."""
    text = dr10_rule_set()
    image = compile_rules(text, 1)
    rules = parse_rules(text)
    rng = random.Random(10)
    edges = [int(edge) for pair in re.findall(r"port=(\d+)-(\d+)", text) for edge in pair]

    def port_value():
        return rng.choice([rng.randrange(65536), rng.choice(edges) + rng.choice((-1, 0, 1))])

    for _ in range(600):
        key = Key(port=rng.randrange(8), sa=(10 << 24) | rng.getrandbits(18) << 8, sa_valid=True,
                  da_valid=True, proto=rng.choice((6, 17)), proto_valid=True,
                  sp=port_value(), sp_valid=True, dp=rng.choice((port_value(), rng.randrange(1, 400))),
                  dp_valid=True)
        expected = reference_lookup(text, key)
        for result in (classify(image, key), evaluate_rules(rules, key)):
            assert (result.matched, result.rule, result.action) == expected, key


@pytest.mark.parametrize("text, value, mask", [
    ("dport=1024-2047", 0x0400, 0xFC00),
    ("dport=80-80", 80, 0xFFFF),
    ("dport=0-65535", 0, 0),
    ("dport=5060-5061", 5060, 0xFFFE),
])
def test_prefix_ranges_use_no_boundaries(text, value, mask):
    """DR-10 and Rule compiler, Port ranges: a range that is one prefix is a value and mask."""
    image = compile_rules(text, 0)
    assert image.interval_counts == [1, 1]
    assert image.bounds == [[0xFFFF] * 127] * 2
    same = compile_rules(f"dport=0x{value:x}/0x{mask:x}", 0)
    assert image.stride == same.stride
    assert image.ivec == same.ivec


# table image

def test_stride_example_dport():
    """Rule compiler, Value and mask fields: dport=80 sets row 0 of 22, 23, 25 and row 5 of 24."""
    image = compile_rules("dport=80", 0)
    for table, row in ((22, 0), (23, 0), (24, 5), (25, 0)):
        assert [image.stride[table][0][n] for n in range(17)] == [int(n == row) for n in range(17)]
    for table in range(22):
        assert all(image.stride[table][0][n] == 1 for n in range(17))


def test_stride_example_prefix():
    """Rule compiler, Value and mask fields: dst=192.168.0.0/16."""
    image = compile_rules("dst=192.168.0.0/16", 0)
    for table, row in zip(range(8, 12), (0xC, 0x0, 0xA, 0x8)):
        assert [image.stride[table][0][n] for n in range(17)] == [int(n == row) for n in range(17)]
    for table in range(12, 16):
        assert [image.stride[table][0][n] for n in range(17)] == [1] * 16 + [0]


def test_interval_example():
    """Rule compiler, Port ranges: the example with 1000-2000, 1500-3000 and 443."""
    image = compile_rules("dport=1000-2000\ndport=1500-3000\ndport=443", 0)
    assert image.interval_counts == [1, 5]
    assert image.bounds[1][:4] == [1000, 1500, 2001, 3001]
    assert image.bounds[1][4:] == [0xFFFF] * 123
    expected = [0b100, 0b101, 0b111, 0b110] + [0b100] * 124
    assert [image.ivec[1][k][0] for k in range(128)] == expected
    assert all(image.ivec[0][k][0] == 0b111 for k in range(128))
    for table in range(22, 26):
        assert [image.stride[table][0][n] & 3 for n in range(17)] == [3] * 16 + [0]


def test_port_65535_edge():
    """Interface, Interval tables: port 65535 counts every unused 0xFFFF entry."""
    text = "dport=1000-65534 action=drop\ndport=1001-65535 action=capture"
    image = compile_rules(text, 0)
    assert image.bounds[1][:3] == [1000, 1001, 65535]
    assert image.ivec[1][127] == image.ivec[1][3]
    key = Key(sa_valid=True, da_valid=True, proto=6, proto_valid=True, sp_valid=True, dp_valid=True)
    for port, rule in ((999, None), (1000, 0), (65534, 0), (65535, 1)):
        key.dp = port
        result = classify(image, key)
        assert (result.matched, result.rule) == ((False, 0) if rule is None else (True, rule))


def test_ingress_table():
    """Rule compiler, Ingress port: rows per port, rows 8 to 15 zero, row 16 for all eight."""
    image = compile_rules("in=0,2,4-7\nin=any\nin=0-7\nin=3", 0)
    rows = [image.stride[INGRESS_TABLE][0][n] for n in range(17)]
    assert [row & 1 for row in rows] == [1, 0, 1, 0, 1, 1, 1, 1] + [0] * 9
    assert [row >> 1 & 1 for row in rows] == [1] * 8 + [0] * 8 + [1]
    assert [row >> 2 & 1 for row in rows] == [1] * 8 + [0] * 8 + [1]
    assert [row >> 3 & 1 for row in rows] == [0, 0, 0, 1] + [0] * 13


def test_action_words():
    """Rule compiler, Action words: bit 0 forward, bit 1 capture, 15:4 channel, 26:16 snap."""
    text = "\n".join([
        "action=forward,capture snap=256 channel=2",
        "action=drop",
        "action=drop,capture snap=2047 channel=4095",
        "action=capture channel=0x10",
        "channel=7",
        "snap=0x40",
    ])
    image = compile_rules(text, 0)
    assert image.action[:6] == [0x01000023, 0, 0x07FFFFF2, 0x00000102, 0x00000071, 0x00400001]
    assert image.action[6:] == [0] * 506
    assert image.default_action is None and image.runt_action is None


def test_default_and_runt_words():
    """Rule compiler, Rule files and Action words: default and runt lines, in that write order."""
    image = compile_rules((RULES / "tap.rules").read_text(), 0)
    assert image.rule_count == 4
    assert image.default_action == 0x00000001
    assert image.runt_action == 0x0040FFF2
    writes = image.register_writes()
    assert len(writes) == TABLE_WRITES
    assert writes[-2:] == [(0x130800, 0x00000001), (0x130804, 0x0040FFF2)]
    assert image.interval_counts == [1, 3]
    assert image.bounds[1][:3] == [135, 140, 0xFFFF]

    image = compile_rules("runt action=forward,capture snap=60\n", 0)
    assert image.rule_count == 0
    assert image.register_writes()[-2:] == [(0x130800, 0x00000001), (0x130804, 0x003C0003)]
    assert len(compile_rules("dport=80", 0).register_writes()) == TABLE_WRITES


def test_unused_rules_are_zero():
    """Rule compiler, Mapping to the tables: rules past the last have zero bits everywhere."""
    image = compile_rules("src=10.0.0.0/8\naction=drop\nin=5 dport=100-200", 0)
    for t in range(27):
        for row in range(17):
            assert image.stride[t][0][row] >> 3 == 0
            assert [image.stride[t][slice_][row] for slice_ in range(1, SLICES)] == [0] * 7
    for f in range(2):
        for k in range(128):
            assert image.ivec[f][k][0] >> 3 == 0 and image.ivec[f][k][1:] == [0] * 7
    assert image.action[3:] == [0] * 509


def test_address_value_and_mask_forms():
    """Rule compiler, Rule files: bits outside the mask are ignored, and /0 or mask 0 is open."""
    def tables(text):
        return compile_rules(text, 0).stride

    assert tables("src=10.1.2.3/8") == tables("src=10.0.0.0/8") == tables("src=10.99.0.0/255.0.0.0")
    assert tables("src=1.2.3.4/0") == tables("src=any") == tables("src=0.0.0.0/0.0.0.0") == tables("action=forward")
    assert tables("proto=6") == tables("proto=tcp") == tables("proto=0x6") == tables("proto=6/0xff")
    assert tables("sport=0x1234/0xff00") == tables("sport=0x1200/0xff00")
    assert tables("dport=0/0") == tables("dport=any")
    image = compile_rules("src=10.0.0.1/255.0.0.255", 0)
    for table, row in zip(range(8), (0, 0xA, None, None, None, None, 0, 1)):
        expected = [1] * 16 if row is None else [int(n == row) for n in range(16)]
        assert [image.stride[table][0][n] for n in range(16)] == expected
        assert image.stride[table][0][16] == 0


@pytest.mark.parametrize("seed, count", [(1, 12), (2, 70), (3, 200), (4, 512)])
def test_image_matches_reference_tables(seed, count):
    """Rule compiler, Mapping to the tables, and Interface, Rule tables: whole image and write list."""
    text = random_rule_set(random.Random(seed), count)
    bank = seed % 2
    image = compile_rules(text, bank)
    stride, bounds, ivec, action = reference_tables(text)
    assert image.stride == stride
    assert image.bounds == bounds
    assert image.ivec == ivec
    assert image.action == action
    assert image.register_writes() == reference_writes(text, bank)


def test_write_addresses_and_halves():
    """Interface, Rule tables: entry addresses in order, low half then high half."""
    image = compile_rules("action=forward\n" * 64 + "dport=1000-1999 action=forward", 0)
    writes = image.register_writes()
    assert len(writes) == TABLE_WRITES
    assert writes[0] == (0x100000, 0xFFFFFFFF) and writes[1] == (0x100004, 0xFFFFFFFF)
    assert writes[2] == (0x100008, 0xFFFFFFFF)
    assert writes[32] == (0x100080, 0xFFFFFFFF)
    assert writes[34] == (0x100100, 1) and writes[35] == (0x100104, 0)
    stride_end = 27 * 8 * 17 * 2
    assert writes[stride_end - 1] == (0x100000 + ((26 * 8 + 7) * 32 + 16) * 8 + 4, 0)
    assert writes[stride_end] == (0x110000, 0xFFFF)
    assert writes[stride_end + 127] == (0x110200, 1000)
    assert writes[stride_end + 128] == (0x110204, 2000)
    assert writes[stride_end + 253] == (0x1103F8, 0xFFFF)
    vectors = stride_end + 254
    assert writes[vectors] == (0x120000, 0xFFFFFFFF) and writes[vectors + 1] == (0x120004, 0xFFFFFFFF)
    assert writes[vectors + 2] == (0x120008, 1) and writes[vectors + 3] == (0x12000C, 0)
    assert writes[vectors + 2048 + 16 * 1 + 2] == (0x120000 + (128 + 1) * 64 + 8, 1)
    assert writes[vectors + 2048 + 16 * 2 + 2] == (0x120000 + (128 + 2) * 64 + 8, 0)
    assert writes[vectors + 4096] == (0x130000, 1)
    assert writes[-3] == (0x1307FC, 0) and writes[-2] == (0x130800, 0x00000001)
    assert writes[-1] == (0x130804, 0x00000000)


def test_bank_windows_and_commit():
    """Interface, Rule tables and Commit: bank 1 window at 0x140000, commit write (0x000040, bank)."""
    text = (RULES / "tap.rules").read_text()
    zero, one = compile_rules(text, 0), compile_rules(text, 1)
    assert zero.bank == 0 and one.bank == 1
    assert zero.commit_write() == (0x000040, 0) and one.commit_write() == (0x000040, 1)
    pairs = list(zip(zero.register_writes(), one.register_writes()))
    assert len(pairs) == TABLE_WRITES
    for (address0, data0), (address1, data1) in pairs:
        assert 0x100000 <= address0 < 0x140000 and address1 == address0 + 0x40000 and data0 == data1


def test_default_written_into_each_bank():
    """Interface, Rule tables: the default action word sits at offset 0x30800 of its bank's window."""
    for bank, base in ((0, 0x100000), (1, 0x140000)):
        given = compile_rules("dport=80 action=drop\ndefault action=drop,capture snap=64 channel=9", bank)
        missing = compile_rules("dport=80 action=drop", bank)
        for image, word in ((given, 0x00400092), (missing, 0x00000001)):
            writes = image.register_writes()
            assert writes[TABLE_WRITES - 2] == (base + 0x30800, word)
            assert [address for address, _ in writes].count(base + 0x30800) == 1
            assert all(address >= 0x100000 for address, _ in writes)
    assert missing.default_action is None


def test_cli_default_in_host_script(tmp_path):
    """Rule compiler, Host scripts: the bank's default and runt words go in with the tables, before the commit."""
    (tmp_path / "set.rules").write_text("default action=drop\nrunt action=capture channel=5\nsrc=10.0.0.0/8\n")
    run = run_rulec("set.rules", "--bank", "1", "--writes", "out.txt", "--commit", cwd=tmp_path)
    assert run.returncode == 0, run.stderr
    lines = (tmp_path / "out.txt").read_text().splitlines()
    assert lines[-3:] == ["write 0x170800 0x00000000", "write 0x170804 0x00000052", "write 0x000040 0x00000001"]
    assert not any(line.startswith(("write 0x000100 ", "write 0x000104 ")) for line in lines)


def test_runt_written_into_each_bank():
    """Interface, Rule tables: the runt action word sits at offset 0x30804 of its bank's window."""
    for bank, base in ((0, 0x100000), (1, 0x140000)):
        given = compile_rules("dport=80 action=drop\nrunt action=drop,capture snap=64 channel=9", bank)
        missing = compile_rules("dport=80 action=drop", bank)
        for image, word in ((given, 0x00400092), (missing, 0x00000000)):
            writes = image.register_writes()
            assert writes[-1] == (base + 0x30804, word)
            assert [address for address, _ in writes].count(base + 0x30804) == 1
            assert all(base <= address < base + 0x40000 for address, _ in writes)
    assert missing.runt_action is None


def test_json_round_trip():
    """Rule compiler, Python interface: to_json and from_json, with the documented keys."""
    image = compile_rules((RULES / "tap.rules").read_text(), 1)
    text = image.to_json()
    data = json.loads(text)
    assert set(data) == {"generator", "format", "bank", "rule_count", "interval_counts", "stride", "bounds",
                         "ivec", "action", "default_action", "runt_action"}
    assert data["format"] == "sandakan-image-1"
    assert data["stride"] == image.stride and data["action"] == image.action
    again = type(image).from_json(text)
    for name in ("bank", "rule_count", "interval_counts", "stride", "bounds", "ivec", "action",
                 "default_action", "runt_action"):
        assert getattr(again, name) == getattr(image, name), name
    assert again.register_writes() == image.register_writes()
    empty = type(image).from_json(compile_rules("dport=80", 0).to_json())
    assert empty.default_action is None and empty.runt_action is None


def test_bare_keywords_take_rule_defaults():
    """Rule compiler, Rule files: default and runt lines take the same defaults as a rule."""
    image = compile_rules("default\nrunt snap=60\n", 0)
    assert (image.default_action, image.runt_action) == (0x00000001, 0x003C0001)
    assert compile_rules("default action=drop", 1).default_action == 0


def test_parse_rules_interface():
    """Rule compiler, Python interface: parse_rules gives rules, default and runt."""
    rules = parse_rules((RULES / "tap.rules").read_text())
    assert len(rules.rules) == 4
    assert rules.default == 0x00000001 and rules.runt == 0x0040FFF2
    bare = parse_rules("# nothing\n\n")
    assert bare.rules == [] and bare.default is None and bare.runt is None


# lookup and priority

def priority_rule_set():
    lines = [f"src=192.168.{i // 256}.{i % 256} action=drop" for i in range(512)]
    lines[0] = "in=7 action=drop channel=1"
    lines[63] = "dst=10.0.0.63 action=capture channel=63"
    lines[64] = "dst=10.0.0.0/24 action=capture channel=64"
    lines[127] = "dst=10.0.3.0/24 dport=7000-7010 action=capture channel=127"
    lines[128] = "dst=10.0.3.0/24 action=capture channel=128"
    lines[511] = "dst=10.0.0.0/16 action=forward,capture channel=511"
    return "default action=drop,capture channel=9\n" + "\n".join(lines)


@pytest.mark.parametrize("port, dst, dport, rule", [
    (1, "10.0.0.63", 80, 63),
    (1, "10.0.0.5", 80, 64),
    (1, "10.0.3.1", 7005, 127),
    (1, "10.0.3.1", 7011, 128),
    (1, "10.0.9.9", 80, 511),
    (7, "10.0.0.63", 80, 0),
    (1, "11.0.0.1", 80, None),
])
def test_priority_across_slices(port, dst, dport, rule):
    """Interface, Lookup and priority: the lowest matching rule wins across slices (63/64, 511)."""
    text = priority_rule_set()
    image = compile_rules(text, 0)
    key = Key(port=port, sa=0x0A000001, sa_valid=True, da=dotted(dst), da_valid=True, proto=6, proto_valid=True,
              sp=1024, sp_valid=True, dp=dport, dp_valid=True)
    for result in (classify(image, key), evaluate_rules(parse_rules(text), key)):
        if rule is None:
            assert (result.matched, result.rule, result.action) == (False, 0, 0x92)
        else:
            assert (result.matched, result.rule) == (True, rule)
            assert result.channel == (1 if rule == 0 else rule)


def test_evaluate_rules_takes_a_list():
    """Bit-exact model, Classification: evaluate_rules also takes a list of rules."""
    rules = parse_rules("dport=80 action=drop\nproto=udp action=capture channel=3")
    key = Key(port=0, sa_valid=True, da_valid=True, proto=17, proto_valid=True, sp=5, sp_valid=True, dp=53,
              dp_valid=True)
    for given in (rules, rules.rules):
        result = evaluate_rules(given, key)
        assert (result.matched, result.rule, result.action) == (True, 1, 0x32)


def test_unmatched_takes_reset_default():
    """Bit-exact model, Classification: no match and no default line gives 0x00000001."""
    image = compile_rules("dport=80 action=drop", 0)
    result = classify(image, Key(port=2))
    assert (result.matched, result.rule, result.action) == (False, 0, 1)
    assert result.forward and not result.capture


# randomized comparison

def dotted_text(value):
    return ".".join(str(value >> shift & 255) for shift in (24, 16, 8, 0))


def random_address(rng, pool):
    base = rng.choice(pool)
    form = rng.choices(("any", "exact", "prefix", "mask", "zero"), (1, 6, 8, 5, 1))[0]
    if form == "any":
        return "any"
    if form == "exact":
        return dotted_text(base)
    if form == "prefix":
        length = rng.choice((0, 1, 4, 8, 12, 16, 20, 24, 24, 28, 31, 32, rng.randrange(33)))
        return f"{dotted_text(base ^ rng.getrandbits(12))}/{length}"
    if form == "mask":
        return f"{dotted_text(base)}/{dotted_text(rng.getrandbits(32) | rng.getrandbits(32))}"
    return f"{dotted_text(base)}/0.0.0.0"


def random_port(rng, pool):
    form = rng.choices(("any", "exact", "range", "prefix", "mask"), (1, 5, 8, 3, 3))[0]
    value = rng.choice(pool)
    if form == "any":
        return "any"
    if form == "exact":
        return str(value) if rng.random() < 0.5 else f"0x{value:x}"
    if form == "range":
        low = rng.choice((value, value, 0, rng.randrange(65536)))
        high = rng.choice((low, low + rng.randrange(1, 300), low + rng.randrange(1, 300), 65535, low + 1023))
        return f"{low}-{min(high, 65535)}"
    if form == "prefix":
        size = 1 << rng.choice((0, 1, 3, 8, 10, 12, 16, rng.randrange(17)))
        low = value // size * size
        return f"{low}-{low + size - 1}"
    return f"0x{value:x}/0x{rng.getrandbits(16) | rng.choice((0, 0xF000, 0xFFF0)):x}"


def random_rule(rng, pools, allow_ranges):
    tokens = []
    if rng.random() < 0.45:
        tokens.append("src=" + random_address(rng, pools["address"]))
    if rng.random() < 0.45:
        tokens.append("dst=" + random_address(rng, pools["address"]))
    if rng.random() < 0.4:
        tokens.append("proto=" + rng.choice(("tcp", "udp", "icmp", "any", "6", "0x11", "17/0xf0", "0/0", "47")))
    for name in ("sport", "dport"):
        if rng.random() < 0.5:
            text = random_port(rng, pools["port"])
            if "-" in text and not allow_ranges[name]:
                text = "any"
            if "-" in text:
                allow_ranges[name] -= 1
            tokens.append(f"{name}={text}")
    if rng.random() < 0.3:
        ports = rng.sample(range(8), rng.randrange(1, 9))
        tokens.append("in=" + rng.choice((",".join(map(str, ports)), f"{min(ports)}-{max(ports)}", "any")))
    action = rng.choice(("forward", "drop", "capture", "forward,capture", "drop,capture", "capture,forward"))
    tokens.append(f"action={action}")
    if rng.random() < 0.5:
        tokens.append(f"snap={rng.randrange(2048)}")
    if rng.random() < 0.5:
        tokens.append(f"channel={rng.randrange(4096)}")
    rng.shuffle(tokens)
    return " ".join(tokens)


def is_open(line):
    (fields, ingress, _), = reference_rules(line)[0]
    return len(ingress) == 8 and all(field == ("mask", 0, 0) for field in fields.values())


def random_rule_set(rng, count):
    pools = {
        "address": [rng.getrandbits(32) for _ in range(6)] + [0, 0x0A000001],
        "port": [rng.randrange(65536) for _ in range(6)] + [0, 53, 80, 443, 65535],
    }
    allow_ranges = {"sport": 55, "dport": 55}
    lines = ["# random rule set"]
    if rng.random() < 0.5:
        lines.append(f"default action=capture channel={rng.randrange(4096)}")
    for _ in range(count):
        line = random_rule(rng, pools, allow_ranges)
        while is_open(line) and rng.random() < 0.97:
            line = random_rule(rng, pools, allow_ranges)
        lines.append(line)
        if rng.random() < 0.05:
            lines.append("")
    return "\n".join(lines)


def random_key(rng, text):
    """A key aimed at one rule of the set, sometimes nudged off it, or a random key."""
    rules, _, _ = reference_rules(text)
    fields, ingress, _ = rng.choice(rules)
    aimed = rng.random() < 0.85

    def sample(field, width):
        mode, first, second = field
        if not aimed:
            return rng.getrandbits(width)
        if mode == "range":
            value = rng.choice((first, second, first - 1, second + 1, rng.randint(first, second)))
            return min(max(value, 0), (1 << width) - 1)
        value = first | rng.getrandbits(width) & ~second
        if rng.random() < 0.1:
            value ^= 1 << rng.randrange(width)
        return value & (1 << width) - 1

    port = rng.choice(sorted(ingress)) if aimed and rng.random() < 0.9 else rng.randrange(8)
    key = Key(port=port)
    if rng.random() < 0.88:
        key.sa, key.da = sample(fields["src"], 32), sample(fields["dst"], 32)
        key.proto = sample(fields["proto"], 8)
        key.sa_valid = key.da_valid = key.proto_valid = True
        if rng.random() < 0.85:
            key.sp, key.dp = sample(fields["sport"], 16), sample(fields["dport"], 16)
            key.sp_valid = key.dp_valid = True
    return key


@pytest.mark.parametrize("seed, count", [(11, 10), (12, 40), (13, 90), (14, 160), (15, 300), (16, 512)])
def test_random_lookup_agrees(seed, count):
    """Bit-exact model, Classification: classify, evaluate_rules and a reading of the rule syntax agree."""
    rng = random.Random(seed)
    text = random_rule_set(rng, count)
    image = compile_rules(text, seed % 2)
    rules = parse_rules(text)
    winners = set()
    for _ in range(600):
        key = random_key(rng, text)
        expected = reference_lookup(text, key)
        compiled = classify(image, key)
        direct = evaluate_rules(rules, key)
        assert (compiled.matched, compiled.rule, compiled.action) == expected, key
        assert (direct.matched, direct.rule, direct.action) == expected, key
        winners.add(expected[1] if expected[0] else None)
    assert len(winners) >= min(count, 60) // 4


# command line

def run_rulec(*arguments, cwd):
    environment = dict(os.environ, PYTHONPATH=str(PACKAGE_PARENT))
    return subprocess.run([sys.executable, "-m", "sandakan.rulec", *map(str, arguments)], cwd=cwd,
                          env=environment, capture_output=True, text=True, timeout=60)


def test_cli_writes_example(tmp_path):
    """Rule compiler, Host scripts: the tap.rules example for bank 1 with --commit."""
    (tmp_path / "tap.rules").write_text("action=drop\n")
    run = run_rulec("tap.rules", "--bank", "1", "--writes", "out.txt", "--commit", cwd=tmp_path)
    assert run.returncode == 0, run.stderr
    assert len(run.stdout.strip().splitlines()) == 1
    lines = (tmp_path / "out.txt").read_text().splitlines()
    assert lines[:3] == ["# generated by sandakan.rulec from tap.rules, bank 1",
                         "write 0x140000 0x00000001", "write 0x140004 0x00000000"]
    assert lines[-1] == "write 0x000040 0x00000001"
    assert len(lines) == 1 + TABLE_WRITES + 1
    assert all(re.fullmatch(r"write 0x[0-9a-fA-F]{6} 0x[0-9a-fA-F]{8}", line) for line in lines[1:])


def test_cli_outputs_match_image(tmp_path):
    """Rule compiler, Command line: --writes and --image carry the compiled bank."""
    from sandakan.link import read_host_script

    source = RULES / "tap.rules"
    run = run_rulec(source, "--bank", "0", "--writes", tmp_path / "w.txt", "--image", tmp_path / "i.json",
                    cwd=tmp_path)
    assert run.returncode == 0, run.stderr
    image = compile_rules(source.read_text(), 0)
    commands = read_host_script((tmp_path / "w.txt").read_text())
    assert commands == [("write", address, data) for address, data in image.register_writes()]
    assert json.loads((tmp_path / "i.json").read_text()) == json.loads(image.to_json())


@pytest.mark.parametrize("text, bank, message", [
    ("snap=2048\n", 0, "line 1: bad value for snap: '2048'"),
    ("dport=1-2\n" * 513, 0, "rule table: 513 rules, capacity 512"),
    ("\n".join(f"sport={low}-{high}" for low, high in ranges(64)), 1,
     "source port interval table: 129 elementary intervals, capacity 128"),
    ("action=drop\n", 2, "bank must be 0 or 1"),
])
def test_cli_refusal(tmp_path, text, bank, message):
    """Rule compiler, Command line: a refusal prints rulec: MESSAGE, exits 2 and writes nothing."""
    (tmp_path / "bad.rules").write_text(text)
    run = run_rulec("bad.rules", "--bank", bank, "--writes", "w.txt", "--image", "i.json", "--commit",
                    cwd=tmp_path)
    assert run.returncode == 2
    assert run.stderr.strip() == f"rulec: {message}"
    assert sorted(path.name for path in tmp_path.iterdir()) == ["bad.rules"]


def test_cli_unreadable_and_usage(tmp_path):
    """Rule compiler, Command line: an unreadable file and a usage error exit with 2."""
    run = run_rulec("missing.rules", "--bank", "0", "--writes", "w.txt", cwd=tmp_path)
    assert run.returncode == 2 and run.stderr.startswith("rulec: ")
    assert not (tmp_path / "w.txt").exists()
    assert run_rulec(RULES / "tap.rules", cwd=tmp_path).returncode == 2
    assert run_rulec(RULES / "tap.rules", "--bank", "x", cwd=tmp_path).returncode == 2
