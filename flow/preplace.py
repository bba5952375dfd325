# Regions and shell lock before placement (nextpnr --pre-place)
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from regions import apply  # noqa: E402
from shell_map import MapError, Netlist, mapped_shell, partner_bel, shell_cells  # noqa: E402


def lock_shell(ctx, netlist, map_path, shell_netlist):
    # Bind every shell cell to its mapped BEL; pins are already at their sites
    reference, keys, expected = mapped_shell(map_path, shell_netlist, netlist)
    # Feed the mapped flip-flops through the slice bypass input as in the mapped run
    # The placer moves a flip-flop's data from DI to M only for cells it places, and DI is reachable
    # from the LUT of the same slice alone, so a locked flip-flop left on DI cannot be routed.
    moved = 0
    for key in reference.get("bypass_inputs", []):
        name = keys[key]
        net = None
        has_bypass = False
        for port, info in ctx.cells[name].ports:
            if port == "DI" and info.net:
                net = info.net.name
            if port == "M":
                has_bypass = True
        if net is None:
            continue
        ctx.disconnectPort(name, "DI")
        if not has_bypass:
            ctx.cells[name].addInput("M")
        ctx.connectPort(net, name, "M")
        moved += 1
    print(f"preplace: {moved} shell flip-flops take their data on M", flush=True)

    locked = []
    by_attribute = 0
    for key, name in keys.items():
        cell = ctx.cells[name]
        bel = expected[key]
        if cell.bel:
            if str(cell.bel) != bel:
                raise MapError(f"shell cell {name} is at {cell.bel} before placement, the map has {bel}")
            continue

        # Leave a cell with a BEL attribute to HeAP, which binds it there itself
        # HeAP stops on a cell that is bound already and carries the attribute. The static placer
        # is left as it was run before, with every shell cell bound here, since a locked run of
        # variant B stalled in its legaliser with those cells left to it.
        # The attribute map's iterator has no __iter__, so it takes a plain loop
        attribute = None
        for attr, value in cell.attrs:
            if attr == "BEL" and os.environ.get("PLACER") == "heap":
                attribute = value
        if attribute is not None:
            if attribute != bel:
                raise MapError(f"shell cell {name} has the BEL attribute {attribute}, the map has {bel}")
            by_attribute += 1
            continue
        if not ctx.checkBelAvail(bel):
            raise MapError(f"BEL {bel} of shell cell {name} is taken")
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        locked.append(name)
    # Lock a cell outside the shell that shares a DI connection with a shell cell beside it
    # DI is reached only from the LUT of the same slice half, so the packer joins the two into one
    # cluster. With the shell cell locked, the static placer either carries it along with an unlocked
    # LUT (a constant driver) or never places an unlocked flip-flop child (a core copy of a shell
    # register's next value), which the router then stops on.
    shell_names = set(keys.values())
    partners = 0
    shared = 0
    for name in shell_names:
        cell = ctx.cells[name]
        # nextpnr's port and user iterators have no __iter__, so plain loops walk them
        pairs = []
        for port, info in cell.ports:
            if not info.net:
                continue
            if str(cell.type) == "TRELLIS_FF" and port == "DI" and info.net.driver.cell:
                pairs.append(info.net.driver.cell)
            elif str(cell.type) == "TRELLIS_COMB" and port == "F":
                for user in info.net.users:
                    if user.cell and str(user.port) == "DI":
                        pairs.append(user.cell)
        for other in pairs:
            if str(other.name) in shell_names:
                continue
            partner = partner_bel(str(cell.bel))
            if partner is None:
                raise MapError(f"shell cell {name} at {cell.bel} shares DI with {other.name} from no LUT or FF site")
            if other.bel:
                raise MapError(f"{other.name} shares DI with shell cell {name} at {cell.bel} but is bound at "
                               f"{other.bel}")
            # A shell cell on that BEL is the one the packer paired, so the other cell is free to move
            if not ctx.checkBelAvail(partner):
                shared += 1
                continue
            ctx.bindBel(partner, other, STRENGTH_LOCKED)
            locked.append(str(other.name))
            partners += 1
    print(f"preplace: locked {partners} cells outside the shell beside the shell cells they share DI with, "
          f"{shared} left free because a shell cell holds the partner BEL", flush=True)

    print(f"preplace: locked {len(locked) - partners} shell cells to {map_path}, {by_attribute} more are placed "
          "by their BEL attribute", flush=True)
    return set(locked)


netlist = Netlist.from_context(ctx)
print(f"preplace: {len(netlist.cells)} packed cells", flush=True)

# List the packed shell cells under their keys, to compare the names between runs
listing = os.environ.get("SHELL_KEYS", "")
if listing:
    keys, _ = shell_cells(netlist)
    with open(listing, "w") as handle:
        for key, name in sorted(keys.items()):
            handle.write(f"{key}\t{name}\n")
    print(f"preplace: wrote {len(keys)} shell cell keys to {listing}", flush=True)

map_path = os.environ.get("SHELL_MAP", "")
locked = set()
if map_path:
    locked = lock_shell(ctx, netlist, map_path, os.environ["SHELL_NETLIST"])

# An empty table name leaves the placement free, for comparison runs
table = os.environ.get("REGIONS", "constraints/regions.txt")
if table:
    apply(ctx, table, netlist, locked=locked, variant=os.environ.get("VARIANT") or None)
else:
    print("preplace: no region table, placement is free", flush=True)
