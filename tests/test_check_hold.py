"""Hold check tests on a hand-written routed netlist and SDF"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "hold"
CHECK = ROOT / "scripts" / "check_hold.py"


def check(tmp_path, sdf, netlist=CASE / "routed.json", log=CASE / "nextpnr.log"):
    command = [sys.executable, str(CHECK), "--netlist", str(netlist), "--sdf", str(sdf), "--log", str(log),
               "--crossings", str(CASE / "crossings.txt"), "--out", str(tmp_path / "hold.txt")]
    print("running " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def test_routed_case_meets_hold(tmp_path):
    result = check(tmp_path, CASE / "pass.sdf")
    assert result.returncode == 0
    report = (tmp_path / "hold.txt").read_text()
    assert "Result: pass" in report
    assert "clk: slack 0.409 ns" in report
    assert "hold 0.213 (SDF)" in report


def test_planted_short_path_fails(tmp_path):
    result = check(tmp_path, CASE / "short.sdf")
    assert result.returncode == 1
    assert "hold violated in clk: slack -1.237 ns from stage_ff to far_ff.M" in result.stderr


def test_unparsed_sdf_line_fails(tmp_path):
    broken = tmp_path / "broken.sdf"
    text = (CASE / "pass.sdf").read_text()
    broken.write_text(text.replace("(IOPATH A F (153:166:180) (153:166:180))", "(IOPATH A F 0.153)"))
    result = check(tmp_path, broken)
    assert result.returncode == 2
    assert "SDF line not understood" in result.stderr


def test_missing_sdf_fails(tmp_path):
    result = check(tmp_path, tmp_path / "absent.sdf")
    assert result.returncode == 2
    assert "cannot read SDF" in result.stderr


def test_unrouted_clock_fails(tmp_path):
    data = json.loads((CASE / "routed.json").read_text())
    data["modules"]["top"]["netnames"]["$glbnet$clk"]["attributes"]["ROUTING"] = " "
    netlist = tmp_path / "routed.json"
    netlist.write_text(json.dumps(data))
    result = check(tmp_path, CASE / "pass.sdf", netlist=netlist)
    assert result.returncode == 1
    assert "clock net $glbnet$clk has no routing" in result.stderr


def test_clock_without_frequency_in_log_is_reported(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text("Info: Program finished normally.\n")
    result = check(tmp_path, CASE / "pass.sdf", log=log)
    assert result.returncode == 2
    assert "no clock constraint lines" in result.stderr
