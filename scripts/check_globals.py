#!/usr/bin/env python3
"""Global clock check of a nextpnr run"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PROMOTED = re.compile(r"promoting clock net (\S+) to global network")
ROUTED = re.compile(r"routing clock net (\S+) using global (\d+)")
EDGE_PROMOTED = re.compile(r"Promoted '([^']+)' to bank (\d+) (ECLK\d)")
EDGE_ROUTED = re.compile(r"trying dedicated routing for edge clock source (\S+)")
GLOBAL_WIRE = re.compile(r"/G_(?:HPBX(\d\d)00|[UL][LR]PCLK(\d+))$")
GENERAL_WIRE = re.compile(r"/[HV]0[0-6][NSEWBTLR]?\d{4}$")

# Clock pins by cell type, each with the kind of load it is
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK": "flop"},
    "TRELLIS_COMB": {"WCK": "LUT RAM write"},
    "DP16KD": {"CLKA": "EBR", "CLKB": "EBR"},
    "PDPW16KD": {"CLKW": "EBR", "CLKR": "EBR"},
    "IOLOGIC": {"CLK": "I/O register", "ECLK": "edge clock"},
    "SIOLOGIC": {"CLK": "I/O register", "ECLK": "edge clock"},
    "DCSC": {"CLK0": "DCSC input", "CLK1": "DCSC input"},
    "EHXPLLL": {"CLKI": "PLL input", "CLKFB": "PLL input"},
    "DCCA": {"CLKI": "global buffer"},
    "CLKDIVF": {"CLKI": "edge clock"},
    "ECLKSYNCB": {"ECLKI": "edge clock"},
    "ECLKBRIDGECS": {"CLK0": "edge clock", "CLK1": "edge clock"},
    "TRELLIS_ECLKBUF": {"ECLKI": "edge clock"},
}
# Loads that nextpnr lets use any of the 16 globals; every other clock load needs one of globals 0 to 7
ANY_GLOBAL = {"flop", "LUT RAM write", "I/O register"}
DEDICATED = {"edge clock", "PLL input", "global buffer"}


class CheckError(Exception):
    pass


def step(message):
    print(f"check_globals: {message}", flush=True)


class Log:
    def __init__(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read nextpnr log {path}: {error.strerror}") from None
        starts = [index for index, line in enumerate(lines) if "Routing globals..." in line]
        if not starts:
            raise CheckError(f"{path}: no 'Routing globals...' section")
        self.promoted = [match.group(1) for line in lines for match in [PROMOTED.search(line)] if match]
        self.routed = {}
        for line in lines[starts[-1]:]:
            match = ROUTED.search(line)
            if match:
                self.routed[match.group(1)] = int(match.group(2))
        self.edge = {match.group(1): f"bank {match.group(2)} {match.group(3)}"
                     for line in lines for match in [EDGE_PROMOTED.search(line)] if match}
        self.edge_sources = {match.group(1) for line in lines for match in [EDGE_ROUTED.search(line)] if match}


def logged_global(log, net):
    """Global of a net in the log, which names a net after the DCCA that nextpnr inserted when there is one"""
    for name in (net, f"$glbnet${net}"):
        if name in log.routed:
            return log.routed[name]
    return None


class Netlist:
    """Clock nets of the routed netlist with their loads and the globals their routing uses"""

    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except OSError as error:
            raise CheckError(f"cannot read routed netlist {path}: {error.strerror}") from None
        except json.JSONDecodeError as error:
            raise CheckError(f"routed netlist {path} is not valid JSON ({error.msg})") from None
        modules = data.get("modules") or {}
        tops = [module for module in modules.values()
                if str(module.get("attributes", {}).get("top", "")).strip("0") or len(modules) == 1]
        if len(tops) != 1:
            raise CheckError(f"{path}: cannot tell the top module")
        module = tops[0]
        self.names = defaultdict(list)
        self.globals = defaultdict(set)
        self.has_routing = set()
        self.general = set()
        for name, net in module.get("netnames", {}).items():
            bits = [bit for bit in net.get("bits", []) if isinstance(bit, int)]
            routing = str(net.get("attributes", {}).get("ROUTING", ""))
            for bit in bits:
                self.names[bit].append(name)
            if not routing.strip():
                continue
            self.has_routing.update(bits)
            for wire in routing.split(";")[0::3]:
                if GENERAL_WIRE.search(wire):
                    self.general.update(bits)
                match = GLOBAL_WIRE.search(wire)
                if match:
                    for bit in bits:
                        self.globals[bit].add(int(match.group(1) or match.group(2)))
        self.loads = defaultdict(Counter)
        self.logic = Counter()
        self.driver = {}
        for name, cell in module.get("cells", {}).items():
            pins = CLOCK_PINS.get(cell.get("type"), {})
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, cell.get("type"), port)
                    elif port in pins and not (cell.get("type") == "TRELLIS_COMB" and
                                               str(cell.get("parameters", {}).get("MODE", "")) != "DPRAM"):
                        self.loads[bit][pins[port]] += 1
                    else:
                        self.logic[bit] += 1
        if not self.loads:
            raise CheckError(f"{path}: no clock pins found")

    def name(self, bit):
        names = sorted(self.names.get(bit, [f"net{bit}"]), key=lambda item: (item.startswith("$"), len(item)))
        return names[0]


def check(log, netlist):
    """Rows of the table and the faults"""
    rows = []
    errors = []
    if netlist is None:
        for net in log.promoted:
            number = logged_global(log, net)
            if number is None:
                errors.append(f"{net} was promoted to a global but is routed on none")
            rows.append((net, "-", "-" if number is None else str(number), "global" if number is not None
                         else "NOT ON A GLOBAL"))
        for net, number in log.routed.items():
            if net not in log.promoted and net.replace("$glbnet$", "", 1) not in log.promoted:
                rows.append((net, "-", str(number), "global"))
        for net, where in log.edge.items():
            rows.append((net, "-", "-", f"edge clock, {where}"))
        return rows, errors

    for bit in sorted(netlist.loads, key=netlist.name):
        loads = netlist.loads[bit]
        name = netlist.name(bit)
        shown = ", ".join(f"{count} {kind}" for kind, count in sorted(loads.items()))
        if netlist.logic[bit]:
            shown += f", {netlist.logic[bit]} logic"
        kinds = set(loads)
        numbers = sorted(netlist.globals.get(bit, ()))
        logged = logged_global(log, name)
        routed = bit in netlist.has_routing
        if numbers:
            # A logic pin on a global net needs one of globals 0 to 7 as well
            if netlist.logic[bit]:
                kinds.add("logic")
            state = "global"
            if logged is not None and logged not in numbers:
                errors.append(f"{name}: the log gives global {logged}, the routing uses {numbers}")
            if len(numbers) > 1:
                errors.append(f"{name} uses more than one global ({numbers})")
            if kinds - ANY_GLOBAL and min(numbers) > 7:
                errors.append(f"{name} has loads other than flop, LUT RAM and I/O register clocks "
                              f"on global {numbers[0]}, above 7")
            rows.append((name, shown, ", ".join(map(str, numbers)), state))
            continue
        if not routed:
            errors.append(f"{name} ({shown}) has no routing at all, so its loads get no clock")
            rows.append((name, shown, "-", "NOT ROUTED"))
            continue
        if kinds <= DEDICATED:
            edge = log.edge.get(name)
            state = f"edge clock, {edge}" if edge else "dedicated"
            if bit in netlist.general:
                state += ", partly on general routing"
            rows.append((name, shown, "-", state))
            continue
        errors.append(f"{name} ({shown}) reaches its loads on general routing, not on a global")
        rows.append((name, shown, "-", "GENERAL ROUTING"))
    for net in log.promoted:
        if logged_global(log, net) is None:
            errors.append(f"{net} was promoted to a global but no global route carries it")
    return rows, errors


def table(rows):
    lines = ["| Net | Loads | Global | Routing |", "|---|---|---:|---|"]
    for name, loads, number, state in rows:
        lines.append(f"| `{name}` | {loads} | {number} | {state} |")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="nextpnr log of the run")
    parser.add_argument("--netlist", help="routed netlist of the run; without it only promoted nets are seen")
    parser.add_argument("--out", help="markdown report to write")
    args = parser.parse_args()
    try:
        log = Log(args.log)
        step(f"read {len(log.promoted)} promoted nets and {len(log.routed)} global routes from {args.log}")
        netlist = None
        if args.netlist:
            netlist = Netlist(args.netlist)
            step(f"read {len(netlist.loads)} clock nets from {args.netlist}")
        rows, errors = check(log, netlist)
    except CheckError as error:
        print(f"check_globals: FAIL: {error}", file=sys.stderr)
        return 2
    used = sorted(log.routed.values())
    lines = ["# Global clocks", "",
             f"Generated by scripts/check_globals.py from {args.log}"
             f"{' and ' + args.netlist if args.netlist else ' alone, so only the nets nextpnr promoted are seen'}.",
             "", *table(rows), "",
             f"Globals used: {', '.join(map(str, used)) or 'none'} ({len(used)} of 16, "
             f"{sum(1 for number in used if number < 8)} of the 8 fabric-capable ones).", "",
             f"Result: {'FAIL, ' + str(len(errors)) + ' fault(s)' if errors else 'pass'}"]
    lines += [f"* {error}" for error in errors]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        step(f"wrote {args.out}")
    if errors:
        for error in errors:
            print(f"check_globals: FAIL: {error}", file=sys.stderr)
        return 1
    step("every clock net is on a global or on dedicated clock routing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
