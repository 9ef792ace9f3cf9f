import csv
import re
import sys

from conftest import ROOT, run
from shell_table import COLUMNS, shell_table

CASE = ROOT / "tests/cases/sta/crossings.csv"


def check(routed, table, netlist=None):
    result = run(sys.executable, "syn/check_crossings.py", netlist or routed / "routed.json", routed / "top.sdf",
                 "--commit", "test", "--table", table)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def edited(path, change):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    rows = change(rows)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return path


def test_shell_crossings_pass(routed, tmp_path):
    kept, added = shell_table(ROOT, CASE, tmp_path / "crossings.csv")
    assert {row["Carries"] for row in kept} >= {"elastic FIFO write pointer", "transmit divider reset"}
    code, output = check(routed, tmp_path / "crossings.csv")
    assert code == 0
    assert f"in {len(kept) + len(added)} of {len(kept) + len(added)} table rows, 0 failures" in output


def test_undeclared_crossing_fails(routed, tmp_path):
    table = tmp_path / "crossings.csv"
    shell_table(ROOT, CASE, table)
    edited(table, lambda rows: [row for row in rows if row["Carries"] != "frame sent"])
    code, output = check(routed, table)
    assert code == 1
    assert re.search(r"ERROR undeclared crossing core_clk to engine_clk: \S+ to sent_sync\.meta", output)


def test_reversed_row_fails(routed, tmp_path):
    table = tmp_path / "crossings.csv"
    shell_table(ROOT, CASE, table)

    def reverse(rows):
        for row in rows:
            if row["Carries"] == "link aligned":
                row["From"], row["To"] = row["To"], row["From"]
        return rows

    code, output = check(routed, edited(table, reverse))
    assert code == 1
    assert re.search(r"\| core_clk \| rx_clk \| link aligned \|.*\| FAIL, not in the netlist \|", output)
    assert "ERROR undeclared crossing rx_clk to core_clk: link_rx.aligned to link_rx.aligned_sync.meta" in output

