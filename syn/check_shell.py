"""Checks that the shell units take nothing from the image: no image parameter
reaches them and none of them declares one, so their netlists are the same in
both images."""
import re
import sys
from pathlib import Path

SHELL = ["adp_clocks", "adp_link_rx", "adp_link_tx", "adp_bus"]
IMAGE = re.compile(r"\b(NH|BINS|NE)\b")


def main():
    top = Path("rtl/adp_top.sv").read_text()
    errors = []
    for unit in SHELL:
        instance = re.search(rf"^\s*{unit}\s*(#\s*\((?P<params>.*?)\))?\s*\w+\s*\((?P<ports>.*?)\);",
                             top, re.S | re.M)
        if not instance:
            errors.append(f"{unit}: no instance in rtl/adp_top.sv")
            continue
        if instance.group("params"):
            errors.append(f"{unit}: instance sets parameters {instance.group('params').strip()}")
        for line in instance.group("ports").splitlines():
            if IMAGE.search(line) and "image_" not in line:
                errors.append(f"{unit}: image parameter on a port: {line.strip()}")

        sources = [p for p in Path("rtl").rglob("*.sv") if re.search(rf"^module\s+{unit}\b", p.read_text(), re.M)]
        if len(sources) != 1:
            errors.append(f"{unit}: found in {len(sources)} files")
            continue
        text = sources[0].read_text()
        if IMAGE.search(text.split(");", 1)[0]) or re.search(r"\badp_tables_pkg\b", text):
            errors.append(f"{unit}: {sources[0]} depends on the image")

    for error in errors:
        print("ERROR", error)
    print(f"{len(SHELL)} shell units checked, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
