import json
import re
import shutil

import pytest

from conftest import run

COLUMNS = ("48 bins, img32-1 | 48 bins, img64-1 | 48 bins, worst | "
           "52 bins, img32-1 | 52 bins, img64-1 | 52 bins, worst")


@pytest.fixture(scope="module")
def hold_folder(routed):
    out = routed / "links"
    if not (out / "summary.json").exists():
        result = run("syn/sta/hold.sh", routed / "routed.json", routed / "top.sdf", out)
        assert result.returncode == 0, result.stdout + result.stderr
    return out


@pytest.fixture
def widths(hold_folder, tmp_path):
    """The routed shell standing in for seeds 1 and 2 of both images at both widths."""
    for width in (48, 52):
        for image in ("img32", "img64"):
            for seed in (1, 2):
                shutil.copytree(hold_folder, tmp_path / f"{image}-{width}" / f"hold-{seed}")
    return tmp_path


def links(syn):
    result = run("python3", "syn/sta/links.py", "--widths", syn, "img32 img64", "1 2", "48", "52")
    print(result.stdout, result.stderr)
    return result


def test_same_runs_side_by_side(widths):
    result = links(widths)
    assert result.returncode == 0
    assert f"| Routed figure, ns | {COLUMNS} |" in result.stdout
    assert f"| Worst setup path, delay / slack ns | {COLUMNS} | largest difference |" in result.stdout
    assert "largest difference over all 8 runs: 0.000 ns" in result.stdout


def test_worst_column_takes_the_least_slack(widths):
    path = widths / "img64-52" / "hold-2" / "ingress_max.json"
    report = json.loads(path.read_text())
    worst = min((c for c in report["checks"] if c["type"] == "check"), key=lambda c: c["slack"])
    worst["slack"] -= 0.5e-9
    worst["data_arrival_time"] += 0.5e-9
    path.write_text(json.dumps(report))

    result = links(widths)
    assert result.returncode == 0
    row = next(line for line in result.stdout.splitlines() if line.startswith("| ingress gearing |"))
    cells = [cell.strip() for cell in row.strip("|").split("|")][1:]
    delays = [float(cell.split(" / ")[0]) for cell in cells[:-1]]
    assert delays[:5] == [delays[0]] * 5
    assert delays[5] == pytest.approx(delays[0] + 0.5, abs=0.002)
    assert cells[-1] == "0.500"
    assert re.search(r"^- 52 bins, worst, ingress gearing: img64-2, ", result.stdout, re.M)
    assert re.search(r"^- 48 bins, worst, ingress gearing: img32-1, ", result.stdout, re.M)


def test_missing_run_fails(widths):
    shutil.rmtree(widths / "img32-48" / "hold-2")
    result = links(widths)
    assert result.returncode != 0
    assert f"links: {widths}/img32-48/hold-2/boundary_hold.json is missing or empty" in result.stderr


def test_bad_arguments_fail(widths):
    result = run("python3", "syn/sta/links.py", "--widths", widths, "img32 img64", "1 2", "48")
    assert result.returncode == 2
    assert "usage: links.py" in result.stderr
