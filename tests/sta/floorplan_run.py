import json
import os
import sys

# the scripts under test, syn/ unless a test plants a fault in copies of them
sys.path.insert(0, os.path.abspath(os.environ.get("FLOORPLAN_SCRIPTS", "syn")))
import floorplan  # noqa: E402
import floorplan_check  # noqa: E402


class Recorder:
    """The nextpnr context, keeping the region that the floorplan gives each cell."""

    def __init__(self, context):
        self.context, self.region_of = context, {}

    def __getattr__(self, name):
        return getattr(self.context, name)

    def constrainCellToRegion(self, cell, region):
        self.region_of[cell] = region
        self.context.constrainCellToRegion(cell, region)


ctx.pack()  # noqa: F821, set by nextpnr
recorder = Recorder(ctx)  # noqa: F821
floorplan.constrain(recorder)

units = {}
for name, cell in ctx.cells:  # noqa: F821
    units[name] = floorplan_check.unit_of(floorplan.path_of(cell))
report = {"regions": {}, "violations": floorplan_check.site_violations(
    floorplan_check.region_sites(ctx, floorplan.SHELL_REGIONS))}  # noqa: F821
for name, region in recorder.region_of.items():
    found = report["regions"].setdefault(region, {})
    found[units[name]] = found.get(units[name], 0) + 1
    if units[name] == "other" and region in floorplan.SHELL_REGIONS:
        report.setdefault("other", {}).setdefault(region, []).append(name)
with open(os.environ["FLOORPLAN_REPORT"], "w") as out:
    json.dump(report, out, indent=1, sort_keys=True)
if report["violations"]:
    raise floorplan.FloorplanError(f"{len(report['violations'])} violations, first: {report['violations'][0]}")
