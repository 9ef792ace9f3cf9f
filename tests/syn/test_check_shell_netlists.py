import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILDS = ("img32-48", "img64-48", "img32-52", "img64-52")
SHELL = ("adp_link_rx$adp_top.link_rx", "adp_link_tx$adp_top.link_tx", "adp_clocks$adp_top.clocks",
         "adp_bus$adp_top.bus")


def netlist(path, changed=None):
    modules = {name: {"attributes": {"src": f"rtl/shell/{name.split('$')[0]}.sv:1.8"}, "cells": {}}
               for name in SHELL}
    modules["adp_top"] = {"attributes": {}, "cells": {"core": {"type": "adp_core"}}}
    if changed:
        modules[changed]["cells"]["extra"] = {"type": "TRELLIS_FF"}
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps({"modules": modules}))


def check(paths):
    result = subprocess.run([sys.executable, str(ROOT / "syn/check_shell_netlists.py"), *map(str, paths)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert "Traceback" not in result.stderr
    return result.returncode, result.stdout


def four(root, changed=None):
    paths = [root / build / "adp_top.json" for build in BUILDS]
    for path in paths:
        netlist(path, changed if path.parent.name == "img64-52" else None)
    return paths


def test_same_shell_passes(tmp_path):
    code, output = check(four(tmp_path))
    assert code == 0
    assert output.rstrip().splitlines()[-1].startswith(
        "shell netlists: the same in img32-48, img64-48, img32-52, img64-52 (")


def test_one_changed_module_fails(tmp_path):
    code, output = check(four(tmp_path, changed="adp_link_tx$adp_top.link_tx"))
    assert code == 1
    assert "shell netlists: FAIL, adp_link_tx differs: img32-48, img64-48, img32-52 " in output
    assert "adp_bus differs" not in output


def test_core_difference_passes(tmp_path):
    paths = four(tmp_path)
    paths[3].write_text(paths[3].read_text().replace('"adp_core"', '"adp_core_wide"'))
    assert check(paths)[0] == 0


def test_missing_or_broken_netlist_fails(tmp_path):
    paths = four(tmp_path)
    paths[2].unlink()
    code, output = check(paths)
    assert code == 1
    assert f"shell netlists: FAIL, no netlist {paths[2]}" in output

    paths[2].write_text("")
    assert f"no netlist {paths[2]}" in check(paths)[1]

    paths[2].write_text('{"modules": ')
    assert "is not a yosys netlist" in check(paths)[1]

    paths[2].write_text('{"modules": {"adp_top": {}}}')
    code, output = check(paths)
    assert code == 1
    assert "shell modules none, expected one of each of adp_link_rx" in output


def test_one_netlist_is_not_a_comparison(tmp_path):
    assert check(four(tmp_path)[:1])[0] == 2
