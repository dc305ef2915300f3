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
