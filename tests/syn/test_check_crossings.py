import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/crossings"
CHECK = [sys.executable, str(ROOT / "syn/check_crossings.py")]


def route_pair(folder, design=CASE / "pair.sv"):
    sources = [ROOT / "rtl/shell/adp_afifo.sv", ROOT / "rtl/shell/adp_sync.sv", ROOT / "rtl/shell/adp_reset_sync.sv",
               design]
    environment = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", f"read_slang {' '.join(map(str, sources))} --top pair; "
                    f"synth_ecp5 -top pair -json {folder}/pair.json"], check=True, env=environment)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1", "-q",
                    "--lpf", str(CASE / "pair.lpf"), "--json", str(folder / "pair.json"),
                    "--write", str(folder / "routed.json"), "--sdf", str(folder / "routed.sdf"),
                    "--log", str(folder / "pnr.log")], check=True)
    return folder


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    return route_pair(tmp_path_factory.mktemp("pair"))


def check(netlist, sdf, table=CASE / "crossings.csv"):
    result = subprocess.run(CHECK + [str(netlist), str(sdf), "--commit", "test", "--table", str(table)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_every_crossing_declared_and_bounded(routed):
    code, output = check(routed / "routed.json", routed / "routed.sdf")
    assert code == 0
    assert "0 failures" in output
    assert len(re.findall(r"\| pass \|", output)) == 6


def test_long_gray_bit_fails(routed, tmp_path):
    text = (routed / "routed.sdf").read_text()
    wire = re.compile(r"(\(INTERCONNECT \S+ fifo\.wr_gray_meta_TRELLIS_FF_Q\S*/M )\([\d:]+\) \([\d:]+\)\)")
    assert wire.search(text)
    (tmp_path / "long.sdf").write_text(wire.sub(r"\1(9000:9000:9000) (9000:9000:9000))", text, count=1))
    code, output = check(routed / "routed.json", tmp_path / "long.sdf")
    assert code == 1
    assert re.search(r"\| write pointer \|.*\| FAIL \|", output)


def test_extra_crossing_fails(routed, tmp_path):
    netlist = json.loads((routed / "routed.json").read_text())
    cells = next(iter(netlist["modules"].values()))["cells"]
    word = next(c for n, c in cells.items() if n.startswith("word_TRELLIS_FF_Q") and c["type"] == "TRELLIS_FF")
    level = next(c for n, c in cells.items() if n.startswith("level_TRELLIS_FF_Q") and c["type"] == "TRELLIS_FF")
    level["connections"]["CLK"] = word["connections"]["CLK"]
    (tmp_path / "extra.json").write_text(json.dumps(netlist))
    code, output = check(tmp_path / "extra.json", routed / "routed.sdf")
    assert code == 1
    assert "ERROR undeclared crossing b_clk to a_clk: marker_sync.stable to level" in output


def test_row_not_in_netlist_fails(routed, tmp_path):
    table = tmp_path / "crossings.csv"
    table.write_text((CASE / "crossings.csv").read_text() + "b_clk,a_clk,spare,adp_sync,spare,spare_sync.meta,delay,8.14\n")
    code, output = check(routed / "routed.json", routed / "routed.sdf", table)
    assert code == 1
    assert "FAIL, not in the netlist" in output


def test_bad_inputs_fail(routed, tmp_path):
    assert check(routed / "routed.json", tmp_path / "missing.sdf")[0] == 1
    shutil.copy(routed / "routed.sdf", tmp_path / "odd.sdf")
    with open(tmp_path / "odd.sdf", "a") as handle:
        handle.write("(INTERCONNECT a/B\n")
    code, output = check(routed / "routed.json", tmp_path / "odd.sdf")
    assert code == 1 and "unparsed line" in output


def test_unknown_structure_fails(routed, tmp_path):
    table = tmp_path / "crossings.csv"
    table.write_text((CASE / "crossings.csv").read_text().replace(",marker,adp_sync,", ",marker,two flops,"))
    code, output = check(routed / "routed.json", routed / "routed.sdf", table)
    assert code == 1
    assert "structure 'two flops' is not known to the check" in output


def test_synchronized_ram_read_fails(routed, tmp_path):
    # the words leave LUT RAM, which an adp_sync row does not take as a source
    table = tmp_path / "crossings.csv"
    table.write_text((CASE / "crossings.csv").read_text().replace(",words,LUT RAM read behind the write pointer,",
                                                                  ",words,adp_sync,"))
    code, output = check(routed / "routed.json", routed / "routed.sdf", table)
    assert code == 1
    assert re.search(r"\| words \| adp_sync \|.*\| FAIL, not one register through routing \|", output)
    assert re.search(r"ERROR a_clk to b_clk words \(adp_sync\): fifo\.memory\S*/F to fifo\.rd_data\S* "
                     r"starts at \S+ \(LUT RAM read\), not a register", output)


def test_second_path_into_synchronizer_fails(routed, tmp_path):
    # a word register of a_clk also drives the reset of the first marker flop
    netlist = json.loads((routed / "routed.json").read_text())
    cells = next(iter(netlist["modules"].values()))["cells"]
    word = next(n for n, c in cells.items() if n.startswith("word_TRELLIS_FF_Q") and c["type"] == "TRELLIS_FF")
    meta = next(n for n, c in cells.items()
                if n.startswith("marker_sync.meta_TRELLIS_FF_Q") and c["type"] == "TRELLIS_FF")
    cells[meta]["connections"]["LSR"] = cells[word]["connections"]["Q"]
    (tmp_path / "lsr.json").write_text(json.dumps(netlist))
    text = (routed / "routed.sdf").read_text()
    wire = f"(INTERCONNECT {word}/Q {meta}/LSR (100:100:100) (100:100:100))\n"
    first = text.index("(INTERCONNECT ")
    (tmp_path / "lsr.sdf").write_text(text[:first] + wire + text[first:])
    table = tmp_path / "crossings.csv"
    table.write_text((CASE / "crossings.csv").read_text().replace(",marker marker_sync.d,",
                                                                  ",marker marker_sync.d word,"))

    code, output = check(tmp_path / "lsr.json", tmp_path / "lsr.sdf", table)
    assert code == 1
    assert f"(adp_sync): {word}/Q to {meta}/LSR enters at LSR, not at the data input" in output
    assert f"2 paths meet in {meta}: from " in output
    assert output.rstrip().endswith(", 1 failures")


def test_logic_ahead_of_synchronizer_fails(tmp_path):
    # marker_sync takes an AND of two a_clk registers, which pulses when both change on one edge
    text = (CASE / "pair.sv").read_text()
    variant = text.replace(".d(marker)", ".d(marker & word[2])")
    assert variant != text, "pair.sv has no .d(marker)"
    (tmp_path / "pair.sv").write_text(variant)
    route_pair(tmp_path, tmp_path / "pair.sv")

    # word joins the row's sources, so that the LUT is the only fault
    table = (CASE / "crossings.csv").read_text()
    assert ",marker marker_sync.d," in table
    (tmp_path / "crossings.csv").write_text(table.replace(",marker marker_sync.d,", ",marker marker_sync.d word,"))

    code, output = check(tmp_path / "routed.json", tmp_path / "routed.sdf", tmp_path / "crossings.csv")
    assert code == 1
    assert re.search(r"\| a_clk \| b_clk \| marker \| adp_sync \|.*\| FAIL, not one register through routing \|",
                     output)
    for source in ("marker", "word"):
        assert re.search(rf"ERROR a_clk to b_clk marker \(adp_sync\): {source}\S*/Q to marker_sync\.meta\S*/\w+ "
                         r"passes through \S+ \(LUT4\)", output)
    assert "paths meet in marker_sync.meta" in output
    assert "undeclared" not in output
    assert output.rstrip().endswith(", 1 failures")


def test_reset_read_as_data_fails(tmp_path):
    # a_clk registers assert two b_clk resets, one at once and one through a synchronizer. each reset clears
    # a register of its own and is read by a b_clk register without a reset.
    text = (CASE / "pair.sv").read_text()
    resets = """
  adp_reset_sync direct_reset (.clk(b_clk), .rst_in(marker), .request(1'b0), .rst(direct_rst));
  adp_sync request_sync (.clk(b_clk), .d(word[2]), .q(request_b));
  adp_reset_sync synced_reset (.clk(b_clk), .rst_in(1'b0), .request(request_b), .rst(synced_rst));

  always_ff @(posedge b_clk or posedge direct_rst)
    if (direct_rst) direct_held <= 1'b0;
    else direct_held <= marker_b;

  always_ff @(posedge b_clk or posedge synced_rst)
    if (synced_rst) synced_held <= 1'b0;
    else synced_held <= marker_b;

  always_ff @(posedge b_clk) begin
    direct_seen <= direct_rst;
    synced_seen <= synced_rst;
  end

endmodule"""
    variant = text.replace("level <= marker_b;",
                           "level <= marker_b ^ direct_seen ^ synced_seen ^ direct_held ^ synced_held;")
    variant = variant.replace("logic       marker, marker_b;", "logic       marker, marker_b;\n"
                              "  logic       direct_rst, synced_rst, request_b, direct_seen, synced_seen;\n"
                              "  logic       direct_held, synced_held;")
    variant = variant.replace("\nendmodule", resets)
    assert variant.count("direct_seen") == 3, "pair.sv has no level <= marker_b, declaration or endmodule"
    (tmp_path / "pair.sv").write_text(variant)
    route_pair(tmp_path, tmp_path / "pair.sv")

    table = (CASE / "crossings.csv").read_text()
    table += ("a_clk,b_clk,reset request,adp_sync,word,request_sync.meta,delay,10.85\n"
              "a_clk,b_clk,reset assertion,adp_reset_sync,marker,module:adp_reset_sync,none,-\n")
    (tmp_path / "crossings.csv").write_text(table)
    code, output = check(tmp_path / "routed.json", tmp_path / "routed.sdf", tmp_path / "crossings.csv")
    assert code == 1
    assert re.search(r"ERROR undeclared crossing a_clk to b_clk: marker to direct_seen, 1 paths, first into "
                     r"direct_seen\S*/\w+ through the reset from direct_reset\S+", output)
    assert "synced_seen" not in output.split("|---|")[-1]
    assert output.rstrip().endswith(", 1 failures")


def test_no_routed_result_fails_plainly(tmp_path):
    # a seed stopped at the time limit leaves no routed netlist or SDF, or empty ones
    netlist, sdf = tmp_path / "img32-52" / "routed-3.json", tmp_path / "img32-52" / "adp_top-3.sdf"
    netlist.parent.mkdir()
    cases = [(None, None, f"no routed netlist {netlist}"), ("", "", f"no routed netlist {netlist}"),
             ("{}", None, f"no SDF {sdf}"), ("{}", "", f"no SDF {sdf}")]
    for netlist_text, sdf_text, reason in cases:
        for path, text in ((netlist, netlist_text), (sdf, sdf_text)):
            path.unlink(missing_ok=True)
            if text is not None:
                path.write_text(text)
        result = subprocess.run(CHECK + [str(netlist), str(sdf), "--commit", "test"], capture_output=True, text=True)
        assert result.returncode == 1
        assert result.stdout == f"crossings: FAIL, {reason}\n"
        assert result.stderr == ""


def test_netlist_without_modules_fails(tmp_path):
    for text in ("[]", '{"modules": []}', '{"creator": "nextpnr"}'):
        (tmp_path / "routed.json").write_text(text)
        (tmp_path / "routed.sdf").write_text("(DELAYFILE\n)\n")
        result = subprocess.run(CHECK + [str(tmp_path / "routed.json"), str(tmp_path / "routed.sdf"), "--commit",
                                         "test"], capture_output=True, text=True)
        assert result.returncode == 1
        assert "Traceback" not in result.stderr
        assert "0 modules, expected one routed top" in result.stdout


def shared_block(tmp_path, selected):
    """Two flip-flops of engine_clk drive the RST0 and RST1 lines of one multiplier block; the multiplier
    on core_clk has its registers on the line named by selected."""
    sys.path.insert(0, str(ROOT / "syn"))
    import check_crossings

    def flop(clock, output):
        return {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                "connections": {"CLK": [clock], "DI": [output], "Q": [output]}}

    registers = {f"REG_{stage}_{kind}": value for stage in ("INPUTA", "INPUTB", "OUTPUT")
                 for kind, value in (("CLK", "CLK1"), ("RST", selected))}
    multiplier = {"type": "MULT18X18D", "parameters": registers, "attributes": {},
                  "port_directions": {"CLK0": "input", "CLK1": "input", "RST0": "input", "RST1": "input",
                                      "P0": "output"},
                  "connections": {"CLK0": [2], "CLK1": [3], "RST0": [4], "RST1": [5], "P0": [6]}}
    sink = flop(3, 6)
    sink["connections"]["DI"] = [6]
    netlist = {"modules": {"top": {
        "cells": {"zero_a": flop(2, 4), "zero_b": flop(2, 5), "multiplier": multiplier, "sink": sink},
        "netnames": {"$glbnet$engine_clk": {"bits": [2]}, "$glbnet$core_clk": {"bits": [3]},
                     "zero_a": {"bits": [4]}, "zero_b": {"bits": [5]}, "product": {"bits": [6]}}}}}
    path = tmp_path / f"block-{selected}.json"
    path.write_text(json.dumps(netlist))
    design = check_crossings.Design(path)
    wires = {(("zero_a", "Q"), ("multiplier", "RST0")): (0.5, 0.5),
             (("zero_b", "Q"), ("multiplier", "RST1")): (0.5, 0.5),
             (("multiplier", "P0"), ("sink", "DI")): (0.5, 0.5)}
    arcs = {("zero_a", "CLK", "Q"): (0.4, 0.4), ("zero_b", "CLK", "Q"): (0.4, 0.4),
            ("multiplier", "CLK0", "P0"): (1.0, 1.0)}
    setups = {("multiplier", "RST0"): (None, "CLK0"), ("multiplier", "RST1"): (None, "CLK0"),
              ("sink", "DI"): (None, "CLK")}
    return check_crossings.Timing(design, (wires, arcs, setups))


def test_unselected_multiplier_line_carries_nothing(tmp_path):
    # the registers on RST1: only the line they select is captured, so zero_b's path is a crossing
    timing = shared_block(tmp_path, "RST1")
    assert ("multiplier", "RST0") not in timing.capture
    assert timing.capture[("multiplier", "RST1")] == "core_clk"
    assert set(timing.find()) == {("multiplier", "RST1")}

    # with the registers on RST0 instead, zero_a's path is the crossing
    timing = shared_block(tmp_path, "RST0")
    assert set(timing.find()) == {("multiplier", "RST0")}
