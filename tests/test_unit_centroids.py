"""Mean tiles of the core's units in a routed run"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "unit_centroids.py"

NAMES = ["u_core.u_extractor.a", "u_core.g_splitter[0].b", "u_core.u_array.pair_time[0]",
         "u_core.u_array.g_copy[1].c", "u_core.u_queue.d", "u_core.u_regs.e",
         "u_core.u_array.g_strip[3].u_cell.f", "u_core.u_array.g_strip[40].u_cell.g"]


def routed(tmp_path, cells):
    path = tmp_path / "routed.json"
    body = {name: {"attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA"}} for name, (x, y) in cells.items()}
    path.write_text(json.dumps({"modules": {"rpc_link_top": {"cells": body}}}))
    return path


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_every_unit_gets_its_mean_tile(tmp_path):
    cells = {name: (10 + 10 * i, 20) for i, name in enumerate(NAMES)}
    cells["u_core.u_array.g_strip[40].u_cell.h"] = (100, 40)
    result = run(routed(tmp_path, cells))
    assert result.returncode == 0, result.stderr
    row = result.stdout.splitlines()[2]
    # the east strips average (80, 20) and (100, 40); one strip cell of three lies over the east shell columns
    assert "| 90, 30 |" in row
    assert "1 / 0 of 3" in row


def test_run_without_a_unit_fails(tmp_path):
    cells = {name: (50, 50) for name in NAMES if "u_regs" not in name}
    result = run(routed(tmp_path, cells))
    assert result.returncode == 2
    assert "no placed cell of core registers" in result.stderr


def test_unreadable_file_fails(tmp_path):
    path = tmp_path / "routed.json"
    path.write_text("{")
    result = run(path)
    assert result.returncode == 2
    assert "cannot read" in result.stderr
