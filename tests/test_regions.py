"""Region table: variant sections and index ranges"""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from regions import edge_gaps, read_table  # noqa: E402
from shell_map import MapError  # noqa: E402

TABLE = """\
board    2  2  10  10   g_board[0].
variant A
west_a   2 11  20  30   u_core.u_array.g_strip[0:3]. u_core.u_array.run_rank[0:1]
variant B
west_b   2 11  30  30   u_core.u_array.g_strip[0:1].
variant all
core     2  8  40  40   u_core.
"""


def table(tmp_path, text=TABLE):
    path = tmp_path / "regions.txt"
    path.write_text(text)
    return path


def test_each_variant_reads_its_own_section(tmp_path):
    names_a = [region.name for region in read_table(table(tmp_path), "A")]
    names_b = [region.name for region in read_table(table(tmp_path), "B")]
    assert names_a == ["board", "west_a", "core"]
    assert names_b == ["board", "west_b", "core"]


def test_range_expands_to_one_prefix_an_index(tmp_path):
    west = read_table(table(tmp_path), "A")[1]
    assert west.prefixes[:4] == [f"u_core.u_array.g_strip[{index}]." for index in range(4)]
    assert west.prefixes[4:] == ["u_core.u_array.run_rank[0]", "u_core.u_array.run_rank[1]"]


def test_table_with_sections_needs_the_variant(tmp_path):
    with pytest.raises(MapError, match="variant must be given"):
        read_table(table(tmp_path))


def test_table_without_sections_needs_no_variant(tmp_path):
    plain = "\n".join(line for line in TABLE.splitlines() if not line.startswith(("variant", "west")))
    assert [region.name for region in read_table(table(tmp_path, plain))] == ["board", "core"]


@pytest.mark.parametrize("line, message", [
    ("variant C", "expected 'variant A'"),
    ("west_c  2 11 20 30   u_core.g_strip[3:1].", "runs backwards"),
])
def test_bad_lines_are_refused(tmp_path, line, message):
    with pytest.raises(MapError, match=message):
        read_table(table(tmp_path, TABLE + line + "\n"), "A")


def test_committed_table_reads_for_both_variants():
    for variant in "AB":
        regions = read_table(ROOT / "constraints" / "regions.txt", variant)
        assert regions[-1].name == "core"
        names = [region.name for region in regions]
        assert f"queue_{variant.lower()}" in names
        assert ("queue_b" in names) == (variant == "B")


LOGIC = (2, 2, 20, 20)


def grid(x0, y0, x1, y1, kind="TRELLIS_COMB", holes=()):
    return [(x, y, kind) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1) if (x, y) not in holes]


def test_full_region_has_no_edge_gap():
    assert edge_gaps(grid(5, 5, 12, 12), {"TRELLIS_COMB"}, LOGIC) == {}


def test_blocked_edge_tiles_leave_a_gap():
    # Tiles (7..9, 5..6) are taken by locked cells, so the point (8, 5) on the upper edge reaches no free bel
    holes = {(x, y) for x in range(7, 10) for y in (5, 6)}
    gaps = edge_gaps(grid(5, 5, 12, 12, holes=holes), {"TRELLIS_COMB"}, LOGIC)
    assert gaps == {"TRELLIS_COMB": [(8, 5)]}


def test_edges_on_the_border_of_the_logic_are_left_out():
    holes = {(x, y) for x in range(7, 10) for y in (2, 3)}
    assert edge_gaps(grid(2, 2, 12, 12, holes=holes), {"TRELLIS_COMB"}, LOGIC) == {}


def test_gap_is_per_cell_type():
    points = grid(5, 5, 12, 12) + [(5, y, "TRELLIS_RAMW") for y in range(5, 13)]
    gaps = edge_gaps(points, {"TRELLIS_COMB", "TRELLIS_RAMW"}, LOGIC)
    assert list(gaps) == ["TRELLIS_RAMW"]
    assert (12, 8) in gaps["TRELLIS_RAMW"] and (5, 8) not in gaps["TRELLIS_RAMW"]
