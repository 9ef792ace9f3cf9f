import csv
import fnmatch
import re
from pathlib import Path

TOP = "tests/cases/sta/sta_shell_top.sv"
COLUMNS = ["From", "To", "Carries", "Structure", "Source", "Destination", "Check", "Bound (ns)"]


def shell_names(root):
    """Instances and ports of the shell-only top, and the modules of the shell and its register bus."""
    text = (Path(root) / TOP).read_text()
    names = set(re.findall(r"^\s*adp_\w+\s+(?:#\(.*?\)\s*)?(\w+)\s*\(", text, re.M))
    names |= set(re.findall(r"\b(?:input|output|inout)\s+wire\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    modules = set()
    for path in sorted([*(Path(root) / "rtl/shell").glob("*.sv"), *(Path(root) / "rtl/bus").glob("*.sv")]):
        modules |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    return names, modules


def in_shell(row, shell):
    """True when every source and destination of a crossing table row lies in the shell-only top."""
    names, modules = shell
    patterns = row["Source"].split() + row["Destination"].split()
    for pattern in patterns:
        if pattern.startswith("module:"):
            if pattern[len("module:"):] not in modules:
                return False
        elif not any(fnmatch.fnmatchcase(name, pattern.split(".")[0]) for name in names):
            return False
    return bool(patterns)


def shell_table(root, extra, out):
    """Writes the rows of the design's crossing table that lie in the shell-only top, then the rows of extra."""
    shell = shell_names(root)
    with open(Path(root) / "doc/crossings.csv", newline="") as handle:
        reader = csv.DictReader(handle)
        kept = [row for row in reader if in_shell(row, shell)]
    with open(extra, newline="") as handle:
        added = list(csv.DictReader(handle))
    with open(out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(kept + added)
    return kept, added
