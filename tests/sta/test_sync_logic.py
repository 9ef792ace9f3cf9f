import re
import sys

from conftest import ROOT, run, tools

CASE = ROOT / "tests/cases/crossings"


def route(work, design):
    sources = [ROOT / "rtl/shell/adp_afifo.sv", ROOT / "rtl/shell/adp_sync.sv", design]
    result = run("yosys", "-q", "-l", work / "synth.log", "-p",
                 f"read_slang {' '.join(map(str, sources))} --top pair; synth_ecp5 -top pair -json {work}/pair.json")
    assert result.returncode == 0, result.stderr
    result = run("nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1", "-q",
                 "--lpf", CASE / "pair.lpf", "--json", work / "pair.json", "--write", work / "routed.json",
                 "--sdf", work / "routed.sdf", "--log", work / "pnr.log")
    assert result.returncode == 0, result.stderr


def test_logic_ahead_of_synchronizer_fails(tmp_path):
    tools("yosys", "nextpnr-ecp5")

    # marker_sync takes an AND of two a_clk registers, which pulses when both change on one edge
    text = (CASE / "pair.sv").read_text()
    variant = text.replace(".d(marker)", ".d(marker & word[2])")
    assert variant != text, "pair.sv has no .d(marker)"
    (tmp_path / "pair.sv").write_text(variant)
    route(tmp_path, tmp_path / "pair.sv")

    # word joins the row's sources, so that the LUT is the only fault
    table = (CASE / "crossings.csv").read_text()
    assert ",marker marker_sync.d," in table
    (tmp_path / "crossings.csv").write_text(table.replace(",marker marker_sync.d,", ",marker marker_sync.d word,"))

    result = run(sys.executable, "syn/check_crossings.py", tmp_path / "routed.json", tmp_path / "routed.sdf",
                 "--commit", "test", "--table", tmp_path / "crossings.csv")
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert re.search(r"\| a_clk \| b_clk \| marker \| adp_sync \|.*\| FAIL, not one register through routing \|",
                     result.stdout)
    for source in ("marker", "word"):
        assert re.search(rf"ERROR a_clk to b_clk marker \(adp_sync\): {source}\S*/Q to marker_sync\.meta\S*/\w+ "
                         r"passes through \S+ \(LUT4\)", result.stdout)
    assert "paths meet in marker_sync.meta" in result.stdout
    assert "undeclared" not in result.stdout
    assert result.stdout.rstrip().endswith(", 1 failures")
