#!/usr/bin/env python3
"""Print a SymbiYosys trace as one line per solver step."""

import argparse
import sys

DEFAULT_SIGNALS = [
    "wr_reset_request", "wr_clk", "wr_rst", "dut.wr_busy", "dut.wr_request", "dut.wr_closing",
    "dut.rd_acknowledge_at_wr", "dut.rd_busy_at_wr", "wr_flushing", "wr_valid", "wr_ready",
    "wr_data", "dut.wr_binary",
    "rd_reset_request", "rd_clk", "rd_rst", "dut.rd_busy", "dut.rd_request", "dut.rd_closing",
    "dut.wr_acknowledge_at_rd", "dut.wr_busy_at_rd", "rd_flushing", "rd_valid", "rd_ready",
    "rd_data", "dut.rd_binary",
    "occupancy", "epoch", "wr_epoch", "wr_pending", "wr_edges", "rd_epoch", "rd_pending",
    "rd_edges", "rd_index", "unread",
]


def read_vcd(path):
    scopes, names, steps = [], {}, []
    current = {}
    step_code = None
    changed = False
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes[1:] + [words[4]])
                names.setdefault(words[3], []).append(name)
                if words[4] == "smt_step":
                    step_code = words[3]
            elif words[0].startswith("#"):
                if changed:
                    steps.append(dict(current))
                changed = False
            elif words[0][0] == "b":
                for name in names.get(words[1], []):
                    current[name] = words[0][1:]
                changed = changed or words[1] == step_code
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    current[name] = words[0][0]
    if changed:
        steps.append(dict(current))
    return steps


def show(value):
    if value is None:
        return "-"
    if any(c in "xz" for c in value):
        return value
    return format(int(value, 2), "x")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="*", default=DEFAULT_SIGNALS)
    args = parser.parse_args()

    steps = read_vcd(args.vcd)
    if not steps:
        sys.exit(f"{args.vcd}: no steps")
    missing = [s for s in args.signals if not any(s in step for step in steps)]
    if len(missing) == len(args.signals):
        sys.exit(f"{args.vcd}: none of the signals is in the trace")
    if missing:
        print(f"{args.vcd}: not in the trace: {', '.join(missing)}", file=sys.stderr)

    width = [max(len(s), 2) for s in args.signals]
    print("step " + " ".join(s.rjust(w) for s, w in zip(args.signals, width)))
    for number, step in enumerate(steps):
        cells = (show(step.get(s)).rjust(w) for s, w in zip(args.signals, width))
        print(f"{number:4d} " + " ".join(cells))


if __name__ == "__main__":
    main()
