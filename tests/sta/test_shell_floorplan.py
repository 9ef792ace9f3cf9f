import json
import re
import shutil

from conftest import ROOT, run


def floorplan(hierarchy, name, scripts=None):
    """Packs the shell-only design and runs the floorplan's checks on it before placement."""
    out = hierarchy / name
    out.mkdir()
    environment = {"FLOORPLAN_CORE": "none", "FLOORPLAN_REPORT": str(out / "floorplan.json"),
                   "FLOORPLAN_SCRIPTS": str(scripts or ROOT / "syn")}
    result = run("nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--lpf", "syn/adp.lpf",
                 "--json", hierarchy / "top.json", "--run", "tests/sta/floorplan_run.py",
                 "--log", out / "nextpnr.log", "-q", env=environment)
    print(result.stdout, result.stderr)
    report = json.loads((out / "floorplan.json").read_text()) if (out / "floorplan.json").exists() else None
    return result, report


def planted(hierarchy, name, old, new):
    scripts = hierarchy / f"{name}-scripts"
    scripts.mkdir()
    shutil.copy(ROOT / "syn/floorplan_check.py", scripts)
    text = (ROOT / "syn/floorplan.py").read_text()
    assert old in text, f"{old!r} is not in syn/floorplan.py"
    (scripts / "floorplan.py").write_text(text.replace(old, new, 1))
    return floorplan(hierarchy, name, scripts)


def test_shell_floorplan_pass(hierarchy):
    result, report = floorplan(hierarchy, "pass")
    assert result.returncode == 0
    assert report["violations"] == []
    units = {region: set(found) - {"other"} for region, found in report["regions"].items()}
    assert units == {"ingress": {"link_rx"}, "egress": {"link_tx"}, "host": {"bus", "clocks"}, "core": set()}
    assert report["regions"]["core"]["other"] > 0

    # shell regions take no other cells than the glue of the host pins
    assert report["other"] == {"host": [f"qspi_io[{bit}]$tr_io$invert_T" for bit in range(4)]}


def test_multiplier_site_fails(hierarchy):
    result, report = planted(hierarchy, "multiplier", '"host": ((64, 2, 104, 9)', '"host": ((64, 2, 104, 10)')
    assert result.returncode != 0
    assert re.fullmatch(r"shell region host takes \d+ multiplier sites", report["violations"][0])


def test_unit_without_region_fails(hierarchy):
    result, _ = planted(hierarchy, "unit", '("bus", "clocks")', '("clocks",)')
    assert result.returncode != 0
    assert "shell units without a region: ['bus']" in result.stderr


def test_pin_without_region_fails(hierarchy):
    result, _ = planted(hierarchy, "pin", '("rst_n", "host"), ', "")
    assert result.returncode != 0
    assert "pins without a shell region: rst_n$tr_io" in result.stderr


def test_missing_netlist_fails(hierarchy, tmp_path):
    (tmp_path / "pass").mkdir()
    result, report = floorplan(tmp_path / "pass", "missing")
    assert result.returncode != 0 and report is None
