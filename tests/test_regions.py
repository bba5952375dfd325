"""Region table: variant sections and index ranges"""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from regions import read_table  # noqa: E402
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
