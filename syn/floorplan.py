"""Floorplan of both images, run by nextpnr-ecp5 --pre-place on the packed design."""
import os
import sys

SHELL_UNITS = ("link_rx", "link_tx", "clocks", "bus")

# shell regions in tiles (x0, y0, x1, y1, inclusive), the same in both images
SHELL_REGIONS = {
    "ingress": ((2, 35, 31, 57), ("link_rx",)),
    "egress": ((120, 44, 124, 75), ("link_tx",)),
    "host": ((64, 2, 104, 9), ("bus", "clocks")),
}

# tristate and pin glue that the packer names after the port
PIN_REGIONS = (("rx_", "ingress"), ("tx_", "egress"), ("ref_clk", "host"), ("qspi_", "host"),
               ("rst_n", "host"), ("irq_n", "host"))

# core hard blocks and the rows they can be given, of which only the transform multipliers are
# kept by default; FLOORPLAN_CORE names others for trials
CORE_REGIONS = {
    "engine_multipliers": ((2, 58, 124, 58), ("engines.engine[",), ("MULT18X18D",)),
    "transform_multipliers": ((2, 10, 124, 34), ("transforms.",), ("MULT18X18D",)),
    "grid_pool": ((2, 70, 124, 82), ("engines.pool.",), ("DP16KD",)),
    "report_and_corner_turn": ((2, 22, 124, 46), ("order.report_buffer.", "transforms.corner_turn."),
                               ("DP16KD",)),
}
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
CORE_REGIONS["order_lut_ram"] = ((40, 54, 75, 57), ("order.",), LOGIC)
CORE_REGIONS["core_lut_ram"] = ((2, 2, 124, 93), ("",), LOGIC)
CORE_REGIONS["order"] = ((40, 35, 75, 57), ("order.",), LOGIC)
CORE_DEFAULT = "transform_multipliers,order_lut_ram,core_lut_ram,order"

# lut ram is given whole tiles of its own. The static placer puts it only on a tile whose lower three
# slices hold no other cluster and never stops looking, so a region that runs out of such tiles hangs it.
# The rest of the core's lut ram takes every other tile of every fourth row outside the shell and the
# order rectangle, which leaves three rows in four whole for carry chains.
LUT_RAM_REGIONS = ("order_lut_ram", "core_lut_ram")
LUT_RAM_MODES = ("DPRAM", "RAMW_BLOCK")
LATTICE = {"core_lut_ram": (4, 1, 2)}

FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
MAX_FILL = 0.75
REGION_ATTRIBUTE = "FLOORPLAN_REGION"


class FloorplanError(Exception):
    pass


def items(container):
    # the iterators of the nextpnr bindings lack __iter__
    iterator = container.__iter__()
    result = []
    while True:
        try:
            result.append(iterator.__next__())
        except StopIteration:
            return result


def core_regions():
    names = os.environ.get("FLOORPLAN_CORE", CORE_DEFAULT)
    chosen = [name for name in names.split(",") if name and name != "none"]
    for name in chosen:
        if name not in CORE_REGIONS:
            raise FloorplanError(f"FLOORPLAN_CORE names no core region {name}")
    # a cell takes the first region that matches, so the lut ram regions go ahead of their unit's region
    return {name: region for name, region in CORE_REGIONS.items() if name in chosen}


def carry_owner(cell):
    # carry feed cells added by the packer have no path, so they take the chain's
    seen, todo = set(), [cell]
    while todo:
        current = todo.pop()
        if current.name in seen:
            continue
        seen.add(current.name)
        if not current.name.startswith("$"):
            return current.name
        for port_name, port in current.ports:
            if port_name not in ("FCI", "FCO") or port.net is None:
                continue
            if port.net.driver.cell is not None:
                todo.append(port.net.driver.cell)
            todo.extend(user.cell for user in items(port.net.users))
    return None


def path_of(cell):
    """Hierarchical path of a packed cell, or None for the packer's own cells."""
    name = cell.name
    if name.startswith("$nextpnr_CCU2C"):
        return carry_owner(cell)
    if name.startswith("$"):
        return None
    return name


def shell_region(path):
    if path is None:
        return None
    instance = path.split(".", 1)[0] if "." in path else None
    for region, (_, units) in SHELL_REGIONS.items():
        if instance in units:
            return region
    if instance is None:
        for prefix, region in PIN_REGIONS:
            if path.startswith(prefix) and "$tr_io" in path:
                return region
    return None


def is_lut_ram(cell):
    if cell.type == "TRELLIS_RAMW":
        return True
    try:
        mode = str(cell.params["MODE"])
    except (KeyError, IndexError):
        return False
    return cell.type == "TRELLIS_COMB" and mode in LUT_RAM_MODES


def core_region(path, cell_type, regions, lut_ram=False):
    if path is None:
        return None
    for region, (_, prefixes, types) in regions.items():
        if region in LUT_RAM_REGIONS and not lut_ram:
            continue
        if cell_type in types and path.startswith(prefixes):
            return region
    return None


def check_hierarchy(ctx):
    present = {name for name, _ in items(ctx.hierarchy)}
    missing = [unit for unit in SHELL_UNITS if f"{ctx.top_module}/{unit}" not in present]
    if missing:
        raise FloorplanError("shell units not kept as separate modules in the netlist, so their cell "
                             f"names do not follow the hierarchy: {', '.join(missing)}")
    covered = {unit for _, units in SHELL_REGIONS.values() for unit in units}
    if covered != set(SHELL_UNITS):
        raise FloorplanError(f"shell units without a region: {sorted(set(SHELL_UNITS) - covered)}")


def check_pins(ctx):
    # every pin of the design is a shell pin, so its glue must follow it into a region
    loose = []
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_IO" and shell_region(path_of(cell)) is None:
            loose.append(name)
    if loose:
        raise FloorplanError(f"pins without a shell region: {', '.join(sorted(loose))}")


def inside(rect, x, y):
    x0, y0, x1, y1 = rect
    return x0 <= x <= x1 and y0 <= y <= y1


def holds(name, rect, x, y):
    """Whether tile (x, y) belongs to a region, on its lattice where it has one."""
    if not inside(rect, x, y):
        return False
    if name not in LATTICE:
        return True
    row_period, row_phase, column_period = LATTICE[name]
    if y % row_period != row_phase or x % column_period:
        return False
    # the lattice leaves out the rectangles of the shell and of the other lut ram regions' units
    return not any(inside(other, x, y) for other, _ in SHELL_REGIONS.values()) \
        and not inside(CORE_REGIONS["order"][0], x, y)


def di_drivers(ctx):
    """Each register fed on DI with the cell that drives it, which the packer puts in its slice."""
    for name, cell in ctx.cells:
        for port_name, port in cell.ports:
            driver = port.net.driver.cell if port_name == "DI" and port.net is not None else None
            # the packer's constant cells feed many slices and pair with none
            if driver is not None and not driver.name.startswith("$PACKER_"):
                yield name, driver.name


def assign(ctx, regions):
    """Region of every fabric cell, and the carry cells that belong to no unit."""
    region_of, unassigned = {}, []
    for name, cell in ctx.cells:
        path = path_of(cell)
        if name.startswith("$nextpnr_CCU2C") and path is None:
            unassigned.append(name)
            continue
        if cell.type not in FABRIC:
            # i/o, clock and pll cells sit on their own sites outside the fabric
            continue
        core = core_region(path, cell.type, regions, is_lut_ram(cell))
        region_of[name] = shell_region(path) or core or "core"

    # a core register fed on DI by a LUT of another core region follows the LUT
    for name, driver in di_drivers(ctx):
        mine, theirs = region_of.get(name), region_of.get(driver)
        if theirs and mine != theirs and mine not in SHELL_REGIONS and theirs not in SHELL_REGIONS:
            region_of[name] = theirs
    return region_of, unassigned


def region_attribute(cell):
    try:
        return cell.attrs[REGION_ATTRIBUTE]
    except (KeyError, IndexError):
        return None


def constrain(ctx):
    check_hierarchy(ctx)
    check_pins(ctx)
    regions = core_regions()
    for name, (rect, _) in SHELL_REGIONS.items():
        ctx.createRectangularRegion(name, *rect)

    # every other cell is kept out of the shell regions, so they hold the shell alone
    for name in ("core", *regions):
        ctx.createRectangularRegion(name, 1, 1, 0, 0)
    shell_rects = [rect for rect, _ in SHELL_REGIONS.values()]
    sites = {}
    for bel in ctx.getBels():
        cell_type = ctx.getBelType(bel)
        if cell_type not in FABRIC:
            continue
        location = ctx.getBelLocation(bel)
        shell = [name for name, (rect, _) in SHELL_REGIONS.items() if inside(rect, location.x, location.y)]
        if shell:
            sites[shell[0], cell_type] = sites.get((shell[0], cell_type), 0) + 1
            continue
        lut_ram = [name for name in LUT_RAM_REGIONS
                   if name in regions and holds(name, regions[name][0], location.x, location.y)]
        if lut_ram:
            sites[lut_ram[0], cell_type] = sites.get((lut_ram[0], cell_type), 0) + 1
            ctx.addBelToRegion(lut_ram[0], bel)
            continue
        ctx.addBelToRegion("core", bel)
        for name, (rect, _, types) in regions.items():
            if name not in LUT_RAM_REGIONS and cell_type in types and inside(rect, location.x, location.y):
                ctx.addBelToRegion(name, bel)

    region_of, unassigned = assign(ctx, regions)
    if unassigned:
        raise FloorplanError(f"{len(unassigned)} carry cells belong to no unit, e.g. {unassigned[0]}")
    count = {name: 0 for name in (*SHELL_REGIONS, "core", *regions)}
    # the region travels with the cell, so the check after routing sees the same assignment
    used = {}
    for name, cell in ctx.cells:
        region = region_of.get(name)
        if region is None:
            continue
        ctx.constrainCellToRegion(name, region)
        cell.setAttr(REGION_ATTRIBUTE, region)
        count[region] += 1
        used[region, cell.type] = used.get((region, cell.type), 0) + 1

    # a register fed on DI shares its slice with the driving LUT, which must then lie in the same region
    split = [f"{driver} ({region_of.get(driver)}) drives {name} ({region_of.get(name)})"
             for name, driver in di_drivers(ctx) if region_of.get(driver) != region_of.get(name)]
    if split:
        raise FloorplanError(f"{len(split)} LUT and register pairs span two regions, e.g. {split[0]}")
    empty = [name for name, cells in count.items() if cells == 0]
    if empty:
        raise FloorplanError(f"regions without cells: {', '.join(empty)}")
    # the placer does not legalise logic filled much beyond the 60% that the regions are sized for
    full = []
    for region in SHELL_REGIONS:
        for cell_type in FABRIC:
            cells = used.get((region, cell_type), 0)
            limit = MAX_FILL if cell_type in ("TRELLIS_COMB", "TRELLIS_FF") else 1
            if cells > limit * sites.get((region, cell_type), 0):
                full.append(f"{region} {cell_type} {cells} of {sites.get((region, cell_type), 0)}")
    if full:
        raise FloorplanError(f"shell regions too small: {', '.join(full)}")
    short = [f"{region} {used.get((region, 'TRELLIS_RAMW'), 0)} of {sites.get((region, 'TRELLIS_RAMW'), 0)}"
             for region in LUT_RAM_REGIONS if region in regions
             and used.get((region, "TRELLIS_RAMW"), 0) > sites.get((region, "TRELLIS_RAMW"), 0)]
    if short:
        raise FloorplanError(f"lut ram regions too small: {', '.join(short)}")
    for name, cells in count.items():
        print(f"floorplan: {cells} cells constrained to {name}")
    for region in SHELL_REGIONS:
        for cell_type in ("TRELLIS_COMB", "TRELLIS_FF"):
            print(f"floorplan: {region} {cell_type} {used.get((region, cell_type), 0)} of "
                  f"{sites.get((region, cell_type), 0)}")


if __name__ == "__main__":
    try:
        constrain(ctx)  # noqa: F821, set by nextpnr
    except FloorplanError as error:
        print(f"floorplan: ERROR {error}", file=sys.stderr)
        raise
