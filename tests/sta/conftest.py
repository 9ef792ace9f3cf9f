import fcntl
import hashlib
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOP = "tests/cases/sta/sta_shell_top.sv"
OUTPUTS = ("synth.log", "top.json", "pnr-1.log", "top.sdf", "routed.json")


def run(*command):
    return subprocess.run([str(c) for c in command], cwd=ROOT, capture_output=True, text=True,
                          env={**os.environ, "TMPDIR": "/tmp"})


def route(work, shell):
    cells = run("yosys-config", "--datdir").stdout.strip() + "/ecp5/cells_bb.v"
    script = (f"read_slang {' '.join(shell)} {TOP} -v {cells} --top sta_shell_top; "
              f"synth_ecp5 -top sta_shell_top -nowidelut -json {work}/top.json")
    result = run("yosys", "-q", "-l", work / "synth.log", "-p", script)
    if result.returncode != 0:
        pytest.fail(f"sta: FAIL build of {TOP} in yosys\n{result.stderr}")
    result = run("nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--lpf", "syn/adp.lpf",
                 "--json", work / "top.json", "--placer", "static", "--seed", "1", "--threads", "2",
                 "--sdf", work / "top.sdf", "--write", work / "routed.json", "--log", work / "pnr-1.log", "-q")
    if result.returncode != 0:
        pytest.fail(f"sta: FAIL build of {TOP} in nextpnr-ecp5\n{result.stderr}")


@pytest.fixture(scope="session")
def routed(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5", "sta", "ecppack"):
        assert shutil.which(tool), f"{tool} is not installed"
    work = tmp_path_factory.mktemp("sta")
    shell = [f for f in run("syn/files.sh").stdout.split() if f.startswith("rtl/shell/")]
    assert shell, "syn/files.sh names no shell source"

    # a routed design is reused only for the same sources, constraints, flow and tools
    key = hashlib.sha256()
    for path in [*shell, TOP, "syn/adp.lpf", "tests/sta/conftest.py"]:
        key.update(path.encode() + b"\0" + (ROOT / path).read_bytes())
    for tool in ("yosys -V", "nextpnr-ecp5 --version"):
        result = run(*tool.split())
        key.update(result.stdout.encode() + result.stderr.encode())
    cache = Path(os.environ.get("ADP_STA_CACHE", ROOT / "build" / "sta-cache"))
    folder = cache / key.hexdigest()[:16]
    cache.mkdir(parents=True, exist_ok=True)

    # the mutation runner routes copies side by side, so one of them routes and the others wait
    with open(f"{folder}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not all((folder / name).is_file() for name in OUTPUTS):
            shutil.rmtree(folder, ignore_errors=True)
            building = Path(f"{folder}.partial")
            shutil.rmtree(building, ignore_errors=True)
            building.mkdir()
            route(building, shell)
            building.rename(folder)
    for name in OUTPUTS:
        shutil.copy(folder / name, work / name)
    return work
