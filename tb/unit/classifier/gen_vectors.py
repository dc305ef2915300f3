"""Rule sets, register writes, keys and expected results for the classifier testbench."""

import argparse
import importlib.util
import random
import subprocess
import sys
from pathlib import Path

from sandakan.compiler import SLICE_WIDTH, SLICES, compile_rules
from sandakan.model import DEFAULT_RESET_ACTION, Key, classify, frame_verdict

STREAMS = 4
# each set has its own default action, so a result shows which bank's default it took
DEFAULT_LINES = ("default action=forward,capture snap=96 channel=7",
                 "default action=drop snap=60 channel=300",
                 "default action=drop,capture snap=2047 channel=4095")

# Set 2 has no runt line, so loading it must clear set 0's runt word from bank 1
RUNT_LINES = ("runt action=forward,capture snap=64 channel=17",
              "runt action=drop,capture snap=2000 channel=4000",
              None)

# set 0 goes to bank 1 first, then set 1 to bank 0 and set 2 to bank 1 under traffic
SETS = ((512, 1), (512, 0), (200, 1))

# keys offered after each commit on an idle classifier
IDLE_RUN = 2


def port_ranges(rng, count):
    ranges = []
    while len(ranges) < count:
        low = rng.randrange(1, 65000)
        high = low + rng.choice((1, 2, 4, 9, 30, 100, 777, 5000))
        high = min(high, 65534)
        size = high - low + 1
        if size & (size - 1) == 0 and low % size == 0:
            continue
        ranges.append((low, high))
    return ranges


class RuleMaker:
    def __init__(self, rng):
        self.rng = rng
        self.networks = [rng.getrandbits(32) & 0xFFFF0000 for _ in range(6)]
        self.ranges = [port_ranges(rng, 55), port_ranges(rng, 55)]

    def address(self):
        rng = self.rng
        choice = rng.random()
        base = rng.choice(self.networks) | rng.getrandbits(16)
        if choice < 0.2:
            return None
        if choice < 0.8:
            length = rng.choice((8, 12, 16, 20, 24, 28, 30, 32))
            return f"{dotted(base)}/{length}"
        mask = rng.getrandbits(32) & rng.getrandbits(32) | 0xFF000000
        return f"{dotted(base)}/{dotted(mask)}"

    def port(self, field):
        rng = self.rng
        choice = rng.random()
        if choice < 0.4:
            return None
        if choice < 0.6:
            return "-".join(str(v) for v in rng.choice(self.ranges[field]))
        if choice < 0.75:
            return str(rng.choice((22, 53, 80, 443, 5060, 8080, rng.randrange(65536))))
        if choice < 0.9:
            width = rng.randrange(2, 12)
            low = rng.randrange(65536) & ~((1 << width) - 1)
            return f"{low}-{low + (1 << width) - 1}"
        return f"{rng.randrange(65536):#x}/{rng.getrandbits(16) | 0xF000:#x}"

    def rule(self):
        rng = self.rng
        action = rng.choice(("forward", "drop", "forward,capture", "drop,capture"))
        action = f"action={action} snap={rng.randrange(2048)} channel={rng.randrange(4096)}"
        if rng.random() < 0.03:
            broad = rng.choice(("proto=tcp", "proto=udp", "in=3", "dport=80",
                                "sport=" + "-".join(str(v) for v in rng.choice(self.ranges[0]))))
            return f"{broad} {action}"
        tokens = []
        for key in ("src", "dst"):
            value = self.address()
            if value:
                tokens.append(f"{key}={value}")
        choice = rng.random()
        if choice < 0.5:
            tokens.append("proto=" + rng.choice(("tcp", "udp", "icmp", "47", "0x10/0xf0")))
        for field, key in enumerate(("sport", "dport")):
            value = self.port(field)
            if value:
                tokens.append(f"{key}={value}")
        if rng.random() < 0.4:
            ports = sorted(rng.sample(range(8), rng.randrange(1, 8)))
            tokens.append("in=" + ",".join(str(p) for p in ports))
        if not any(t.startswith("dst=") for t in tokens):
            tokens.append(f"dst={dotted(rng.choice(self.networks))}/16")
        if len([t for t in tokens if not t.startswith("in=")]) < 2:
            tokens.append(f"proto={rng.choice(('tcp', 'udp'))}")
        tokens.append(action)
        return " ".join(tokens)


def dotted(value):
    return ".".join(str(value >> s & 0xFF) for s in (24, 16, 8, 0))


def key_for(rng, ruleset, maker, aim=None):
    """A key aimed at one rule, with some fields nudged or dropped."""
    if aim is None:
        rule = rng.choice(ruleset.rules) if rng.random() < 0.8 else None
    else:
        rule = aim
    key = Key(port=rng.randrange(8))
    if rule is not None:
        key.port = rng.choice(sorted(rule.ingress))
    for name, width in (("sa", 32), ("da", 32), ("proto", 8), ("sp", 16), ("dp", 16)):
        value = rng.getrandbits(width)
        match = None
        if rule is not None:
            match = {"sa": rule.src, "da": rule.dst, "proto": rule.proto,
                     "sp": rule.sport, "dp": rule.dport}[name]
        if match is not None and match.is_range:
            low, high = match.low, match.high
            value = rng.choice((low, high, rng.randint(low, high), max(low - 1, 0),
                                min(high + 1, 0xFFFF)))
        elif match is not None:
            value = (value & ~match.mask) | match.value
        elif name in ("sa", "da"):
            value = rng.choice(maker.networks) | rng.getrandbits(16)
        if name in ("sp", "dp") and rng.random() < 0.05:
            value = rng.choice((0, 0xFFFF))
        valid = rng.random() > 0.12
        setattr(key, name, value if valid else 0)
        setattr(key, name + "_valid", valid)
    return key


def key_fields(key):
    valid = (key.sa_valid | key.da_valid << 1 | key.proto_valid << 2 | key.sp_valid << 3
             | key.dp_valid << 4)
    return [key.port, valid, key.sa, key.da, key.proto, key.sp, key.dp]


def expected(image, key):
    result = classify(image, key)
    flags = cover(image, key, result)
    if interval_decides(image, key, result):
        flags |= 2
    return result, flags


def cover(image, key, result):
    """Flags: 1 a later slice also matches, 2 a port interval decided, 4 a field absent,
    8 the winner is past slice 0."""
    flags = 0
    if result.matched:
        slice_index = result.rule // SLICE_WIDTH
        for other in range(slice_index + 1, 8):
            probe = Key(**vars(key))
            if any_in_slice(image, probe, other):
                flags |= 1
                break
        if slice_index:
            flags |= 8
    if not (key.sa_valid and key.da_valid and key.proto_valid and key.sp_valid and key.dp_valid):
        flags |= 4
    return flags


def port_intervals(bounds, key):
    """Elementary interval of each port field, None where the field is absent."""
    ports = ((key.sp_valid, key.sp), (key.dp_valid, key.dp))
    return [sum(1 for b in bounds[f] if b <= value) if valid else None
            for f, (valid, value) in enumerate(ports)]


def column_intervals(new, old, key):
    """Intervals found by a search whose group comes from the new bank's group
    boundaries (indices 15, 31, ..., 111) while the fifteen boundary columns of
    that group are read at the old bank."""
    ports = ((key.sp_valid, key.sp), (key.dp_valid, key.dp))
    intervals = []
    for f, (valid, value) in enumerate(ports):
        if not valid:
            intervals.append(None)
            continue
        group = sum(1 for j in range(7) if value >= new.bounds[f][16 * j + 15])
        inside = sum(1 for j in range(15) if value >= old.bounds[f][16 * group + j])
        intervals.append(16 * group + inside)
    return intervals


def slice_vector(image, key, index, intervals=None):
    from sandakan.compiler import ABSENT_ROW, INGRESS_TABLE, STRIDE_FIELDS
    values = {"src": (key.sa_valid, key.sa), "dst": (key.da_valid, key.da),
              "proto": (key.proto_valid, key.proto), "sport": (key.sp_valid, key.sp),
              "dport": (key.dp_valid, key.dp)}
    vector = (1 << SLICE_WIDTH) - 1
    for name, first, width in STRIDE_FIELDS:
        valid, value = values[name]
        for stride in range(width // 4):
            row = value >> (width - 4 * (stride + 1)) & 0xF if valid else ABSENT_ROW
            vector &= image.stride[first + stride][index][row]
    vector &= image.stride[INGRESS_TABLE][index][key.port]
    if intervals is None:
        intervals = port_intervals(image.bounds, key)
    for f, k in enumerate(intervals):
        if k is not None:
            vector &= image.ivec[f][k][index]
    return vector


def any_in_slice(image, key, index):
    return slice_vector(image, key, index) != 0


def lookup(image, key, first_intervals=None):
    """Result as (matched, rule, action), with slice 0 optionally reading the
    interval vectors at other intervals."""
    for index in range(SLICES):
        vector = slice_vector(image, key, index, first_intervals if index == 0 else None)
        if vector:
            rule = index * SLICE_WIDTH + (vector & -vector).bit_length() - 1
            return True, rule, image.action[rule]
    default = image.default_action
    return False, 0, DEFAULT_RESET_ACTION if default is None else default


def stale_flags(new, old, key):
    """Flags: 1 the first slice's intervals from the old bank's boundary columns
    change the result, 2 a first slice searched wholly on the old bank does."""
    model = classify(new, key)
    result = lookup(new, key)
    if result != (model.matched, model.rule, model.action):
        raise SystemExit(f"gen_vectors: slice walk gives {result}, the model {model}")
    if column_intervals(new, new, key) != port_intervals(new.bounds, key):
        raise SystemExit("gen_vectors: group and column search disagrees with the boundary count")
    flags = 0
    if lookup(new, key, column_intervals(new, old, key)) != result:
        flags |= 1
    if lookup(new, key, port_intervals(old.bounds, key)) != result:
        flags |= 2
    return flags


def interval_decides(image, key, result):
    """True when the winning rule's bit is clear in some interval vector that the key
    could have read had its port been different, so the interval table mattered."""
    if not result.matched:
        return False
    index, bit = divmod(result.rule, SLICE_WIDTH)
    for f in range(2):
        column = [image.ivec[f][k][index] >> bit & 1 for k in range(128)]
        if 0 in column and (key.sp_valid if f == 0 else key.dp_valid):
            return True
    return False


def register_writes(rules_path, bank, writes_path):
    """Host script from the project's compiler, as the host would load it."""
    if importlib.util.find_spec("sandakan.rulec") is not None:
        subprocess.run([sys.executable, "-m", "sandakan.rulec", str(rules_path), "--bank", str(bank),
                        "--writes", str(writes_path)], check=True, stdout=subprocess.DEVNULL)
        return "sandakan.rulec"
    image = compile_rules(rules_path.read_text(), bank)
    lines = [f"# generated by gen_vectors.py from {rules_path.name}, bank {bank}"]
    lines += [f"write {address:#08x} {data:#010x}" for address, data in image.register_writes()]
    writes_path.write_text("\n".join(lines) + "\n")
    return "sandakan.compiler register_writes (sandakan.rulec not present)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keys", type=int, default=26000)
    parser.add_argument("--idle-commits", type=int, default=128)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected rule, past the lookups on the configured bank, "
                             "to show that the testbench catches it")
    parser.add_argument("--corrupt-runt", action="store_true",
                        help="flip one bit of set 1's expected runt action")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    maker = RuleMaker(rng)
    images, rulesets = [], []
    bank_sets = {}
    for number, (count, bank) in enumerate(SETS):
        lines = [f"# classifier testbench set {number}", DEFAULT_LINES[number]]
        if RUNT_LINES[number]:
            lines.append(RUNT_LINES[number])
        text = "\n".join(lines + [maker.rule() for _ in range(count)]) + "\n"
        rules_path = args.out / f"set{number}.rules"
        rules_path.write_text(text)
        writes_path = args.out / f"set{number}.writes"
        source = register_writes(rules_path, bank, writes_path)

        # keep the table writes, in the form the testbench reads
        pairs = []
        for line in writes_path.read_text().splitlines():
            words = line.split()
            if words and words[0] == "write":
                pairs.append((int(words[1], 16), int(words[2], 16)))
        with open(args.out / f"set{number}.hex", "w") as handle:
            handle.write(f"{len(pairs):x}\n")
            for address, data in pairs:
                handle.write(f"{address:06x} {data:08x}\n")

        image = compile_rules(text, bank)
        images.append(image)
        from sandakan.compiler import parse_rules
        rulesets.append(parse_rules(text))
        bank_sets[bank] = number
        print(f"set {number}: {count} rules, bank {bank}, {len(pairs)} writes from {source}")

    # runt action of each set as the model gives it, then the configured bank's
    runts = [frame_verdict(image, bytes(60), 0).action for image in images]
    runts.append(frame_verdict(compile_rules("", 0), bytes(60), 0).action)
    if args.corrupt_runt:
        runts[1] ^= 1 << 4
        print("expected runt action of set 1 corrupted")
    with open(args.out / "runt.hex", "w") as handle:
        handle.write(f"{len(runts):x}\n" + "".join(f"{word:08x}\n" for word in runts))
    print("runt actions: " + ", ".join(f"{word:08x}" for word in runts))

    keys = [key_for(rng, rng.choice(rulesets), maker) for _ in range(args.keys)]
    totals = [[0] * 5 for _ in SETS]
    with open(args.out / "keys.hex", "w") as handle:
        handle.write(f"{len(keys):x}\n")
        for index, key in enumerate(keys):
            fields = key_fields(key)
            for number, image in enumerate(images):
                result, flags = expected(image, key)
                rule = result.rule
                if args.corrupt and index == args.keys // 2:
                    rule ^= 1
                fields += [int(result.matched), rule, result.action, flags]
                totals[number][0] += result.matched
                for bit in range(4):
                    totals[number][bit + 1] += flags >> bit & 1
            handle.write(" ".join(f"{v:x}" for v in fields) + "\n")
    for number, total in enumerate(totals):
        print(f"set {number} on all keys: matched {total[0]}, later slice also matches {total[1]}, "
              f"interval decides {total[2]}, field absent {total[3]}, winner past slice 0 {total[4]}")
    if args.corrupt:
        print(f"expected rule of key {args.keys // 2} corrupted")

    # Commits on an idle classifier, alternating from the bank in force after
    # the sequence above. Only the first lookup after such a commit can still
    # search the old bank's boundaries, and only in slice 0. Each key of a run
    # is drawn from keys aimed at the new set's first-slice rules with port
    # ranges, taking the first whose result both stale searches change, or
    # else the best of 100.
    first_bank, second_bank = images[bank_sets[0]], images[bank_sets[1]]
    bank = SETS[-1][1]
    idle_keys = []
    for _ in range(args.idle_commits):
        bank = 1 - bank
        new, old = images[bank_sets[bank]], images[bank_sets[1 - bank]]
        ruleset = rulesets[bank_sets[bank]]
        aimed = [rule for rule in ruleset.rules[:SLICE_WIDTH] if rule.sport.is_range or rule.dport.is_range]
        if not aimed:
            raise SystemExit(f"gen_vectors: set {bank_sets[bank]} has no port range in its first slice")
        for _ in range(IDLE_RUN):
            best, best_score = None, -1
            for _ in range(100):
                key = key_for(rng, ruleset, maker, rng.choice(aimed))
                flags = stale_flags(new, old, key)
                score = (flags & 1) << 1 | flags >> 1
                if score > best_score:
                    best, best_score = key, score
                if score == 3:
                    break
            idle_keys.append((bank, best))

    stale_totals = [0, 0]
    with open(args.out / "idle_keys.hex", "w") as handle:
        handle.write(f"{len(idle_keys):x} {IDLE_RUN:x} {bank_sets[0]:x} {bank_sets[1]:x}\n")
        for index, (bank, key) in enumerate(idle_keys):
            fields = key_fields(key)
            for image in images:
                result, flags = expected(image, key)
                fields += [int(result.matched), result.rule, result.action, flags]
            stale = stale_flags(first_bank, second_bank, key) | stale_flags(second_bank, first_bank, key) << 2
            if index % IDLE_RUN == 0:
                for form in range(2):
                    stale_totals[form] += stale >> (2 * bank + form) & 1
            handle.write(" ".join(f"{v:x}" for v in fields + [bank, stale]) + "\n")
    print(f"idle commits {args.idle_commits}, {len(idle_keys)} keys, first keys changed by the old "
          f"bank's boundary columns {stale_totals[0]}, by a search wholly on the old bank {stale_totals[1]}")


if __name__ == "__main__":
    main()
