"""Flow checks on small made-up inputs: crossings, place-and-route summary, hold, setup and synchronizer sources."""

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


CLOCKS = {"core_clk": 125.0, "tx_clk": 125.0, "sdram_clk_int": 125.0, "bridge_clk": 100.0, "rgmii_rxc[0]": 125.0}
PORT = "pairs[0].u_port.g_port[0]"


class RoutedDesign:
    """A routed netlist, SDF and report with every crossing that the check expects to find."""

    def __init__(self):
        self.cells = {}
        self.wires = []
        self.sdf_cells = []
        self.flop_count = 0

    def flop(self, name, clock, pins=("M",), asynchronous=False, output=None):
        self.flop_count += 1
        cell = f"{name}_TRELLIS_FF_Q"
        if cell in self.cells:
            cell = f"{cell}_{self.flop_count}"
        self.cells[cell] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC" if asynchronous else "LSR_OVER_CE"},
                            "connections": {"CLK": f"$glbnet${clock}", "Q": output or f"{cell}$q"}}
        self.wires.append((f"$gbuf${clock}/CLKO", f"{cell}/CLK", 0))
        checks = "".join(f"      (SETUPHOLD (posedge {data}) (posedge CLK) (100:110:120) (0:0:0))\n"
                         for data in (*pins, "LSR"))
        self.sdf_cells.append(f"  (CELL\n    (CELLTYPE \"TRELLIS_FF\")\n    (INSTANCE {escape(cell)})\n"
                              f"    (DELAY\n      (ABSOLUTE\n        (IOPATH CLK Q (329:362:395) (329:362:395))\n"
                              f"      )\n    )\n    (TIMINGCHECK\n{checks}    )\n  )\n")
        return cell

    def ram(self, fifo, clock):
        cell = f"{fifo}.mem.0.0$DPRAM_COMB0"
        self.cells[cell] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "DPRAM"},
                            "connections": {"WCK": f"$glbnet${clock}", "F": f"{cell}$f"}}
        self.wires.append((f"$gbuf${clock}/CLKO", f"{cell}/WCK", 0))
        self.sdf_cells.append(f"  (CELL\n    (CELLTYPE \"TRELLIS_COMB\")\n    (INSTANCE {escape(cell)})\n"
                              f"    (DELAY\n      (ABSOLUTE\n        (IOPATH A F (153:166:180) (153:166:180))\n"
                              f"      )\n    )\n  )\n")
        return cell

    def io_register(self, name, clock):
        """An output DDR register, which nextpnr's SDF leaves without arcs or checks."""
        self.cells[name] = {"type": "IOLOGIC", "parameters": {}, "connections": {"CLK": f"$glbnet${clock}"}}
        self.wires.append((f"$gbuf${clock}/CLKO", f"{name}/CLK", 0))
        return name

    def connect(self, source, sink, delay, pin="M"):
        """A wire of delay ns from a flop's Q or a RAM's F to the sink pin."""
        output = "F" if "$DPRAM" in source else "Q"
        self.wires.append((f"{source}/{output}", f"{sink}/{pin}", round(delay * 1000)))

    def crossing(self, source, source_clock, sink, sink_clock, delay, pins=("M",)):
        launch = self.flop(source, source_clock)
        capture = self.flop(sink, sink_clock, pins)
        self.connect(launch, capture, delay, pins[0])
        return capture

    def write(self, folder, report=None, sdf_extra=""):
        folder.mkdir(exist_ok=True)
        nets = sorted({net for cell in self.cells.values() for net in cell["connections"].values()})
        bit = {net: number for number, net in enumerate(nets, 2)}
        cells = {name: {"type": cell["type"], "parameters": cell["parameters"],
                        "connections": {port: [bit[net]] for port, net in cell["connections"].items()}}
                 for name, cell in self.cells.items()}
        for clock in CLOCKS:
            cells[f"$gbuf${clock}"] = {"type": "DCCA", "parameters": {}, "connections": {}}
        netnames = {net: {"bits": [number]} for net, number in bit.items()}
        (folder / "placed.json").write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": netnames}}}))
        fmax = {f"$glbnet${clock}": {"achieved": mhz * 1.1, "constraint": mhz} for clock, mhz in CLOCKS.items()}
        (folder / "report.json").write_text(json.dumps({"fmax": fmax} if report is None else report))
        wires = "".join(f"        (INTERCONNECT {escape(source)} {escape(sink)} ({ps}:{ps}:{ps}) ({ps}:{ps}:{ps}))\n"
                        for source, sink, ps in self.wires)
        (folder / "probe_top.sdf").write_text(
            f"(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DIVIDER /)\n  (TIMESCALE 1ps)\n{sdf_extra}"
            f"  (CELL\n    (CELLTYPE \"top\")\n    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n{wires}"
            f"      )\n    )\n  )\n" + "".join(self.sdf_cells) + ")\n")
        return folder


def escape(name):
    """SDF spelling of an instance or of an instance/pin."""
    instance, divider, pin = name.rpartition("/") if "/" in name else (name, "", "")
    return "".join("\\" + char if char in "[]$" else char for char in instance) + divider + pin


def clean_design(gray_skew=1.0, bus_delay=2.0, fifo_delay=1.0):
    design = RoutedDesign()
    for bit in range(8):
        design.crossing("gray_left", "core_clk", f"{PORT}.receive.gray_sync.meta", "rgmii_rxc[0]",
                        1.0 + gray_skew * bit / 7)
    design.crossing(f"{PORT}.transmit.tx_time_gray", "tx_clk", f"{PORT}.receive.tx_time_sync.meta",
                    "rgmii_rxc[0]", 1.5)
    handshakes = [("u_host.command.cross_req", "bridge_clk", "u_host.registers.req_sync", "core_clk",
                   "u_host.command.cross_addr", "u_host.registers.addr"),
                  ("u_host.registers.cross_ack", "core_clk", "u_host.ack_sync", "bridge_clk",
                   "u_host.registers.cross_rdata", "u_host.command.rdata"),
                  ("u_host.registers.ring_cross_req", "core_clk", "u_ring.registers.request_sync", "sdram_clk_int",
                   "u_host.registers.ring_cross_addr", "u_ring.registers.cross_rdata"),
                  ("u_ring.registers.cross_ack", "sdram_clk_int", "u_host.registers.ring_ack_sync", "core_clk",
                   "u_ring.registers.cross_rdata", "u_host.registers.cross_rdata"),
                  ("u_ring.occupancy_toggle", "sdram_clk_int", "u_capture.occupancy_sync", "core_clk",
                   "u_ring.occupancy", "u_capture.occupancy_core")]
    # Each bus register is enabled by the second stage of its request synchronizer
    for request, source, sync, capture, bus, register in handshakes:
        first = design.crossing(request, source, f"{sync}.meta", capture, 1.0)
        second = design.flop(f"{sync}.q", capture)
        design.connect(first, second, 0.3)
        design.connect(second, design.crossing(bus, source, register, capture, bus_delay, ("M", "CE")), 0.5, "CE")
    for fifo, source, capture in ((f"{PORT}.receive.stamp_fifo", "rgmii_rxc[0]", "tx_clk"),
                                  (f"{PORT}.transmit.verdict_fifo", "core_clk", "tx_clk"),
                                  ("u_ring.request_fifo", "bridge_clk", "sdram_clk_int")):
        design.connect(design.ram(fifo, source), design.flop(f"{fifo}.rd_data", capture, ("DI",)), fifo_delay, "DI")
    reset = design.flop("tx_rst_req", "bridge_clk")
    design.connect(reset, design.flop("tx_reset.stage", "tx_clk", asynchronous=True), 2.0, "LSR")
    return design


def crossing_report(folder):
    return subprocess.run([sys.executable, str(ROOT / "flow/crossing_report.py"), str(folder)],
                          capture_output=True, text=True)


def test_crossings_within_bounds_pass(tmp_path):
    result = crossing_report(clean_design().write(tmp_path / "seed"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "16 crossings, 23 bits, 0 over their bound, 0 unlisted" in result.stdout
    # Request 1.33 ns (least clock to Q and wire) plus two core periods less 0.12 ns of setup,
    # against 2.40 ns of bus
    assert "| register bus request, 2 edges after u_host.registers.req_sync | handshake | bridge_clk | core_clk " \
        "| 1 | 2.40 | 17.21 | 14.81 |" in result.stdout
    assert "| u_ring.request_fifo, 1 FIFOs | LUT-RAM FIFO | bridge_clk | sdram_clk | 1 | 1.72 | 7.88 | 6.16 |" \
        in result.stdout
    assert "| reset_sync inputs, 1 instances | reset_sync | - | - | 1 |" in result.stdout


def test_unlisted_path_fails(tmp_path):
    design = clean_design()
    design.crossing("u_host.command.state", "bridge_clk", "u_capture.grant", "core_clk", 1.0)
    result = crossing_report(design.write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "0 over their bound, 1 unlisted" in result.stdout
    assert "| u_host.command.state | u_capture.grant | - | bridge_clk | core_clk | 1 | 1.40 |" in result.stdout


def test_path_into_an_io_register_is_unlisted(tmp_path):
    design = clean_design()
    design.connect(design.flop("u_host.registers.noverdict_forward", "core_clk"),
                   design.io_register("rgmii_txd[0]$tr_io$IOLOGIC", "tx_clk"), 2.0, "TXDATA0")
    result = crossing_report(design.write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "| u_host.registers.noverdict_forward | rgmii_txd[0]$tr_io$IOLOGIC | - | core_clk | tx_clk | 1 | 2.40 |" \
        in result.stdout


def test_register_without_the_request_gate_is_unlisted(tmp_path):
    # A bus register of the right domains that the synchronized request does not enable
    design = clean_design()
    design.crossing("u_host.command.cross_wdata", "bridge_clk", "u_host.registers.mdio_command", "core_clk", 1.0)
    result = crossing_report(design.write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "| u_host.command.cross_wdata | u_host.registers.mdio_command | - | bridge_clk | core_clk |" \
        in result.stdout


def test_gated_register_from_another_domain_is_unlisted(tmp_path):
    design = clean_design()
    register = design.crossing("u_ring.registers.view", "sdram_clk_int", "u_host.registers.addr", "core_clk",
                               1.0, ("M", "CE"))
    design.connect("u_host.registers.req_sync.q_TRELLIS_FF_Q", register, 0.5, "CE")
    result = crossing_report(design.write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "| u_ring.registers.view | u_host.registers.addr | - | sdram_clk | core_clk |" in result.stdout


def test_bus_bit_over_its_settling_time_fails(tmp_path):
    # 17.39 ns of bus against 17.21 ns into core_clk and sdram_clk, and 21.21 ns into bridge_clk
    result = crossing_report(clean_design(bus_delay=17.0).write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "4 over their bound, 0 unlisted" in result.stdout
    assert "| register bus answer, 2 edges after u_host.ack_sync | handshake | core_clk | bridge_clk " \
        "| 1 | 17.39 | 21.21 | 3.81 |" in result.stdout


def test_lut_ram_read_over_one_period_fails(tmp_path):
    result = crossing_report(clean_design(fifo_delay=7.5).write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "3 over their bound" in result.stdout


def test_time_count_skew_over_bound_fails(tmp_path):
    result = crossing_report(clean_design(gray_skew=4.5).write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "2 over their bound" in result.stdout


def gray_ports(design, delays):
    """gray_sync first stages of two more ports, each bit on a net named as nextpnr names it."""
    for port, offsets in enumerate(delays, 1):
        for bit, delay in enumerate(offsets):
            sync = f"pairs[{port}].u_port.g_port[0].receive.gray_sync.meta"
            launch = design.flop("gray_left", "core_clk")
            capture = design.flop(sync, f"rgmii_rxc[{port}]", output=f"{sync}[{bit}]")
            design.connect(launch, capture, delay)
    return design


def test_time_count_spread_is_taken_per_bit(tmp_path):
    # Bits 0 to 7 arrive 1.0 to 3.8 ns at both ports, so all bits together span
    # 3.1 ns, but one bit differs by 0.3 ns between the ports
    ramp = [1.0 + 0.4 * bit for bit in range(8)]
    design = gray_ports(clean_design(), [ramp, [delay + 0.3 for delay in ramp]])
    result = crossing_report(design.write(tmp_path / "seed"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_time_count_spread_of_one_bit_over_bound_fails(tmp_path):
    ramp = [1.0 + 0.2 * bit for bit in range(8)]
    late = ramp[:3] + [ramp[3] + 3.2] + ramp[4:]
    result = crossing_report(gray_ports(clean_design(), [ramp, late]).write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "1 over their bound" in result.stdout


def test_slow_synchronizer_fails(tmp_path):
    design = clean_design()
    design.crossing("u_host.command.active_bank", "bridge_clk", "active_bank_sync.meta", "core_clk", 9.0)
    result = crossing_report(design.write(tmp_path / "seed"))
    assert result.returncode == 1
    assert "1 over their bound, 0 unlisted" in result.stdout


def test_report_without_a_handshake_fails(tmp_path):
    design = clean_design()
    design.cells = {name: cell for name, cell in design.cells.items() if "occupancy_sync" not in name}
    result = crossing_report(design.write(tmp_path / "seed"))
    assert result.returncode != 0
    assert "queue occupancy: no synchronizer u_capture.occupancy_sync in the routed design" in result.stderr


def test_handshake_without_a_gated_bus_fails(tmp_path):
    design = clean_design()
    design.wires = [wire for wire in design.wires if not wire[0].startswith("u_capture.occupancy_sync.q")]
    result = crossing_report(design.write(tmp_path / "seed"))
    assert result.returncode != 0
    assert "queue occupancy: no bus register gated by u_capture.occupancy_sync" in result.stderr


def test_report_without_clock_constraints_fails(tmp_path):
    result = crossing_report(clean_design().write(tmp_path / "seed", report={"critical_paths": []}))
    assert result.returncode != 0
    assert "has no fmax section" in result.stderr


def test_unparsed_sdf_line_fails(tmp_path):
    result = crossing_report(clean_design().write(tmp_path / "seed", sdf_extra="  (TEMPERATURE 85)\n"))
    assert result.returncode != 0
    assert "unparsed line '(TEMPERATURE 85)'" in result.stderr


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
    for name, code in ({"hold_bound": 0, "io_timing": 0, "ecppack": 0} if checks is None else checks).items():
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


def test_summary_reports_every_seed_when_one_has_no_outputs(tmp_path):
    run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}})
    (tmp_path / "seed2").mkdir()
    result = subprocess.run([sys.executable, str(ROOT / "flow/pnr_summary.py"), str(tmp_path / "seed2"),
                             str(tmp_path / "seed1")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "seed2/report.json is missing" in result.stdout
    assert "| core_clk | 130.0 | 125.0 | yes |" in result.stdout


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
                         checks={"hold_bound": 0, "ecppack": 0})
    assert result.returncode == 1
    assert "io_timing output is missing" in result.stdout


def test_summary_fails_on_a_bitstream_that_does_not_pack(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}},
                         checks={"hold_bound": 0, "io_timing": 0, "ecppack": 134})
    assert result.returncode == 1
    assert "(exit 134)" in result.stdout


def test_summary_fails_without_a_bitstream(tmp_path):
    result = run_summary(tmp_path, {"core_clk": {"achieved": 130.0, "constraint": 125.0}},
                         checks={"hold_bound": 0, "io_timing": 0})
    assert result.returncode == 1
    assert "ecppack output is missing" in result.stdout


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


def test_timing_graph_fails_on_a_combinational_loop(tmp_path):
    # The LUT's output fed back to its own input: both tools must stop on it
    looped = SDF.format(wire=300).replace("(INTERCONNECT lut/F c/DI",
                                          "(INTERCONNECT lut/F lut/A (100:100:100) (100:100:100))\n"
                                          "        (INTERCONNECT lut/F c/DI")
    for tool in ("hold_bound", "setup_paths"):
        path = tmp_path / f"{tool}.sdf"
        path.write_text(looped)
        result = subprocess.run([sys.executable, str(ROOT / f"flow/{tool}.py"), str(path)],
                                capture_output=True, text=True)
        assert result.returncode != 0
        assert "combinational loops" in result.stdout + result.stderr, tool


def sync_sources(path):
    return subprocess.run([sys.executable, str(ROOT / "flow/sync_sources.py"), str(path)],
                          capture_output=True, text=True)


def test_synthesized_synchronizers_take_flops():
    # CI synthesizes the design before the tests, so a missing netlist fails here
    netlist = ROOT / "build/synth/probe_top.json"
    assert netlist.is_file(), f"{netlist} is missing, run make synth first"
    result = sync_sources(netlist)
    assert result.returncode == 0, result.stdout + result.stderr


def synthesize_stall_flag(tmp_path, registered):
    netlist = tmp_path / f"stall_flag_{registered}.json"
    script = (f"read_slang -G REGISTERED={registered} --top stall_flag {ROOT}/rtl/lib/sync_bit.sv "
              f"{ROOT}/tests/cases/flow/stall_flag.sv; synth_ecp5 -top stall_flag -nowidelut -json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, env={**os.environ, "TMPDIR": "/tmp"})
    return netlist


def test_sync_sources_fails_on_a_compare_ahead_of_the_synchronizer(tmp_path):
    result = sync_sources(synthesize_stall_flag(tmp_path, 0))
    assert result.returncode == 1
    assert "1 not fed straight from a flop" in result.stdout
    assert "| stall_sync | 0 | slow_clk |" in result.stdout


def test_sync_sources_passes_a_registered_flag(tmp_path):
    result = sync_sources(synthesize_stall_flag(tmp_path, 1))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 first synchronizer flops in 1 synchronizers, 0 not fed" in result.stdout


def small_netlist(tmp_path, sync_name, source):
    """Two flops and a pin: the first stage of sync_name is fed by the flop or by the pin."""
    ff = {"port_directions": {"CLK": "input", "DI": "input", "Q": "output"}}
    netlist = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"clk": {"direction": "input", "bits": [2]}, "pin": {"direction": "input", "bits": [3]}},
        "cells": {
            "source_TRELLIS_FF_Q": {**ff, "type": "TRELLIS_FF", "connections": {"CLK": [2], "DI": [3], "Q": [4]}},
            f"{sync_name}.meta_TRELLIS_FF_Q": {**ff, "type": "TRELLIS_FF",
                                               "connections": {"CLK": [2], "DI": [source], "Q": [5]}},
        },
        "netnames": {"clk": {"bits": [2]}, "pin": {"bits": [3]}, "source": {"bits": [4]},
                     f"{sync_name}.meta": {"bits": [5]}},
    }}}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    return path


def test_sync_sources_takes_a_pin_only_where_listed(tmp_path):
    assert sync_sources(small_netlist(tmp_path, "u_time_base.pps_synchronizer", 3)).returncode == 0
    result = sync_sources(small_netlist(tmp_path, "u_host.ack_sync", 3))
    assert result.returncode == 1
    assert "| u_host.ack_sync | 0 | clk | top-level port | pin |" in result.stdout
    assert sync_sources(small_netlist(tmp_path, "u_host.ack_sync", 4)).returncode == 0


def test_sync_sources_fails_without_synchronizers(tmp_path):
    assert sync_sources(tmp_path / "missing.json").returncode != 0
    path = small_netlist(tmp_path, "u_host.ack_sync", 4)
    path.write_text(path.read_text().replace(".meta", ".stage"))
    result = sync_sources(path)
    assert result.returncode != 0
    assert "no first synchronizer stage" in result.stderr
