#!/usr/bin/env python3
"""Shell placement check against the committed map"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shell_map import MapError, Netlist, digest, read_map, shell_cells, split  # noqa: E402

SHOWN = 10


def step(message):
    print(f"check_shell: {message}", flush=True)


def compare(kind, expected, found):
    faults = []
    for key in sorted(expected.keys() - found.keys()):
        faults.append(f"{kind} {key} is in the map but not in the run")
    for key in sorted(found.keys() - expected.keys()):
        faults.append(f"{kind} {key} is in the run but not in the map")
    for key in sorted(expected.keys() & found.keys()):
        if expected[key] != found[key]:
            faults.append(f"{kind} {key} is at {found[key]}, the map has {expected[key]}")
    return faults


def check(routed, map_path, shell_netlist):
    reference = read_map(map_path)
    step(f"map {map_path}: {len(reference['cells'])} cells, {len(reference['pins'])} pins")

    # Compare the shell netlist digest
    faults = []
    found_digest = digest(shell_netlist)
    if found_digest != reference["shell_netlist_sha256"]:
        faults.append(f"shell netlist {shell_netlist} has sha256 {found_digest[:16]}, "
                      f"the map has {reference['shell_netlist_sha256'][:16]}")
    step(f"shell netlist digest {'differs' if faults else 'matches'}")

    # Compare every shell cell and pin of the routed run
    step(f"reading {routed}")
    netlist = Netlist.from_json(routed)
    keys, unkeyed = shell_cells(netlist)
    if unkeyed:
        faults.append(f"{len(unkeyed)} cells have no stable key, first {unkeyed[0]}")
    cells, pins = split(netlist, keys)
    cell_faults = compare("cell", reference["cells"], cells)
    pin_faults = compare("pin", reference["pins"], pins)
    step(f"{len(cells)} shell cells, {len(cell_faults)} differ; {len(pins)} pins, {len(pin_faults)} differ")
    return faults + cell_faults + pin_faults


def main():
    parser = argparse.ArgumentParser(description="fail when a run's shell differs from the committed map")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr")
    parser.add_argument("--map", required=True, help="committed shell map")
    parser.add_argument("--shell", required=True, help="shell netlist the run was built from")
    args = parser.parse_args()
    try:
        faults = check(args.routed, args.map, args.shell)
    except MapError as error:
        step(f"FAIL: {error}")
        return 1
    for fault in faults[:SHOWN]:
        step(f"  {fault}")
    if len(faults) > SHOWN:
        step(f"  and {len(faults) - SHOWN} more")
    if faults:
        step(f"FAIL: {len(faults)} differences from {args.map}")
        return 1
    step("PASS: shell netlist, cells and pins match the map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
