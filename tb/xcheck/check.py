"""Checks the snapshots of the four-state run for unknown control values."""
import re
import sys
from pathlib import Path

# control state by leaf name: valid and handshake flags, state registers and pointers
RULE = re.compile(r"(^|_)(valid|ready|state|busy|active|alive|full|empty|filled|flushing|pending"
                  r"|count|used|index|gray|binary|head|tail|pointer)$")


def pattern(text):
    # names are matched whole, with * standing for any run of characters
    return re.compile(re.escape(text).replace(r"\*", ".*") + r"\Z")


def read_signals(path):
    kinds = {"check": [], "unit": [], "exclude": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if fields[0] not in kinds or len(fields) < 2 or (fields[0] == "exclude" and len(fields) < 3):
            raise SystemExit(f"xcheck: FAIL unparsed line {number} of {path}: {line}")
        kinds[fields[0]].append(fields[1])
    return kinds


def read_snapshots(path):
    snapshots = {}
    label = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("@ "):
            fields = line.split()
            if len(fields) < 2:
                raise SystemExit(f"xcheck: FAIL unparsed line {number} of {path}: {line}")
            label = None if fields[1] == "end" else fields[1]
            if label:
                snapshots[label] = {}
        elif line.startswith("#"):
            continue
        else:
            fields = line.split()
            if label is None or len(fields) != 2 or not re.fullmatch(r"[01xzXZ]+", fields[1]):
                raise SystemExit(f"xcheck: FAIL unparsed line {number} of {path}: {line}")
            snapshots[label][fields[0]] = fields[1]
    return snapshots


def main(snapshot_path, signals_path, labels):
    signals = read_signals(signals_path)
    snapshots = read_snapshots(snapshot_path)
    excluded = [pattern(p) for p in signals["exclude"]]
    named = [(p, pattern(p)) for p in signals["check"]]
    failures = 0

    for label in labels:
        if not snapshots.get(label):
            print(f"xcheck: FAIL snapshot {label} missing or empty")
            failures += 1

    for label, values in snapshots.items():
        # names are taken relative to the design top, the second level of the hierarchy
        prefix = ".".join(next(iter(values)).split(".")[:2]) + "."
        bases = {}
        for name in values:
            local = name[len(prefix):] if name.startswith(prefix) else name
            bases[name] = re.sub(r"(\[\d+\])+$", "", local)

        checked = {}
        for name, value in values.items():
            base = bases[name]
            leaf = base.rsplit(".", 1)[-1]
            if any(p.match(base) for _, p in named) or (RULE.search(leaf) and not any(p.match(base) for p in excluded)):
                checked[name] = value

        present = set(bases.values())
        found = {bases[name] for name in checked}
        for text, compiled in named:
            if not any(compiled.match(base) for base in present):
                print(f"xcheck: FAIL {label}: {text} not found")
                failures += 1
        for unit in signals["unit"]:
            if not any(base.rsplit(".", 1)[0] == unit for base in found):
                print(f"xcheck: FAIL {label}: no control state found in {unit}")
                failures += 1
        for text, compiled in zip(signals["exclude"], excluded):
            if not any(compiled.match(base) for base in present):
                print(f"xcheck: FAIL {label}: excluded {text} not found")
                failures += 1

        unknown = sorted(name for name, value in checked.items() if re.search(r"[xzXZ]", value))
        for name in unknown:
            print(f"xcheck: FAIL {label}: {name[len(prefix):]} = {checked[name]}")
        failures += len(unknown)
        print(f"xcheck: {label}: {len(checked)} control signals, {len(unknown)} unknown")

    print(f"xcheck: {'PASS' if failures == 0 else 'FAIL'} {snapshot_path}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: check.py SNAPSHOTS SIGNALS LABEL...")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
