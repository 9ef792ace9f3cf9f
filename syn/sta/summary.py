"""Reads the OpenSTA hold reports of one routed run and writes its summary.

usage: summary.py STA_DIR SUMMARY_JSON

Fails on an OpenSTA warning or error, on a clock without a hold path, on a
gearing cell without its boundary check and on any negative slack.
"""
import json
import re
import sys
from pathlib import Path

CLOCKS = ["ref_clk", "tx_eclk", "core_clk", "engine_clk", "bus_clk", "rx_eclk", "rx_clk"]
BOUNDARY = {"rx_eclk": "rx_clk", "tx_eclk": "core_clk"}


def checks(path):
    if not path.exists():
        raise ValueError(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise ValueError(f"{path} is empty")
    return json.loads(text)["checks"]


def row(check):
    return {"slack_ns": round(check["slack"] * 1e9, 3),
            "launch": check["source_clock"], "capture": check["target_clock"],
            "startpoint": check["startpoint"], "endpoint": check["endpoint"]}


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    work, target = Path(sys.argv[1]), Path(sys.argv[2])
    errors = []

    for name in ("sta.log", "links.log"):
        text = (work / name).read_text() if (work / name).exists() else ""
        if not text:
            errors.append(f"{name} is missing or empty")
        for line in text.splitlines():
            if re.match(r"^(Warning|Error)\b", line):
                errors.append(f"OpenSTA, {name}: {line}")
    log = (work / "sta.log").read_text() if (work / "sta.log").exists() else ""
    reported = set(re.findall(r"^clock (\S+) ", log, re.M))
    for clock in CLOCKS:
        if clock not in reported:
            errors.append(f"clock {clock} was not defined in OpenSTA")

    summary = {"clocks": {}, "boundary": {}, "boundary_setup_ns": None}
    try:
        for check in checks(work / "paths.json"):
            if check["path_type"] != "min":
                errors.append(f"unexpected path type {check['path_type']} in paths.json")
            summary["clocks"][check["target_clock"]] = row(check)
        gearing = re.search(r"^set gearing_cells \{(.*)\}$", (work / "database.tcl").read_text(), re.M)
        cells = re.findall(r"\{([^{}]*)\}", gearing.group(1)) if gearing else []
        if not cells:
            errors.append("database.tcl names no gearing cell")
        hold = {c["endpoint"]: c for c in checks(work / "boundary_hold.json")}
        setup = {c["endpoint"]: c for c in checks(work / "boundary_setup.json")}
        for cell in cells:
            endpoint = f"{cell}/CLK"
            if endpoint not in hold or endpoint not in setup:
                errors.append(f"gearing cell {cell} has no divided clock check")
                continue
            pair = (hold[endpoint]["source_clock"], hold[endpoint]["target_clock"])
            if pair not in {(divided, edge) for edge, divided in BOUNDARY.items()}:
                errors.append(f"gearing cell {cell} is checked from {pair[0]} to {pair[1]}")
            summary["boundary"][cell] = {"hold_ns": round(hold[endpoint]["slack"] * 1e9, 3),
                                         "setup_ns": round(setup[endpoint]["slack"] * 1e9, 3),
                                         "divided": pair[0], "edge": pair[1]}
        if summary["boundary"]:
            summary["boundary_setup_ns"] = min(b["setup_ns"] for b in summary["boundary"].values())
    except (ValueError, KeyError) as error:
        errors.append(str(error))

    for clock in CLOCKS:
        found = summary["clocks"].get(clock)
        if found is None:
            errors.append(f"clock {clock} has no hold path")
        elif found["slack_ns"] < 0:
            errors.append(f"clock {clock} misses hold by {-found['slack_ns']:.3f} ns at {found['endpoint']}")
    for cell, found in summary["boundary"].items():
        if found["hold_ns"] < 0 or found["setup_ns"] < 0:
            errors.append(f"gearing cell {cell} misses its divided clock check")

    summary["errors"] = errors
    summary["result"] = "FAIL" if errors else "PASS"
    target.write_text(json.dumps(summary, indent=2) + "\n")

    print("| clock | worst hold slack ns | launched by | endpoint |")
    print("|---|---|---|---|")
    for clock in CLOCKS:
        found = summary["clocks"].get(clock)
        if found:
            print(f"| {clock} | {found['slack_ns']:.3f} | {found['launch']} | {found['endpoint']} |")
        else:
            print(f"| {clock} | missing | | |")
    if summary["boundary"]:
        worst = min(summary["boundary"].values(), key=lambda b: b["hold_ns"])
        print(f"gearing cells {len(summary['boundary'])}, divided clock hold slack {worst['hold_ns']:.3f} ns, "
              f"setup slack {summary['boundary_setup_ns']:.3f} ns")
    for error in errors:
        print("ERROR", error)
    print(f"hold: {summary['result']}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
