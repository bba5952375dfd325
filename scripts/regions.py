#!/usr/bin/env python3
"""Floorplan regions of the board"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shell_map import MapError, Netlist, instance_path, stable_key  # noqa: E402

# Cell types that a region holds; I/O and clock cells keep their sites
PLACED_TYPES = {"TRELLIS_COMB": "TRELLIS_COMB", "TRELLIS_FF": "TRELLIS_FF",
                "TRELLIS_RAMW": "TRELLIS_RAMW", "DP16KD": "DP16KD"}
BEL_TILE = re.compile(r"X(\d+)/Y(\d+)/")
GRID = (127, 96)
RANGE = re.compile(r"\[(\d+):(\d+)\]")
VARIANTS = ("A", "B")


def step(message):
    print(f"regions: {message}", flush=True)


class Region:
    def __init__(self, name, x0, y0, x1, y1, prefixes):
        self.name = name
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.prefixes = prefixes

    def holds(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1


def expand(prefix):
    """Prefixes of a prefix with an index range such as g_strip[0:31]."""
    match = RANGE.search(prefix)
    if not match:
        return [prefix]
    first, last = int(match.group(1)), int(match.group(2))
    if first > last:
        raise MapError(f"index range [{first}:{last}] runs backwards in {prefix}")
    return [f"{prefix[:match.start()]}[{index}]{prefix[match.end():]}" for index in range(first, last + 1)]


def read_table(path, variant=None):
    """Regions of the table that apply to a variant

    A line 'variant A' starts regions of variant A alone, 'variant all' returns to regions of
    every variant. A table with such sections needs the variant.
    """
    regions = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MapError(f"cannot read region table {path}: {error}")
    section = "all"
    sections = False
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "variant":
            if len(fields) != 2 or fields[1] not in VARIANTS + ("all",):
                raise MapError(f"{path}:{number}: expected 'variant A', 'variant B' or 'variant all'")
            section = fields[1]
            sections = True
            continue
        try:
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        except (ValueError, IndexError):
            raise MapError(f"{path}:{number}: expected a name, four coordinates and prefixes")
        if len(fields) < 6:
            raise MapError(f"{path}:{number}: region {fields[0]} names no cells")
        if not (0 <= x0 <= x1 < GRID[0] and 0 <= y0 <= y1 < GRID[1]):
            raise MapError(f"{path}:{number}: region {fields[0]} lies outside the {GRID[0]} x {GRID[1]} grid")
        if section not in ("all", variant):
            continue
        if any(region.name == fields[0] for region in regions):
            raise MapError(f"{path}:{number}: region {fields[0]} is given twice")
        prefixes = [item for prefix in fields[5:] for item in expand(prefix)]
        regions.append(Region(fields[0], x0, y0, x1, y1, prefixes))
    if sections and variant not in VARIANTS:
        raise MapError(f"{path} has regions of one variant alone, so the variant must be given")
    if not regions:
        raise MapError(f"{path} defines no region")
    return regions


def region_of(regions, key):
    path = instance_path(re.sub(r"[+-]\d+:[^:]*$", "", key))
    for region in regions:
        if any(path.startswith(prefix) for prefix in region.prefixes):
            return region
    return None


def assign(netlist, regions):
    """Region -> names of the cells it holds"""
    members = {region.name: [] for region in regions}
    for name, (cell_type, _, _) in netlist.cells.items():
        if cell_type not in PLACED_TYPES:
            continue
        key = stable_key(netlist, name)
        region = region_of(regions, key) if key else None
        if region is not None:
            members[region.name].append(name)
    return members


def slice_of(bel):
    return bel.rsplit(".", 1)[0]


def region_bels(ctx, regions, blocked, extent=None):
    """Placeable bels of each region, leaving out the slices in blocked

    extent, a list, receives the box (x0, y0, x1, y1) of the die's logic tiles.
    """
    bels = {region.name: [] for region in regions}
    logic = [GRID[0], GRID[1], 0, 0]
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in PLACED_TYPES:
            continue
        name = str(bel)
        match = BEL_TILE.match(name)
        x, y = int(match.group(1)), int(match.group(2))
        if kind == "TRELLIS_COMB":
            logic = [min(logic[0], x), min(logic[1], y), max(logic[2], x), max(logic[3], y)]
        if slice_of(name) in blocked:
            continue
        for region in regions:
            if region.holds(x, y):
                bels[region.name].append((bel, kind))
    if extent is not None:
        extent[:] = logic
    return bels


def edge_gaps(points, kinds, logic):
    """Edge points of one region where the annealer could not move a stray cell back in

    nextpnr's annealer moves a cell that lies outside its region by clamping the cell's position to
    the box of the region's bels and drawing bels from the tiles around that point, one tile each way
    at the end of the anneal, with no limit on the draws. Where none of those tiles holds a free bel
    of the cell's type inside the region, the draw never ends. points are the (x, y, type) of the
    region's free bels, kinds the types of its movable cells and logic the box (x0, y0, x1, y1) of
    the die's logic tiles, beyond whose edges no cell can lie. Returns {type: [(x, y), ...]}.
    """
    if not points:
        return {}
    x0 = min(x for x, _, _ in points)
    x1 = max(x for x, _, _ in points)
    y0 = min(y for _, y, _ in points)
    y1 = max(y for _, y, _ in points)
    edge = set()
    if y0 > logic[1]:
        edge.update((x, y0) for x in range(x0, x1 + 1))
    if y1 < logic[3]:
        edge.update((x, y1) for x in range(x0, x1 + 1))
    if x0 > logic[0]:
        edge.update((x0, y) for y in range(y0, y1 + 1))
    if x1 < logic[2]:
        edge.update((x1, y) for y in range(y0, y1 + 1))
    gaps = {}
    for kind in sorted(kinds):
        tiles = {(x, y) for x, y, bel_kind in points if bel_kind == kind}
        empty = sorted(point for point in edge
                       if not any((point[0] + dx, point[1] + dy) in tiles for dx in (-1, 0, 1) for dy in (-1, 0, 1)))
        if empty:
            gaps[kind] = empty
    return gaps


def apply(ctx, table, netlist, locked=(), variant=None):
    """Create the regions in nextpnr and constrain the cells, from a pre-place script"""
    regions = read_table(table, variant)
    members = assign(netlist, regions)

    # Keep movable cells out of every slice that holds a locked cell
    # A slice shares its clock, set/reset, enable and bypass inputs, so a core cell placed beside a
    # locked shell cell can make the slice unroutable or break the annealer, which was seen on
    # variant B. The movable cells without a region are kept out of those slices too.
    blocked = {slice_of(str(ctx.cells[name].bel)) for name in locked}
    assigned = {name for names in members.values() for name in names}
    free = [name for name, (cell_type, _, _) in netlist.cells.items()
            if cell_type in PLACED_TYPES and name not in locked and name not in assigned]
    if blocked:
        regions.append(Region("unassigned", 0, 0, GRID[0] - 1, GRID[1] - 1, []))
        members["unassigned"] = free
    logic = []
    bels = region_bels(ctx, regions, blocked, logic)

    over = []
    for region in regions:
        movable = [name for name in members[region.name] if name not in locked]
        if blocked and movable:
            ctx.createRectangularRegion(region.name, 1, 1, 0, 0)
            for bel, _ in bels[region.name]:
                ctx.addBelToRegion(region.name, bel)
        else:
            ctx.createRectangularRegion(region.name, region.x0, region.y0, region.x1, region.y1)
        for name in movable:
            ctx.constrainCellToRegion(name, region.name)

        # Compare the cells of each type with the free bels of the region
        need = {}
        for name in movable:
            cell_type = netlist.cells[name][0]
            need[cell_type] = need.get(cell_type, 0) + 1
        have = {}
        for _, kind in bels[region.name]:
            have[kind] = have.get(kind, 0) + 1
        usage = ", ".join(f"{kind} {need.get(kind, 0)}/{have.get(kind, 0)}" for kind in PLACED_TYPES if need.get(kind))
        step(f"{region.name} ({region.x0},{region.y0})-({region.x1},{region.y1}): "
             f"{len(members[region.name]) - len(movable)} locked, {usage or 'no movable cell'}")
        for kind, number in need.items():
            if number > have.get(kind, 0):
                over.append(f"{region.name} needs {number} {kind} and holds {have.get(kind, 0)}")
    if blocked:
        step(f"{len(blocked)} slices hold locked cells and take no movable cell")

    # Name the region edges where a stray cell would stall the annealer
    for region in regions:
        movable = [name for name in members[region.name] if name not in locked]
        kinds = {netlist.cells[name][0] for name in movable} & {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
        points = [(*(int(v) for v in BEL_TILE.match(str(bel)).groups()), kind) for bel, kind in bels[region.name]]
        for kind, empty in edge_gaps(points, kinds, logic).items():
            step(f"{region.name}: {len(empty)} edge points with no free {kind} in reach, a stray cell there "
                 f"stalls the annealer: {' '.join(f'({x},{y})' for x, y in empty[:8])}")
    if over:
        raise MapError("; ".join(over))
    return members


def check(routed, table, variant=None):
    """Cells of a routed run outside their region"""
    regions = read_table(table, variant)
    netlist = Netlist.from_json(routed)
    members = assign(netlist, regions)
    by_name = {region.name: region for region in regions}
    outside = []
    total = 0
    for region_name, names in members.items():
        region = by_name[region_name]
        for name in names:
            total += 1
            bel = netlist.cells[name][1]
            match = BEL_TILE.match(bel or "")
            if not match or not region.holds(int(match.group(1)), int(match.group(2))):
                outside.append(f"{name} of {region_name} at {bel}")
    step(f"{total} constrained cells, {len(outside)} outside their region")
    return outside


def main():
    parser = argparse.ArgumentParser(description="check a routed run against the region table")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--table", default="constraints/regions.txt")
    parser.add_argument("--variant", choices=VARIANTS, help="variant of the run, for a table with variant sections")
    args = parser.parse_args()
    try:
        outside = check(args.routed, args.table, args.variant)
    except MapError as error:
        step(f"FAIL: {error}")
        return 1
    for line in outside[:10]:
        step(f"  {line}")
    if outside:
        step(f"FAIL: {len(outside)} cells outside their region")
        return 1
    step("PASS: every constrained cell is inside its region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
