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
SHELL_MODULES = ("adp_link_rx", "adp_link_tx", "adp_clocks", "adp_bus")


def run(*command, env=None):
    return subprocess.run([str(c) for c in command], cwd=ROOT, capture_output=True, text=True,
                          env={**os.environ, "TMPDIR": "/tmp", **(env or {})})


def shell_sources():
    shell = [f for f in run("syn/files.sh").stdout.split() if f.startswith(("rtl/shell/", "rtl/bus/"))]
    assert shell, "syn/files.sh names no shell source"
    return shell


def synthesize(work, shell, hierarchy):
    cells = run("yosys-config", "--datdir").stdout.strip() + "/ecp5/cells_bb.v"
    if hierarchy:
        # as syn/synth.sh does, so the shell cells are named after their units
        keep = " ".join(f"{module}$*" for module in SHELL_MODULES)
        script = (f"read_slang --keep-hierarchy {' '.join(shell)} {TOP} -v {cells} --top sta_shell_top; "
                  f"setattr -mod -set keep_hierarchy 1 {keep}; ")
    else:
        script = f"read_slang {' '.join(shell)} {TOP} -v {cells} --top sta_shell_top; "
    script += f"synth_ecp5 -top sta_shell_top -nowidelut -json {work}/top.json"
    result = run("yosys", "-q", "-l", work / "synth.log", "-p", script)
    if result.returncode != 0:
        pytest.fail(f"sta: FAIL build of {TOP} in yosys\n{result.stderr}")


def route(work, shell):
    synthesize(work, shell, hierarchy=False)
    result = run("nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--lpf", "syn/adp.lpf",
                 "--json", work / "top.json", "--placer", "static", "--seed", "1", "--threads", "2",
                 "--sdf", work / "top.sdf", "--write", work / "routed.json", "--log", work / "pnr-1.log", "-q")
    if result.returncode != 0:
        pytest.fail(f"sta: FAIL build of {TOP} in nextpnr-ecp5\n{result.stderr}")


def cached(work, name, outputs, build, shell):
    """Copies the outputs of build into work, from the cache when the same inputs built them before."""
    # a result is reused only for the same sources, constraints, flow and tools
    key = hashlib.sha256(name.encode())
    for path in [*shell, TOP, "syn/adp.lpf", "tests/sta/conftest.py"]:
        key.update(path.encode() + b"\0" + (ROOT / path).read_bytes())
    for tool in ("yosys -V", "nextpnr-ecp5 --version"):
        result = run(*tool.split())
        key.update(result.stdout.encode() + result.stderr.encode())
    cache = Path(os.environ.get("ADP_STA_CACHE", ROOT / "build" / "sta-cache"))
    folder = cache / key.hexdigest()[:16]
    cache.mkdir(parents=True, exist_ok=True)

    # the mutation runner builds copies side by side, so one of them builds and the others wait
    with open(f"{folder}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not all((folder / output).is_file() for output in outputs):
            shutil.rmtree(folder, ignore_errors=True)
            building = Path(f"{folder}.partial")
            shutil.rmtree(building, ignore_errors=True)
            building.mkdir()
            build(building, shell)
            building.rename(folder)
    for output in outputs:
        shutil.copy(folder / output, work / output)
    return work


def tools(*names):
    for tool in names:
        assert shutil.which(tool), f"{tool} is not installed"


@pytest.fixture(scope="session")
def routed(tmp_path_factory):
    tools("yosys", "nextpnr-ecp5", "sta", "ecppack")
    return cached(tmp_path_factory.mktemp("sta"), "routed", OUTPUTS, route, shell_sources())


@pytest.fixture(scope="session")
def hierarchy(tmp_path_factory):
    """The shell-only design synthesized with its shell units kept, as the floorplan needs it."""
    tools("yosys", "nextpnr-ecp5")
    return cached(tmp_path_factory.mktemp("hierarchy"), "hierarchy", ("synth.log", "top.json"),
                  lambda work, shell: synthesize(work, shell, hierarchy=True), shell_sources())
