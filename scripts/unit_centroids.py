#!/usr/bin/env python3
"""Where the core's units lie in a routed run of variant B

For each run the script prints the mean tile of the cells of each core unit, the mean column of the east
half's strip cells (strips 32 to 63, fed by builders 2 and 3), and how many strip cells lie over the
columns of the shell's board regions (X 87 and above in the east, X 35 and below in the west). The units
are told apart by cell name, so a LUT that synthesis named after a neighbouring unit counts with that unit.
A run without a placed cell of some unit stops the script with exit 2.
"""

import argparse
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")
STRIP = re.compile(r"u_core\.u_array\.g_strip\[(\d+)\]\.u_cell\.")
UNITS = [
    ("extractor", re.compile(r"u_core\.u_extractor\.")),
    ("splitters", re.compile(r"u_core\.g_splitter\[")),
    ("array shared", re.compile(r"u_core\.u_array\.(?!g_(strip|copy|form|key|unpaired)\[)")),
    ("pick copies", re.compile(r"u_core\.u_array\.g_copy\[")),
    ("record queue", re.compile(r"u_core\.u_queue\.")),
    ("core registers", re.compile(r"u_core\.u_regs\.")),
    ("west strips", re.compile(r"u_core\.u_array\.g_strip\[([0-9]|[12][0-9]|3[01])\]\.")),
    ("east strips", re.compile(r"u_core\.u_array\.g_strip\[(3[2-9]|[45][0-9]|6[0-3])\]\.")),
]
EAST_SHELL, WEST_SHELL = 87, 35


class InputError(Exception):
    pass


def measure(path):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read {path}: {error}")
    top = modules.get("rpc_link_top") or next(iter(modules.values()))
    sums = {name: [0, 0, 0] for name, _ in UNITS}
    over = {"east": 0, "west": 0, "all": 0}
    for name, cell in top["cells"].items():
        place = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        for unit, pattern in UNITS:
            if pattern.match(name):
                total = sums[unit]
                total[0] += 1
                total[1] += x
                total[2] += y
                break
        if STRIP.match(name):
            over["all"] += 1
            over["east"] += x >= EAST_SHELL
            over["west"] += x <= WEST_SHELL
    missing = [unit for unit, total in sums.items() if total[0] == 0]
    if missing:
        raise InputError(f"{path} has no placed cell of {', '.join(missing)}")
    centres = {unit: (total[1] / total[0], total[2] / total[0]) for unit, total in sums.items()}
    return centres, over


def main():
    parser = argparse.ArgumentParser(description="mean tile of each core unit in routed runs of variant B")
    parser.add_argument("routed", nargs="+", help="routed.json of one or more runs")
    args = parser.parse_args()
    print("| Run | " + " | ".join(unit for unit, _ in UNITS) + " | Strip cells over the shell columns, east / west |")
    print("|---|" + "---|" * len(UNITS) + "---:|")
    for path in args.routed:
        try:
            centres, over = measure(path)
        except InputError as error:
            print(f"unit_centroids: {error}", file=sys.stderr)
            return 2
        cells = " | ".join(f"{x:.0f}, {y:.0f}" for x, y in centres.values())
        print(f"| {path} | {cells} | {over['east']:,} / {over['west']:,} of {over['all']:,} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
