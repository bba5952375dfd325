"""Comparison of two sets of seeds"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "seed_compare.py"
sys.path.insert(0, str(ROOT / "scripts"))
import seed_compare  # noqa: E402


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True)


def test_rank_statistic_counts_ties_half():
    u, pairs, _ = seed_compare.rank_test([3.0, 2.0], [2.0, 1.0])
    assert (u, pairs) == (3.5, 4)


def test_separated_sets_give_a_small_share():
    difference, share = seed_compare.permutation([10.0, 11.0, 12.0, 13.0], [1.0, 2.0, 3.0, 4.0], 20000, 1)
    assert difference == 9.0
    # one split in 70 is as extreme as the observed one
    assert abs(share - 1 / 70) < 0.005


def test_equal_sets_give_a_large_share():
    _, share = seed_compare.permutation([1.0, 2.0, 3.0], [1.0, 2.0, 3.0], 5000, 1)
    assert share > 0.5


def test_run_folder_gives_its_last_figure(tmp_path):
    (tmp_path / "nextpnr.log").write_text(
        "Info: Max frequency for clock '$glbnet$clk_core': 60.00 MHz (FAIL at 80.00 MHz)\n"
        "Info: Routing complete.\n"
        "Info: Max frequency for clock '$glbnet$clk_out': 130.00 MHz (PASS at 120.00 MHz)\n"
        "ERROR: Max frequency for clock '$glbnet$clk_core': 71.25 MHz (FAIL at 80.00 MHz)\n")
    assert seed_compare.figure(str(tmp_path), "clk_core") == 71.25


def test_folder_without_the_clock_fails(tmp_path):
    (tmp_path / "nextpnr.log").write_text(
        "Info: Routing complete.\n"
        "Info: Max frequency for clock 'clk_out': 130.00 MHz (PASS at 120.00 MHz)\n")
    result = run("--first", str(tmp_path), "70", "--second", "60", "61")
    assert result.returncode == 2
    assert "gives no figure for clk_core after routing" in result.stderr


def test_run_that_was_not_routed_fails(tmp_path):
    # the placer's estimate of an unrouted run is not a figure
    (tmp_path / "nextpnr.log").write_text(
        "Info: Max frequency for clock '$glbnet$clk_core': 75.00 MHz (FAIL at 80.00 MHz)\n")
    result = run("--first", str(tmp_path), "70", "--second", "60", "61")
    assert result.returncode == 2
    assert "was not routed" in result.stderr


def test_word_that_is_no_figure_fails():
    result = run("--first", "70", "fast", "--second", "60", "61")
    assert result.returncode == 2
    assert "neither a figure nor a run folder" in result.stderr


def test_one_figure_a_set_fails():
    result = run("--first", "70", "--second", "60", "61")
    assert result.returncode == 2
    assert "needs two figures or more" in result.stderr


def test_report_lines():
    result = run("--names", "x", "y", "--first", "80", "82", "--second", "70", "72", "--draws", "1000")
    assert result.returncode == 0
    assert "x: 2 runs, mean 81.00 MHz" in result.stdout
    assert "2 at 80 MHz or more" in result.stdout
    assert "difference of the means: 10.00 MHz" in result.stdout
    assert "rank test: U = 4 of 4" in result.stdout
