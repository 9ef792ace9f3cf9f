#!/usr/bin/env python3
"""Line coverage of the RTL from a merged Verilator coverage file."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

RECORD = re.compile(r"^C '(.*)' (\d+)$")


def parse_key(key):
    fields = {}
    for field in key.split("\x01")[1:]:
        name, separator, value = field.partition("\x02")
        if not separator:
            raise ValueError(f"field without a value: {field[:40]!r}")
        fields[name] = value
    return fields


def line_list(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    points = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if number == 1 and text.startswith("# SystemC::Coverage"):
                continue
            match = RECORD.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {text[:80]!r}")
            try:
                fields = parse_key(match.group(1))
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            if "f" not in fields or "t" not in fields:
                raise ValueError(f"{path}:{number}: point without file or type")
            points.append((fields, int(match.group(2))))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged")
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--summary")
    parser.add_argument("--uncovered")
    args = parser.parse_args()

    try:
        points = read_points(args.merged)
    except (OSError, ValueError) as error:
        print(f"coverage: FAIL {error}", file=sys.stderr)
        return 1

    # a line counts as run when any point that lists it was hit, in any instance or image, and a branch
    # point is one source position over every instance and image
    hits = defaultdict(dict)
    branch_hits = defaultdict(dict)
    for fields, count in points:
        name = fields["f"]
        if not name.startswith(args.prefix):
            continue
        if fields["t"] == "branch":
            branch = (fields.get("l"), fields.get("n"), fields.get("o"))
            branch_hits[name][branch] = branch_hits[name].get(branch, 0) + count
        for line in line_list(fields.get("S", "")) if fields.get("S") else ():
            hits[name][line] = hits[name].get(line, 0) + count
    if not hits:
        print(f"coverage: FAIL no point under {args.prefix} in {args.merged}", file=sys.stderr)
        return 1

    rows = ["| File | Lines | Covered | Line coverage | Branch points | Taken |", "|---|---:|---:|---:|---:|---:|"]
    uncovered = []
    total_lines = total_covered = total_branches = total_taken = 0
    for name in sorted(hits):
        lines = hits[name]
        covered = sum(1 for count in lines.values() if count > 0)
        branch_points = len(branch_hits[name])
        taken = sum(1 for count in branch_hits[name].values() if count > 0)
        rows.append(f"| `{name}` | {len(lines)} | {covered} | {100.0 * covered / len(lines):.1f}% "
                    f"| {branch_points} | {taken} |")
        total_lines += len(lines)
        total_covered += covered
        total_branches += branch_points
        total_taken += taken
        source = Path(name).read_text().splitlines() if Path(name).is_file() else []
        for line in sorted(number for number, count in lines.items() if count == 0):
            text = source[line - 1].strip() if line <= len(source) else "(line not in the source)"
            uncovered.append(f"{name}:{line}: {text}")
    total = 100.0 * total_covered / total_lines
    rows.append(f"| total | {total_lines} | {total_covered} | {total:.1f}% | {total_branches} | {total_taken} |")

    summary = "\n".join(rows) + "\n"
    print(summary, end="")
    if args.summary:
        Path(args.summary).write_text(summary)
    if args.uncovered:
        Path(args.uncovered).write_text("".join(line + "\n" for line in uncovered))
    print(f"coverage: {total_covered} of {total_lines} lines under {args.prefix} run, {total:.1f}%, "
          f"{len(uncovered)} not run")
    if total < args.minimum:
        print(f"coverage: FAIL line coverage {total:.1f}% is below {args.minimum:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
