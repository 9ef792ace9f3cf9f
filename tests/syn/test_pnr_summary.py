import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

from test_check_shell_netlists import netlist

ROOT = Path(__file__).resolve().parents[2]


def seed(folder, number, times):
    """One routed seed that meets every clock and hold, with the stamps of syn/pnr.sh."""
    (folder / f"pnr-{number}.log").write_text(
        "Info: Max frequency for clock '$glbnet$core_clk': 140.00 MHz (PASS at 122.94 MHz)\n"
        "Info: Program finished normally.\n")
    (folder / f"hold-{number}").mkdir()
    (folder / f"hold-{number}" / "summary.json").write_text(
        json.dumps({"result": "PASS", "clocks": {"core_clk": {"slack_ns": 0.3}}}))
    (folder / f"floorplan-{number}.json").write_text(
        json.dumps({"regions": {}, "engine_multiplier_rows": {}, "violations": []}))
    (folder / f"adp_top-{number}.bit").write_bytes(b"\xff")
    if times is not None:
        (folder / f"time-{number}.txt").write_text(times)


def stamps(wall, place=10.0, route=400.0, status=0):
    return f"place_start {place}\nroute_start {route}\nwall {wall}\nstatus {status}\n"


@pytest.fixture
def runs(tmp_path):
    folder = tmp_path / "img32-48"
    netlist(folder / "adp_top.json")
    seed(folder, 1, stamps(900.0))
    seed(folder, 2, stamps(1800.5))
    return tmp_path


def summary(runs, limit=None):
    environment = {key: value for key, value in os.environ.items() if key != "PNR_TIME_LIMIT"}
    if limit is not None:
        environment["PNR_TIME_LIMIT"] = limit
    result = subprocess.run([sys.executable, str(ROOT / "syn/pnr_summary.py"), str(runs), "48", "img32", "--",
                             "1", "2"], capture_output=True, text=True, env=environment)
    print(result.stdout, result.stderr)
    assert "Traceback" not in result.stderr
    return result.returncode, result.stdout


def test_seeds_within_half_the_limit_pass(runs):
    code, output = summary(runs)
    assert code == 0
    assert "place-and-route time limit 4500 s (PNR_TIME_LIMIT), release bound 2250 s" in output
    assert "| img32 | 1 | 10 | 390 | 500 | 900 | PASS |" in output
    assert "| img32 | 2 | 10 | 390 | 1400 | 1800 | PASS |" in output
    assert "time rule: every seed placed and routed within 2250 s" in output


def test_slow_seed_fails(runs):
    (runs / "img32-48" / "time-2.txt").write_text(stamps(2250.2))
    code, output = summary(runs)
    assert code == 1
    assert "| img32 | 2 | 10 | 390 | 1850 | 2250 | FAIL, over 2250 s |" in output
    assert "time rule: FAIL, not placed and routed within half the limit: img32 seed 2 (2250 s)" in output
    # the clocks and hold still pass
    assert "committed seed 1: met" in output


def test_limit_read_as_pnr_sh_reads_it(runs):
    code, output = summary(runs, "3000")
    assert code == 1
    assert "time limit 3000 s (PNR_TIME_LIMIT), release bound 1500 s" in output
    assert "img32 seed 2 (1800 s)" in output

    code, output = summary(runs, "1.5h")
    assert code == 0
    assert "time limit 5400 s (PNR_TIME_LIMIT), release bound 2700 s" in output

    # an empty value takes the default, as ${PNR_TIME_LIMIT:-4500} does
    code, output = summary(runs, "")
    assert code == 0
    assert "time limit 4500 s" in output

    for bad in ("4500 s", "0", "soon"):
        code, output = summary(runs, bad)
        assert code == 1
        assert f"place-and-route time limit: FAIL, PNR_TIME_LIMIT='{bad}'" in output


def test_unreadable_times_fail(runs):
    folder = runs / "img32-48"
    cases = {
        None: "FAIL, no time record time-2.txt",
        "": "FAIL, time-2.txt: no wall time",
        "place_start 10.0\nroute_start 400.0\n": "| 10 | 390 | - | - | FAIL, time-2.txt: no wall time |",
        "place_start 10.0\nwall 4500.1\nstatus 124\n": "| 10 | - | - | 4500 | FAIL, over 2250 s, stopped at the limit |",
        "place_start 10.0\nwall 30.0\nstatus 1\n": "| 10 | - | - | 30 | FAIL, no placement or routing time |",
        "place_start 10.0\nroute_start 400.0\nwall 900\nstatus 0\nwall 20\n": "time-2.txt:5: unreadable line",
        "place_start 10.0\nroute_start 4.0\nwall 900\nstatus 0\n": "time-2.txt: stamps out of order",
        "placement 10 s\n": "time-2.txt:1: unreadable line 'placement 10 s'",
    }
    for text, expected in cases.items():
        (folder / "time-2.txt").unlink(missing_ok=True)
        if text is not None:
            (folder / "time-2.txt").write_text(text)
        code, output = summary(runs)
        assert code == 1, text
        assert expected in output, text
        assert "time rule: FAIL, not placed and routed within half the limit: img32 seed 2" in output
        assert "| img32 | 2 | 0 |" not in output


def test_shell_netlists_differ_between_images(runs):
    netlist(runs / "img64-48" / "adp_top.json", changed="adp_bus$adp_top.bus")
    for number in (1, 2):
        seed(runs / "img64-48", number, stamps(900.0))
    environment = {key: value for key, value in os.environ.items() if key != "PNR_TIME_LIMIT"}
    result = subprocess.run([sys.executable, str(ROOT / "syn/pnr_summary.py"), str(runs), "48", "img32", "img64",
                             "--", "1", "2"], capture_output=True, text=True, env=environment)
    assert result.returncode == 1
    assert "shell netlists differ between images: FAIL" in result.stdout
