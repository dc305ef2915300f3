"""Flow report checks: place-and-route summary and routed crossing delays, on small made-up reports."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def endpoint(cell, delay):
    return {"cell": cell, "port": "M", "delay": [delay * 0.9, delay], "event": "posedge clk"}


def crossing_report(tmp_path, nets):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"detailed_net_timings": nets}))
    return subprocess.run([sys.executable, str(ROOT / "flow/crossing_report.py"), str(path)],
                          capture_output=True, text=True)


def gray_nets(skew):
    return [{"net": f"gray[{bit}]", "endpoints": [
        endpoint(f"pairs[0].u_port.g_port[0].receive.gray_sync.meta_TRELLIS_FF_Q_{bit}", 1.0 + skew * bit / 7)]}
        for bit in range(8)]


def test_crossings_within_bounds_pass(tmp_path):
    nets = gray_nets(1.5) + [{"net": "wptr", "endpoints": [
        endpoint("pairs[0].u_port.g_port[0].receive.header_fifo.wptr_sync.meta_TRELLIS_FF_Q", 2.0)]}]
    result = crossing_report(tmp_path, nets)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 synchronizers, 9 bits, 0 over their bound" in result.stdout


def test_time_count_skew_over_bound_fails(tmp_path):
    result = crossing_report(tmp_path, gray_nets(4.5))
    assert result.returncode == 1
    assert "1 over their bound" in result.stdout


def test_slow_pointer_fails(tmp_path):
    nets = gray_nets(1.0) + [{"net": "rptr", "endpoints": [
        endpoint("u_host.ack_sync.meta_TRELLIS_FF_Q", 9.0)]}]
    result = crossing_report(tmp_path, nets)
    assert result.returncode == 1


def test_report_without_synchronizers_fails(tmp_path):
    result = crossing_report(tmp_path, [{"net": "x", "endpoints": [endpoint("u_core.state_TRELLIS_FF_Q", 1.0)]}])
    assert result.returncode != 0
    assert "no synchronizer inputs" in result.stderr


ROUTED_LOG = """Info: Routing complete.
Info: Critical path report for clock 'core_clk' (posedge -> posedge):
Info: Max frequency for clock 'core_clk': 130.00 MHz (PASS at 125.00 MHz)
{hold}
Info: Program finished normally.
"""

HOLD_LINES = """Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge core_clk':
Info:   clk-to-q  0.33 0.33 Source a.Q
"""


def run_summary(tmp_path, fmax, status=0, drop=None, log=None, checks=None):
    run = tmp_path / "seed1"
    run.mkdir()
    report = {"fmax": fmax, "utilization": {"TRELLIS_COMB": {"used": 10, "available": 20}},
              "critical_paths": []}
    if drop:
        del report[drop]
    (run / "report.json").write_text(json.dumps(report))
    (run / "nextpnr.log").write_text(ROUTED_LOG.format(hold="") if log is None else log)
    (run / "nextpnr.status").write_text(f"{status}\n")
    for name, code in ({"hold_bound": 0, "io_timing": 0} if checks is None else checks).items():
        (run / f"{name}.md").write_text(f"{name} result\n")
        (run / f"{name}.status").write_text(f"{code}\n")
    return subprocess.run([sys.executable, str(ROOT / "flow/pnr_summary.py"), str(run)],
                          capture_output=True, text=True)


def test_summary_passes_when_every_clock_meets(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}})
    assert result.returncode == 0, result.stdout + result.stderr


def test_summary_fails_on_a_slow_clock(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 120.0, "constraint": 125.0}})
    assert result.returncode == 1
    assert "| core_clk | 120.0 | 125.0 | no |" in result.stdout


def test_summary_fails_on_a_failed_run(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}}, status=1)
    assert result.returncode == 1


def test_summary_fails_on_a_missing_section(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}}, drop="fmax")
    assert result.returncode != 0


def test_summary_fails_on_a_hold_violation(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}},
                         log=ROUTED_LOG.format(hold=HOLD_LINES))
    assert result.returncode == 1
    assert "nextpnr hold violations: 1" in result.stdout


def test_summary_fails_on_a_log_without_routing(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}}, log="Info: done\n")
    assert result.returncode == 1
    assert "no routing section" in result.stdout


def test_summary_fails_on_a_log_cut_before_the_final_timing(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}},
                         log="Info: Routing complete.\nInfo: Program finished normally.\n")
    assert result.returncode == 1
    assert "no timing analysis after routing" in result.stdout


def test_summary_fails_on_a_missing_seed_check(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}},
                         checks={"hold_bound": 0})
    assert result.returncode == 1
    assert "io_timing output is missing" in result.stdout


def test_summary_fails_on_a_failed_seed_check(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}},
                         checks={"hold_bound": 1, "io_timing": 0})
    assert result.returncode == 1


SDF = """(DELAYFILE
  (SDFVERSION "3.0")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \\$gbuf\\$clk/CLKO a/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \\$gbuf\\$clk/CLKO b/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \\$gbuf\\$clk/CLKO c/CLK (0:0:0) (0:0:0))
        (INTERCONNECT a/Q b/M ({wire}:{wire}:600) ({wire}:{wire}:600))
        (INTERCONNECT b/Q lut/A (300:350:400) (300:350:400))
        (INTERCONNECT lut/F c/DI (300:350:400) (300:350:400))
      )
    )
  )
""" + "".join(f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge {pin}) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
""" for name, pin in (("a", "M"), ("b", "M"), ("c", "DI"))) + """  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
  )
)
"""


def hold_bound(tmp_path, wire):
    path = tmp_path / "probe.sdf"
    path.write_text(SDF.format(wire=wire))
    return subprocess.run([sys.executable, str(ROOT / "flow/hold_bound.py"), str(path)],
                          capture_output=True, text=True)


def test_hold_bound_passes_a_path_with_margin(tmp_path):
    result = hold_bound(tmp_path, 300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 same-clock endpoints on 1 clocks" in result.stdout
    assert "0 under the margin" in result.stdout


def test_hold_bound_takes_the_least_wire_delay(tmp_path):
    # The largest wire delay (0.6 ns) passes and the least (0 ns) does not
    result = hold_bound(tmp_path, 0)
    assert result.returncode == 1
    assert "1 under the margin" in result.stdout
    assert "| b.M |" in result.stdout


def test_hold_bound_fails_on_an_sdf_without_timing_checks(tmp_path):
    path = tmp_path / "probe.sdf"
    path.write_text(SDF.format(wire=300).replace("SETUPHOLD", "WIDTH"))
    result = subprocess.run([sys.executable, str(ROOT / "flow/hold_bound.py"), str(path)],
                            capture_output=True, text=True)
    assert result.returncode != 0


def test_io_timing_fails_on_a_design_without_rgmii_cells(tmp_path):
    sdf = tmp_path / "probe.sdf"
    sdf.write_text(SDF.format(wire=300))
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"top": {"cells": {"a": {"type": "TRELLIS_FF", "parameters": {}}}}}}))
    result = subprocess.run([sys.executable, str(ROOT / "flow/io_timing.py"), "--sdf", str(sdf),
                             "--routed", str(routed), "--grade", "8"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "does not drive exactly one global buffer" in result.stdout


def setup_paths(tmp_path, text):
    path = tmp_path / "probe.sdf"
    path.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "flow/setup_paths.py"), str(path)],
                          capture_output=True, text=True)


def test_setup_paths_passes_short_paths(tmp_path):
    result = setup_paths(tmp_path, SDF.format(wire=300))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 same-clock endpoints, 0 with negative setup slack" in result.stdout


def test_setup_paths_takes_the_largest_wire_delay(tmp_path):
    # 9 ns of routing into b.M misses the 8 ns period
    result = setup_paths(tmp_path, SDF.format(wire=9000))
    assert result.returncode == 1
    assert "1 with negative setup slack" in result.stdout
    assert "| clk | b | 1 |" in result.stdout
    assert "9.00  b/M" in result.stdout


def test_setup_paths_fails_on_an_sdf_without_timing_checks(tmp_path):
    result = setup_paths(tmp_path, SDF.format(wire=300).replace("SETUPHOLD", "WIDTH"))
    assert result.returncode != 0
