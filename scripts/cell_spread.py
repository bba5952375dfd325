#!/usr/bin/env python3
# Spread of the strip cells in a routed run

import argparse
import json
import re
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description="bounding box of the cells of each strip cell in a routed run")
    parser.add_argument("routed", nargs="+", help="routed.json of one or more runs")
    args = parser.parse_args()
    pattern = re.compile(r"u_core\.u_array\.g_strip\[(\d+)\]\.u_cell\.")
    for path in args.routed:
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"cell_spread: cannot read {path}: {error}")
        top = modules.get("rpc_link_top") or next(iter(modules.values()))

        # Collect the tile of every placed cell of each strip
        boxes = {}
        for name, cell in top["cells"].items():
            strip = pattern.match(name)
            place = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if not strip or not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            box = boxes.setdefault(int(strip.group(1)), [x, x, y, y, 0])
            box[0], box[1] = min(box[0], x), max(box[1], x)
            box[2], box[3] = min(box[2], y), max(box[3], y)
            box[4] += 1
        if not boxes:
            sys.exit(f"cell_spread: no placed strip cell in {path}")

        # Report the medians and the worst tenth
        widths = [box[1] - box[0] + 1 for box in boxes.values()]
        heights = [box[3] - box[2] + 1 for box in boxes.values()]
        areas = sorted(w * h for w, h in zip(widths, heights))
        cells = [box[4] for box in boxes.values()]
        print(f"{path}: {len(boxes)} strips, median {statistics.median(cells):.0f} cells a strip,"
              f" box median {statistics.median(widths):.0f} x {statistics.median(heights):.0f} tiles,"
              f" area median {statistics.median(areas):.0f} tiles, 90th percentile {areas[int(0.9 * len(areas))]}")


if __name__ == "__main__":
    main()
