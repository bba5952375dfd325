# Shell cells back to their mapped BELs (nextpnr --pre-route)
import itertools
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from regions import slice_of  # noqa: E402
from shell_map import MapError, Netlist, mapped_shell, partner_bel  # noqa: E402

SEARCH_RADIUS = 6
SHOWN = 10

# Ports that tie a slice cell to its neighbours in a carry chain, a wide mux or a LUT RAM
TIED_PORTS = ("FCI", "FCO", "FXA", "FXB", "OFX", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK", "WD0", "WD1",
              "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3")


def step(message):
    print(f"restore_shell: {message}", flush=True)


def di_partner(netlist, name):
    """Cell joined to this one through a flip-flop's DI input, which only a LUT of the same slice half drives"""
    cell_type, _, ports = netlist.cells[name]
    if cell_type == "TRELLIS_FF":
        driver = netlist.drivers.get(ports.get("DI", ("input", None))[1])
        if driver is not None and driver[1] in ("F", "OFX"):
            return driver[0]
    elif cell_type == "TRELLIS_COMB":
        for port in ("F", "OFX"):
            net = ports.get(port, ("output", None))[1]
            if net is None:
                continue
            for user, user_port in netlist.users.get(net, []):
                if user_port == "DI":
                    return user
    return None


def tied(netlist, name):
    _, _, ports = netlist.cells[name]
    return [port for port in TIED_PORTS if ports.get(port, ("input", None))[1] is not None]


class Placement:
    """BEL bindings of the context, with the stale slots that the static placer can leave behind"""

    def __init__(self, ctx):
        self.ctx = ctx
        self.stale = []

    def bel_of(self, cell):
        return str(cell.bel) if cell.bel else None

    def holder(self, bel):
        # Free a slot whose cell now sits elsewhere
        # The static placer binds a cluster's cells where its root lands without unbinding a child that was
        # bound already, so the slot of a locked child can still name it after the child has moved.
        ctx = self.ctx
        cell = ctx.getBoundBelCell(bel)
        if cell is None or self.bel_of(cell) == bel:
            return cell
        current = self.bel_of(cell)
        strength = cell.belStrength
        ctx.unbindBel(bel)
        if current is not None:
            ctx.unbindBel(current)
            ctx.bindBel(current, cell, strength)
        self.stale.append((bel, cell.name))
        return None

    def lift(self, cell):
        bel = self.bel_of(cell)
        if bel is not None:
            self.ctx.unbindBel(bel)
        return bel

    def put(self, bel, cell, strength):
        if self.holder(bel) is not None:
            raise MapError(f"BEL {bel} is taken by {self.ctx.getBoundBelCell(bel).name}, cannot place {cell.name}")
        self.ctx.bindBel(bel, cell, strength)


class Restorer:
    def __init__(self, ctx, netlist, expected, keys, locked):
        self.ctx = ctx
        self.netlist = netlist
        self.expected = expected
        self.keys = keys
        self.locked = locked
        self.shell = set(keys.values())
        self.closed = {slice_of(bel) for bel in expected.values()}
        self.placement = Placement(ctx)
        self.touched = set()
        self.moves = []
        self.tiles = None

    def movable(self, name, bel):
        if name in self.shell:
            raise MapError(f"shell cell {name} at {bel} stands in the way of another shell cell")
        ports = tied(self.netlist, name)
        if ports:
            raise MapError(f"cell {name} at {bel} is tied to its neighbours through {', '.join(ports)} "
                           "and cannot be moved")

    def evict(self, bel):
        """Unbind the cell on a BEL, with its DI partner, and return them for relocation"""
        holder = self.placement.holder(bel)
        if holder is None:
            return None
        names = [holder.name]
        partner = di_partner(self.netlist, holder.name)
        if partner is not None:
            if partner in self.shell:
                raise MapError(f"{holder.name} at {bel} shares a DI connection with shell cell {partner} "
                               "and cannot be moved apart from it")
            names.append(partner)
        cells = []
        for name in names:
            cell = self.ctx.cells[name]
            self.movable(name, self.placement.bel_of(cell))
            cells.append((name, self.placement.bel_of(cell), cell.belStrength))
            self.placement.lift(cell)
        return cells

    def candidates(self, near, cell_type):
        """Free BELs of a type, nearest first, outside the slices of the shell"""
        ctx = self.ctx
        if self.tiles is None:
            self.tiles = {}
            for bel in ctx.getBels():
                loc = ctx.getBelLocation(bel)
                self.tiles.setdefault((loc.x, loc.y), []).append(str(bel))
        origin = ctx.getBelLocation(near)
        for radius in range(SEARCH_RADIUS + 1):
            for x in range(origin.x - radius, origin.x + radius + 1):
                for y in range(origin.y - radius, origin.y + radius + 1):
                    if max(abs(x - origin.x), abs(y - origin.y)) != radius:
                        continue
                    for bel in sorted(self.tiles.get((x, y), [])):
                        if slice_of(bel) not in self.closed and ctx.isValidBelForCellType(cell_type, bel):
                            yield bel

    def try_place(self, cells, anchor):
        """Bind a group with its first cell at anchor; undo and return False if a BEL is taken or invalid"""
        ctx = self.ctx
        bels = [anchor] if len(cells) == 1 else [anchor, partner_bel(anchor)]
        if None in bels or any(slice_of(bel) in self.closed for bel in bels):
            return False
        for (name, _, _), bel in zip(cells, bels):
            if not ctx.isValidBelForCellType(ctx.cells[name].type, bel):
                return False
        for bel in bels:
            if self.placement.holder(bel) is not None:
                return False
        for (name, _, strength), bel in zip(cells, bels):
            ctx.bindBel(bel, ctx.cells[name], strength)
        if all(ctx.isBelLocationValid(bel, False) for bel in bels):
            return bels
        for bel in bels:
            ctx.unbindBel(bel)
        return False

    def relocate(self, cells, preferred):
        """Place displaced cells at the BEL their displacer left, or at the nearest free legal BEL"""
        name, origin, _ = cells[0]
        cell_type = self.ctx.cells[name].type
        tried = [bel for bel in preferred if bel is not None]
        for anchor in itertools.chain(tried, self.candidates(origin, cell_type)):
            bels = self.try_place(cells, anchor)
            if bels:
                for (moved, before, _), bel in zip(cells, bels):
                    self.moves.append(("displaced", moved, before, bel))
                    self.touched.update((before, bel))
                return
        raise MapError(f"no free legal BEL within {SEARCH_RADIUS} tiles of {origin} for {name}")

    def run(self):
        ctx = self.ctx

        # Find the shell cells away from their mapped BELs
        moved = []
        for key, name in sorted(self.keys.items()):
            current = self.placement.bel_of(ctx.cells[name])
            if current != self.expected[key]:
                moved.append((name, current, self.expected[key]))
        step(f"{len(moved)} of {len(self.keys)} shell cells are away from their mapped BELs")
        for name, current, target in moved:
            step(f"  {name} is at {current}, the map has {target}")
        if not moved:
            return []

        # Lift every moved cell first, so that cells of the shell can trade places
        vacated = {}
        for name, _, _ in moved:
            vacated[name] = self.placement.lift(ctx.cells[name])

        # Bind each one at its mapped BEL, evicting a cell of the core that holds it
        displaced = []
        for name, current, target in moved:
            cells = self.evict(target)
            if cells:
                displaced.append((cells, [vacated[name]]))
            self.placement.put(target, ctx.cells[name], self.locked)
            self.moves.append(("restored", name, current, target))
            self.touched.update((current, target))

        # Bring a LUT or flip-flop outside the shell that shares a DI connection with a restored cell
        for name, _, target in moved:
            partner = di_partner(self.netlist, name)
            want = partner_bel(target)
            if partner is None or partner in self.shell or want is None:
                continue
            cell = ctx.cells[partner]
            before = self.placement.bel_of(cell)
            if before == want:
                continue
            self.movable(partner, before)
            strength = cell.belStrength
            self.placement.lift(cell)
            cells = self.evict(want)
            if cells:
                displaced.append((cells, [before]))
            self.placement.put(want, cell, strength)
            self.moves.append(("partner", partner, before, want))
            self.touched.update((before, want))

        # Place the evicted cells
        for cells, preferred in displaced:
            self.relocate(cells, preferred)

        # Check every BEL touched and every DI connection of the moved cells
        self.touched.discard(None)
        invalid = sorted(bel for bel in self.touched if not ctx.isBelLocationValid(bel, False))
        if invalid:
            raise MapError(f"{len(invalid)} BELs are not legal after the restore, first {invalid[0]}")
        for _, name, _, bel in self.moves:
            partner = di_partner(self.netlist, name)
            if partner is not None and self.placement.bel_of(ctx.cells[partner]) != partner_bel(bel):
                raise MapError(f"{name} at {bel} shares DI with {partner} at "
                               f"{self.placement.bel_of(ctx.cells[partner])}, outside its slice half")
        for key, name in self.keys.items():
            if self.placement.bel_of(ctx.cells[name]) != self.expected[key]:
                raise MapError(f"shell cell {name} is still at {ctx.cells[name].bel}, "
                               f"the map has {self.expected[key]}")
        return self.moves


def restore(ctx, map_path, shell_netlist, locked):
    netlist = Netlist.from_context(ctx)
    _, keys, expected = mapped_shell(map_path, shell_netlist, netlist)
    restorer = Restorer(ctx, netlist, expected, keys, locked)
    moves = restorer.run()

    # Report what was put back
    for bel, name in restorer.placement.stale:
        step(f"  cleared the stale slot {bel} of {name}")
    for kind, name, before, after in moves:
        step(f"  {kind} {name}: {before} -> {after}")
    restored = sum(1 for kind, _, _, _ in moves if kind == "restored")
    step(f"restored {restored} shell cells, moved {len(moves) - restored} other cells, "
         f"every shell cell is at its mapped BEL")

    # Check that every cell of the design is still bound where it says
    # The router stops on an unbound cell with an assertion, which says nothing of the cell.
    unbound = []
    mismatched = []
    for name, cell in ctx.cells:
        if not cell.bel:
            unbound.append(str(name))
        elif ctx.getBoundBelCell(cell.bel) is None or str(ctx.getBoundBelCell(cell.bel).name) != str(name):
            mismatched.append(str(name))
    if unbound or mismatched:
        for name in unbound[:SHOWN]:
            step(f"  unbound after the restore: {name}")
        for name in mismatched[:SHOWN]:
            step(f"  bound BEL names another cell: {name} at {ctx.cells[name].bel}")
        raise MapError(f"{len(unbound)} cells are unbound and {len(mismatched)} disagree with their BEL "
                       "after the restore")
    return moves


if "ctx" in globals():
    map_path = os.environ.get("SHELL_MAP", "")
    if not map_path:
        raise MapError("SHELL_MAP is not set, so the shell cannot be restored")
    restore(ctx, map_path, os.environ["SHELL_NETLIST"], STRENGTH_LOCKED)  # noqa: F821
