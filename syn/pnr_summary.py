"""Summarizes place-and-route logs; fails unless every clock of every run meets its target."""
import re
import sys
from pathlib import Path

CLOCK = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
USE = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL):\s+(\d+)/\s*(\d+)")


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


def main():
    dir_, bins = Path(sys.argv[1]), sys.argv[2]
    split = sys.argv.index("--")
    images, seeds = sys.argv[3:split], sys.argv[split + 1:]
    ok = True
    print("| image | seed | routed | clock | Fmax MHz | target MHz | verdict |")
    print("|---|---|---|---|---|---|---|")
    for image in images:
        for seed in seeds:
            log = dir_ / f"{image}-{bins}" / f"pnr-{seed}.log"
            if not log.exists():
                print(f"| {image} | {seed} | no log | | | | FAIL |")
                ok = False
                continue
            clocks, use, routed = parse(log)
            if not clocks or not routed:
                # a run stopped before routing ends has only the placer's estimates
                ok = False
                print(f"| {image} | {seed} | {'yes' if routed else 'no'} | none after routing | | | FAIL |")
                continue
            for name, (fmax, verdict, target) in sorted(clocks.items()):
                ok &= verdict == "PASS"
                print(f"| {image} | {seed} | {'yes' if routed else 'no'} | {name} | {fmax:.2f} | {target:.2f} | {verdict} |")
        print()
        log = dir_ / f"{image}-{bins}" / f"pnr-{seeds[0]}.log"
        if log.exists():
            _, use, _ = parse(log)
            for cell, (used, total) in use.items():
                print(f"{image} {cell}: {used} of {total}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
