"""Replays the distributor testbench log through the model's QueueMap, Lfsr and RandomEarlyDrop."""

import argparse
import sys
from collections import deque

from sandakan.model import QUEUES, QueueMap, RandomEarlyDrop

MAP_BASE = 0x000400
RED_BASE = 0x000800
RSP_OK, RSP_BAD_ADDR = 0, 1
FIRST_RANDOMS = (0x1223, 0x6183, 0x7D4E)
RESULT_DELAY = 15
SLOT = 8
ANSWER_LIMIT = 8
DEFAULTS = (0xFFFFFF, 0xFFFFFF, 0)
ORDER = {"X": 0, "Q": 1, "G": 2, "O": 3, "D": 4, "S": 5, "END": 6}

# Least counts of each situation for a run to pass
NEEDED = {
    "offers": 1500,
    "dropped": 100,
    "kept": 100,
    "ramp_dropped": 50,
    "ramp_kept": 50,
    "above_max": 20,
    "empty_ramp_dropped": 20,
    "empty_ramp_kept": 20,
    "first_randoms": 3,
    "example": 1,
    "edge": 1,
    "slot_checks": 100,
    "meetings": 3,
    "map_writes": 20,
    "bad_address": 4,
    "first_cycle_access": 3,
}


class Failure(Exception):
    pass


def parse(path):
    events = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            if not fields or fields[0] not in ORDER:
                raise Failure(f"line {number} cannot be parsed: {line!r}")
            try:
                if fields[0] == "S":
                    values = [int(fields[1]), fields[2]]
                elif fields[0] == "G":
                    values = [int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16),
                              int(fields[5], 16), int(fields[6]), int(fields[7], 16)]
                else:
                    values = [int(f) for f in fields[1:]]
            except (ValueError, IndexError) as error:
                raise Failure(f"line {number} cannot be parsed: {line!r}") from error
            events.append((values[0], ORDER[fields[0]], number, fields[0], values))
    events.sort()
    return [(kind, values) for _, _, _, kind, values in events]


def register(address):
    """Decode an address into ("map", index), ("red", queue, field) or None."""
    if address % 4:
        return None
    if MAP_BASE <= address < MAP_BASE + 0x400:
        return ("map", (address - MAP_BASE) // 4)
    if RED_BASE <= address < RED_BASE + 0x10 * QUEUES:
        return ("red", (address - RED_BASE) // 0x10, (address % 0x10) // 4)
    return None


def apply_write(queue_map, red, target, data):
    if target[0] == "map":
        queue_map.table[target[1]] = data & 7
    elif target[2] == 0:
        red.min_threshold[target[1]] = data & 0xFFFFFF
    elif target[2] == 1:
        red.max_threshold[target[1]] = data & 0xFFFFFF
    elif target[2] == 2:
        red.max_probability[target[1]] = data & 0xFF


def snapshot(queue_map, red):
    return (list(queue_map.table), list(red.min_threshold), list(red.max_threshold),
            list(red.max_probability))


def decide(state, hash_value, level, random):
    table, low, high, prob = state
    queue = table[hash_value]
    scratch = RandomEarlyDrop()
    scratch.min_threshold, scratch.max_threshold, scratch.max_probability = low, high, prob
    return queue, scratch.drops(queue, level, random)


def check(events, corrupt):
    queue_map = QueueMap()
    red = RandomEarlyDrop()
    seen = dict.fromkeys(NEEDED, 0)
    drops = [0] * QUEUES
    drop_history = []
    occupancy = [[(0, 0)] for _ in range(QUEUES)]
    writes = {}
    pending = deque()
    in_reset = False
    last_reset = None
    release = None
    since_reset = 0
    last_accept = None
    marker = None
    ended = False
    errors = []

    # Host writes are known in advance by their request cycle, so that an offer
    # accepted while one is in flight can be held against both outcomes.
    for kind, values in events:
        if kind == "G" and values[2]:
            target = register(values[3])
            if target is not None and not (target[0] == "red" and target[2] == 3):
                writes[values[1]] = (values[0], target, values[4])

    def fail(message):
        errors.append(message)
        if len(errors) > 20:
            raise Failure("too many errors")

    for kind, values in events:
        cycle = values[0]
        if kind == "X":
            last_reset = cycle
            in_reset = True
            red = RandomEarlyDrop()
            red.lfsr.reset()
            drops = [0] * QUEUES
            drop_history = []
            pending.clear()
            last_accept = None
        elif kind == "Q":
            occupancy[values[1]].append((cycle, values[2]))
            continue
        elif in_reset and kind != "S":
            in_reset = False
            release = last_reset + 1
            since_reset = 0
        if kind == "X":
            continue

        if kind == "O":
            _, start, hash_value = values
            if last_accept is not None and start == last_accept + 1:
                if cycle - last_accept > SLOT:
                    fail(f"cycle {cycle}: back-to-back offer accepted {cycle - last_accept} cycles "
                         f"after the last")
                seen["slot_checks"] += 1
            random = red.lfsr.next16()
            options = [snapshot(queue_map, red)]
            for requested, (acked, target, data) in writes.items():
                if requested <= cycle < acked:
                    state = snapshot(queue_map, red)
                    later = QueueMap(), RandomEarlyDrop()
                    later[0].table, later[1].min_threshold = state[0], state[1]
                    later[1].max_threshold, later[1].max_probability = state[2], state[3]
                    apply_write(later[0], later[1], target, data)
                    options.append(snapshot(*later))
                    seen["meetings"] += 1
            pending.append((cycle, hash_value, random, options, since_reset, marker))
            marker = None
            since_reset += 1
            last_accept = cycle
        elif kind == "D":
            _, queue, drop, level, random = values
            if not pending:
                fail(f"cycle {cycle}: result without an offer")
                continue
            accepted, hash_value, expected_random, options, index, note = pending.popleft()
            if not RESULT_DELAY <= cycle - accepted <= RESULT_DELAY + SLOT:
                fail(f"cycle {cycle}: result {cycle - accepted} cycles after its offer")
            if random != expected_random:
                fail(f"cycle {cycle}: random {random:#06x}, model {expected_random:#06x}")
            if index < len(FIRST_RANDOMS):
                if random != FIRST_RANDOMS[index]:
                    fail(f"cycle {cycle}: random {random:#06x} is not value {index} after reset")
                elif index == len(FIRST_RANDOMS) - 1:
                    seen["first_randoms"] += 1
            history = occupancy[queue]
            presented = {[value for when, value in history if when <= accepted][-1]}
            presented |= {value for when, value in history if accepted < when <= cycle}
            if level not in {value * 256 for value in presented}:
                fail(f"cycle {cycle}: occupancy {level} was never presented for queue {queue}")
            outcomes = {decide(option, hash_value, level, random) for option in options}
            if corrupt and seen["offers"] == 200:
                outcomes = {(q, not d) for q, d in outcomes}
            if (queue, bool(drop)) not in outcomes:
                fail(f"cycle {cycle}: hash {hash_value:#04x} gave queue {queue} drop {drop}, "
                     f"model {sorted(outcomes)}")
                continue
            if note == "example":
                if not drop or random != 0x1223 or level != 512_000:
                    fail(f"cycle {cycle}: the worked example gave drop {drop} random {random:#06x}")
                else:
                    seen["example"] += 1
            if note == "edge":
                if drop or random != 0x1223 or level != 256:
                    fail(f"cycle {cycle}: the ramp edge gave drop {drop} random {random:#06x}")
                else:
                    seen["edge"] += 1
            table, low, high, prob = options[0]
            low, high = low[queue], high[queue]
            seen["offers"] += 1
            seen["dropped" if drop else "kept"] += 1
            if high <= low:
                seen["empty_ramp_dropped" if drop else "empty_ramp_kept"] += 1
            elif level >= high:
                seen["above_max"] += 1
            elif level >= low:
                seen["ramp_dropped" if drop else "ramp_kept"] += 1
            if len(options) == 1 and high <= low and bool(drop) != (level >= high):
                fail(f"cycle {cycle}: empty ramp on queue {queue} gave drop {drop} at {level}")
            if drop:
                drops[queue] += 1
                drop_history.append((cycle, queue))
        elif kind == "G":
            _, requested, write, address, data, status, rdata = values
            if cycle - requested > ANSWER_LIMIT:
                fail(f"cycle {cycle}: access answered {cycle - requested} cycles after its request")
            if requested == release:
                seen["first_cycle_access"] += 1
            target = register(address)
            if target is None or (write and target[0] == "red" and target[2] == 3):
                expected = [(RSP_BAD_ADDR, 0)]
                seen["bad_address"] += 1
            elif write:
                apply_write(queue_map, red, target, data)
                expected = [(RSP_OK, 0)]
                if target[0] == "map":
                    seen["map_writes"] += 1
            elif target[0] == "map":
                expected = [(RSP_OK, queue_map.table[target[1]])]
            elif target[2] == 3:
                low = sum(1 for when, q in drop_history if q == target[1] and when + 2 <= requested)
                high = sum(1 for when, q in drop_history if q == target[1] and when < cycle)
                expected = [(RSP_OK, count) for count in range(low, high + 1)]
            else:
                field = (red.min_threshold, red.max_threshold, red.max_probability)[target[2]]
                expected = [(RSP_OK, field[target[1]])]
            if (status, rdata) not in expected:
                fail(f"cycle {cycle}: access {address:06x} write {write} answered {status} "
                     f"{rdata:#x}, expected {expected[0][0]} {expected[0][1]:#x}")
        elif kind == "S":
            marker = values[1] if values[1] in ("example", "edge") else None
        elif kind == "END":
            ended = True

    if pending:
        fail(f"{len(pending)} offers without a result")
    if not ended:
        fail("the log has no END line")
    for name, least in NEEDED.items():
        if seen[name] < least:
            fail(f"{name}: {seen[name]} seen, at least {least} needed")
    return seen, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected decision")
    args = parser.parse_args()

    # The worked example of the model document, at its own size
    example = RandomEarlyDrop()
    example.min_threshold[0], example.max_threshold[0], example.max_probability[0] = 1000, 3000, 128
    if not (example.drops(0, 2000, 0x1223) and example.drops(0, 2000, 16383)
            and not example.drops(0, 2000, 16384)):
        print("FAIL the model does not give the worked example")
        return 1

    try:
        seen, errors = check(parse(args.log), args.corrupt)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    print(" ".join(f"{name}={count}" for name, count in seen.items()))
    for message in errors:
        print(f"FAIL {message}")
    if errors:
        return 1
    print("PASS distributor")
    return 0


if __name__ == "__main__":
    sys.exit(main())
