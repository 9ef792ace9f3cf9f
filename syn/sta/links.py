"""Tabulates the routed link timing of one or more runs side by side.

usage: links.py NAME=STA_DIR [NAME=STA_DIR ...]
       links.py --widths SYN_DIR "IMAGES" "SEEDS" BINS BINS [BINS ...]

Each STA_DIR is a folder written by syn/sta/hold.sh. Every figure is in ns and
comes from the routed SDF as OpenSTA annotated it, with the gearing cell arcs
from the Trellis database. With --widths, the runs of every image and seed in
SYN_DIR/IMAGE-BINS/hold-SEED are read for each BINS, and each width shows the
first seed of every image and the worst over all its runs.
"""
import json
import re
import sys
from pathlib import Path


def checks(folder, name):
    path = folder / name
    if not path.exists() or not path.read_text().strip():
        raise SystemExit(f"links: {path} is missing or empty")
    return json.loads(path.read_text())["checks"]


def arrival(path, pattern):
    found = [p["arrival"] for p in path if re.search(pattern, p["pin"])]
    if not found:
        raise SystemExit(f"links: no pin matching {pattern} on a reported clock path")
    return found[-1] * 1e9


def data_delay(check):
    # from the launching clock pin, so it holds the clock to output time, logic and routing
    return (check["data_arrival_time"] - check["source_clock_path"][-1]["arrival"]) * 1e9


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if min(values) != max(values) else f"{min(values):.3f}"


def clock_rows(folder):
    boundary = checks(folder, "boundary_hold.json")
    rows = {}
    for side, cells in (("ingress", r"^rx_"), ("egress", r"^tx_")):
        found = [c for c in boundary if re.match(cells, c["endpoint"])]
        if not found:
            raise SystemExit(f"links: no {side} gearing cell in {folder}")
        edge = [arrival(c["target_clock_path"], r"/ECLK$") for c in found]
        divider = [arrival(c["source_clock_path"], r"/CDIVX$") for c in found]
        divided = [arrival(c["source_path"], r"/CLK$") for c in found]
        rows[f"{side} edge clock, source to gearing ECLK"] = edge
        rows[f"{side} edge clock, source to CLKDIVF output"] = divider
        rows[f"{side} divided clock, source to gearing CLK"] = divided
        rows[f"{side} divided clock after edge clock at the gearing"] = [d - e for d, e in zip(divided, edge)]
    first = {c["source_clock"] for c in boundary if c["target_clock"] == "rx_eclk"}
    if first != {"rx_clk"}:
        raise SystemExit(f"links: ingress gearing checked from {first}")
    return rows


def data_rows(folder):
    rows = {}
    for side, name, pin in (("ingress", "ingress", r"/RXDATA\d$"), ("egress", "egress", r"/TXDATA\d$")):
        routes, outputs = [], []
        for kind in ("min", "max"):
            for check in checks(folder, f"{name}_{kind}.json"):
                path = check["source_path"]
                index = next(i for i, p in enumerate(path) if re.search(pin, p["pin"]))
                before, at = (path[index - 1] if index else path[0]), path[index]
                if side == "ingress":
                    routes.append((path[index + 1]["arrival"] - at["arrival"]) * 1e9)
                    outputs.append((at["arrival"] - check["source_clock_path"][-1]["arrival"]) * 1e9)
                else:
                    routes.append((at["arrival"] - before["arrival"]) * 1e9)
                    outputs.append((before["arrival"] - check["source_clock_path"][-1]["arrival"]) * 1e9)
        if side == "ingress":
            rows["IDDRX2F clock to RXDATA"] = outputs
            rows["RXDATA to first register, routing"] = routes
        else:
            rows["last register clock to output"] = outputs
            rows["last register to TXDATA, routing"] = routes

    pins = [c for kind in ("min", "max") for c in checks(folder, f"pins_{kind}.json")]
    clock = [c for c in pins if c["endpoint"] == "tx_clk_p"]
    lanes = [c for c in pins if c["endpoint"].startswith("tx_lane_p")]
    if not clock or not lanes:
        raise SystemExit(f"links: no egress pin path in {folder}")
    to_pin = lambda c: (c["source_path"][-1]["arrival"] - c["source_clock_path"][-1]["arrival"]) * 1e9
    rows["tx edge clock to forwarded clock pin"] = [to_pin(c) for c in clock]
    rows["tx edge clock to lane pins"] = [to_pin(c) for c in lanes]

    sdf = (folder / "routed.sdf").read_text()
    pad = [float(v) / 1000 for v in re.findall(r"INTERCONNECT rx_lane_p\\\[\d\\\]\\\$tr_io/O \S+/PADDI \((\d+):", sdf)]
    delay = [float(v) / 1000 for v in re.findall(r"INTERCONNECT \S+/INDD \S+/DI \((\d+):", sdf)]
    if len(pad) != 4 or len(delay) != 4:
        raise SystemExit(f"links: expected four ingress lanes in {folder}/routed.sdf")
    rows["lane pin to gearing DI, routing outside the DELAYG"] = [p + d for p, d in zip(pad, delay)]
    return rows


def worst_rows(folder):
    rows = {}
    for label, names in (("ingress gearing", ["ingress_max.json"]),
                         ("elastic FIFO, within rx_clk or core_clk", ["fifo_in_max.json", "fifo_out_max.json"]),
                         ("egress gearing", ["egress_max.json"])):
        found = [c for name in names for c in checks(folder, name) if c["type"] == "check"]
        worst = min(found, key=lambda c: c["slack"])
        rows[label] = (data_delay(worst), worst["slack"] * 1e9, f"{worst['startpoint']} -> {worst['endpoint']}")
    # the paths that cross between rx_clk and core_clk carry a maximum delay of one period
    crossing = [c for name in ("fifo_in_max.json", "fifo_out_max.json") for c in checks(folder, name)
                if c["type"] == "path_delay"]
    if not crossing:
        raise SystemExit(f"links: no path across the elastic FIFO in {folder}")
    worst = max(crossing, key=lambda c: c["data_arrival_time"])
    rows["elastic FIFO, rx_clk to core_clk and back"] = (
        worst["data_arrival_time"] * 1e9, worst["slack"] * 1e9, f"{worst['startpoint']} -> {worst['endpoint']}")
    return rows


def widths(syn, images, seeds, bins):
    """The first seed of every image and the worst over all runs, for each width side by side."""
    runs = {(width, image, seed): syn / f"{image}-{width}" / f"hold-{seed}"
            for width in bins for image in images for seed in seeds}
    fixed = {run: {**clock_rows(folder), **data_rows(folder)} for run, folder in runs.items()}
    worst = {run: worst_rows(folder) for run, folder in runs.items()}
    first = next(iter(runs))

    # a column is a list of runs: one seed of one image, or every run of the width
    columns = {}
    for width in bins:
        for image in images:
            columns[f"{width} bins, {image}-{seeds[0]}"] = [(width, image, seeds[0])]
        columns[f"{width} bins, worst"] = [run for run in runs if run[0] == width]

    print("| Routed figure, ns | " + " | ".join(columns) + " |")
    print("|---|" + "---|" * len(columns))
    for key in fixed[first]:
        cells = [span([value for run in members for value in fixed[run][key]]) for members in columns.values()]
        print(f"| {key} | " + " | ".join(cells) + " |")
    print()

    print("| Worst setup path, delay / slack ns | " + " | ".join(columns) + " | largest difference |")
    print("|---|" + "---|" * len(columns) + "---|")
    largest, notes = (0.0, ""), []
    for key in worst[first]:
        cells = []
        for name, members in columns.items():
            run = min(members, key=lambda member: worst[member][key][1])
            cells.append(f"{worst[run][key][0]:.3f} / {worst[run][key][1]:.3f}")
            if len(members) > 1:
                notes.append(f"- {name}, {key}: {run[1]}-{run[2]}, {worst[run][key][2]}")
        delays = [found[key][0] for found in worst.values()]
        difference = max(delays) - min(delays)
        largest = max(largest, (difference, key))
        print(f"| {key} | " + " | ".join(cells) + f" | {difference:.3f} |")
    print()
    print("\n".join(notes))
    print()
    print(f"largest difference over all {len(runs)} runs: {largest[0]:.3f} ns, {largest[1]}")
    return 0


def main():
    if len(sys.argv) >= 7 and sys.argv[1] == "--widths":
        images, seeds = sys.argv[3].split(), sys.argv[4].split()
        if images and seeds:
            return widths(Path(sys.argv[2]), images, seeds, sys.argv[5:])
    if len(sys.argv) < 2 or any("=" not in a for a in sys.argv[1:]):
        print("\n".join(__doc__.strip().splitlines()[2:4]), file=sys.stderr)
        return 2
    runs = [(a.split("=", 1)[0], Path(a.split("=", 1)[1])) for a in sys.argv[1:]]
    names = [name for name, _ in runs]

    fixed = {name: {**clock_rows(folder), **data_rows(folder)} for name, folder in runs}
    print("| Routed figure, ns | " + " | ".join(names) + " |")
    print("|---|" + "---|" * len(names))
    for key in fixed[names[0]]:
        print(f"| {key} | " + " | ".join(span(fixed[name][key]) for name in names) + " |")
    print()

    worst = {name: worst_rows(folder) for name, folder in runs}
    print("| Worst setup path | " + " | ".join(f"{n} delay | {n} slack" for n in names) + " | largest difference |")
    print("|---|" + "---|---|" * len(names) + "---|")
    largest = (0.0, "")
    for key in worst[names[0]]:
        delays = [worst[name][key][0] for name in names]
        cells = " | ".join(f"{worst[name][key][0]:.3f} | {worst[name][key][1]:.3f}" for name in names)
        difference = max(delays) - min(delays)
        largest = max(largest, (difference, key))
        print(f"| {key} | {cells} | {difference:.3f} |")
    print()
    for name in names:
        for key, (_, _, path) in worst[name].items():
            print(f"- {name}, {key}: {path}")
    print()
    print(f"largest difference: {largest[0]:.3f} ns, {largest[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
