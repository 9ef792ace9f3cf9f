"""Summarizes place-and-route logs, hold checks, floorplan reports and run times. Fails unless every run
routed to the end with its hold check and floorplan report, every cell keeps to its region, every nextpnr run
took at most half of PNR_TIME_LIMIT, and in each image the committed seed (the first one listed) and at
least one other meet every clock and hold and pack into a bitstream."""
import json
import os
import re
import sys
from pathlib import Path

from check_shell_netlists import shell_hashes

CLOCK = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
USE = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL):\s+(\d+)/\s*(\d+)")
DURATION = re.compile(r"([0-9]+(?:\.[0-9]*)?|\.[0-9]+)([smhd]?)")
SECONDS = {"": 1, "s": 1, "m": 60, "h": 3600, "d": 86400}
STAGES = ("packing", "placement", "routing", "wall")
STAMP = re.compile(r"(place_start|route_start|wall|status) (-?[0-9]+(?:\.[0-9]+)?)")


def parse(log):
    text = log.read_text(errors="replace")
    clocks = {}
    for name, fmax, verdict, target in CLOCK.findall(text):
        clocks[name] = (float(fmax), verdict, float(target))
    use = {}
    for line in text.splitlines():
        match = USE.match(line)
        if match:
            use[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    routed = "Program finished normally" in text or "Routing complete" in text
    return clocks, use, routed


def hold_summary(path):
    if not path.exists():
        return None
    return json.loads(path.read_text())


def hold_name(clock):
    # nextpnr names a clock after its global net, such as $glbnet$link_rx.rx_clk
    return clock.replace("$glbnet$", "").split(".")[-1].replace("$TRELLIS_IO_IN", "")


def floorplan(path):
    """Region use and violations of one run, or the reason there are none."""
    if not path.exists():
        return None, [f"no floorplan report {path.name}"]
    report = json.loads(path.read_text())
    lines = []
    for name, region in report["regions"].items():
        use = ", ".join(f"{cell} {entry['own']}+{entry['other']} of {entry['capacity']}"
                        for cell, entry in region["use"].items())
        lines.append(f"{name} {region['rect']}: {use}")
    rows = ", ".join(f"row {row}: {count}" for row, count in sorted(report["engine_multiplier_rows"].items()))
    lines.append(f"engine multipliers: {rows}")
    lines.append(f"core region cells placed outside their region: {len(report.get('core_strays', []))}")
    return lines, report["violations"]


def shell_netlists(dir_, bins, images):
    """Hash of the shell modules in each image's synthesized netlist."""
    hashes = {}
    for image in images:
        whole, _, error = shell_hashes(dir_ / f"{image}-{bins}" / "adp_top.json")
        if error:
            return None, error
        hashes[image] = whole
    return hashes, None


def time_limit():
    """PNR_TIME_LIMIT in seconds, read as syn/pnr.sh hands it to timeout, or the reason it cannot be used."""
    text = os.environ.get("PNR_TIME_LIMIT") or "4500"
    match = DURATION.fullmatch(text)
    if not match:
        return None, f"PNR_TIME_LIMIT={text!r} is not a duration"
    seconds = float(match[1]) * SECONDS[match[2]]
    # timeout takes a duration of 0 as no limit at all
    if seconds <= 0:
        return None, f"PNR_TIME_LIMIT={text!r} sets no limit"
    return seconds, None


def run_times(path):
    """Seconds of packing, placement, routing and the whole nextpnr run from the stamps of syn/pnr.sh, and the
    reason when any of them is missing."""
    if not path.is_file():
        return {}, f"no time record {path.name}"
    stamps = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = STAMP.fullmatch(line)
        if not match or match[1] in stamps:
            return {}, f"{path.name}:{number}: unreadable line {line!r}"
        stamps[match[1]] = float(match[2])

    times = {}
    if "place_start" in stamps:
        times["packing"] = stamps["place_start"]
        if "route_start" in stamps:
            times["placement"] = stamps["route_start"] - stamps["place_start"]
    if "wall" in stamps:
        times["wall"] = stamps["wall"]
        if "route_start" in stamps:
            times["routing"] = stamps["wall"] - stamps["route_start"]
    if min(times.values(), default=0) < 0:
        return {}, f"{path.name}: stamps out of order"
    if "wall" not in stamps or "status" not in stamps:
        return times, f"{path.name}: no wall time"
    if stamps["status"] == 124:
        return times, "stopped at the limit"
    missing = [stage for stage in STAGES if stage not in times]
    if missing:
        return times, f"no {' or '.join(missing)} time"
    return times, None


def main():
    dir_, bins = Path(sys.argv[1]), sys.argv[2]
    split = sys.argv.index("--")
    images, seeds = sys.argv[3:split], sys.argv[split + 1:]
    ok = True
    passed = {image: [] for image in images}
    print("| image | seed | routed | clock | Fmax MHz | target MHz | hold slack ns | verdict |")
    print("|---|---|---|---|---|---|---|---|")
    for image in images:
        for seed in seeds:
            log = dir_ / f"{image}-{bins}" / f"pnr-{seed}.log"
            if not log.exists():
                print(f"| {image} | {seed} | no log | | | | | FAIL |")
                ok = False
                continue
            clocks, use, routed = parse(log)
            if not clocks or not routed:
                # a run stopped before routing ends has only the placer's estimates
                ok = False
                print(f"| {image} | {seed} | {'yes' if routed else 'no'} | none after routing | | | | FAIL |")
                continue
            hold = hold_summary(dir_ / f"{image}-{bins}" / f"hold-{seed}" / "summary.json")
            slacks = {name: found["slack_ns"] for name, found in (hold or {}).get("clocks", {}).items()}
            rows = [(name, f"{fmax:.2f}", f"{target:.2f}", verdict, slacks.pop(hold_name(name), None))
                    for name, (fmax, verdict, target) in sorted(clocks.items())]
            # the edge clocks drive only gearing cells, which nextpnr does not time
            rows += [(name, "not timed", "", "PASS", slack) for name, slack in sorted(slacks.items())]
            seed_ok = True
            for name, fmax, target, verdict, slack in rows:
                if slack is None or slack < 0:
                    verdict = "FAIL"
                seed_ok &= verdict == "PASS"
                shown = "missing" if slack is None else f"{slack:.3f}"
                print(f"| {image} | {seed} | yes | {name} | {fmax} | {target} | {shown} | {verdict} |")
            if hold is None or hold.get("result") != "PASS":
                seed_ok = False
                reason = "no summary" if hold is None else "; ".join(hold.get("errors", []))[:200]
                print(f"| {image} | {seed} | yes | hold check | | | {reason} | FAIL |")
            bitstream = log.parent / f"adp_top-{seed}.bit"
            if not bitstream.exists() or bitstream.stat().st_size == 0:
                seed_ok = False
                print(f"| {image} | {seed} | yes | bitstream | | | missing | FAIL |")
            lines, violations = floorplan(log.parent / f"floorplan-{seed}.json")
            if violations:
                ok = False
                print(f"| {image} | {seed} | yes | floorplan: {violations[0]} | | | | FAIL |")
            if seed_ok:
                passed[image].append(seed)
        print()
        lines, _ = floorplan(dir_ / f"{image}-{bins}" / f"floorplan-{seeds[0]}.json")
        for line in lines or []:
            print(f"{image} seed {seeds[0]} {line}")
        log = dir_ / f"{image}-{bins}" / f"pnr-{seeds[0]}.log"
        if log.exists():
            _, use, _ = parse(log)
            for cell, (used, total) in use.items():
                print(f"{image} {cell}: {used} of {total}")

    # every seed must finish well inside the limit that stops it
    limit, error = time_limit()
    bound = limit / 2 if limit else None
    print()
    if error:
        print(f"place-and-route time limit: FAIL, {error}")
    else:
        print(f"place-and-route time limit {limit:.0f} s (PNR_TIME_LIMIT), release bound {bound:.0f} s")
    print("| image | seed | packing s | placement s | routing and outputs s | nextpnr s | verdict |")
    print("|---|---|---|---|---|---|---|")
    slow = []
    for image in images:
        for seed in seeds:
            times, reason = run_times(dir_ / f"{image}-{bins}" / f"time-{seed}.txt")
            figures = " | ".join(f"{times[stage]:.0f}" if stage in times else "-" for stage in STAGES)
            wall = times.get("wall")
            if wall is not None and bound is not None and wall > bound:
                reason = f"over {bound:.0f} s" + (f", {reason}" if reason else "")
            if reason:
                slow.append(f"{image} seed {seed}" + (f" ({wall:.0f} s)" if wall is not None else ""))
            verdict = f"FAIL, {reason}" if reason else "FAIL, no limit" if bound is None else "PASS"
            print(f"| {image} | {seed} | {figures} | {verdict} |")
    if error or slow:
        ok = False
        print(f"time rule: FAIL, not placed and routed within half the limit: {', '.join(slow) or error}")
    else:
        print(f"time rule: every seed placed and routed within {bound:.0f} s")
    print()

    for image in images:
        met = seeds[0] in passed[image] and (len(passed[image]) >= 2 or len(seeds) == 1)
        ok &= met
        print(f"release rule, {image}: seeds meeting every clock and hold: {', '.join(passed[image]) or 'none'}; "
              f"committed seed {seeds[0]}: {'met' if met else 'FAIL'}")

    hashes, error = shell_netlists(dir_, bins, images)
    if error:
        ok = False
        print(f"shell netlists: FAIL, {error}")
    elif len(set(hashes.values())) > 1:
        ok = False
        print(f"shell netlists differ between images: FAIL, {hashes}")
    else:
        print(f"shell netlists: the same in {', '.join(images)} ({next(iter(hashes.values()))})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
