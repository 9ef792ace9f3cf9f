from pathlib import Path

import pytest

import make_cases
from adp import fixed, link

CASES = Path(__file__).resolve().parents[1] / "cases"
DIGITS = {"report.hex": 16, "result.hex": 16, "y.hex": 12, "u.hex": 9, "grid.hex": 36,
          "pairlist.hex": 16, "weights.hex": 16, "ramp.hex": 16}


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == f"// {make_cases.MARK}"
    return lines[1:]


def case_files(root):
    return sorted(p.relative_to(root) for p in root.glob("nh*_bins*/**/*") if p.is_file())


def test_cases_up_to_date(tmp_path):
    make_cases.main([str(tmp_path)])
    fresh = case_files(tmp_path)
    assert fresh, "generator wrote no cases"
    assert case_files(CASES) == fresh
    for name in fresh:
        assert (CASES / name).read_bytes() == (tmp_path / name).read_bytes(), f"{name} is stale"


@pytest.mark.parametrize("nh,bins,name", make_cases.CASES)
def test_case_files(nh, bins, name):
    folder = make_cases.case_folder(CASES, nh, bins, name)
    sizes = fixed.check_sizes(nh, bins)
    for file, digits in DIGITS.items():
        lines = read_hex(folder / file)
        assert all(len(line) == digits for line in lines), file

    report = link.decode_report([int(w, 16) for w in read_hex(folder / "report.hex")], nh, bins)
    assert report.status == link.STATUS_NORMAL
    result = link.decode_result([int(w, 16) for w in read_hex(folder / "result.hex")])
    assert result.check_ok and result.crc_ok and result.tag == report.tag and result.user == report.user

    pairs = len(result.pairs)
    assert len(read_hex(folder / "y.hex")) == sizes.elements * 32
    assert len(read_hex(folder / "grid.hex")) == sizes.words
    assert len(read_hex(folder / "pairlist.hex")) == 1 + pairs
    assert len(read_hex(folder / "weights.hex")) == pairs * sizes.elements // 2
    assert len(read_hex(folder / "ramp.hex")) == pairs * bins


# the cases that the full_load scenario of the top-level bench repeats
FULL_LOAD = [(nh, 48, name) for nh in (4, 8) for name in ("multipath", "weak", "saturated")]
FULL_LOAD += [(4, 52, "wide"), (8, 52, "wide")]


@pytest.mark.parametrize("nh,bins,name", FULL_LOAD)
def test_full_load_case_takes_every_pass(nh, bins, name):
    folder = make_cases.case_folder(CASES, nh, bins, name)
    report = link.decode_report([int(w, 16) for w in read_hex(folder / "report.hex")], nh, bins)
    assert report.status == link.STATUS_NORMAL
    extraction = fixed.extract(report.xi, report.xq, nh, bins, stop_shift=16)
    passes = extraction.search.passes
    assert len(passes) == 16 and all(step.taken for step in passes)
    assert len(extraction.pairs) == 16
