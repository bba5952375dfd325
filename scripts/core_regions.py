#!/usr/bin/env python3
"""Core regions of each variant, grown around planned centres from the die budget"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import die_budget  # noqa: E402
from region_report import bel_list  # noqa: E402
from regions import GRID, Region, expand, read_table, slice_of  # noqa: E402
from shell_map import MapError, Netlist, instance_path, is_shell, stable_key  # noqa: E402

BEGIN = "# core units, written by scripts/core_regions.py from the die budget; do not edit by hand"
END = "# end of the core units"

# Planned centre of each unit in tiles, in chain order for the array groups
# Variant A runs its chain as a U: groups 0 to 3 beside builder 0 (lower left), 4 to 7 beside builder 1
# (upper left), 8 to 11 beside builder 2 (upper right) and 12 to 15 beside builder 3 (lower right), with
# the back end inside the U and the record queue next to the packet builder's port (X 96 to 116, Y 80 to
# 93). Variant B places each half of its strips as a band between its two builders, 0 to 7 in the west and
# 8 to 15 in the east, with the link of groups 7 and 8 across the top.
CENTRES = {
    "A": {
        "groups": [(20, 85), (36, 85), (36, 68), (20, 68), (20, 50), (36, 50), (20, 32), (36, 32),
                   (51, 32), (66, 32), (82, 32), (97, 32), (97, 50), (82, 50), (82, 68), (97, 68)],
        "gather": (58, 50),
        "splitters": [(50, 66), (64, 66), (50, 82), (64, 82), (78, 86), (88, 80)],
        "queue": (102, 86),
    },
    "B": {
        "groups": [(20, 86), (20, 70), (20, 54), (20, 38), (36, 30), (36, 46), (36, 62), (50, 30),
                   (64, 30), (80, 30), (96, 30), (96, 46), (80, 46), (64, 46), (96, 62), (80, 62)],
        "gather": (50, 60),
        "splitters": [(44, 78), (56, 74), (56, 88), (68, 78), (68, 90), (82, 82)],
        "queue": (100, 86),
    },
}
# Fill of its own unit that each region is grown to, for variants A and B
# At a lower fill the regions overlap more, which the fuller die of variant A needs.
TARGET_FILL = (0.30, 0.40)
# Rows the core may use, below the host and spy rows
CORE_ROWS = (8, 93)
ARRAY = "u_core.u_array."


def step(message):
    print(f"core_regions: {message}", file=sys.stderr, flush=True)


def unit_prefixes(variant):
    """Instance prefixes of each region unit, in the order of the table"""
    strips, per_group = (128, 8) if variant == "A" else (64, 4)
    units = []
    for group in range(strips // per_group):
        first = group * per_group
        prefixes = [f"{ARRAY}g_strip[{first}:{first + per_group - 1}]."]
        prefixes += [f"{ARRAY}{block}[{group}]." for block in ("g_copy", "g_form", "g_key", "g_unpaired")]
        units.append((f"group_{variant.lower()}{group}", prefixes))
    units += [(f"splitter_{variant.lower()}{index}", [f"u_core.g_splitter[{index}]."]) for index in range(6)]
    units.append((f"queue_{variant.lower()}", ["u_core.u_queue."]))
    # The extractor, the array's shared logic and the rest of the core stay together in the middle
    units.append((f"gather_{variant.lower()}", ["u_core.u_extractor.", ARRAY, "u_core.first_", "u_core.turn"]))
    return units


def centre_of(variant, name):
    plan = CENTRES[variant]
    match = re.match(r"(group|splitter)_[ab](\d+)$", name)
    if match:
        return plan[match.group(1) + "s"][int(match.group(2))]
    return plan[name.split("_")[0]]


def needs(netlist, units):
    """Sites of each unit in a packed netlist"""
    total = {name: 0 for name, _ in units}
    for cell, (kind, _bel, _ports) in netlist.cells.items():
        if kind not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            continue
        key = stable_key(netlist, cell) or cell
        if is_shell(key):
            continue
        path = instance_path(re.sub(r"[+-]\d+:[^:]*$", "", key))
        for name, prefixes in units:
            if any(path.startswith(item) for prefix in prefixes for item in expand(prefix)):
                total[name] += die_budget.WRITE_PORT_SITES if kind == "TRELLIS_RAMW" else 1
                break
    return total


def free_sites(bels_path, shell_map):
    """Free LUT sites of each tile, outside the slices that hold a shell cell of the map"""
    try:
        cells = json.loads(Path(shell_map).read_text())["cells"]
    except (OSError, ValueError, KeyError) as error:
        raise MapError(f"cannot read the shell map {shell_map}: {error}")
    blocked = {slice_of(bel) for bel in cells.values() if "/SLICE" in bel}
    free = {}
    for line in Path(bels_path).read_text().splitlines():
        bel, _, kind = line.partition("\t")
        if kind != "TRELLIS_COMB" or slice_of(bel) in blocked:
            continue
        x, y = (int(value[1:]) for value in bel.split("/")[:2])
        if CORE_ROWS[0] <= y <= CORE_ROWS[1]:
            free[(x, y)] = free.get((x, y), 0) + 1
    return free


def grow(centre, need, free, fill):
    """Smallest square around the centre, clipped to the grid, whose free sites hold need at fill"""
    x, y = centre
    for half in range(2, max(GRID)):
        x0, x1 = max(2, x - half), min(GRID[0] - 3, x + half)
        y0, y1 = max(CORE_ROWS[0], y - half), min(CORE_ROWS[1], y + half)
        room = sum(count for (tx, ty), count in free.items() if x0 <= tx <= x1 and y0 <= ty <= y1)
        if room * fill >= need:
            return x0, y0, x1, y1
    raise MapError(f"no square around {centre} holds {need} sites")


def main():
    parser = argparse.ArgumentParser(description="write the core regions of both variants into the region table")
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("A", "B"),
                        help="packed netlists of variants A and B")
    parser.add_argument("--map", default="constraints/shell_map.json")
    parser.add_argument("--table", default="constraints/regions.txt")
    parser.add_argument("--bels", help="bel list (bel and type a line); made with nextpnr-ecp5 if not given")
    parser.add_argument("--fill", type=float, nargs=2, default=TARGET_FILL, metavar=("A", "B"),
                        help="fill that the regions of each variant are grown to")
    args = parser.parse_args()

    try:
        free = free_sites(bel_list(args.bels), args.map)
        lines = [BEGIN]
        for variant, path, fill in zip("AB", args.netlist, args.fill):
            step(f"reading {path}")
            units = unit_prefixes(variant)
            netlist = Netlist.from_json(path)
            sites = needs(netlist, units)
            lines.append(f"variant {variant}")
            regions = []
            for name, prefixes in units:
                x0, y0, x1, y1 = grow(centre_of(variant, name), sites[name], free, fill)
                regions.append(Region(name, x0, y0, x1, y1, [item for prefix in prefixes for item in expand(prefix)]))
                lines.append(f"{name:<14s}{x0:>3d}  {y0:>3d}  {x1:>3d}  {y1:>3d}   {' '.join(prefixes)}"
                             f"   # {sites[name]} sites")
            # The builders share the free sites with the new regions
            builders = [region for region in read_table(args.table, variant) if region.name.startswith("builder")]
            builder_units = [(region.name, region.prefixes) for region in builders]
            sites.update(needs(netlist, builder_units))
            balanced = die_budget.balanced_fill(sites, regions + builders, free)
            step(f"variant {variant}: {len(regions)} regions, balanced fill "
                 + ("none" if balanced is None else f"{100 * balanced:.1f} %"))
        lines += ["variant all", END]

        # Replace the block between the markers, or put it before the core's own line
        table = Path(args.table).read_text().splitlines()
        if BEGIN in table:
            start, stop = table.index(BEGIN), table.index(END) + 1
        else:
            start = stop = next(index for index, line in enumerate(table) if line.split()[:1] == ["core"])
        Path(args.table).write_text("\n".join(table[:start] + lines + table[stop:]) + "\n")
        step(f"wrote {args.table}")
    except (MapError, OSError, StopIteration) as error:
        step(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
