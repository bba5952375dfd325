"""Shell flow on a small design: regions, shell map, lock and check"""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "shell"
TOOLS = ("yosys", "nextpnr-ecp5")


def run(command, env=None, check=True):
    print("test_shell_flow: running", " ".join(str(part) for part in command), flush=True)
    result = subprocess.run([str(part) for part in command], cwd=ROOT, env=env, capture_output=True, text=True)
    print(result.stdout[-3000:], result.stderr[-3000:], flush=True)
    if check and result.returncode != 0:
        raise AssertionError(f"{command[0]} {command[1]} failed with exit code {result.returncode}")
    return result


def synth_shell(folder, source):
    stub = folder / "stub.sv"
    run([sys.executable, "flow/core_stub.py", CASE / "core_top.sv", stub])
    run(["bash", "flow/synth_shell.sh", folder / "shell", stub, source])
    return folder / "shell" / "shell.json"


def synth_variant(folder, shell, variant):
    run(["bash", "flow/synth_core.sh", variant, folder / f"core_{variant}", CASE / "core_top.sv"])
    combined = folder / f"{variant}.json"
    run(["bash", "flow/combine.sh", shell, folder / f"core_{variant}" / "core_top.json", combined])
    return combined


def place(folder, netlist, name, shell, shell_map=""):
    env = dict(os.environ, REGIONS=str(CASE / "regions.txt"), SHELL_MAP=str(shell_map),
               SHELL_NETLIST=str(shell))
    routed = folder / f"{name}_routed.json"
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", netlist,
                  "--lpf", CASE / "pins.lpf", "--placer", "static", "--pre-place", "flow/preplace.py",
                  "--write", routed], env=env, check=False)
    return routed, result


def check(routed, shell_map, shell):
    return run([sys.executable, "scripts/check_shell.py", "--routed", routed, "--map", shell_map,
                "--shell", shell], check=False)


@pytest.fixture(scope="module")
def flow(tmp_path_factory):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    assert not missing, f"tools missing: {missing}"
    folder = tmp_path_factory.mktemp("shell_flow")
    shell = synth_shell(folder, CASE / "rpc_link_top.sv")
    netlists = {variant: synth_variant(folder, shell, variant) for variant in "AB"}

    # Place variant A freely in its regions and write the map
    routed_a, result = place(folder, netlists["A"], "A", shell)
    assert result.returncode == 0, "nextpnr failed on the free placement of variant A"
    shell_map = folder / "shell_map.json"
    run([sys.executable, "scripts/shell_map.py", "--routed", routed_a, "--shell", shell, "--out", shell_map])
    return {"folder": folder, "shell": shell, "netlists": netlists, "map": shell_map, "routed_a": routed_a}


def test_regions_hold_the_units(flow):
    result = run([sys.executable, "scripts/regions.py", "--routed", flow["routed_a"],
                  "--table", CASE / "regions.txt"], check=False)
    assert result.returncode == 0
    assert "0 outside" in result.stdout


def test_map_has_carry_cells_under_stable_keys(flow):
    cells = json.loads(flow["map"].read_text())["cells"]
    assert any(":CCU2_COMB" in key for key in cells), "no generated carry cell in the map"
    assert not any(key.startswith("$nextpnr_") for key in cells)


def test_variant_b_locked_to_the_map_passes(flow):
    routed_b, result = place(flow["folder"], flow["netlists"]["B"], "B", flow["shell"], flow["map"])
    assert result.returncode == 0, "nextpnr failed on variant B locked to the map"
    assert "locked" in result.stdout
    result = check(routed_b, flow["map"], flow["shell"])
    assert result.returncode == 0
    assert "PASS" in result.stdout


def test_changed_shell_source_fails(flow):
    folder = flow["folder"] / "planted"
    folder.mkdir()
    source = folder / "rpc_link_top.sv"
    text = (CASE / "rpc_link_top.sv").read_text()
    planted = text.replace("count <= count + 16'd1;", "count <= count + 16'd3;")
    assert planted != text
    source.write_text(planted)
    shell = synth_shell(folder, source)
    combined = synth_variant(folder, shell, "B")

    # The lock refuses the netlist before placement
    _, result = place(folder, combined, "B", shell, flow["map"])
    assert result.returncode != 0
    assert "is not the one of" in result.stdout + result.stderr

    # The check alone fails on the digest too
    result = check(flow["routed_a"], flow["map"], shell)
    assert result.returncode != 0
    assert "sha256" in result.stdout


def test_moved_cell_fails(flow):
    data = json.loads(flow["map"].read_text())
    key = sorted(data["cells"])[0]
    bel = data["cells"][key]
    data["cells"][key] = bel.replace("/Y", "/Y1", 1) if "/Y1" not in bel else bel.replace("/Y1", "/Y", 1)
    moved = flow["folder"] / "moved_map.json"
    moved.write_text(json.dumps(data))
    result = check(flow["routed_a"], moved, flow["shell"])
    assert result.returncode != 0
    assert f"cell {key} is at" in result.stdout


def test_moved_pin_fails(flow):
    data = json.loads(flow["map"].read_text())
    pin = sorted(data["pins"])[0]
    data["pins"][pin] = "X0/Y50/PIOC"
    moved = flow["folder"] / "moved_pin_map.json"
    moved.write_text(json.dumps(data))
    result = check(flow["routed_a"], moved, flow["shell"])
    assert result.returncode != 0
    assert f"pin {pin} is at" in result.stdout


def test_cell_outside_its_region_fails(flow):
    data = json.loads(flow["routed_a"].read_text())
    cells = next(iter(data["modules"].values()))["cells"]
    name = next(name for name, cell in cells.items()
                if name.startswith("u_unit.") and cell["type"] == "TRELLIS_FF")
    cells[name]["attributes"]["NEXTPNR_BEL"] = "X100/Y80/SLICEA.FF0"
    moved = flow["folder"] / "outside_routed.json"
    moved.write_text(json.dumps(data))
    result = run([sys.executable, "scripts/regions.py", "--routed", moved, "--table", CASE / "regions.txt"],
                 check=False)
    assert result.returncode != 0
    assert f"{name} of shell at X100/Y80" in result.stdout


def test_stub_of_a_missing_module_fails(tmp_path):
    result = run([sys.executable, "flow/core_stub.py", CASE / "rpc_link_top.sv", tmp_path / "stub.sv",
                  "--module", "no_such_core"], check=False)
    assert result.returncode != 0
    assert "not found" in result.stderr
