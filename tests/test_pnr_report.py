"""Sign-off rule of the place and route summary"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "hold"
sys.path.insert(0, str(ROOT / "scripts"))
import pnr_report  # noqa: E402


def all_runs(met=True, failed=()):
    return [(variant, seed, met, list(failed)) for variant in "AB" for seed in (1, 2, 3, 4)]


def test_every_run_met_passes():
    assert pnr_report.sign_off(all_runs(), 1) == []


def test_one_other_seed_is_enough():
    runs = [(v, s, s in (1, 3), []) for v in "AB" for s in (1, 2, 3, 4)]
    assert pnr_report.sign_off(runs, 1) == []


def test_committed_seed_missed_fails():
    runs = [(v, s, not (v == "B" and s == 1), []) for v in "AB" for s in (1, 2, 3, 4)]
    faults = pnr_report.sign_off(runs, 1)
    assert faults == ["variant B: a clock is not met on the committed seed 1"]


def test_only_committed_seed_met_fails():
    runs = [(v, s, v == "B" or s == 1, []) for v in "AB" for s in (1, 2, 3, 4)]
    faults = pnr_report.sign_off(runs, 1)
    assert faults == ["variant A: no seed other than 1 meets every clock"]


def test_failed_check_on_any_seed_fails():
    runs = all_runs()
    runs[6] = ("B", 3, True, ["hold"])
    assert pnr_report.sign_off(runs, 1) == ["variant B seed 3: hold did not pass"]


def test_missing_committed_seed_fails():
    runs = [run for run in all_runs() if not (run[0] == "A" and run[1] == 1)]
    assert "variant A: the committed seed 1 was not run" in pnr_report.sign_off(runs, 1)


def test_stopped_seed_fails_like_a_missed_one():
    runs = all_runs()
    runs = [run for run in runs if (run[0], run[1]) != ("B", 1)]
    runs.append(("B", 1, False, ["placement and routing within the time limit"]))
    faults = pnr_report.sign_off(runs, 1)
    assert "variant B seed 1: placement and routing within the time limit did not pass" in faults
    assert "variant B: a clock is not met on the committed seed 1" in faults


def test_stopped_run_is_read_from_its_marker(tmp_path):
    folder = tmp_path / "A" / "seed3"
    folder.mkdir(parents=True)
    assert pnr_report.stopped_reason(folder) is None
    (folder / pnr_report.STOPPED).write_text("placement and routing did not finish within the time limit of 4500 s\n")
    assert "4500 s" in pnr_report.stopped_reason(folder)


def test_only_stopped_runs_is_an_error(tmp_path):
    folders = []
    for seed in (1, 2):
        folder = tmp_path / "A" / f"seed{seed}"
        folder.mkdir(parents=True)
        (folder / pnr_report.STOPPED).write_text("placement and routing did not finish within the time limit\n")
        folders.append(str(folder))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pnr_report.py"), "--sign-off", "1", *folders],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 2
    assert "no run finished" in result.stderr


def test_folder_identity():
    assert pnr_report.run_identity("build/pnr/B/seed4") == ("B", 4)
    with pytest.raises(pnr_report.ReportError):
        pnr_report.run_identity("build/pnr/locked/B_seed4")


# Hold table of a run

def hold_report(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "check_hold.py"), "--netlist", str(CASE / "slice.json"),
               "--sdf", str(CASE / "slice.sdf"), "--log", str(CASE / "nextpnr.log"),
               "--crossings", str(CASE / "crossings.txt"), "--out", str(tmp_path / "hold.txt")]
    print("running " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    assert result.returncode == 0
    return (tmp_path / "hold.txt").read_text().splitlines()


def test_hold_table_names_the_path(tmp_path):
    rows, problem = pnr_report.hold_rows(hold_report(tmp_path))
    assert problem is None
    assert rows == [{"clock": "clk", "pins": 2, "slack": 0.183, "skew": 0.0,
                     "launch": "first_ff.Q", "launch_bel": "X20/Y20/SLICEB.FF0",
                     "capture": "second_ff.M", "capture_bel": "X20/Y20/SLICEB.FF1"}]


def test_hold_table_without_skew_column_is_refused(tmp_path):
    lines = hold_report(tmp_path)
    index = next(number for number, line in enumerate(lines) if line.startswith("clk "))
    lines[index] = "clk                    2        0.183  first_ff -> second_ff.M"
    rows, problem = pnr_report.hold_rows(lines)
    assert rows == [] and problem.startswith("table line not understood")


def test_hold_report_without_table_is_refused():
    rows, problem = pnr_report.hold_rows(["# Hold report", "", "Result: pass in 0.1 s"])
    assert rows == [] and problem == "no clock table"


# A clock that nextpnr fails by a fraction of a megahertz

class RoundedRun:
    folder = "build/pnr/B/seed4"
    fmax = {"clk_core": (80.0, 80.0)}
    constrained = {}
    log_failed = {"clk_core"}

    @staticmethod
    def project_name(net):
        return net


def test_log_fail_overrides_rounded_report():
    achieved, _constraint, verdict, note = pnr_report.clock_status(RoundedRun, "clk_core", 80.0)
    assert (achieved, verdict) == (80.0, "not met")
    assert "FAIL" in note


def test_log_pass_at_target_is_met():
    run = type("PassedRun", (RoundedRun,), {"log_failed": set()})
    assert pnr_report.clock_status(run, "clk_core", 80.0)[2] == "met"
