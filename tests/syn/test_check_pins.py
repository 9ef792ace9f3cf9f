import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


@pytest.fixture
def tree(tmp_path):
    """A copy of the files that the pin and clock checks read."""
    for folder in ("doc", "rtl", "syn"):
        shutil.copytree(ROOT / folder, tmp_path / folder)
    return tmp_path


def edit(path, old, new):
    text = path.read_text()
    assert text.count(old) == 1, f"{old!r} is not once in {path}"
    path.write_text(text.replace(old, new))


def check_pins(tree):
    result = subprocess.run([sys.executable, "syn/check_pins.py", "doc/pins.rst", "syn/adp.lpf", "rtl/adp_top.sv"],
                            cwd=tree, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


def check_constraints(tree):
    result = subprocess.run([sys.executable, "syn/check_constraints.py"], cwd=tree, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout + result.stderr


def test_plan_passes(tree):
    assert check_pins(tree)[0] == 0
    assert check_constraints(tree)[0] == 0


def test_wrong_ball_in_the_plan_fails(tree):
    edit(tree / "doc/pins.rst", "rx_lane_p[2]   in     6     L2 ", "rx_lane_p[2]   in     6     L1 ")
    code, output = check_pins(tree)
    assert code == 1
    assert "rx_lane_p[2]: ball L1, constraint L2" in output


def test_lvds_output_off_the_true_pair_fails(tree):
    edit(tree / "syn/adp.lpf", 'LOCATE COMP "tx_lane_p[1]" SITE "K25"', 'LOCATE COMP "tx_lane_p[1]" SITE "J26"')
    edit(tree / "doc/pins.rst", "tx_lane_p[1]   out    3     K25   J26 ", "tx_lane_p[1]   out    3     J26   K25 ")
    code, output = check_pins(tree)
    assert code == 1
    assert "tx_lane_p[1]: LVDS on PR50B" in output


def test_second_vccio_in_a_bank_fails(tree):
    edit(tree / "syn/adp.lpf", 'IOBUF PORT "irq_n" IO_TYPE=LVCMOS33', 'IOBUF PORT "irq_n" IO_TYPE=LVCMOS25')
    edit(tree / "doc/pins.rst", "irq_n          LVCMOS33", "irq_n          LVCMOS25")
    code, output = check_pins(tree)
    assert code == 1
    assert "bank 1: standards need VCCIO 2.5 V, 3.3 V" in output


def test_missing_port_and_unparsed_row_fail(tree):
    edit(tree / "doc/pins.rst", "qspi_sck       LVCMOS33  \\-           \\-     \\-     down\n", "")
    edit(tree / "doc/pins.rst", "rst_n          in     1     B17", "rst_n          in     1     B17 B18")
    code, output = check_pins(tree)
    assert code == 1
    assert "qspi_sck: not in the I/O settings table" in output
    assert "row does not fit the table columns: rst_n" in output


def test_pull_left_to_the_device_default_fails(tree):
    edit(tree / "syn/adp.lpf", 'IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;',
         'IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;')
    code, output = check_pins(tree)
    assert code == 1
    assert "qspi_sck: no PULLMODE" in output


def test_wrong_pll_divider_fails(tree):
    edit(tree / "rtl/shell/adp_clocks.sv", ".CLKOS_DIV(8),", ".CLKOS_DIV(9),")
    code, output = check_constraints(tree)
    assert code == 1
    assert "engine_clk at 92.16 MHz, the rtl and constraints give 81.920 MHz" in output
    assert "CLKOS_DIV 8, EHXPLLL has 9" in output


def test_wrong_divider_in_the_plan_fails(tree):
    edit(tree / "doc/clocks.rst", "CLKFB_DIV     8 ", "CLKFB_DIV     9 ")
    code, output = check_constraints(tree)
    assert code == 1
    assert "CLKFB_DIV 9, EHXPLLL has 8" in output


def test_vco_out_of_range_fails(tree):
    edit(tree / "rtl/shell/adp_clocks.sv", ".CLKFB_DIV(8),", ".CLKFB_DIV(16),")
    code, output = check_constraints(tree)
    assert code == 1
    assert "EHXPLLL VCO at 1474.560 MHz, outside 400.0 to 800.0 MHz" in output


def test_feedback_from_another_output_fails(tree):
    edit(tree / "rtl/shell/adp_clocks.sv", '.FEEDBK_PATH("CLKOP"),', '.FEEDBK_PATH("CLKOS"),')
    code, output = check_constraints(tree)
    assert code == 1
    assert "EHXPLLL feedback from pll_clkop, FEEDBK_PATH names CLKOS" in output


def line_of(path, text):
    content = path.read_text()
    return content[:content.index(text)].count("\n") + 1


@pytest.mark.parametrize("old, new", [
    ('timeout "$limit" nextpnr-ecp5 ', 'timeout "$limit" nextpnr-ecp5 --timing-allow-fail '),
    ("  --post-route syn/floorplan_check.py \\\n", "  --post-route syn/floorplan_check.py --timing-allow-fail \\\n"),
], ids=["first line", "continuation line"])
def test_allow_fail_in_the_routed_call_fails(tree, old, new):
    # the routed call follows timeout and runs over several lines
    script = tree / "syn/pnr.sh"
    edit(script, old, new)
    code, output = check_constraints(tree)
    assert code == 1
    line = line_of(script, 'timeout "$limit" nextpnr-ecp5')
    assert f"ERROR pnr.sh:{line}: nextpnr-ecp5 with --timing-allow-fail\n" in output
    assert ", 1 errors" in output


def test_calls_anywhere_on_a_line_are_checked(tree):
    (tree / "syn/extra.sh").write_text("""\
device=(--85k --package CABGA554 --speed 8 --lpf syn/adp.lpf)
extra="--lpf-allow-unconstrained"
# nextpnr-ecp5 --timing-allow-fail in a comment
time nextpnr-ecp5 "${device[@]}" --timing-allow-fail -q
NEXTPNR_THREADS=2 nice -n 5 nextpnr-ecp5 "${device[@]}" \\
  --timing-allow-fail
log=$(nextpnr-ecp5 "${device[@]}" --timing-allow-fail 2>&1) || exit 1
if nextpnr-ecp5 "${device[@]}" $extra; then echo routed; fi
true && /usr/bin/nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf syn/adp.lpf --timing-allow-fail
nextpnr-ecp5 "${device[@]}" -q; echo "don't" >&2  # a quote in a comment isn't one
""")
    code, output = check_constraints(tree)
    assert code == 1
    found = [line for line in output.splitlines() if line.startswith("ERROR extra.sh")]
    assert found == ["ERROR extra.sh:4: nextpnr-ecp5 with --timing-allow-fail",
                     "ERROR extra.sh:5: nextpnr-ecp5 with --timing-allow-fail",
                     "ERROR extra.sh:7: nextpnr-ecp5 with --timing-allow-fail",
                     "ERROR extra.sh:8: nextpnr-ecp5 with --lpf-allow-unconstrained",
                     "ERROR extra.sh:9: nextpnr-ecp5 with --timing-allow-fail"]
    assert "9 place and route calls checked, 5 errors" in output


def test_no_routed_call_fails(tree):
    edit(tree / "syn/pnr.sh", 'timeout "$limit" nextpnr-ecp5', '# timeout "$limit" nextpnr-ecp5')
    code, output = check_constraints(tree)
    assert code == 1
    assert "ERROR syn/pnr.sh: no nextpnr-ecp5 call that places and routes" in output
