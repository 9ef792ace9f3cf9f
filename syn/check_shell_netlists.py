"""Fails unless the shell modules are the same in every synthesized netlist given.

usage: check_shell_netlists.py NETLIST NETLIST [NETLIST ...]

Each NETLIST is an adp_top.json from syn/synth.sh and is named after its folder.
"""
import hashlib
import json
import sys
from pathlib import Path

SHELL_MODULES = ("adp_link_rx$", "adp_link_tx$", "adp_clocks$", "adp_bus$")


def digest(value, length):
    return hashlib.sha256(json.dumps(value, sort_keys=True).encode()).hexdigest()[:length]


def shell_hashes(netlist):
    """Hash of the whole shell and of each shell module, or the reason there is none."""
    if not netlist.is_file() or netlist.stat().st_size == 0:
        return None, None, f"no netlist {netlist}"
    try:
        modules = json.loads(netlist.read_text())["modules"]
    except (ValueError, KeyError, TypeError) as error:
        return None, None, f"{netlist} is not a yosys netlist ({error})"
    shell = {name: modules[name] for name in modules if name.startswith(SHELL_MODULES)}
    units = sorted(name.split("$")[0] for name in shell)
    if units != sorted(prefix.rstrip("$") for prefix in SHELL_MODULES):
        return None, None, f"{netlist}: shell modules {', '.join(shell) or 'none'}, expected one of each of " \
                           f"{', '.join(prefix.rstrip('$') for prefix in SHELL_MODULES)}"
    parts = {name.split("$")[0]: digest(module, 8) for name, module in shell.items()}
    return digest(shell, 16), parts, None


def compare(netlists):
    """Prints the hashes and returns the failures."""
    names = [path.parent.name for path in netlists]
    if len(set(names)) < len(names) or not all(names):
        names = [str(path) for path in netlists]
    units = sorted(prefix.rstrip("$") for prefix in SHELL_MODULES)
    print("| netlist | shell | " + " | ".join(units) + " |")
    print("|---|---|" + "---|" * len(units))
    found, errors = {}, []
    for name, path in zip(names, netlists):
        whole, parts, error = shell_hashes(path)
        if error:
            errors.append(error)
            print(f"| {name} | missing |" + " |" * len(units))
            continue
        found[name] = (whole, parts)
        print(f"| {name} | {whole} | " + " | ".join(parts[unit] for unit in units) + " |")

    if found and len({whole for whole, _ in found.values()}) > 1:
        for unit in units:
            groups = {}
            for name, (_, parts) in found.items():
                groups.setdefault(parts[unit], []).append(name)
            if len(groups) > 1:
                errors.append(f"{unit} differs: " + "; ".join(f"{', '.join(members)} {value}"
                                                               for value, members in groups.items()))
    return names, found, errors


def main():
    netlists = [Path(argument) for argument in sys.argv[1:]]
    if len(netlists) < 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    names, found, errors = compare(netlists)
    print()
    if errors:
        for error in errors:
            print(f"shell netlists: FAIL, {error}")
        return 1
    print(f"shell netlists: the same in {', '.join(names)} ({next(iter(found.values()))[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
