#!/usr/bin/env python3
"""Routed delays of the nets between shell and core"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from shell_map import CORE_INSTANCE, instance_path  # noqa: E402

# side of a cell, by instance path, for naming the hand-off
SOURCES = [
    ("timebase", "u_timebase_core."),
    ("calibration", "g_board["),
    ("host", "u_host."),
    ("board control", "u_ctrl."),
    ("packet builder", "u_pkt."),
]


def step(message):
    print(f"boundary_nets: {message}", flush=True)


def side(cell):
    path = instance_path(cell)
    if path.startswith(CORE_INSTANCE):
        return "core"
    for label, prefix in SOURCES:
        if path.startswith(prefix):
            return label
    return "shell, other"


def main():
    parser = argparse.ArgumentParser(description="list the worst routed delays across the shell and core boundary")
    parser.add_argument("--report", required=True, help="nextpnr report with detailed net timings")
    parser.add_argument("--top", type=int, default=3, help="nets listed per hand-off")
    args = parser.parse_args()
    try:
        nets = json.loads(Path(args.report).read_text())["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as error:
        step(f"FAIL: {args.report} has no detailed net timings ({error})")
        return 1

    # Group every net that leaves one side for the other by its driver and sink sides
    groups = {}
    for net in nets:
        source = side(net["driver"])
        for endpoint in net["endpoints"]:
            sink = side(endpoint["cell"])
            if (source == "core") == (sink == "core"):
                continue
            delay = max(endpoint["delay"])
            key = (source, sink)
            worst = groups.setdefault(key, {})
            if delay > worst.get(net["net"], (0.0, ""))[0]:
                worst[net["net"]] = (delay, endpoint["cell"])
    if not groups:
        step(f"FAIL: no net of {args.report} crosses between shell and core")
        return 1

    print("| From | To | Nets | Worst routed delay (ns) | Worst net |")
    print("|---|---|---|---|---|")
    for (source, sink), worst in sorted(groups.items(), key=lambda item: -max(d for d, _ in item[1].values())):
        ranked = sorted(worst.items(), key=lambda item: -item[1][0])
        name, (delay, _) = ranked[0]
        print(f"| {source} | {sink} | {len(worst)} | {delay:.2f} | `{name}` |")
    for (source, sink), worst in sorted(groups.items()):
        for name, (delay, cell) in sorted(worst.items(), key=lambda item: -item[1][0])[: args.top]:
            step(f"{source} -> {sink}: {name} {delay:.2f} ns to {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
