#!/usr/bin/env python3
"""Global clock order of a synthesized netlist for nextpnr-ecp5"""

import argparse
import json
import re
import sys
from pathlib import Path

PREFIX = "!"
ORDERED = re.compile(r"^!\d+\.")


def ordered_name(number, name):
    return f"{PREFIX}{number:02d}.{name}"


def original_name(name):
    """Cell name before this script renamed it"""
    return ORDERED.sub("", name, count=1)


BUFFERS = {"DCCA": "CLKO", "DCSC": "DCSOUT"}

# Loads that nextpnr lets take any global, by cell type before packing
ANY_GLOBAL = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_DPR16X4": {"WCK"},
    "TRELLIS_COMB": {"WCK"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
    "DCUA": {"CH0_FF_RXI_CLK", "CH1_FF_RXI_CLK", "CH0_FF_TXI_CLK", "CH1_FF_TXI_CLK"},
    **{io: {"SCLK"} for io in ("IDDRX1F", "IDDRX2F", "IDDR71B", "IDDRX2DQA", "ODDRX1F", "ODDRX2F", "ODDR71B",
                               "ODDRX2DQA", "ODDRX2DQSB", "OSHX2A", "TSHX2DQA", "TSHX2DQSA")},
}

# Clock pins that must be fed from a global buffer
CLOCK_PINS = {
    **ANY_GLOBAL,
    "DP16KD": {"CLKA", "CLKB"},
    "PDPW16KD": {"CLKW", "CLKR"},
}

# Globals of the board (doc/clocks_resets.rst, Global clocks)
BOARD_PLAN = """
clk_core                  0-7
clk_out                   0-7
clk_eth                   0-7
clk_sdram                 0-7
clk_gear                  any
g_board[0].u_rx.clk_rx    any
g_board[1].u_rx.clk_rx    any
g_board[2].u_rx.clk_rx    any
g_board[3].u_rx.clk_rx    any
clk_eth90                 any
u_host.clk_eth_rx         any
clk_phase                 any
"""


class OrderError(Exception):
    pass


def step(message):
    print(f"order_globals: {message}", flush=True)


def read_plan(text, source):
    plan = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[1] not in ("0-7", "any"):
            raise OrderError(f"{source}:{number}: expected '<net> 0-7' or '<net> any', found {line.strip()!r}")
        if fields[0] in plan:
            raise OrderError(f"{source}:{number}: net {fields[0]} is listed twice")
        plan[fields[0]] = fields[1] == "0-7"
    if not plan:
        raise OrderError(f"{source}: no nets")
    return plan


def top_module(data, source):
    modules = data.get("modules") if isinstance(data, dict) else None
    if not modules:
        raise OrderError(f"{source}: no modules")
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise OrderError(f"{source}: {len(tops)} top modules, expected one")
    return modules[tops[0]]


def net_bits(bits):
    return [bit for bit in bits if isinstance(bit, int)]


class Netlist:
    def __init__(self, module):
        self.cells = module.get("cells", {})
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            bits = net.get("bits", [])
            offset = int(net.get("offset", 0))
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1:
                    self.names.setdefault(bit, []).append(name)
                    continue
                number = offset + (len(bits) - 1 - index if net.get("upto") else index)
                self.names.setdefault(bit, []).append(f"{name}[{number}]")
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in net_bits(bits):
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, cell.get("type"), port)
                    else:
                        self.loads.setdefault(bit, []).append((name, cell.get("type"), port))

    def net_name(self, bit):
        names = self.names.get(bit, [f"net {bit}"])
        return sorted(names, key=lambda name: (name.startswith("$"), name.count("."), len(name), name))[0]

    def needs_low(self, bit):
        """Loads of a global net that only globals 0 to 7 can reach"""
        return [(cell, kind, port) for cell, kind, port in self.loads.get(bit, [])
                if port not in ANY_GLOBAL.get(kind, ())]


def describe(loads):
    counts = {}
    for _, kind, port in loads:
        counts[f"{kind}.{port}"] = counts.get(f"{kind}.{port}", 0) + 1
    return ", ".join(f"{count} {pin}" for pin, count in sorted(counts.items())) or "no loads"


def order(data, plan, source="netlist"):
    """Rename the global buffers of the top module in place and return the rows of the order"""
    module = top_module(data, source)
    netlist = Netlist(module)

    # Find the buffers and the net that each one drives
    buffers = {}
    for name, cell in netlist.cells.items():
        port = BUFFERS.get(cell.get("type"))
        if port is None:
            continue
        if name.startswith(PREFIX):
            raise OrderError(f"{source}: cell {name} is already renamed, run this script on the synthesized netlist")
        bits = net_bits(cell.get("connections", {}).get(port, []))
        if len(bits) != 1:
            raise OrderError(f"{source}: {cell['type']} {name} has no output net")
        buffers[bits[0]] = name
    if not buffers:
        raise OrderError(f"{source}: no DCCA or DCSC cells, so no clock has a global buffer")

    # Match the planned nets to their buffers
    planned = {}
    for bit in buffers:
        names = set(netlist.names.get(bit, []))
        match = names & plan.keys()
        if len(match) > 1:
            raise OrderError(f"{source}: one buffered net carries the planned names {sorted(match)}")
        if match:
            planned[match.pop()] = bit
    missing = sorted(plan.keys() - planned.keys())
    if missing:
        raise OrderError(f"{source}: no DCCA or DCSC drives the planned nets {', '.join(missing)}")
    unplanned = sorted(netlist.net_name(bit) for bit in set(buffers) - set(planned.values()))
    if unplanned:
        raise OrderError(f"{source}: buffered nets that the plan does not list: {', '.join(unplanned)}")

    # Every clock pin must hang on a buffer, or nextpnr promotes the net by its own rule
    unbuffered = []
    for bit, loads in netlist.loads.items():
        pins = [load for load in loads if load[2] in CLOCK_PINS.get(load[1], ())]
        if pins and bit not in buffers:
            unbuffered.append(f"{netlist.net_name(bit)} ({describe(pins)})")
    if unbuffered:
        raise OrderError(f"{source}: clock pins on nets without a DCCA or DCSC: {'; '.join(sorted(unbuffered))}")

    # Compare the loads with the plan
    for net, bit in planned.items():
        low = netlist.needs_low(bit)
        if low and not plan[net]:
            raise OrderError(f"{source}: {net} is planned for any global but drives {describe(low)}, "
                             f"which need globals 0 to 7")
        if plan[net] and not low:
            step(f"note: {net} is planned for globals 0 to 7 but its loads could take any global")

    # Count the globals, with the DCCA that nextpnr puts on each DCSC input
    selector_inputs = set()
    for name, cell in netlist.cells.items():
        if cell.get("type") == "DCSC":
            for port in ("CLK0", "CLK1"):
                for bit in net_bits(cell.get("connections", {}).get(port, [])):
                    if bit not in buffers:
                        selector_inputs.add(bit)
    low_count = len(selector_inputs) + sum(1 for net in planned if plan[net])
    total = len(selector_inputs) + len(planned)
    step(f"{len(selector_inputs)} DCSC inputs get their DCCA from nextpnr, {len(planned)} buffers in the netlist, "
         f"{low_count} nets need globals 0 to 7, {total} globals in all")
    if low_count > 8:
        raise OrderError(f"{source}: {low_count} nets need globals 0 to 7, there are 8")
    if total > 16:
        raise OrderError(f"{source}: {total} global nets, there are 16")

    # Walk order: nets that need globals 0 to 7 first, then the plan order
    names = list(plan)
    walk = sorted(planned, key=lambda net: (not plan[net], names.index(net)))

    # Rename the buffers so that they sort before every other cell. nextpnr 0.11.1
    # reads the cells sorted by name and hands out the globals from the last
    # entry of its cell table to the first. The packer fills each gap that it
    # leaves with the last cell of the table, so the first cells keep their order.
    renames = {}
    for position, net in enumerate(walk):
        old = buffers[planned[net]]
        renames[old] = ordered_name(len(walk) - 1 - position, old)
    first_other = min((name for name in netlist.cells if name not in renames), default=None)
    if first_other is not None and max(renames.values()) >= first_other:
        raise OrderError(f"{source}: cell {first_other} sorts before the renamed buffers")
    module["cells"] = {renames.get(name, name): cell for name, cell in module["cells"].items()}

    rows = []
    for position, net in enumerate(walk):
        old = buffers[planned[net]]
        rows.append((len(selector_inputs) + position, net, old, renames[old], "0-7" if plan[net] else "any",
                     describe(netlist.loads.get(planned[net], []))))
    return rows, [netlist.net_name(bit) for bit in sorted(selector_inputs, key=netlist.net_name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist from yosys")
    parser.add_argument("output", help="netlist to write for nextpnr")
    parser.add_argument("--plan", help="net list with '0-7' or 'any' per buffered net; the board's plan by default")
    args = parser.parse_args()
    try:
        if args.plan:
            try:
                plan = read_plan(Path(args.plan).read_text(), args.plan)
            except OSError as error:
                raise OrderError(f"cannot read plan {args.plan}: {error.strerror}") from None
        else:
            plan = read_plan(BOARD_PLAN, "board plan")
        step(f"reading {args.netlist}")
        try:
            data = json.loads(Path(args.netlist).read_text())
        except OSError as error:
            raise OrderError(f"cannot read {args.netlist}: {error.strerror}") from None
        except json.JSONDecodeError as error:
            raise OrderError(f"{args.netlist} is not valid JSON ({error.msg})") from None
        rows, selector_inputs = order(data, plan, args.netlist)
    except OrderError as error:
        print(f"order_globals: FAIL: {error}", file=sys.stderr)
        return 1

    for net in selector_inputs:
        step(f"walked first: DCSC input {net}, DCCA inserted by nextpnr, needs 0-7")
    for position, net, old, new, needs, loads in rows:
        step(f"walked {position + 1:2d}: {net}, {old} renamed {new}, needs {needs}, {loads}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(json.dumps(data))
    step(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
