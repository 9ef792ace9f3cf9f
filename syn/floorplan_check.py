"""Reports the floorplan of a routed image and fails on any violation, run by nextpnr-ecp5 --post-route."""
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

UNITS = (("link_rx", "link_rx"), ("link_tx", "link_tx"), ("bus", "bus"), ("clocks", "clocks"),
         ("order", "order"), ("transforms", "transforms"), ("engines.pool", "grid_pool"),
         ("engines", "engines"), ("result", "result"), ("grid_fifo", "crossings"),
         ("list_fifo", "crossings"))


def unit_of(path):
    if path is None:
        return "other"
    for prefix, unit in UNITS:
        if path == prefix or path.startswith(prefix + ".") or path.startswith(prefix + "["):
            return unit
    return "other"


def region_sites(ctx, regions):
    capacity = collections.Counter()
    for bel in ctx.getBels():
        cell_type = ctx.getBelType(bel)
        if cell_type not in floorplan.FABRIC:
            continue
        location = ctx.getBelLocation(bel)
        for name, (rect, _) in regions.items():
            if floorplan.holds(name, rect, location.x, location.y):
                capacity[(name, cell_type)] += 1
    return capacity


def site_violations(capacity):
    """Faults of the rectangles themselves, known before placement."""
    return [f"shell region {name} takes {capacity[(name, 'MULT18X18D')]} multiplier sites"
            for name in floorplan.SHELL_REGIONS if capacity[(name, "MULT18X18D")]]


def check(ctx, report_path):
    regions = dict(floorplan.SHELL_REGIONS)
    core = floorplan.core_regions()
    kinds = {name: "shell" for name in regions}
    for name, (rect, prefixes, _) in core.items():
        regions[name] = (rect, prefixes)
        kinds[name] = "core"

    capacity = region_sites(ctx, regions)
    assigned, _ = floorplan.assign(ctx, core)
    use = collections.Counter()
    tiles = collections.defaultdict(collections.Counter)
    fixed, multipliers, strays = [], [], []
    violations = site_violations(capacity)

    for name, cell in ctx.cells:
        path = floorplan.path_of(cell)
        if cell.bel is None:
            violations.append(f"{name} is not placed")
            continue
        location = ctx.getBelLocation(cell.bel)
        x, y = location.x, location.y
        if cell.type in floorplan.FABRIC:
            tiles[unit_of(path)][(x, y)] += 1

        own = floorplan.shell_region(path)
        if own is not None and cell.type not in floorplan.FABRIC:
            fixed.append({"cell": name, "type": cell.type, "site": str(cell.bel)})
            own = None
        elif cell.type in floorplan.FABRIC:
            # a placed design carries the pre-place assignment, and a test design may not
            own = floorplan.region_attribute(cell) or assigned.get(name)
            own = None if own == "core" else own
        if own is not None and not floorplan.holds(own, regions[own][0], x, y):
            # a core region guides the placer for timing, and a few of its cells may sit on its edge
            if kinds[own] == "core":
                strays.append(f"{name} lies at ({x}, {y}), outside region {own}")
            else:
                violations.append(f"{name} lies at ({x}, {y}), outside region {own}")
        for region, (rect, _) in floorplan.SHELL_REGIONS.items():
            if cell.type in floorplan.FABRIC and own != region and floorplan.inside(rect, x, y):
                violations.append(f"{name} lies at ({x}, {y}), inside shell region {region}")

        for region, (rect, _) in regions.items():
            if cell.type in floorplan.FABRIC and floorplan.holds(region, rect, x, y):
                use[(region, cell.type, "own" if own == region else "other")] += 1

        if cell.type == "MULT18X18D" and path is not None and path.startswith("engines."):
            multipliers.append({"cell": name, "site": str(cell.bel), "x": x, "y": y})

    report = {"regions": {}, "fixed_sites": sorted(fixed, key=lambda entry: entry["cell"]),
              "engine_multipliers": sorted(multipliers, key=lambda entry: entry["cell"]),
              "engine_multiplier_rows": dict(collections.Counter(str(entry["y"]) for entry in multipliers)),
              "tiles": {unit: sorted([x, y, count] for (x, y), count in cells.items())
                        for unit, cells in sorted(tiles.items())},
              "core_strays": strays,
              "violations": violations}
    for name, (rect, units) in regions.items():
        table = {}
        for cell_type in floorplan.FABRIC:
            if capacity[(name, cell_type)] or use[(name, cell_type, "own")]:
                table[cell_type] = {"own": use[(name, cell_type, "own")],
                                    "other": use[(name, cell_type, "other")],
                                    "capacity": capacity[(name, cell_type)]}
        report["regions"][name] = {"kind": kinds[name], "rect": list(rect), "units": list(units), "use": table}

    with open(report_path, "w") as out:
        json.dump(report, out, indent=1)
        out.write("\n")
    for name, entry in report["regions"].items():
        summary = ", ".join(f"{cell_type} {value['own']}+{value['other']}/{value['capacity']}"
                            for cell_type, value in entry["use"].items())
        print(f"floorplan: {name} {entry['rect']}: {summary}")
    print(f"floorplan: engine multipliers by row {report['engine_multiplier_rows']}")
    print(f"floorplan: {len(strays)} cells of core regions placed outside them")
    if violations:
        raise floorplan.FloorplanError(f"{len(violations)} violations, first: {violations[0]}")


if __name__ == "__main__":
    report_path = os.environ.get("FLOORPLAN_REPORT")
    if not report_path:
        raise floorplan.FloorplanError("FLOORPLAN_REPORT names no report file")
    check(ctx, report_path)  # noqa: F821, set by nextpnr
