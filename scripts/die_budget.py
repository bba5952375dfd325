#!/usr/bin/env python3
"""Die budget of a placed or packed run, by unit and by region"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from region_report import bel_list, read_bels  # noqa: E402
from regions import VARIANTS, assign, read_table, slice_of  # noqa: E402
from shell_map import MapError, Netlist, instance_path, is_shell, stable_key  # noqa: E402

# A LUT RAM write port holds the LUT pair of its own slice besides the pair it writes, so it costs two sites
WRITE_PORT_SITES = 2
STRIP = re.compile(r"u_core\.u_array\.g_strip\[(\d+)\]\.")
GROUP = re.compile(r"u_core\.u_array\.g_(?:copy|form|key|unpaired)\[(\d+)\]\.")


def step(message):
    print(f"die_budget: {message}", file=sys.stderr, flush=True)


def unit_of(path, strips_per_group):
    """Budget unit of an instance path; array groups follow the 32-strip quarters of the chain"""
    if not path.startswith("u_core."):
        return "shell (locked)"
    match = STRIP.match(path)
    if match:
        first = int(match.group(1)) // 32 * 32
        return f"strips {first} to {first + 31}"
    match = GROUP.match(path)
    if match:
        first = int(match.group(1)) * strips_per_group // 32 * 32
        return f"strips {first} to {first + 31}"
    for prefix, name in (("u_core.u_array.", "array, shared"), ("u_core.u_extractor.", "extractor"),
                         ("u_core.u_queue.", "record queue")):
        if path.startswith(prefix):
            return name
    match = re.match(r"u_core\.g_board\[(\d)\]\.", path)
    if match:
        return f"window builder {match.group(1)}"
    match = re.match(r"u_core\.g_splitter\[(\d)\]\.", path)
    if match:
        return f"splitter {match.group(1)}"
    return "core, other"


def sites(counts):
    return counts.get("TRELLIS_COMB", 0) + WRITE_PORT_SITES * counts.get("TRELLIS_RAMW", 0)


def budget(netlist, variant):
    """Cells of each counted type by unit; a netlist that nextpnr has not packed has none and is refused"""
    strips_per_group = 8 if variant == "A" else 4
    units = {}
    for name, (kind, _bel, _ports) in netlist.cells.items():
        if kind not in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_FF", "DP16KD"):
            continue
        key = stable_key(netlist, name) or name
        path = instance_path(re.sub(r"[+-]\d+:[^:]*$", "", key))
        unit = "shell (locked)" if is_shell(key) else unit_of(path, strips_per_group)
        counts = units.setdefault(unit, {})
        counts[kind] = counts.get(kind, 0) + 1
    if not any(counts.get("TRELLIS_COMB") for unit, counts in units.items() if unit != "shell (locked)"):
        raise MapError("the netlist holds no core TRELLIS_COMB cell; give the packed or routed netlist that "
                       "nextpnr wrote, not a synthesized one")
    return units


def blocked_slices(placed):
    """Slices that hold a locked shell cell, from a placed run

    The pre-place script keeps every movable cell out of such a slice, so none of its sites is free.
    """
    blocked = set()
    for name, (kind, bel, _ports) in placed.cells.items():
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW") or not bel:
            continue
        key = stable_key(placed, name) or name
        if is_shell(key):
            blocked.add(slice_of(bel))
    return blocked


def flow_fits(needs, atoms, limit):
    """Whether every region's sites fit its atoms with no atom above limit times its free sites

    needs: region -> sites; atoms: list of (free sites, set of regions that cover it). Max-flow by
    augmenting paths on the small graph of regions and atoms.
    """
    names = list(needs)
    flow = {}
    left = dict(needs)
    room = [free * limit for free, _covers in atoms]
    for name in names:
        while left[name] > 1e-6:
            # Search a path from this region to an atom with room, through atoms and other regions
            parent = {("r", name): None}
            queue = [("r", name)]
            found = None
            while queue and found is None:
                node = queue.pop(0)
                if node[0] == "r":
                    for index, (_free, covers) in enumerate(atoms):
                        if node[1] in covers and ("a", index) not in parent:
                            parent[("a", index)] = node
                            if room[index] > 1e-6:
                                found = ("a", index)
                                break
                            queue.append(("a", index))
                else:
                    for other in names:
                        if flow.get((other, node[1]), 0.0) > 1e-6 and ("r", other) not in parent:
                            parent[("r", other)] = node
                            queue.append(("r", other))
            if found is None:
                return False
            # Push what the path takes
            path = []
            node = found
            while parent[node] is not None:
                path.append((parent[node], node))
                node = parent[node]
            amount = min(left[name], room[found[1]])
            for source, target in path:
                if source[0] == "a":
                    amount = min(amount, flow[(target[1], source[1])])
            for source, target in path:
                if source[0] == "r":
                    flow[(source[1], target[1])] = flow.get((source[1], target[1]), 0.0) + amount
                else:
                    flow[(target[1], source[1])] -= amount
            room[found[1]] -= amount
            left[name] -= amount
    return True


def balanced_fill(needs, regions, free_sites):
    """Lowest fill that every tile can be held to, with each region's cells inside its rectangle"""
    atoms = {}
    for tile, count in free_sites.items():
        covers = frozenset(region.name for region in regions if region.name in needs and region.holds(*tile))
        if covers:
            atoms[covers] = atoms.get(covers, 0) + count
    atom_list = [(free, covers) for covers, free in atoms.items()]
    low, high = 0.0, 2.0
    if not flow_fits(needs, atom_list, high):
        return None
    for _ in range(20):
        middle = (low + high) / 2
        if flow_fits(needs, atom_list, middle):
            high = middle
        else:
            low = middle
    return high


def main():
    parser = argparse.ArgumentParser(description="LUT sites of each unit and the fill of each region")
    parser.add_argument("--netlist", required=True, help="packed or routed netlist that nextpnr wrote")
    parser.add_argument("--placed", help="routed run whose shell cells give the sites the shell takes "
                                         "(default: the netlist, if it is placed)")
    parser.add_argument("--variant", required=True, choices=VARIANTS)
    parser.add_argument("--table", default="constraints/regions.txt")
    parser.add_argument("--bels", help="bel list (bel and type a line); made with nextpnr-ecp5 if not given")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        step(f"reading {args.netlist}")
        netlist = Netlist.from_json(args.netlist)
        placed = netlist if args.placed is None else Netlist.from_json(args.placed)
        blocked = blocked_slices(placed)
        if not blocked:
            raise MapError(f"{args.placed or args.netlist} places no shell cell, so the free sites are unknown")
        bels_path = bel_list(args.bels)
        # Free LUT sites of each tile, outside the slices that the shell holds
        device = {}
        free_sites = {}
        for line in bels_path.read_text().splitlines():
            bel, _, kind = line.partition("\t")
            if kind != "TRELLIS_COMB":
                continue
            x, y = (int(value[1:]) for value in bel.split("/")[:2])
            device[(x, y)] = device.get((x, y), 0) + 1
            if slice_of(bel) not in blocked:
                free_sites[(x, y)] = free_sites.get((x, y), 0) + 1
        read_bels(bels_path)
        units = budget(netlist, args.variant)
        regions = read_table(args.table, args.variant)
        members = assign(netlist, regions)
    except (MapError, OSError) as error:
        step(f"FAIL: {error}")
        return 1

    # Sites of every unit, with the whole die below
    total_sites = sum(device.values())
    print(f"## Die budget{', ' + args.title if args.title else ''}\n")
    print("| Unit | LUT and carry halves | LUT RAM write ports | Sites | Share of the die | Flip-flops |")
    print("|---|---:|---:|---:|---:|---:|")
    used = 0
    for unit in sorted(units, key=lambda name: (name != "shell (locked)", name)):
        counts = units[unit]
        used += sites(counts)
        print(f"| {unit} | {counts.get('TRELLIS_COMB', 0)} | {counts.get('TRELLIS_RAMW', 0)} | {sites(counts)} | "
              f"{100.0 * sites(counts) / total_sites:.1f} % | {counts.get('TRELLIS_FF', 0)} |")
    print(f"| all | | | {used} | {100.0 * used / total_sites:.1f} % of {total_sites} | |\n")

    # Fill of each region: its cells against the free sites of its rectangle
    # The shared fill spreads the cells of every region evenly over its free sites and adds up what lands
    # in each rectangle, so it shows what the overlaps add.
    rows = []
    for region in regions:
        names = members[region.name]
        if not names or all(is_shell(stable_key(netlist, name) or name) for name in names):
            continue
        need = {}
        for name in names:
            kind = netlist.cells[name][0]
            need[kind] = need.get(kind, 0) + 1
        spaces = {tile: count for tile, count in free_sites.items() if region.holds(*tile)}
        rows.append((region, sites(need), spaces))
    density = {}
    for _region, need, spaces in rows:
        room = sum(value for value in spaces.values() if value > 0)
        for tile, value in spaces.items():
            if value > 0 and room > 0:
                density[tile] = density.get(tile, 0.0) + need * value / room
    print("| Region | Tiles (X, Y) | Sites of its cells | Free sites in it | Own fill | Shared fill |")
    print("|---|---|---:|---:|---:|---:|")
    balanced = balanced_fill({region.name: need for region, need, _spaces in rows}, [row[0] for row in rows],
                             free_sites)
    for region, need, spaces in rows:
        free = sum(spaces.values())
        if free <= 0:
            print(f"| {region.name} | {region.x0}-{region.x1}, {region.y0}-{region.y1} | {need} | 0 | no free site | |")
            continue
        shared = sum(density.get(tile, 0.0) for tile in spaces)
        print(f"| {region.name} | {region.x0}-{region.x1}, {region.y0}-{region.y1} | {need} | {free} | "
              f"{100.0 * need / free:.0f} % | {100.0 * shared / free:.0f} % |")
    if balanced is None:
        print("\nBalanced fill: the regions cannot hold their cells even at twice the free sites.")
    else:
        print(f"\nBalanced fill: {100.0 * balanced:.1f} %, the lowest fill to which every tile can be held with each "
              "region's cells inside its rectangle.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
