from pathlib import Path

from adp import gen_tables

ROOT = Path(__file__).resolve().parents[2]


def test_package_matches_its_generator(tmp_path):
    written = tmp_path / "adp_tables_pkg.sv"
    gen_tables.main(written)
    assert written.read_text() == (ROOT / "rtl" / "adp_tables_pkg.sv").read_text()
