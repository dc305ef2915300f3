"""Replays the policer testbench log through the model's Policer and compares every result."""

import argparse
import sys
from collections import deque

from sandakan.model import BUDGET_MASK, Policer

INTERVAL_ADDR = 0x000200
BUDGET_BASE = 0x010000
BUDGET_END = 0x014000
RSP_OK, RSP_BAD_ADDR, RSP_REFUSED = 0, 1, 2
US_CYCLES = 125
RESULT_DELAY = 6
PASS_CYCLES = 7
CLEAR_CYCLES = 4096
ANSWER_LIMIT = 8
ORDER = {"X": 0, "T": 1, "C": 2, "G": 3, "O": 4, "D": 5, "M": 6, "H": 7, "S": 8, "END": 9}

# Least counts of each situation for a run to pass
NEEDED = {
    "offers": 2000,
    "admitted": 500,
    "refused": 200,
    "back_to_back": 100,
    "rollover_in_burst": 3,
    "refused_in_clear": 10,
    "meet": 10,
    "deferred_write": 5,
    "interval_lengths": 100,
    "refused_access": 4,
    "bad_address": 4,
    "first_cycle_access": 2,
    "clears": 2,
    "alias": 1,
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


def check(events, corrupt):
    model = Policer()
    seen = dict.fromkeys(NEEDED, 0)
    pending = deque()
    full = 0
    interval_us = 1000
    last_boundary = None
    in_reset = False
    last_reset = None
    release = None
    cleared = False
    last_accept = None
    last_deferred = None
    marker = None
    alias_first = None
    ended = False
    errors = []

    def fail(message):
        errors.append(message)
        if len(errors) > 20:
            raise Failure("too many errors")

    for kind, values in events:
        cycle = values[0]
        if kind == "X":
            last_reset = cycle
            model.reset()
            pending.clear()
            in_reset = True
            cleared = False
            interval_us = 1000
            last_boundary = None
            last_accept = None
            full = (full // 256 + 2) * 256
        elif kind == "T":
            tag = values[1]
            if in_reset or release == cycle:
                if tag != 0:
                    fail(f"cycle {cycle}: tag {tag} in reset")
                continue
            if tag != (full + 1) & 0xFF:
                fail(f"cycle {cycle}: tag {tag} after {full & 0xFF}")
            full += 1
            if last_boundary is not None:
                if cycle - last_boundary != interval_us * US_CYCLES:
                    fail(f"cycle {cycle}: interval of {cycle - last_boundary} cycles, "
                         f"expected {interval_us * US_CYCLES}")
                seen["interval_lengths"] += 1
            last_boundary = cycle
        elif in_reset and kind != "S":
            in_reset = False
            release = last_reset + 1
            last_boundary = None
        if kind == "X" or kind == "T":
            continue

        if kind == "C":
            if cycle - release != CLEAR_CYCLES:
                fail(f"cycle {cycle}: clear took {cycle - release} cycles")
            cleared = True
            seen["clears"] += 1
        elif kind == "O":
            _, start, channel, length = values
            if last_accept is not None and start >= last_accept + PASS_CYCLES and cycle != start:
                fail(f"cycle {cycle}: offer from cycle {start} waited on an idle policer")
            if last_accept is not None and cycle - last_accept < PASS_CYCLES:
                fail(f"cycle {cycle}: accepted {cycle - last_accept} cycles after the last offer")
            if (last_accept is not None and cycle - last_accept == PASS_CYCLES
                    and last_channel == channel):
                seen["back_to_back"] += 1
                if last_full != full:
                    seen["rollover_in_burst"] += 1
            if cleared:
                admit = model.offer(channel, length, full)
                seen["offers"] += 1
                seen["admitted" if admit else "refused"] += 1
                if corrupt and seen["offers"] == 100:
                    admit = not admit
            else:
                admit = False
                seen["refused_in_clear"] += 1
            if marker == "alias_start" and channel == 4000:
                alias_first = full
                marker = None
            elif marker == "alias_check":
                if alias_first is None or full - alias_first != 256 or not admit:
                    fail(f"cycle {cycle}: the idle-channel case did not land 256 intervals on "
                         f"with the model admitting")
                else:
                    seen["alias"] += 1
                marker = None
            pending.append((cycle, admit, full & 0xFF, channel))
            last_accept, last_channel, last_full = cycle, channel, full
        elif kind == "D":
            _, admit, tag = values
            if not pending:
                fail(f"cycle {cycle}: result without an offer")
                continue
            accepted, expected, expected_tag, channel = pending.popleft()
            if cycle - accepted != RESULT_DELAY:
                fail(f"cycle {cycle}: result {cycle - accepted} cycles after its offer")
            if admit != expected or tag != expected_tag:
                fail(f"cycle {cycle}: channel {channel} gave admit {admit} tag {tag}, "
                     f"model {int(expected)} tag {expected_tag}")
        elif kind == "G":
            _, requested, write, address, data, status, rdata = values
            if cycle - requested > ANSWER_LIMIT:
                fail(f"cycle {cycle}: access answered {cycle - requested} cycles after its request")
            if requested == release:
                seen["first_cycle_access"] += 1
            if address == INTERVAL_ADDR:
                if write and 10 <= data <= 1_000_000:
                    expected = (RSP_OK, 0)
                    interval_us = data
                    last_boundary = None
                elif write:
                    expected = (RSP_REFUSED, 0)
                    seen["refused_access"] += 1
                else:
                    expected = (RSP_OK, interval_us)
            elif BUDGET_BASE <= address < BUDGET_END and address % 4 == 0:
                channel = (address - BUDGET_BASE) // 4
                if write:
                    model.budget[channel] = data & BUDGET_MASK
                    expected = (RSP_OK, 0)
                else:
                    expected = (RSP_OK, model.budget[channel])
            else:
                expected = (RSP_BAD_ADDR, 0)
                seen["bad_address"] += 1
            if (status, rdata) != expected:
                fail(f"cycle {cycle}: access {address:06x} write {write} answered {status} "
                     f"{rdata:#x}, expected {expected[0]} {expected[1]:#x}")
        elif kind == "M":
            seen["meet"] += 1
        elif kind == "H":
            if last_deferred != cycle - 1:
                seen["deferred_write"] += 1
            last_deferred = cycle
        elif kind == "S":
            if values[1] == "alias":
                marker = "alias_start"
            elif values[1] == "alias_check":
                marker = "alias_check"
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
    print("PASS policer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
