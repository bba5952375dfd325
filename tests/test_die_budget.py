"""Die budget: sites of each unit and the balanced fill of a region set"""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import die_budget  # noqa: E402
from regions import Region  # noqa: E402
from shell_map import MapError, Netlist  # noqa: E402


def netlist(cells):
    return Netlist({name: (kind, bel, {}) for name, (kind, bel) in cells.items()})


def test_write_port_costs_two_sites_and_units_follow_the_chain():
    cells = {
        "u_core.u_array.g_strip[3].u_cell.a_LUT4": ("TRELLIS_COMB", None),
        "u_core.u_array.g_strip[40].u_cell.b_LUT4": ("TRELLIS_COMB", None),
        "u_core.u_array.g_strip[40].u_cell.plane_RAMW": ("TRELLIS_RAMW", None),
        "u_core.u_array.g_key[5].cut_LUT4": ("TRELLIS_COMB", None),
        "u_core.g_splitter[2].u_splitter.s1_LUT4": ("TRELLIS_COMB", None),
        "g_board[0].u_cal.x_LUT4": ("TRELLIS_COMB", None),
    }
    units = die_budget.budget(netlist(cells), "A")
    assert die_budget.sites(units["strips 0 to 31"]) == 1
    # strip 40 and group 5 (strips 40 to 47 at C = 8) share the second quarter
    assert die_budget.sites(units["strips 32 to 63"]) == 1 + 2 + 1
    assert die_budget.sites(units["splitter 2"]) == 1
    assert die_budget.sites(units["shell (locked)"]) == 1
    # at C = 4 group 5 holds strips 20 to 23
    units_b = die_budget.budget(netlist(cells), "B")
    assert die_budget.sites(units_b["strips 0 to 31"]) == 1 + 1


def test_a_shell_cell_blocks_its_whole_slice():
    placed = netlist({
        "g_board[0].u_cal.x_FF": ("TRELLIS_FF", "X5/Y6/SLICEB.FF1"),
        "u_core.u_queue.y_LUT4": ("TRELLIS_COMB", "X5/Y6/SLICEC.K0"),
    })
    assert die_budget.blocked_slices(placed) == {"X5/Y6/SLICEB"}


def test_balanced_fill_spreads_over_overlaps():
    free = {(x, 0): 8 for x in range(10)}
    left = Region("left", 0, 0, 4, 0, [])
    both = Region("both", 0, 0, 9, 0, [])
    # 40 sites of the left region fit its half alone, and the 20 of the other spread over the rest
    fill = die_budget.balanced_fill({"left": 30, "both": 30}, [left, both], free)
    assert abs(fill - 60 / 80) < 1e-3
    # a left region of more than its half forces the fill up
    fill = die_budget.balanced_fill({"left": 60, "both": 0}, [left, both], free)
    assert abs(fill - 60 / 40) < 1e-3


def test_regions_that_cannot_hold_their_cells_have_no_fill():
    free = {(x, 0): 8 for x in range(4)}
    small = Region("small", 0, 0, 1, 0, [])
    assert die_budget.balanced_fill({"small": 40}, [small], free) is None


def test_a_synthesized_netlist_is_refused():
    cells = {"u_core.u_array.g_strip[3].u_cell.a": ("LUT4", None), "g_board[0].u_cal.x": ("TRELLIS_COMB", None)}
    with pytest.raises(MapError, match="packed or routed"):
        die_budget.budget(netlist(cells), "A")
