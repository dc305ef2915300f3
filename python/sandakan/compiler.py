"""Rule set parser and classifier table compiler."""

import json
import re
from dataclasses import dataclass, field

RULES = 512
SLICES = 8
SLICE_WIDTH = 64
TABLES = 27
ROWS = 17
ABSENT_ROW = 16
INTERVALS = 128
BOUNDARIES = INTERVALS - 1
PORTS = 8

BANK_BASE = 0x100000
BANK_STEP = 0x40000
BOUNDARY_BASE = 0x10000
IVEC_BASE = 0x20000
ACTION_BASE = 0x30000
DEFAULT_OFFSET = 0x30800
DEFAULT_RESET_ACTION = 0x00000001
RUNT_OFFSET = 0x30804
RUNT_RESET_ACTION = 0x00000000
CLS_COMMIT_ADDR = 0x000040

FORMAT = "sandakan-image-1"
GENERATOR = "sandakan.compiler"

SLICE_MASK = (1 << SLICE_WIDTH) - 1
PROTO_NAMES = {"tcp": 6, "udp": 17, "icmp": 1}
RULE_KEYS = ("src", "dst", "proto", "sport", "dport", "in", "action", "snap", "channel")
ACTION_KEYS = ("action", "snap", "channel")
FIELD_NAMES = ("source port", "destination port")

# first stride table of each value/mask field, and its width in bits
STRIDE_FIELDS = (("src", 0, 32), ("dst", 8, 32), ("proto", 16, 8), ("sport", 18, 16), ("dport", 22, 16))
INGRESS_TABLE = 26


class CompileError(ValueError):
    pass


@dataclass
class Match:
    """One field of a rule: value/mask, or an inclusive range."""
    value: int = 0
    mask: int = 0
    low: int | None = None
    high: int | None = None

    @property
    def is_range(self):
        return self.low is not None

    @property
    def is_open(self):
        return not self.is_range and self.mask == 0

    def accepts(self, present, value):
        if self.is_open:
            return True
        if not present:
            return False
        if self.is_range:
            return self.low <= value <= self.high
        return (value & self.mask) == self.value


@dataclass
class Rule:
    line: int
    src: Match = field(default_factory=Match)
    dst: Match = field(default_factory=Match)
    proto: Match = field(default_factory=Match)
    sport: Match = field(default_factory=Match)
    dport: Match = field(default_factory=Match)
    ingress: frozenset = frozenset(range(PORTS))
    action: int = 1


@dataclass
class RuleSet:
    rules: list
    default: int | None = None
    runt: int | None = None


def action_word(forward, capture, channel, snap):
    return (forward & 1) | (capture & 1) << 1 | (channel & 0xFFF) << 4 | (snap & 0x7FF) << 16


# value parsing

_NUMBER = re.compile(r"(0x[0-9a-fA-F]+|[0-9]+)\Z")
_OCTET = re.compile(r"[0-9]{1,3}\Z")


def _number(text, limit):
    if not _NUMBER.match(text):
        raise ValueError
    value = int(text, 0) if text.startswith("0x") else int(text, 10)
    if value > limit:
        raise ValueError
    return value


def _dotted(text):
    parts = text.split(".")
    if len(parts) != 4 or not all(_OCTET.match(p) for p in parts):
        raise ValueError
    octets = [int(p, 10) for p in parts]
    if any(o > 255 for o in octets):
        raise ValueError
    return octets[0] << 24 | octets[1] << 16 | octets[2] << 8 | octets[3]


def _value_mask(value, mask):
    return Match(value=value & mask, mask=mask)


def _address(text):
    if text == "any":
        return Match()
    if "/" not in text:
        return _value_mask(_dotted(text), 0xFFFFFFFF)
    address, _, suffix = text.partition("/")
    if "." in suffix:
        return _value_mask(_dotted(address), _dotted(suffix))
    if not re.match(r"[0-9]{1,2}\Z", suffix) or int(suffix) > 32:
        raise ValueError
    length = int(suffix)
    return _value_mask(_dotted(address), (0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF)


def _proto(text):
    if text == "any":
        return Match()
    if text in PROTO_NAMES:
        return _value_mask(PROTO_NAMES[text], 0xFF)
    if "/" in text:
        value, _, mask = text.partition("/")
        return _value_mask(_number(value, 0xFF), _number(mask, 0xFF))
    return _value_mask(_number(text, 0xFF), 0xFF)


def _port(text):
    if text == "any":
        return Match()
    if "/" in text:
        value, _, mask = text.partition("/")
        return _value_mask(_number(value, 0xFFFF), _number(mask, 0xFFFF))
    if "-" in text:
        low, _, high = text.partition("-")
        low, high = _number(low, 0xFFFF), _number(high, 0xFFFF)
        if low > high:
            raise ValueError
        size = high - low + 1
        if size & (size - 1) == 0 and low % size == 0:
            return _value_mask(low, 0xFFFF & ~(size - 1))
        return Match(low=low, high=high)
    return _value_mask(_number(text, 0xFFFF), 0xFFFF)


def _ingress(text):
    if text == "any":
        return frozenset(range(PORTS))
    ports = set()
    for item in text.split(","):
        if "-" in item:
            low, _, high = item.partition("-")
            low, high = _number(low, PORTS - 1), _number(high, PORTS - 1)
            if low > high:
                raise ValueError
            ports.update(range(low, high + 1))
        else:
            ports.add(_number(item, PORTS - 1))
    return frozenset(ports)


def _action_bits(text):
    words = text.split(",")
    if not all(w in ("forward", "capture", "drop") for w in words):
        raise ValueError
    if "drop" in words and "forward" in words:
        raise ValueError
    if words == ["drop"] * len(words):
        return 0, 0
    return int("forward" in words), int("capture" in words)


# rule text

def _tokens(number, words, allowed, keyword):
    values = {}
    for token in words:
        key, equals, value = token.partition("=")
        if not equals:
            raise CompileError(f"line {number}: bad token '{token}'")
        if key not in RULE_KEYS:
            raise CompileError(f"line {number}: unknown key '{key}'")
        if key not in allowed:
            raise CompileError(f"line {number}: {keyword} takes only action, snap and channel")
        if key in values:
            raise CompileError(f"line {number}: {key} given twice")
        values[key] = value
    return values


def _bad(number, key, value):
    return CompileError(f"line {number}: bad value for {key}: '{value}'")


def _action_from(number, values):
    try:
        forward, capture = _action_bits(values.get("action", "forward"))
    except ValueError:
        raise _bad(number, "action", values["action"]) from None
    numbers = {}
    for key, limit in (("snap", 2047), ("channel", 4095)):
        try:
            numbers[key] = _number(values.get(key, "0"), limit)
        except ValueError:
            raise _bad(number, key, values[key]) from None
    return action_word(forward, capture, numbers["channel"], numbers["snap"])


def parse_rules(text):
    rules = []
    default = runt = None

    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue

        if words[0] in ("default", "runt"):
            keyword = words[0]
            values = _tokens(number, words[1:], ACTION_KEYS, keyword)
            word = _action_from(number, values)
            if keyword == "default":
                if default is not None:
                    raise CompileError(f"line {number}: second default line")
                default = word
            else:
                if runt is not None:
                    raise CompileError(f"line {number}: second runt line")
                runt = word
            continue

        values = _tokens(number, words, RULE_KEYS, "rule")
        rule = Rule(line=number)
        parsers = {"src": _address, "dst": _address, "proto": _proto,
                   "sport": _port, "dport": _port}
        for key, parser in parsers.items():
            if key in values:
                try:
                    setattr(rule, key, parser(values[key]))
                except ValueError:
                    raise _bad(number, key, values[key]) from None
        if "in" in values:
            try:
                rule.ingress = _ingress(values["in"])
            except ValueError:
                raise _bad(number, "in", values["in"]) from None
        rule.action = _action_from(number, values)
        rules.append(rule)

    return RuleSet(rules=rules, default=default, runt=runt)


# table image

def _zeros(*shape):
    if len(shape) == 1:
        return [0] * shape[0]
    return [_zeros(*shape[1:]) for _ in range(shape[0])]


class Image:
    def __init__(self, bank=0):
        self.bank = bank
        self.rule_count = 0
        self.interval_counts = [1, 1]
        self.stride = _zeros(TABLES, SLICES, ROWS)
        self.bounds = [[0xFFFF] * BOUNDARIES for _ in range(2)]
        self.ivec = _zeros(2, INTERVALS, SLICES)
        self.action = [0] * RULES
        self.default_action = None
        self.runt_action = None

    def _base(self):
        return BANK_BASE + BANK_STEP * self.bank

    def register_writes(self):
        base = self._base()
        writes = []

        def entry(address, value):
            writes.append((address, value & 0xFFFFFFFF))
            writes.append((address + 4, value >> 32 & 0xFFFFFFFF))

        for t in range(TABLES):
            for s in range(SLICES):
                for row in range(ROWS):
                    entry(base + ((t * SLICES + s) * 32 + row) * 8, self.stride[t][s][row])
        for f in range(2):
            for i in range(BOUNDARIES):
                writes.append((base + BOUNDARY_BASE + (f * INTERVALS + i) * 4, self.bounds[f][i]))
        for f in range(2):
            for k in range(INTERVALS):
                for s in range(SLICES):
                    entry(base + IVEC_BASE + ((f * INTERVALS + k) * SLICES + s) * 8, self.ivec[f][k][s])
        for r in range(RULES):
            writes.append((base + ACTION_BASE + 4 * r, self.action[r]))

        # The bank's default and runt words are always written, so that a set
        # without those lines never inherits the ones last loaded into the bank.
        default = DEFAULT_RESET_ACTION if self.default_action is None else self.default_action
        writes.append((base + DEFAULT_OFFSET, default))
        runt = RUNT_RESET_ACTION if self.runt_action is None else self.runt_action
        writes.append((base + RUNT_OFFSET, runt))
        return writes

    def commit_write(self):
        return (CLS_COMMIT_ADDR, self.bank)

    def to_json(self):
        return json.dumps({
            "generator": GENERATOR,
            "format": FORMAT,
            "bank": self.bank,
            "rule_count": self.rule_count,
            "interval_counts": self.interval_counts,
            "stride": self.stride,
            "bounds": self.bounds,
            "ivec": self.ivec,
            "action": self.action,
            "default_action": self.default_action,
            "runt_action": self.runt_action,
        }, separators=(",", ":"))

    @classmethod
    def from_json(cls, text):
        data = json.loads(text)
        if data.get("format") != FORMAT:
            raise ValueError("not a sandakan table image")
        image = cls(data["bank"])
        image.rule_count = data["rule_count"]
        image.interval_counts = data["interval_counts"]
        image.stride = data["stride"]
        image.bounds = data["bounds"]
        image.ivec = data["ivec"]
        image.action = data["action"]
        image.default_action = data["default_action"]
        image.runt_action = data["runt_action"]
        shapes = ((image.stride, (TABLES, SLICES, ROWS)), (image.bounds, (2, BOUNDARIES)),
                  (image.ivec, (2, INTERVALS, SLICES)), (image.action, (RULES,)))
        for table, shape in shapes:
            if _shape(table) != shape:
                raise ValueError("table image has the wrong shape")
        return image


def _shape(table):
    shape = []
    while isinstance(table, list):
        shape.append(len(table))
        table = table[0] if table else None
    return tuple(shape)


def _boundaries(rules, name):
    points = set()
    for rule in rules:
        match = getattr(rule, name)
        if match.is_range:
            points.update((match.low, match.high + 1))
    points.discard(0)
    points.discard(0x10000)
    return sorted(points)


def compile_rules(text, bank):
    if bank not in (0, 1):
        raise CompileError("bank must be 0 or 1")
    ruleset = parse_rules(text)
    rules = ruleset.rules

    if len(rules) > RULES:
        raise CompileError(f"rule table: {len(rules)} rules, capacity {RULES}")
    port_bounds = []
    for f, name in enumerate(("sport", "dport")):
        points = _boundaries(rules, name)
        if len(points) + 1 > INTERVALS:
            raise CompileError(f"{FIELD_NAMES[f]} interval table: {len(points) + 1} "
                               f"elementary intervals, capacity {INTERVALS}")
        port_bounds.append(points)

    image = Image(bank)
    image.rule_count = len(rules)
    image.interval_counts = [len(points) + 1 for points in port_bounds]
    image.default_action = ruleset.default
    image.runt_action = ruleset.runt

    for r, rule in enumerate(rules):
        s, bit = divmod(r, SLICE_WIDTH)
        bit = 1 << bit

        # value/mask strides
        for name, first, width in STRIDE_FIELDS:
            match = getattr(rule, name)
            value, mask = (0, 0) if match.is_range else (match.value, match.mask)
            for stride in range(width // 4):
                shift = width - 4 * (stride + 1)
                v, m = value >> shift & 0xF, mask >> shift & 0xF
                rows = image.stride[first + stride][s]
                for n in range(16):
                    if n & m == v & m:
                        rows[n] |= bit
                if match.is_open:
                    rows[ABSENT_ROW] |= bit

        # ingress port, also the valid mask
        rows = image.stride[INGRESS_TABLE][s]
        for p in rule.ingress:
            rows[p] |= bit
        if len(rule.ingress) == PORTS:
            rows[ABSENT_ROW] |= bit

        # interval vectors
        for f, name in enumerate(("sport", "dport")):
            match = getattr(rule, name)
            points = port_bounds[f]
            for k in range(INTERVALS):
                if match.is_range:
                    kk = min(k, len(points))
                    start = points[kk - 1] if kk else 0
                    end = points[kk] - 1 if kk < len(points) else 0xFFFF
                    if not (match.low <= start and end <= match.high):
                        continue
                image.ivec[f][k][s] |= bit

        image.action[r] = rule.action

    for f in range(2):
        for i, point in enumerate(port_bounds[f]):
            image.bounds[f][i] = point

    return image
