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
    # the image folders are generated, the other folders hold inputs written by hand
    return sorted(p.relative_to(root) for folder in root.glob("nh*_bins*") for p in folder.rglob("*") if p.is_file())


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


def meta(folder):
    lines = (folder / "meta.txt").read_text().splitlines()
    return dict(line.split(" = ") for line in lines if not line.startswith("#"))


@pytest.mark.parametrize("nh,bins,base,shift", make_cases.VARIANTS)
def test_stop_shift_variant(nh, bins, base, shift):
    base_folder = make_cases.case_folder(CASES, nh, bins, base)
    folder = make_cases.case_folder(CASES, nh, bins, f"{base}_shift{shift}")
    assert (folder / "report.hex").read_bytes() == (base_folder / "report.hex").read_bytes()
    pairs = [int(meta(f)["pairs"]) for f in (base_folder, folder)]
    assert pairs[0] != pairs[1]

    # a value that takes some bits from each stops at a pass that both values take
    changed = shift ^ fixed.STOP_SHIFT
    mixed = [m for m in range(64) if (m ^ shift) & ~changed == 0 and m not in (shift, fixed.STOP_SHIFT)]
    lines = (base_folder / "picks.txt").read_text().splitlines()
    powers = [int(line.split()[9]) for line in lines if not line.startswith("#")]
    assert any(powers[k - 1] < powers[0] >> m for m in mixed for k in range(3, min(pairs) + 1))


# the cases that the full_load scenario of the top-level bench repeats
FULL_LOAD = [(nh, bins, name) for nh in (4, 8) for bins in (48, 52) for name in ("multipath", "weak", "saturated")]


@pytest.mark.parametrize("nh,bins,name", FULL_LOAD)
def test_full_load_case_takes_every_pass(nh, bins, name):
    folder = make_cases.case_folder(CASES, nh, bins, name)
    report = link.decode_report([int(w, 16) for w in read_hex(folder / "report.hex")], nh, bins)
    assert report.status == link.STATUS_NORMAL
    extraction = fixed.extract(report.xi, report.xq, nh, bins, stop_shift=16)
    passes = extraction.search.passes
    assert len(passes) == 16 and all(step.taken for step in passes)
    assert len(extraction.pairs) == 16


def taken_powers(folder):
    lines = (folder / "picks.txt").read_text().splitlines()
    return [int(line.split()[9]) for line in lines if not line.startswith("#") and line.split()[10] == "1"]


# what the benches expect of the named cases in every image
IMAGES = sorted({(nh, bins) for nh, bins, _ in make_cases.CASES})


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_named_cases(nh, bins):
    def folder(name):
        return make_cases.case_folder(CASES, nh, bins, name)

    names = {name for image_nh, image_bins, name in make_cases.CASES if (image_nh, image_bins) == (nh, bins)}
    assert names >= set(make_cases.NAMES) | {"opposed"}

    assert int(meta(folder("zero"))["pairs"]) == 0
    assert (int(meta(folder("single"))["passes"]), int(meta(folder("single"))["pairs"])) == (2, 1)

    # the sorted insert moves a pick above an earlier one
    powers = taken_powers(folder("opposed"))
    assert any(powers[k] > min(powers[:k]) for k in range(1, len(powers)))

    report = link.decode_report([int(w, 16) for w in read_hex(folder("saturated") / "report.hex")], nh, bins)
    assert sum(abs(int(x)) == fixed.SAMPLE_MAX for part in (report.xi, report.xq) for x in part.flat) > 1000
    report = link.decode_report([int(w, 16) for w in read_hex(folder("weak") / "report.hex")], nh, bins)
    assert max(abs(int(x)) for part in (report.xi, report.xq) for x in part.flat) < 64
