"""Pin and bank plan: the committed LPF is the generator's output and passes the pin check."""

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import check_pins  # noqa: E402
import pinplan  # noqa: E402

PORTS = {
    "ref_clk_25": 1, "pps_in": 1, "rgmii_rxc": 8, "rgmii_rx_ctl": 8, "rgmii_rxd": 32, "rgmii_txc": 8,
    "rgmii_tx_ctl": 8, "rgmii_txd": 32, "mdc": 2, "mdio": 2, "phy_reset_n": 2, "relay_n": 4,
    "sdram_clk": 1, "sdram_cke": 1, "sdram_cs_n": 1, "sdram_ras_n": 1, "sdram_cas_n": 1, "sdram_we_n": 1,
    "sdram_ba": 2, "sdram_a": 12, "sdram_dqm": 1, "sdram_dq": 32, "bridge_clk": 1, "bridge_data": 32,
    "bridge_be": 4, "bridge_rxf_n": 1, "bridge_txe_n": 1, "bridge_oe_n": 1, "bridge_rd_n": 1,
    "bridge_wr_n": 1, "bridge_reset_n": 1,
}


@pytest.fixture()
def netlist(tmp_path):
    ports = {name: {"direction": "input", "bits": list(range(width))} for name, width in PORTS.items()}
    path = tmp_path / "top.json"
    path.write_text(json.dumps({"modules": {"probe_top": {"ports": ports}}}))
    return path


def run_check(lpf, netlist):
    return check_pins.check(str(lpf), str(netlist), "probe_top", pinplan.DEFAULT_DB)


def test_committed_lpf_is_generated(tmp_path):
    lpf = tmp_path / "probe.lpf"
    subprocess.run([sys.executable, str(ROOT / "flow/pinplan.py"), "--lpf", str(lpf)], check=True)
    assert lpf.read_text() == (ROOT / "constraints/probe.lpf").read_text()


def test_committed_lpf_passes(netlist):
    ports, errors = run_check(ROOT / "constraints/probe.lpf", netlist)
    assert len(ports) == 204
    assert errors == []


def test_three_volt_banks_are_full(netlist):
    pins = pinplan.load_package(pinplan.DEFAULT_DB)
    assignment = pinplan.plan(pins)
    usable = [name for name, pin in pins.items()
              if pinplan.BANK_VCCIO[pin["bank"]] == 3.3 and not pinplan.is_reserved(pin)]
    used = [pin for pin in assignment.values() if pinplan.BANK_VCCIO[pins[pin]["bank"]] == 3.3]
    assert len(usable) == 96
    assert len(used) == 96


@pytest.mark.parametrize("edit, message", [
    (('SITE "H2"', 'SITE "H1"'), "is not a PCLKT pin"),
    (('IOBUF PORT "relay_n[0]" IO_TYPE=LVCMOS25', 'IOBUF PORT "relay_n[0]" IO_TYPE=LVCMOS33'), "planned at 2.5 V"),
    (('LOCATE COMP "pps_in"', '# LOCATE COMP "pps_in"'), "pps_in: no pin"),
    (('FREQUENCY PORT "bridge_clk" 100.0 MHZ;', 'FREQUENCY PORT bridge_clk 100 MHz'), "unparsed line"),
    (('LOCATE COMP "bridge_data[30]" SITE', 'LOCATE COMP "bridge_data[30]" SITE "AD3"; # was'),
     "has no I/O logic in the Trellis database"),
])
def test_bad_lpf_fails(tmp_path, netlist, edit, message):
    text = (ROOT / "constraints/probe.lpf").read_text()
    assert edit[0] in text
    bad = tmp_path / "bad.lpf"
    bad.write_text(text.replace(edit[0], edit[1], 1))
    _, errors = run_check(bad, netlist)
    assert any(message in error for error in errors), errors
