#!/usr/bin/env python3
"""Shell placement map"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORE_INSTANCE = "u_core."
GENERATED = "$nextpnr_"
SHARED = ("$PACKER_GND", "$PACKER_VCC")
IO_SUFFIX = "$tr_io"
GENERATOR = "scripts/shell_map.py"


class MapError(Exception):
    pass


def step(message):
    print(f"shell_map: {message}", flush=True)


def digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise MapError(f"cannot read shell netlist {path}: {error}")


def partner_bel(bel):
    """BEL of the LUT that feeds a flip-flop's DI, or of the flip-flop that a LUT feeds"""
    slice_name, site = bel.rsplit(".", 1)
    if site in ("FF0", "FF1"):
        return f"{slice_name}.K{site[2]}"
    if site in ("K0", "K1"):
        return f"{slice_name}.FF{site[1]}"
    return None


def expected_bels(reference, keys):
    """Mapped BEL of every shell cell key, pins included, failing unless the keys and the map agree"""
    expected = dict(reference["cells"])
    expected.update({pin + IO_SUFFIX: site for pin, site in reference["pins"].items()})
    missing = sorted(expected.keys() - keys.keys())
    extra = sorted(keys.keys() - expected.keys())
    if missing or extra:
        raise MapError(f"{len(missing)} map cells are not in the netlist (first {missing[:1]}), "
                       f"{len(extra)} shell cells are not in the map (first {extra[:1]})")
    return expected


def mapped_shell(map_path, shell_netlist, netlist):
    """Map, shell cell keys and expected BELs of a run, failing unless its shell is the mapped one"""
    reference = read_map(map_path)
    found = digest(shell_netlist)
    if found != reference["shell_netlist_sha256"]:
        raise MapError(f"shell netlist {shell_netlist} (sha256 {found[:16]}) is not the one of {map_path} "
                       f"({reference['shell_netlist_sha256'][:16]})")
    keys, unkeyed = shell_cells(netlist)
    if unkeyed:
        raise MapError(f"{len(unkeyed)} cells have no stable key, first {unkeyed[0]}")
    return reference, keys, expected_bels(reference, keys)


def instance_path(name):
    # Private names of flattened cells carry yosys' flatten prefix
    return name[len("$flatten\\"):] if name.startswith("$flatten\\") else name


class Netlist:
    """Packed netlist as nextpnr writes it, or as its Python context shows it"""

    def __init__(self, cells):
        # cells: name -> (type, bel, {port: (direction, net)})
        self.cells = cells
        self.drivers = {}
        self.users = {}
        for name, (_, _, ports) in cells.items():
            for port, (direction, net) in ports.items():
                if net is None:
                    continue
                if direction == "output":
                    self.drivers[net] = (name, port)
                else:
                    self.users.setdefault(net, []).append((name, port))

    @classmethod
    def from_json(cls, path):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise MapError(f"cannot read netlist {path}: {error}")
        modules = data.get("modules", {})
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
        if len(tops) != 1:
            raise MapError(f"{path} holds {len(modules)} modules and no single top")
        cells = {}
        for name, cell in tops[0].get("cells", {}).items():
            directions = cell.get("port_directions", {})
            ports = {}
            for port, bits in cell.get("connections", {}).items():
                net = bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None
                ports[port] = (directions.get(port, "input"), net)
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            cells[name] = (cell["type"], bel, ports)
        return cls(cells)

    @classmethod
    def from_context(cls, ctx):
        cells = {}
        for name, cell in ctx.cells:
            ports = {}
            for port, info in cell.ports:
                net = info.net.name if info.net else None
                direction = "output" if info.net and info.net.driver.cell and \
                    info.net.driver.cell.name == name and info.net.driver.port == port else "input"
                ports[port] = (direction, net)
            bel = str(cell.bel) if cell.bel else None
            cells[name] = (cell.type, bel, ports)
        return cls(cells)

    def carry_driver(self, name):
        net = self.cells[name][2].get("FCI", (None, None))[1]
        driver = self.drivers.get(net)
        return driver[0] if driver and driver[1] == "FCO" else None

    def carry_user(self, name):
        net = self.cells[name][2].get("FCO", (None, None))[1]
        users = [cell for cell, port in self.users.get(net, []) if port == "FCI"]
        return users[0] if len(users) == 1 else None


def stable_key(netlist, name):
    """Name of a cell that does not depend on the packer's numbering"""
    if not name.startswith(GENERATED):
        return name

    # Name a generated carry cell after the nearest named cell of its chain
    for walk, sign in ((netlist.carry_driver, "+"), (netlist.carry_user, "-")):
        current, distance = name, 0
        while current is not None and current.startswith(GENERATED):
            current = walk(current)
            distance += 1
        if current is not None:
            return f"{current}{sign}{distance}:{name.rsplit('$', 1)[-1]}"
    return None


def is_shell(key):
    if key is None:
        return False
    anchor = re.sub(r"[+-]\d+:[^:]*$", "", key)
    if anchor.startswith(SHARED):
        return False
    return not instance_path(anchor).startswith(CORE_INSTANCE)


def shell_cells(netlist):
    """Stable key -> cell name of every placed shell cell, with the cells that have no stable key"""
    keys = {}
    unkeyed = []
    for name in netlist.cells:
        key = stable_key(netlist, name)
        if key is None:
            unkeyed.append(name)
            continue
        if not is_shell(key):
            continue
        if key in keys:
            raise MapError(f"two cells share the key {key}: {keys[key]} and {name}")
        keys[key] = name
    return keys, unkeyed


def split(netlist, keys):
    cells = {}
    pins = {}
    for key, name in sorted(keys.items()):
        cell_type, bel, _ = netlist.cells[name]
        if bel is None:
            raise MapError(f"shell cell {name} is not placed")
        if cell_type == "TRELLIS_IO" and name.endswith(IO_SUFFIX):
            pins[name[: -len(IO_SUFFIX)]] = bel
        else:
            cells[key] = bel
    return cells, pins


def bypass_inputs(netlist, keys):
    """Shell flip-flops whose data the placer moved from DI to the slice bypass input M"""
    moved = []
    for key, name in sorted(keys.items()):
        cell_type, _, ports = netlist.cells[name]
        if cell_type == "TRELLIS_FF" and ports.get("M", (None, None))[1] is not None and \
                ports.get("DI", (None, None))[1] is None:
            moved.append(key)
    return moved


def write_map(routed, shell_netlist, output):
    step(f"reading {routed}")
    netlist = Netlist.from_json(routed)
    keys, unkeyed = shell_cells(netlist)
    if unkeyed:
        raise MapError(f"{len(unkeyed)} cells have no stable key, first {unkeyed[0]}")
    cells, pins = split(netlist, keys)
    bypass = bypass_inputs(netlist, keys)
    data = {
        "generator": f"{GENERATOR}, from the routed shell placement run (make shell-place); do not edit",
        "shell_netlist_sha256": digest(shell_netlist),
        "source_run": str(routed),
        "cells": cells,
        "pins": pins,
        "bypass_inputs": bypass,
    }
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(json.dumps(data, indent=0, sort_keys=True) + "\n")
    step(f"wrote {output}: {len(cells)} cells, {len(pins)} pins and {len(bypass)} bypass inputs of the shell")


def read_map(path):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise MapError(f"cannot read shell map {path}: {error}")
    for field in ("shell_netlist_sha256", "cells", "pins"):
        if field not in data:
            raise MapError(f"shell map {path} has no {field}")
    if not data["cells"] or not data["pins"]:
        raise MapError(f"shell map {path} is empty")
    return data


def main():
    parser = argparse.ArgumentParser(description="write the shell cell-to-BEL and pin map of a routed run")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr")
    parser.add_argument("--shell", required=True, help="shell netlist the run was built from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write_map(args.routed, args.shell, args.out)
    except MapError as error:
        step(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
