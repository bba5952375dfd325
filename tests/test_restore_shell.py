"""Restore of moved shell cells before routing"""

import importlib.util
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "shell"
sys.path.insert(0, str(ROOT / "scripts"))
from shell_map import MapError, Netlist, expected_bels, partner_bel  # noqa: E402

spec = importlib.util.spec_from_file_location("restore_shell", ROOT / "flow" / "restore_shell.py")
restore_shell = importlib.util.module_from_spec(spec)
spec.loader.exec_module(restore_shell)

OUTPUTS = ("F", "OFX", "Q", "FCO")
SITES = ("K0", "K1", "FF0", "FF1")


class Cell:
    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.bel = None
        self.belStrength = None


class Loc:
    def __init__(self, x, y):
        self.x = x
        self.y = y


class Context:
    """Slices of a small grid, bound the way the ECP5 architecture binds them"""

    def __init__(self, cells, clocks, size=10):
        self.cells = {}
        self.slots = {}
        self.clocks = clocks
        self.bels = [f"X{x}/Y{y}/SLICE{s}.{site}" for x in range(size) for y in range(size)
                     for s in "ABCD" for site in SITES]
        for name, (cell_type, bel, strength) in cells.items():
            self.cells[name] = Cell(name, cell_type)
            if bel is not None:
                self.bindBel(bel, self.cells[name], strength)

    def getBels(self):
        return list(self.bels)

    def getBelLocation(self, bel):
        x, y = bel.split("/")[:2]
        return Loc(int(x[1:]), int(y[1:]))

    def getBelType(self, bel):
        return "TRELLIS_FF" if ".FF" in bel else "TRELLIS_COMB"

    def isValidBelForCellType(self, cell_type, bel):
        return bel in self.bels and self.getBelType(bel) == cell_type

    def getBoundBelCell(self, bel):
        return self.slots.get(bel)

    def bindBel(self, bel, cell, strength):
        assert self.slots.get(bel) is None, f"slot {bel} is taken"
        self.slots[bel] = cell
        cell.bel = bel
        cell.belStrength = strength

    def unbindBel(self, bel):
        cell = self.slots.pop(bel)
        cell.bel = None
        cell.belStrength = None

    def carry(self, name, bel):
        # Bind a cell elsewhere and leave its old slot naming it, as the static placer does with cluster children
        cell = self.cells[name]
        assert self.slots.get(bel) is None
        self.slots[bel] = cell
        cell.bel = bel
        cell.belStrength = "STRONG"

    def isBelLocationValid(self, bel, explicit_only):
        # Every flip-flop of a slice must share its clock
        slice_name = bel.rsplit(".", 1)[0]
        clocks = {self.clocks.get(self.slots[site].name) for site in (f"{slice_name}.FF0", f"{slice_name}.FF1")
                  if site in self.slots}
        return len(clocks) <= 1


def netlist_of(connections, types):
    cells = {}
    for name, cell_type in types.items():
        ports = {port: ("output" if port in OUTPUTS else "input", net)
                 for port, net in connections.get(name, {}).items()}
        cells[name] = (cell_type, None, ports)
    return Netlist(cells)


class Board:
    """A shell map, a netlist and a placed context to restore"""

    def __init__(self, placed, mapped, connections=None, clocks=None):
        types = {name: cell_type for name, (cell_type, _, _) in placed.items()}
        self.netlist = netlist_of(connections or {}, types)
        self.ctx = Context(placed, clocks or {})
        self.keys = {name: name for name in mapped}
        self.expected = dict(mapped)

    def restore(self):
        print(f"test_restore_shell: restoring {len(self.keys)} shell cells", flush=True)
        restorer = restore_shell.Restorer(self.ctx, self.netlist, self.expected, self.keys, "LOCKED")
        return restorer.run()

    def bel(self, name):
        return self.ctx.cells[name].bel


def test_partner_bels():
    assert partner_bel("X81/Y3/SLICEA.FF0") == "X81/Y3/SLICEA.K0"
    assert partner_bel("X81/Y3/SLICED.K1") == "X81/Y3/SLICED.FF1"
    assert partner_bel("X81/Y3/SLICEA.RAMW") is None


def test_nothing_moved():
    board = Board({"u_host.flag": ("TRELLIS_FF", "X2/Y2/SLICEA.FF0", "LOCKED")},
                  {"u_host.flag": "X2/Y2/SLICEA.FF0"})
    assert board.restore() == []
    assert board.ctx.cells["u_host.flag"].belStrength == "LOCKED"


def test_flip_flop_carried_away_by_its_constant_driver():
    # The constant LUT feeds the locked flip-flop's DI, and the placer moved both and left a stale slot
    board = Board({"u_spy.read_done": ("TRELLIS_FF", "X2/Y2/SLICEA.FF0", "LOCKED"),
                   "$PACKER_VCC": ("TRELLIS_COMB", None, None),
                   "u_core.count": ("TRELLIS_FF", "X5/Y5/SLICEB.FF0", "WEAK")},
                  {"u_spy.read_done": "X2/Y2/SLICEA.FF0"},
                  connections={"u_spy.read_done": {"DI": "vcc", "CLK": "clk"},
                               "$PACKER_VCC": {"F": "vcc"},
                               "u_core.count": {"CE": "vcc", "CLK": "clk"}})
    board.ctx.bindBel("X6/Y7/SLICEA.K0", board.ctx.cells["$PACKER_VCC"], "WEAK")
    board.ctx.carry("u_spy.read_done", "X6/Y7/SLICEA.FF0")
    moves = board.restore()
    assert board.bel("u_spy.read_done") == "X2/Y2/SLICEA.FF0"
    assert board.ctx.cells["u_spy.read_done"].belStrength == "LOCKED"
    assert board.bel("$PACKER_VCC") == "X2/Y2/SLICEA.K0"
    assert board.ctx.getBoundBelCell("X6/Y7/SLICEA.FF0") is None
    assert ("restored", "u_spy.read_done", "X6/Y7/SLICEA.FF0", "X2/Y2/SLICEA.FF0") in moves
    assert ("partner", "$PACKER_VCC", "X6/Y7/SLICEA.K0", "X2/Y2/SLICEA.K0") in moves


def test_core_cell_on_the_mapped_bel_takes_the_vacated_bel():
    board = Board({"u_host.flag": ("TRELLIS_FF", "X4/Y4/SLICEC.FF1", "WEAK"),
                   "u_core.word": ("TRELLIS_FF", "X2/Y2/SLICEA.FF1", "WEAK")},
                  {"u_host.flag": "X2/Y2/SLICEA.FF1"},
                  connections={"u_core.word": {"M": "bit"}})
    board.restore()
    assert board.bel("u_host.flag") == "X2/Y2/SLICEA.FF1"
    assert board.bel("u_core.word") == "X4/Y4/SLICEC.FF1"


def test_core_cell_goes_to_the_nearest_legal_bel():
    # The vacated slice holds a flip-flop of another clock, so the core flip-flop cannot go there
    board = Board({"u_host.flag": ("TRELLIS_FF", "X4/Y4/SLICEC.FF1", "WEAK"),
                   "u_core.other": ("TRELLIS_FF", "X4/Y4/SLICEC.FF0", "WEAK"),
                   "u_core.word": ("TRELLIS_FF", "X2/Y2/SLICEA.FF1", "WEAK")},
                  {"u_host.flag": "X2/Y2/SLICEA.FF1"},
                  clocks={"u_host.flag": "clk_eth", "u_core.other": "clk_eth", "u_core.word": "clk_core"})
    board.restore()
    new = board.bel("u_core.word")
    assert new is not None and not new.startswith("X4/Y4/SLICEC")
    assert not new.startswith("X2/Y2/SLICEA"), "a core cell was left in a slice of the shell"
    assert board.ctx.isBelLocationValid(new, False)


def test_shell_cells_trade_places():
    board = Board({"u_host.a": ("TRELLIS_FF", "X2/Y2/SLICEB.FF0", "STRONG"),
                   "u_host.b": ("TRELLIS_FF", "X2/Y2/SLICEA.FF0", "STRONG")},
                  {"u_host.a": "X2/Y2/SLICEA.FF0", "u_host.b": "X2/Y2/SLICEB.FF0"})
    assert len(board.restore()) == 2
    assert board.bel("u_host.a") == "X2/Y2/SLICEA.FF0"
    assert board.bel("u_host.b") == "X2/Y2/SLICEB.FF0"


def test_core_pair_moves_together():
    board = Board({"u_host.flag": ("TRELLIS_FF", "X5/Y5/SLICED.FF0", "WEAK"),
                   "u_core.sum": ("TRELLIS_FF", "X2/Y2/SLICEA.FF0", "WEAK"),
                   "u_core.sum_LUT": ("TRELLIS_COMB", "X2/Y2/SLICEA.K0", "WEAK")},
                  {"u_host.flag": "X2/Y2/SLICEA.FF0"},
                  connections={"u_core.sum": {"DI": "next"}, "u_core.sum_LUT": {"F": "next"}})
    board.restore()
    assert board.bel("u_core.sum") == "X5/Y5/SLICED.FF0"
    assert board.bel("u_core.sum_LUT") == "X5/Y5/SLICED.K0"


def test_carry_cell_in_the_way_fails():
    board = Board({"u_host.count_LUT": ("TRELLIS_COMB", "X5/Y5/SLICEA.K0", "WEAK"),
                   "u_core.total$CCU2_COMB0": ("TRELLIS_COMB", "X2/Y2/SLICEA.K0", "WEAK")},
                  {"u_host.count_LUT": "X2/Y2/SLICEA.K0"},
                  connections={"u_core.total$CCU2_COMB0": {"FCI": "carry_in", "FCO": "carry_out"}})
    with pytest.raises(MapError, match="tied to its neighbours through FCI, FCO"):
        board.restore()


def test_shell_cell_in_the_way_fails():
    board = Board({"u_host.a": ("TRELLIS_FF", "X5/Y5/SLICEA.FF0", "WEAK"),
                   "u_host.b": ("TRELLIS_FF", "X2/Y2/SLICEA.FF0", "LOCKED")},
                  {"u_host.a": "X2/Y2/SLICEA.FF0", "u_host.b": "X2/Y2/SLICEA.FF0"})
    with pytest.raises(MapError, match="stands in the way"):
        board.restore()


def test_illegal_restored_slice_fails():
    # A core flip-flop of another clock shares the mapped slice
    board = Board({"u_host.flag": ("TRELLIS_FF", "X5/Y5/SLICEA.FF0", "WEAK"),
                   "u_core.word": ("TRELLIS_FF", "X2/Y2/SLICEA.FF1", "WEAK")},
                  {"u_host.flag": "X2/Y2/SLICEA.FF0"},
                  clocks={"u_host.flag": "clk_eth", "u_core.word": "clk_core"})
    with pytest.raises(MapError, match="not legal after the restore"):
        board.restore()


def test_no_free_bel_fails():
    placed = {"u_host.flag": ("TRELLIS_FF", "X1/Y1/SLICEA.FF0", "WEAK"),
              "u_core.word": ("TRELLIS_FF", "X0/Y0/SLICEA.FF0", "WEAK"),
              "u_core.blocker": ("TRELLIS_FF", "X1/Y1/SLICEA.FF1", "WEAK")}
    clocks = {"u_host.flag": "clk_eth", "u_core.blocker": "clk_eth", "u_core.word": "clk_core"}
    board = Board(placed, {"u_host.flag": "X0/Y0/SLICEA.FF0"}, clocks=clocks)
    # Fill every other flip-flop of the grid with a cell of the shell clock
    for bel in board.ctx.getBels():
        if ".FF" in bel and board.ctx.getBoundBelCell(bel) is None:
            name = f"fill.{bel}"
            board.ctx.cells[name] = Cell(name, "TRELLIS_FF")
            board.ctx.bindBel(bel, board.ctx.cells[name], "WEAK")
            board.netlist.cells[name] = ("TRELLIS_FF", None, {})
            clocks[name] = "clk_eth"
    with pytest.raises(MapError, match="no free legal BEL"):
        board.restore()


def test_map_and_netlist_must_agree():
    reference = {"cells": {"u_host.a": "X2/Y2/SLICEA.FF0"}, "pins": {"clk": "PL47A"}}
    with pytest.raises(MapError, match="1 map cells are not in the netlist"):
        expected_bels(reference, {"u_host.a": "u_host.a"})
    keys = {"u_host.a": "u_host.a", "clk$tr_io": "clk$tr_io"}
    assert expected_bels(reference, keys)["clk$tr_io"] == "PL47A"


# Small shell placed by nextpnr, with planted moves before routing

PLANT = '''
flop = ctx.cells["u_unit.dout_TRELLIS_FF_Q"]
for port, info in flop.ports:
    if port == "DI":
        lut = ctx.cells[info.net.driver.cell.name]
home_flop, home_lut = str(flop.bel), str(lut.bel)
core = ctx.cells[CORE]
core_bel = str(core.bel)
for x in range(70, 90):
    free = [f"X{x}/Y20/SLICEA.{site}" for site in ("K0", "K1", "FF0", "FF1")]
    if all(ctx.checkBelAvail(bel) for bel in free):
        break
ctx.unbindBel(home_flop)
ctx.unbindBel(home_lut)
ctx.bindBel(free[2], flop, STRENGTH_WEAK)
ctx.bindBel(free[0], lut, STRENGTH_WEAK)
ctx.unbindBel(core_bel)
ctx.bindBel(home_flop if core.type == "TRELLIS_FF" else home_lut, core, STRENGTH_WEAK)
print(f"plant: moved {flop.name} to {free[2]}, {lut.name} to {free[0]} and {core.name} to its place", flush=True)
'''


def run(command, env=None):
    print("test_restore_shell: running", " ".join(str(part) for part in command), flush=True)
    result = subprocess.run([str(part) for part in command], cwd=ROOT, env=env, capture_output=True, text=True)
    print(result.stdout[-3000:], result.stderr[-3000:], flush=True)
    return result


@pytest.fixture(scope="module")
def small(tmp_path_factory):
    missing = [tool for tool in ("yosys", "nextpnr-ecp5") if shutil.which(tool) is None]
    assert not missing, f"tools missing: {missing}"
    folder = tmp_path_factory.mktemp("restore_shell")
    stub = folder / "stub.sv"
    steps = [[sys.executable, "flow/core_stub.py", CASE / "core_top.sv", stub],
             ["bash", "flow/synth_shell.sh", folder / "shell", stub, CASE / "rpc_link_top.sv"]]
    for variant in "AB":
        steps.append(["bash", "flow/synth_core.sh", variant, folder / f"core_{variant}", CASE / "core_top.sv"])
        steps.append(["bash", "flow/combine.sh", folder / "shell" / "shell.json",
                      folder / f"core_{variant}" / "core_top.json", folder / f"{variant}.json"])
    for command in steps:
        assert run(command).returncode == 0, f"{command[1]} failed"
    shell = folder / "shell" / "shell.json"
    board = {"folder": folder, "shell": shell, "map": folder / "shell_map.json"}

    # Place variant A freely and write its map
    result = place(board, "A", "A", "")
    assert result.returncode == 0, "nextpnr failed on variant A"
    result = run([sys.executable, "scripts/shell_map.py", "--routed", folder / "A_routed.json", "--shell", shell,
                  "--out", board["map"]])
    assert result.returncode == 0
    return board


def place(board, variant, name, shell_map, scripts=()):
    env = dict(os.environ, REGIONS=str(CASE / "regions.txt"), SHELL_MAP=str(shell_map),
               SHELL_NETLIST=str(board["shell"]))
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
               "--json", board["folder"] / f"{variant}.json", "--lpf", CASE / "pins.lpf", "--placer", "static",
               "--pre-place", "flow/preplace.py"]
    for script in scripts:
        command += ["--pre-route", script]
    return run(command + ["--write", board["folder"] / f"{name}_routed.json"], env=env)


def planted(board, core):
    script = board["folder"] / f"plant_{core.split('.')[-1].replace('$', '_')}.py"
    script.write_text(f"CORE = {json.dumps(core)}\n" + PLANT)
    return script


def check(board, name):
    return run([sys.executable, "scripts/check_shell.py", "--routed", board["folder"] / f"{name}_routed.json",
                "--map", board["map"], "--shell", board["shell"]])


def test_planted_move_fails_the_check_without_the_restore(small):
    result = place(small, "B", "plant", small["map"], [planted(small, "u_core.records_TRELLIS_FF_Q")])
    assert result.returncode == 0 and "plant: moved" in result.stdout
    result = check(small, "plant")
    assert result.returncode != 0
    assert "2 differ" in result.stdout


def test_planted_move_is_restored(small):
    scripts = [planted(small, "u_core.records_TRELLIS_FF_Q"), "flow/restore_shell.py"]
    result = place(small, "B", "restored", small["map"], scripts)
    assert result.returncode == 0
    assert "2 of 107 shell cells are away" in result.stdout
    assert "displaced u_core.records_TRELLIS_FF_Q" in result.stdout
    result = check(small, "restored")
    assert result.returncode == 0 and "PASS" in result.stdout


def test_carry_cell_on_a_mapped_bel_stops_the_run(small):
    scripts = [planted(small, "u_core.hits_CCU2C_B1$CCU2_COMB0"), "flow/restore_shell.py"]
    result = place(small, "B", "stopped", small["map"], scripts)
    assert result.returncode != 0
    assert "tied to its neighbours" in result.stdout + result.stderr
    assert not (small["folder"] / "stopped_routed.json").exists()


def test_unplanted_run_restores_nothing(small):
    result = place(small, "B", "plain", small["map"], ["flow/restore_shell.py"])
    assert result.returncode == 0
    assert "0 of 107 shell cells are away" in result.stdout
