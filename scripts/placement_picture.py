#!/usr/bin/env python3
"""Placement picture of a routed run, coloured by unit"""

import argparse
import collections
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from regions import BEL_TILE, GRID, VARIANTS, read_table  # noqa: E402
from shell_map import MapError, Netlist, instance_path, stable_key  # noqa: E402

SCALE = 5
LEGEND_WIDTH = 190

# unit, instance prefixes, colour; each board has one hue, darkest for its receiver
UNITS = [
    ("receiver 0", ["g_board[0].u_rx."], "#08306b"),
    ("calibration 0", ["g_board[0].u_cal."], "#2171b5"),
    ("window builder 0", ["u_core.g_board[0].u_builder"], "#9ecae1"),
    ("receiver 1", ["g_board[1].u_rx."], "#00441b"),
    ("calibration 1", ["g_board[1].u_cal."], "#238b45"),
    ("window builder 1", ["u_core.g_board[1].u_builder"], "#a1d99b"),
    ("receiver 2", ["g_board[2].u_rx."], "#7f2704"),
    ("calibration 2", ["g_board[2].u_cal."], "#d94801"),
    ("window builder 2", ["u_core.g_board[2].u_builder"], "#fdae6b"),
    ("receiver 3", ["g_board[3].u_rx."], "#3f007d"),
    ("calibration 3", ["g_board[3].u_cal."], "#6a51a3"),
    ("window builder 3", ["u_core.g_board[3].u_builder"], "#bcbddc"),
    ("strip array", ["u_core.u_array."], "#e7c000"),
    ("extractor", ["u_core.u_extractor."], "#8c6d31"),
    ("splitters", ["u_core.g_splitter["], "#e7298a"),
    ("packet builder", ["u_pkt.", "u_lanes."], "#c51b1b"),
    ("host", ["u_host.", "u_ctrl."], "#17becf"),
    ("clocks", ["u_clocks.", "u_supervisor.", "u_timebase_", "u_rst_"], "#000000"),
    ("other", [""], "#969696"),
]


def step(message):
    print(f"placement_picture: {message}", flush=True)


def unit_of(key):
    path = instance_path(key)
    for index, (_, prefixes, _) in enumerate(UNITS):
        if any(path.startswith(prefix) for prefix in prefixes):
            return index
    return len(UNITS) - 1


def tiles(netlist):
    """Tile -> count of placed cells of each unit"""
    counts = collections.defaultdict(collections.Counter)
    for name, (_, bel, _) in netlist.cells.items():
        match = BEL_TILE.match(bel or "")
        if not match:
            continue
        key = stable_key(netlist, name) or name
        counts[(int(match.group(1)), int(match.group(2)))][unit_of(key)] += 1
    return counts


def svg(counts, regions, title):
    width = GRID[0] * SCALE + LEGEND_WIDTH
    height = GRID[1] * SCALE + 20
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
             f'<rect x="0" y="0" width="{width}" height="{height}" fill="white"/>',
             f'<text x="4" y="13" font-family="sans-serif" font-size="11">{title}</text>',
             f'<rect x="0" y="20" width="{GRID[0] * SCALE}" height="{GRID[1] * SCALE}" fill="#f4f4f4"/>']

    # Colour each tile by the unit with most cells in it
    used = collections.Counter()
    for (x, y), units in sorted(counts.items()):
        unit, number = units.most_common(1)[0]
        used.update(units)
        lines.append(f'<rect x="{x * SCALE}" y="{20 + y * SCALE}" width="{SCALE}" height="{SCALE}" '
                     f'fill="{UNITS[unit][2]}"/>')

    # Outline the regions
    for region in regions:
        lines.append(f'<rect x="{region.x0 * SCALE}" y="{20 + region.y0 * SCALE}" '
                     f'width="{(region.x1 - region.x0 + 1) * SCALE}" height="{(region.y1 - region.y0 + 1) * SCALE}" '
                     f'fill="none" stroke="#d00000" stroke-width="1" stroke-dasharray="3,2"/>')
        lines.append(f'<text x="{region.x0 * SCALE + 2}" y="{20 + region.y0 * SCALE + 9}" '
                     f'font-family="sans-serif" font-size="8" fill="#d00000">{region.name}</text>')

    # Legend with cell counts
    left = GRID[0] * SCALE + 10
    for index, (label, _, colour) in enumerate(UNITS):
        top = 30 + index * 16
        lines.append(f'<rect x="{left}" y="{top}" width="10" height="10" fill="{colour}"/>')
        lines.append(f'<text x="{left + 14}" y="{top + 9}" font-family="sans-serif" font-size="10">'
                     f'{label} ({used[index]})</text>')
    lines.append("</svg>")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="draw a routed run's placement coloured by unit")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--table", default="constraints/regions.txt")
    parser.add_argument("--variant", choices=VARIANTS, help="variant of the run, for a table with variant sections")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()
    try:
        step(f"reading {args.routed}")
        netlist = Netlist.from_json(args.routed)
        regions = read_table(args.table, args.variant)
    except MapError as error:
        step(f"FAIL: {error}")
        return 1
    counts = tiles(netlist)
    if not counts:
        step(f"FAIL: no placed cell in {args.routed}")
        return 1
    step(f"{sum(sum(units.values()) for units in counts.values())} cells on {len(counts)} tiles")

    # Render through the project's SVG converter
    with tempfile.NamedTemporaryFile("w", suffix=".svg", delete=False) as handle:
        handle.write(svg(counts, regions, args.title or args.routed))
        picture = handle.name
    converter = Path(__file__).resolve().parent / "svg_to_png.sh"
    result = subprocess.run(["bash", str(converter), picture, args.out, str(GRID[0] * SCALE + LEGEND_WIDTH)])
    Path(picture).unlink()
    if result.returncode != 0:
        step("FAIL: the SVG converter failed")
        return 1
    size = Path(args.out).stat().st_size
    step(f"wrote {args.out}, {size // 1024} KB")
    if size > 200 * 1024:
        step("FAIL: the picture is larger than 200 KB")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
