import json
import re
import shutil

import pytest

from conftest import run


def hold(work, name, sdf=None, netlist=None):
    out = work / name
    result = run("syn/sta/hold.sh", netlist or work / "routed.json", sdf or work / "top.sdf", out)
    summary_path = out / "summary.json"
    summary = json.loads(summary_path.read_text()) if summary_path.exists() else None
    return result, summary


def planted(work, name, edit):
    text = (work / "top.sdf").read_text()
    changed = edit(text)
    assert changed != text, "the edit changed nothing"
    path = work / f"{name}.sdf"
    path.write_text(changed)
    return path


def sdf_name(name):
    return re.sub(r"([$\[\]])", r"\\\1", name)


@pytest.fixture(scope="module")
def passing(routed):
    result, summary = hold(routed, "pass")
    assert result.returncode == 0, result.stdout + result.stderr
    return summary


def test_routed_shell_meets_hold(passing):
    assert passing["result"] == "PASS"
    assert set(passing["clocks"]) == {"ref_clk", "tx_eclk", "core_clk", "engine_clk", "bus_clk", "rx_eclk", "rx_clk"}
    assert all(found["slack_ns"] >= 0 for found in passing["clocks"].values())
    assert len(passing["boundary"]) == 9
    assert {(b["divided"], b["edge"]) for b in passing["boundary"].values()} == {
        ("rx_clk", "rx_eclk"), ("core_clk", "tx_eclk")}


def test_capture_clock_skew_fails(routed, passing):
    endpoint = passing["clocks"]["core_clk"]["endpoint"].rsplit("/", 1)[0]
    pattern = re.compile(rf"(INTERCONNECT \\\$gbuf\\\$core_clk/CLKO {re.escape(sdf_name(endpoint))}/\w+) "
                         r"\(0:0:0\) \(0:0:0\)")
    sdf = planted(routed, "skew", lambda text: pattern.sub(r"\1 (600:600:600) (600:600:600)", text))
    result, summary = hold(routed, "skew", sdf)
    assert result.returncode != 0
    assert summary["clocks"]["core_clk"]["slack_ns"] < 0
    assert any("core_clk misses hold" in error for error in summary["errors"])


def test_edge_clock_skew_at_gearing_fails(routed, passing):
    pattern = re.compile(r"(INTERCONNECT tx_eclk\\\$eclk3_0\\\$buffer/ECLKO tx_lane_p\\\[0\\\]\\\$tr_io\\\$IOL/ECLK) "
                         r"\(0:0:0\) \(0:0:0\)")
    sdf = planted(routed, "gearing", lambda text: pattern.sub(r"\1 (300:300:300) (300:300:300)", text))
    result, summary = hold(routed, "gearing", sdf)
    assert result.returncode != 0
    assert summary["boundary"]["tx_lane_p[0]$tr_io$IOL"]["hold_ns"] < 0
    assert summary["clocks"]["tx_eclk"]["slack_ns"] < 0


def test_cut_data_delay_fails(routed, passing):
    start = passing["clocks"]["rx_clk"]["startpoint"].rsplit("/", 1)[0]
    end = passing["clocks"]["rx_clk"]["endpoint"]

    def cut(text):
        text = re.sub(rf"(INTERCONNECT {re.escape(sdf_name(start))}/Q {re.escape(sdf_name(end))}) \([^)]*\) \([^)]*\)",
                      r"\1 (0:0:0) (0:0:0)", text)
        cell = text.index(f"(INSTANCE {sdf_name(start)})")
        return text[:cell] + re.sub(r"\(IOPATH CLK Q \([^)]*\) \([^)]*\)\)", "(IOPATH CLK Q (0:0:0) (0:0:0))",
                                    text[cell:], count=1)

    result, summary = hold(routed, "cut", planted(routed, "cut", cut))
    assert result.returncode != 0
    assert summary["clocks"]["rx_clk"]["slack_ns"] < 0


def test_unparsed_text_fails(routed):
    sdf = planted(routed, "unparsed", lambda text: text.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ps) \"open", 1))
    result, summary = hold(routed, "unparsed", sdf)
    assert result.returncode != 0 and summary is None
    assert "unparsed" in result.stderr or "unbalanced" in result.stderr


def test_unknown_section_fails(routed):
    sdf = planted(routed, "section", lambda text: text.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ps)\n  (VOLTAGE 1.1)", 1))
    result, _ = hold(routed, "section", sdf)
    assert result.returncode != 0
    assert "unknown section VOLTAGE" in result.stderr


def test_foreign_instance_fails(routed):
    sdf = planted(routed, "foreign", lambda text: re.sub(r"\(INSTANCE (link_rx\.rx_data_TRELLIS_FF_Q_1)\)",
                                                         r"(INSTANCE \1_elsewhere)", text, count=1))
    result, _ = hold(routed, "foreign", sdf)
    assert result.returncode != 0
    assert "link_rx.rx_data_TRELLIS_FF_Q_1_elsewhere has no cell in the netlist" in result.stderr


def test_missing_interconnect_fails(routed):
    sdf = planted(routed, "interconnect", lambda text: re.sub(r"\n\s*\(INTERCONNECT [^\n]*/RXDATA0 [^\n]*", "", text,
                                                              count=1))
    result, _ = hold(routed, "interconnect", sdf)
    assert result.returncode != 0
    assert "has no SDF interconnect" in result.stderr


def test_missing_cell_delay_fails(routed):
    sdf = planted(routed, "iopath", lambda text: re.sub(r"\n\s*\(IOPATH A F [^\n]*", "", text, count=1))
    result, _ = hold(routed, "iopath", sdf)
    assert result.returncode != 0
    assert "no delay for A to F" in result.stderr


def test_unknown_sequential_cell_fails(routed):
    netlist = json.loads((routed / "routed.json").read_text())
    cells = netlist["modules"]["top"]["cells"]
    flop = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF")
    cells[flop]["parameters"]["CLKMUX"] = "INV"
    path = routed / "inverted.json"
    path.write_text(json.dumps(netlist))
    result, _ = hold(routed, "inverted", netlist=path)
    assert result.returncode != 0
    assert f"cell {flop}: TRELLIS_FF with CLKMUX=INV is not known to the check" in result.stderr

    cells[flop]["parameters"]["CLKMUX"] = "CLK"
    cells[flop]["type"] = "TRELLIS_LATCH"
    path.write_text(json.dumps(netlist))
    result, _ = hold(routed, "latch", netlist=path)
    assert result.returncode != 0
    assert f"cell {flop}: type TRELLIS_LATCH is not known to the check" in result.stderr


def test_clock_without_hold_path_fails(routed, passing):
    out = routed / "missing"
    shutil.copytree(routed / "pass", out)
    paths = json.loads((out / "paths.json").read_text())
    paths["checks"] = [c for c in paths["checks"] if c["target_clock"] != "bus_clk"]
    (out / "paths.json").write_text(json.dumps(paths))
    result = run("python3", "syn/sta/summary.py", out, out / "summary.json")
    assert result.returncode != 0
    assert "clock bus_clk has no hold path" in result.stdout


def test_pnr_summary_takes_hold(routed, passing, hierarchy):
    run_dir = routed / "runs" / "img32-48"
    (run_dir / "hold-1").mkdir(parents=True)
    shutil.copy(routed / "pnr-1.log", run_dir / "pnr-1.log")
    shutil.copy(routed / "pass" / "summary.json", run_dir / "hold-1" / "summary.json")

    # the summary also wants a floorplan report and the synthesized shell units, which the routed
    # shell-only design lacks, so an empty report and the design's own netlist stand in
    floorplan = {"regions": {}, "engine_multiplier_rows": {}, "violations": []}
    (run_dir / "floorplan-1.json").write_text(json.dumps(floorplan))
    shutil.copy(hierarchy / "top.json", run_dir / "adp_top.json")
    bitstream = run_dir / "adp_top-1.bit"
    bitstream.write_bytes(b"\xff")
    (run_dir / "time-1.txt").write_text("place_start 5.0\nroute_start 60.0\nwall 120.0\nstatus 0\n")
    result = run("python3", "syn/pnr_summary.py", routed / "runs", "48", "img32", "--", "1")
    assert result.returncode == 0, result.stdout
    assert "| tx_eclk | not timed |  | 0.150 | PASS |" in result.stdout

    bitstream.unlink()
    result = run("python3", "syn/pnr_summary.py", routed / "runs", "48", "img32", "--", "1")
    assert result.returncode != 0
    assert "| img32 | 1 | yes | bitstream | | | missing | FAIL |" in result.stdout
    bitstream.write_bytes(b"\xff")

    summary = json.loads((run_dir / "hold-1" / "summary.json").read_text())
    summary["clocks"]["engine_clk"]["slack_ns"] = -0.01
    (run_dir / "hold-1" / "summary.json").write_text(json.dumps(summary))
    result = run("python3", "syn/pnr_summary.py", routed / "runs", "48", "img32", "--", "1")
    assert result.returncode != 0
    assert re.search(r"\$glbnet\$engine_clk \| [0-9.]+ \| [0-9.]+ \| -0.010 \| FAIL", result.stdout)

    floorplan["violations"] = ["link_rx.word_TRELLIS_FF_Q lies at (10, 60), outside region ingress"]
    (run_dir / "floorplan-1.json").write_text(json.dumps(floorplan))
    result = run("python3", "syn/pnr_summary.py", routed / "runs", "48", "img32", "--", "1")
    assert result.returncode != 0
    assert "| floorplan: link_rx.word_TRELLIS_FF_Q lies at (10, 60), outside region ingress |" in result.stdout

    (run_dir / "hold-1" / "summary.json").unlink()
    result = run("python3", "syn/pnr_summary.py", routed / "runs", "48", "img32", "--", "1")
    assert result.returncode != 0
    assert "| missing | FAIL |" in result.stdout


def test_no_routed_result_fails_plainly(tmp_path):
    # a seed stopped at the time limit leaves no routed netlist or SDF, or empty ones, and the
    # hold folder of an earlier run must not outlive it
    netlist, sdf = tmp_path / "img32-52" / "routed-3.json", tmp_path / "img32-52" / "adp_top-3.sdf"
    out = tmp_path / "img32-52" / "hold-3"
    cases = [(None, None, f"no routed netlist {netlist}"), ("", "", f"no routed netlist {netlist}"),
             ("{}", None, f"no SDF {sdf}"), ("{}", "", f"no SDF {sdf}")]
    for netlist_text, sdf_text, reason in cases:
        out.mkdir(parents=True, exist_ok=True)
        (out / "summary.json").write_text('{"result": "PASS"}')
        for path, text in ((netlist, netlist_text), (sdf, sdf_text)):
            path.unlink(missing_ok=True)
            if text is not None:
                path.write_text(text)
        result = run("syn/sta/hold.sh", netlist, sdf, out)
        assert result.returncode == 1
        assert result.stderr == f"hold: FAIL, {reason}\n"
        assert result.stdout == ""
        assert not out.exists()
