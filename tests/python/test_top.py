"""Short top-level testbench cases, run through tb/run_case.py."""

import re
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def ci_cases():
    names = []
    for path in sorted(CASES.glob("*.toml")):
        with open(path, "rb") as handle:
            if tomllib.load(handle).get("ci", False):
                names.append(path.stem)
    return names


def test_ci_cases_exist():
    assert ci_cases(), "no case in tests/cases is marked ci"


@pytest.fixture(scope="module")
def ci_run():
    # One runner call for every CI case, so the cases share the build and run side by side
    result = subprocess.run([sys.executable, str(ROOT / "tb" / "run_case.py"), "--ci"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    return result


@pytest.mark.parametrize("case", ci_cases())
def test_top_case(case, ci_run):
    lines = ci_run.stdout.splitlines()
    mine = [line for line in lines if re.match(rf"(PASS|FAIL|INFO|SKIP) {re.escape(case)}(-seed\d+)?: ", line)]
    failures = [line for line in mine if line.startswith("FAIL")]
    general = [line for line in lines if line.startswith("FAIL") and line.split(":")[0] in ("FAIL build", "FAIL")]
    summary = lines[-1:] or ["no output"]
    assert not general, "\n".join(general + [ci_run.stderr[-2000:]])
    assert mine and not failures and any(line.startswith("PASS") for line in mine), \
        "\n".join(failures[:20] + summary + [ci_run.stderr[-2000:]])


# The capture checks of the runner, on logs made from the model itself

sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "python"))

import run_case  # noqa: E402
from sandakan import link, model  # noqa: E402

FAULTS = ["record_byte", "lost_record", "duplicate", "admit", "random", "red_counter", "order", "framing"]


def synthetic_run(directory, fault=None):
    """Frames on three ports through a model policer and RED, the records the host would see."""
    image = run_case.compile_image("default action=forward,capture snap=64 channel=1\n")
    script = run_case.HostScript(directory)
    setup = ["write 0x010004 0x00000400"]
    for queue in range(8):
        setup += [f"write 0x{0x800 + 0x10 * queue:06x} 0x00000000", f"write 0x{0x804 + 0x10 * queue:06x} 0x00001000",
                  f"write 0x{0x808 + 0x10 * queue:06x} 0x000000ff"]
    script.parse("\n".join(setup + ["capture_counters"]), "host")

    frames = {port: [] for port in range(8)}
    for port in range(3):
        for index in range(8):
            data = model.build_frame(kind="tcp", src="10.0.0.1", dst=f"10.0.{port}.{index + 2}", sport=1000 + index,
                                     dport=80, length=64 + 16 * index, dst_mac=bytes([2, port]) + index.to_bytes(4, "big"))
            frame = run_case.Frame(port, index, data)
            frame.sfd_ps = 200_000_000 + index * 1_000_000 + port * 100_000
            frame.frame_no = index + 40
            frame.design = {"eof": {"cap_dropped": False, "rx_er": False, "aborted": False, "length": len(data),
                                    "t": frame.sfd_ps + 600_000}}
            frame.lookup = (0, frame.sfd_ps // 1000 - 200_000, frame.sfd_ps)
            verdict = model.frame_verdict(image, data, port, lookup_issued=True)
            frame.expect = {"forward": True, "lookup": True, "verdict": verdict}
            frames[port].append(frame)

    policer, red, queues = model.Policer(), model.RandomEarlyDrop(), model.QueueMap()
    policer.budget[1] = 0x400
    for queue in range(8):
        red.min_threshold[queue], red.max_threshold[queue], red.max_probability[queue] = 0, 0x1000, 0xFF
    log, kept, refused, red_drops = [], [], 0, [0] * 8
    time_ps = 210_000_000
    for index in range(8):
        for port in range(3):
            frame = frames[port][index]
            time_ps += 64_000
            admit = policer.offer(1, len(frame.data), 0)
            log.append(f"policer {time_ps} {port} {frame.frame_no} 1 {len(frame.data)} 0 {int(admit)}")
            refused += not admit
            if admit:
                queue = queues.queue(frame.expect["verdict"].key)
                random_value = red.lfsr.next16()
                occupancy = 256 * (len(kept) % 12)
                drop = red.drops(queue, occupancy, random_value)
                if fault == "random":
                    random_value ^= 1
                log.append(f"red {time_ps + 8_000} {port} {frame.frame_no} {queue} {occupancy} {random_value} "
                           f"{int(drop)}")
                red_drops[queue] += drop
                if not drop:
                    kept.append((frame, queue))
    if fault == "admit":
        log[0] = log[0][:-1] + str(1 - int(log[0][-1]))
    (directory / "capture.log").write_text("\n".join(log) + "\n")

    records = []
    for frame, queue in kept:
        stamp = frame.lookup[1]
        words = model.record_words(frame.data, frame.port, frame.expect["verdict"], queue, 0, stamp)
        records.append(link.encode_record(queue, words))
    if fault == "record_byte":
        records[1][6] ^= 0x100
    elif fault == "lost_record":
        del records[2]
    elif fault == "duplicate":
        records.append(list(records[0]))
    elif fault == "order":
        same = [n for n, (_, queue) in enumerate(kept) if queue == kept[0][1]]
        first, second = same[0], same[1]
        records[first], records[second] = records[second], records[first]
    elif fault == "framing":
        records[0] = records[0][:-1]
    stream = [word for record in records for word in record]
    (directory / "stream.log").write_text("".join(f"{word:08x}\n" for word in stream))
    events = {"record": [], "record_end": []}
    for number, record in enumerate(records):
        events["record"].append([str(300_000_000 + number * 500_000), f"{record[0]:08x}"])
        events["record_end"].append([str(300_000_000 + number * 500_000 + 200_000)])

    values = {"POLICER_DROPS": {0: refused}, "RED_DROPS": dict(enumerate(red_drops))}
    if fault == "red_counter":
        values["RED_DROPS"][kept[0][1]] += 1
    responses = {}
    for command in script.commands:
        if command.op == "COUNTER":
            _, index, name = command.mark.split()
            value = values.get(name, {}).get(int(index), 0)
            responses[command.ident] = [(0, 0, command.address, value)]
    resets = [("core", "1", 0), ("core", "0", 1_000_000), ("sdram", "1", 0), ("sdram", "0", 1_000_000)]
    case = {"capture": True, "capture_expect": {"records": 5, "refused": 1, "red_drop": 1}}
    report = run_case.Report("synthetic")
    run_case.check_capture(report, case, script, responses, frames, {}, directory, resets, events, {})
    return report


@pytest.fixture
def capture_stubs(monkeypatch):
    monkeypatch.setattr(run_case, "capture_built", lambda: True)
    monkeypatch.setattr(run_case, "SDRAM_MODEL", Path(__file__))


def test_capture_checks_pass_on_model_records(tmp_path, capture_stubs):
    report = synthetic_run(tmp_path)
    assert report.failed == 0 and report.passed >= 4, "\n".join(report.lines)


@pytest.mark.parametrize("fault", FAULTS)
def test_capture_checks_catch(tmp_path, capture_stubs, fault):
    report = synthetic_run(tmp_path, fault)
    assert report.failed > 0, f"{fault} went unnoticed:\n" + "\n".join(report.lines)


CUT_FAULTS = {None: False, "fcs_flag": False, "whole": True, "first_byte": True}


def cut_frame_run(directory, fault=None):
    """Two 700-byte frames on port 2, the first cut by RX_ER on byte 1, each captured and recorded."""
    image = run_case.compile_image("default action=forward,capture snap=2047 channel=9\n"
                                   "runt action=capture snap=100 channel=10\n")
    script = run_case.HostScript(directory)
    script.parse("write 0x010024 0x0fffffff\nwrite 0x010028 0x0fffffff\ncapture_counters", "host")

    frames = {port: [] for port in range(8)}
    log, records = [], []
    lfsr = model.Lfsr()
    for index in range(2):
        data = model.build_frame(kind="udp", length=700, dst_mac=bytes([2, 2]) + index.to_bytes(4, "big"))
        frame = run_case.Frame(2, index, data, error_at=1 if index == 0 else -1)
        frame.sfd_ps = 200_000_000 + index * 6_000_000
        frame.frame_no = index + 7
        cut = run_case.received(frame)
        frame.design = {"eof": {"cap_dropped": False, "rx_er": index == 0, "aborted": False, "length": len(cut),
                                "t": frame.sfd_ps + 8_000 * len(data)}}
        verdict = model.frame_verdict(image, cut, 2, rx_er=index == 0, lookup_issued=index == 1)
        if verdict.lookup:
            frame.lookup = (0, frame.sfd_ps // 1000, frame.sfd_ps)
        frame.expect = {"forward": verdict.forward, "lookup": verdict.lookup, "verdict": verdict}
        frames[2].append(frame)

        time_ps = frame.design["eof"]["t"] + 1_000_000
        queue = model.QueueMap().queue(verdict.key)
        log.append(f"policer {time_ps} 2 {frame.frame_no} {verdict.channel} {len(cut)} 0 1")
        log.append(f"red {time_ps + 8_000} 2 {frame.frame_no} {queue} 0 {lfsr.next16()} 0")
        stamp = frame.sfd_ps // 1000
        words = model.record_words(data if fault == "whole" and index == 0 else cut, 2, verdict, queue, 0, stamp)
        if index == 0 and fault == "fcs_flag":
            words[2] ^= 1 << 30
        if index == 0 and fault == "first_byte":
            words[4] ^= 0x01
        records.append(link.encode_record(queue, words))
    (directory / "capture.log").write_text("\n".join(log) + "\n")
    (directory / "stream.log").write_text("".join(f"{word:08x}\n" for record in records for word in record))
    events = {"record": [[str(300_000_000 + n * 500_000), f"{r[0]:08x}"] for n, r in enumerate(records)],
              "record_end": [[str(300_000_000 + n * 500_000 + 200_000)] for n in range(len(records))]}
    responses = {command.ident: [(0, 0, command.address, 0)] for command in script.commands
                 if command.op == "COUNTER"}
    resets = [("core", "1", 0), ("core", "0", 1_000_000), ("sdram", "1", 0), ("sdram", "0", 1_000_000)]
    case = {"capture": True, "capture_expect": {"records": 2}}
    report = run_case.Report("cut")
    run_case.check_capture(report, case, script, responses, frames, {}, directory, resets, events, {})
    return report


@pytest.mark.parametrize("fault", CUT_FAULTS)
def test_capture_checks_on_a_cut_frame(tmp_path, capture_stubs, fault):
    """A frame cut by RX_ER on byte 1 is recorded as one byte under the runt action, its FCS flag either way."""
    report = cut_frame_run(tmp_path, fault)
    if CUT_FAULTS[fault]:
        assert report.failed > 0, f"{fault} went unnoticed:\n" + "\n".join(report.lines)
    else:
        assert report.failed == 0 and report.passed >= 4, "\n".join(report.lines)


def test_runt_actions_across_commits(tmp_path):
    """Each runt action holds from its commit's take to the next commit's answer, and a refused write changes none."""
    script = run_case.HostScript(tmp_path)
    script.parse("write 0x170804 0x00080033\nwrite 0x000040 0x00000001\nwrite 0x130804 0x003f0061\n"
                 "write 0x000040 0x00000000\nwrite 0x130804 0x000e0051 expect=REFUSED", "host")
    times = {2: (1_000, 2_000), 4: (5_000, 6_000)}
    responses = {}
    for command in script.commands:
        status = 2 if command.statuses == ("REFUSED",) else 0
        taken, answered = times.get(command.ident, (0, 0))
        responses[command.ident] = [(taken, answered, 0xA0000000 | status << 24 | command.address, 0)]
    timeline = run_case.runt_timeline(script, responses)
    assert timeline == [(None, None, 0), (1_000, 2_000, 0x00080033), (5_000, 6_000, 0x003F0061)]

    assert run_case.runt_actions(timeline, 0, 900) == [0]
    assert run_case.runt_actions(timeline, 1_500, 1_600) == [0, 0x00080033]
    assert run_case.runt_actions(timeline, 2_500, 4_000) == [0x00080033]
    assert run_case.runt_actions(timeline, 5_500, 7_000) == [0x00080033, 0x003F0061]
    assert run_case.runt_actions(timeline, 6_500, 7_000) == [0x003F0061]
