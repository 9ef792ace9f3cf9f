import inspect

import numpy as np
import pytest

import make_cases
from adp import channel, fixed, link, reference
from adp.tables import dirichlet

IMAGES = [(4, 48), (8, 48)]


def positions(pairs):
    return [(pair.bh, pair.bv, pair.d) for pair in pairs]


def case_report(nh, bins, name):
    sizes = fixed.check_sizes(nh, bins)
    index = make_cases.CASES.index((nh, bins, name))
    return make_cases.make_report(name, sizes, np.random.default_rng([make_cases.SEED, nh, bins, index]))


def check_ranges(extraction):
    yi, yq = extraction.y
    assert max(np.abs(yi).max(), np.abs(yq).max()) < 1 << 23
    assert -16 <= extraction.shift <= 8
    ui, uq = extraction.u
    assert max(np.abs(ui).max(), np.abs(uq).max()) <= 65536
    for part in (*extraction.t, *extraction.g):
        assert np.abs(part).max() < 92700
    for pick in extraction.search.picks:
        assert 0 < pick.power < 1 << 37
    for part in (*extraction.search.residual,):
        assert np.abs(part).max() <= fixed.CELL_MAX


def test_rounding():
    assert fixed.rnd(5, 1) == 3 and fixed.rnd(-5, 1) == -2 and fixed.rnd(-6, 1) == -3
    assert fixed.rnd(-3, -2) == -12 and fixed.rnd(7, 0) == 7
    assert list(fixed.sat(np.array([-200000, 131071, 131072]))) == [-131071, 131071, 131071]


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_on_grid_path_lands_on_its_cell(nh, bins):
    sizes = fixed.check_sizes(nh, bins)
    path = channel.Path(*channel.on_grid(sizes, 1, 6, 9), (20000.0, 0.0))
    hc = channel.synthesize(sizes, [path])
    xi, xq = channel.quantize(hc)
    extraction = fixed.extract(xi, xq, nh, bins)
    assert positions(extraction.pairs) == [(1, 6, 9)]
    assert extraction.search.passes[-1].taken is False


@pytest.mark.parametrize("nh,bins", IMAGES + [(4, 52), (8, 52)])
def test_grid_words_round_trip(nh, bins):
    sizes = fixed.check_sizes(nh, bins)
    rng = np.random.default_rng(1)
    gi = rng.integers(-fixed.CELL_MAX, fixed.CELL_MAX + 1, (2, sizes.beams, 32))
    gq = rng.integers(-fixed.CELL_MAX, fixed.CELL_MAX + 1, (2, sizes.beams, 32))
    words = fixed.grid_words(sizes, gi, gq)
    assert len(words) == sizes.words and max(words) < 1 << 144
    back_i, back_q = fixed.cells_from_words(sizes, words)
    assert np.array_equal(back_i, gi) and np.array_equal(back_q, gq)

    # word 1 of beam 0 holds delay bins 2 and 3, polarization 0 of bin 2 on top
    assert words[1] >> 108 == fixed.cell_bits(gi[0, 0, 2], gq[0, 0, 2])
    assert words[1] & ((1 << 36) - 1) == fixed.cell_bits(gi[1, 0, 3], gq[1, 0, 3])


def isolated_grid(sizes, cells):
    gi = np.zeros((2, sizes.beams, 32), dtype=np.int64)
    gq = np.zeros_like(gi)
    for (b, d), value in cells.items():
        gi[0, b, d] = value
    return gi, gq


def isolated_kernels(sizes):
    # a kernel of 1 at offset 0 only, so a cancel clears exactly the picked cell
    kernel_h = np.zeros(4 * sizes.nh - 1, dtype=np.int64)
    kernel_v = np.zeros(15, dtype=np.int64)
    kernel_d = np.zeros(63, dtype=np.int64)
    kernel_h[2 * sizes.nh - 1] = kernel_v[7] = kernel_d[31] = 65536
    return {"kernel_h": kernel_h, "kernel_v": kernel_v, "kernel_d": kernel_d}


def test_stop_rule_threshold():
    sizes = fixed.check_sizes(4, 48)
    kernels = isolated_kernels(sizes)

    # P1 = 2**32, so a pick needs at least 2**16
    gi, gq = isolated_grid(sizes, {(5, 3): 65536, (9, 9): 256, (10, 1): 255})
    search = fixed.pick_and_cancel(sizes, gi, gq, **kernels)
    assert [p.power for p in search.picks] == [1 << 32, 1 << 16]
    assert len(search.passes) == 3 and not search.passes[-1].taken

    search = fixed.pick_and_cancel(sizes, gi, gq, stop_shift=24, **kernels)
    assert [p.power for p in search.picks] == [1 << 32, 1 << 16, 255 ** 2]


def test_ties_and_sort_order():
    sizes = fixed.check_sizes(4, 48)
    kernels = isolated_kernels(sizes)
    gi, gq = isolated_grid(sizes, {(40, 7): 900, (3, 30): 1000, (3, 31): -1000, (12, 2): 1000})
    search = fixed.pick_and_cancel(sizes, gi, gq, **kernels)
    assert [p.address for p in search.picks] == [3 * 32 + 30, 3 * 32 + 31, 12 * 32 + 2, 40 * 32 + 7]
    assert [p.order for p in search.pairs] == [0, 1, 2, 3]


def test_sort_keeps_pick_order_on_equal_power():
    picks = [fixed.Pick(n, 0, 0, n, n, (0, 0), (0, 0), power) for n, power in enumerate([5, 9, 5, 9])]
    assert [p.order for p in sorted(picks, key=lambda p: -p.power)] == [1, 3, 0, 2]


def test_sixteen_picks_at_most():
    sizes = fixed.check_sizes(8, 48)
    cells = {(b, b % 32): 1000 + b for b in range(40)}
    gi, gq = isolated_grid(sizes, cells)
    search = fixed.pick_and_cancel(sizes, gi, gq, **isolated_kernels(sizes))
    assert len(search.picks) == 16 and len(search.passes) == 16
    assert all(step.taken for step in search.passes)


def test_descriptor_fields():
    pick = fixed.Pick(15, 15, 7, 31, 0, (0, 0), (0, 0), (1 << 37) - 1)
    word = fixed.descriptor(pick)
    assert word == 0xFFFF_001F_FFFF_FFFF
    fields = fixed.parse_descriptor(word)
    assert (fields["bh"], fields["bv"], fields["d"], fields["order"], fields["zero"]) == (15, 7, 31, 15, 0)

    first = fixed.pair_list_words([pick], -16, slot=9)[0]
    assert first == (0b10000 << 9) | (1 << 4) | 9


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_weak_report(nh, bins):
    xi, xq = case_report(nh, bins, "weak")
    assert 10 <= max(np.abs(xi).max(), np.abs(xq).max()) < 100
    extraction = fixed.extract(xi, xq, nh, bins)
    check_ranges(extraction)
    assert extraction.shift < 0
    assert 32768 <= max(np.abs(extraction.u[0]).max(), np.abs(extraction.u[1]).max()) <= 65536
    assert len(extraction.pairs) == 16


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_saturated_report(nh, bins):
    xi, xq = case_report(nh, bins, "saturated")
    assert np.count_nonzero(np.abs(xi) == 32767) + np.count_nonzero(np.abs(xq) == 32767) > xi.size // 2
    extraction = fixed.extract(xi, xq, nh, bins)
    check_ranges(extraction)
    assert extraction.shift > 0


@pytest.mark.parametrize("nh,bins", [(4, 52), (8, 52)])
def test_largest_delay_output(nh, bins):
    # full-scale samples whose signs follow the phasor of one delay bin give the largest y
    sizes = fixed.check_sizes(nh, bins)
    t = fixed.tables(nh, bins)
    d = 5
    index = ((2 * np.arange(bins) - bins + 1) * d) % (4 * bins)
    cos, sin = t.delay_cos[index], t.delay_sin[index]
    xi = np.tile(32767 * np.where(cos >= 0, 1, -1), (sizes.elements, 1))
    xq = np.tile(-32767 * np.where(sin >= 0, 1, -1), (sizes.elements, 1))
    extraction = fixed.extract(xi, xq, nh, bins)
    check_ranges(extraction)
    assert extraction.peak == fixed.rnd(int(np.sum(32767 * (np.abs(cos) + np.abs(sin)))), 15)
    assert extraction.peak >= 1 << 22 and extraction.shift == 7


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_zero_report(nh, bins):
    xi, xq = case_report(nh, bins, "zero")
    extraction = fixed.extract(xi, xq, nh, bins)
    assert extraction.peak == 0 and extraction.shift == -16
    assert extraction.pairs == [] and len(extraction.search.passes) == 1
    assert all(w == 0 for w in extraction.grid_words())
    assert extraction.pair_list_words() == [(0b10000 << 9)]


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_single_path_stops_early(nh, bins):
    xi, xq = case_report(nh, bins, "single")
    extraction = fixed.extract(xi, xq, nh, bins)
    assert len(extraction.pairs) == 1 and len(extraction.search.passes) == 2


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_close_paths_no_duplicates(nh, bins):
    xi, xq = case_report(nh, bins, "close")
    extraction = fixed.extract(xi, xq, nh, bins)
    found = positions(extraction.pairs)
    assert len(found) == len(set(found))
    sizes = extraction.sizes
    assert set(found[:2]) == {(nh - 1, 3, 10), (nh, 4, 11)}

    # the search without exclusion takes the first position again
    repeated = positions(fixed.extract(xi, xq, nh, bins, exclude=False).pairs)
    assert len(repeated) > len(set(repeated))
    assert sizes.positions > len(found)


def modulo_kernel(n):
    # entry for signed offset delta holds the kernel at delta mod 2n
    return np.array([round(65536 * dirichlet(n, delta % (2 * n))) for delta in range(-2 * n + 1, 2 * n)],
                    dtype=np.int64)


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_edge_beams_match_reference(nh, bins):
    sizes = fixed.check_sizes(nh, bins)
    rng = np.random.default_rng([make_cases.SEED, nh, bins, make_cases.CASES.index((nh, bins, "edges"))])
    report = channel.generate(nh, bins, rng, paths=make_cases.edge_paths(sizes), backoff_db=1.0, snr_db=40.0)

    model = positions(fixed.extract(report.xi, report.xq, nh, bins).pairs)
    exact = positions(reference.extract(report.hc, nh, bins))
    last_h, last_v = sizes.beams_h - 1, sizes.beams_v - 1
    corners = [(0, 0, 0), (last_h, last_v, 31), (0, last_v, 7), (last_h, 0, 20)]
    assert model[:4] == corners == exact[:4]
    assert model[:8] == exact[:8]

    # the same search with kernels indexed modulo the beam axis drifts from the reference
    gi, gq = fixed.extract(report.xi, report.xq, nh, bins).g
    wrapped = fixed.pick_and_cancel(sizes, gi, gq, kernel_h=modulo_kernel(nh), kernel_v=modulo_kernel(4))
    assert positions(wrapped.pairs)[:8] != exact[:8]


def test_modulo_kernel_differs_only_across_the_wrap():
    for n in (4, 8):
        signed = fixed.tables(n, 48).kernel_h if n in (4, 8) else None
        wrapped = modulo_kernel(n)
        assert np.array_equal(signed[2 * n - 1:], wrapped[2 * n - 1:])
        assert np.array_equal(signed[:2 * n - 1], -wrapped[:2 * n - 1])


def test_weights_take_no_samples():
    assert list(inspect.signature(fixed.weights).parameters) == ["sizes", "bh", "bv"]
    assert list(inspect.signature(fixed.ramp).parameters) == ["sizes", "d"]


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_weights_ignore_uplink_phase(nh, bins):
    sizes = fixed.check_sizes(nh, bins)
    rng = np.random.default_rng([make_cases.SEED, nh, bins, make_cases.CASES.index((nh, bins, "edges"))])
    report = channel.generate(nh, bins, rng, paths=make_cases.edge_paths(sizes), backoff_db=1.0, snr_db=40.0)
    half = sizes.elements // 2
    base = fixed.extract(report.xi, report.xq, nh, bins)
    strong = len(make_cases.edge_paths(sizes))

    for common, second in [(0.7, 0.0), (-2.1, 0.0), (0.4, 1.9), (2.5, -1.2)]:
        rotation = np.exp(1j * np.array([common] * half + [common + second] * half))[:, None]
        xi, xq = channel.quantize(report.hc * rotation)
        rotated = fixed.extract(xi, xq, nh, bins)
        assert positions(rotated.pairs)[:strong] == positions(base.pairs)[:strong]
        for a, b in zip(rotated.pairs[:strong], base.pairs[:strong]):
            assert fixed.weight_words(sizes, a.bh, a.bv) == fixed.weight_words(sizes, b.bh, b.bv)
            assert fixed.ramp_words(sizes, a.d) == fixed.ramp_words(sizes, b.d)


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_weights_steer_to_their_beam(nh, bins):
    sizes = fixed.check_sizes(nh, bins)
    for bh, bv in [(0, 0), (sizes.beams_h - 1, 7), (nh, 4), (3, 6)]:
        table = reference.table_weights(sizes, bh, bv)
        exact = reference.exact_weights(sizes, bh, bv)
        assert np.abs(table - exact).max() < 1e-4
        assert np.array_equal(table[:sizes.elements // 2], table[sizes.elements // 2:])
    for d in (0, 1, 17, 31):
        table = reference.table_ramp(sizes, d)
        assert np.abs(table - reference.exact_ramp(sizes, d)).max() < 1e-4


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_ramp_removes_delay(nh, bins):
    sizes = fixed.check_sizes(nh, bins)
    path = channel.Path(*channel.on_grid(sizes, nh, 4, 13), (1.0, 1.0))
    hc = channel.synthesize(sizes, [path])
    pair = fixed.Pick(0, nh, 4, 13, 0, (0, 0), (0, 0), 1)

    # both PRBs of a bin see the bin's value, so the ramp loses cos(pi d / 4 BINS) in amplitude
    expected = 2 * np.cos(np.pi * 13 / (4 * bins)) ** 2
    assert reference.beamformed_power(sizes, hc, [pair]) == pytest.approx(expected, rel=1e-9)
    assert reference.beamformed_power(sizes, hc, [pair], exact=False) == pytest.approx(expected, rel=1e-5)
    other = fixed.Pick(0, nh, 4, 12, 0, (0, 0), (0, 0), 1)
    assert reference.beamformed_power(sizes, hc, [other]) < 1.0


@pytest.mark.parametrize("nh,bins", IMAGES)
def test_model_follows_reference_on_multipath(nh, bins):
    rng = np.random.default_rng(99)
    matches = 0
    for _ in range(20):
        report = channel.generate(nh, bins, rng, backoff_db=6.0)
        model = fixed.extract(report.xi, report.xq, nh, bins).pairs
        exact = reference.extract(report.hc, nh, bins)
        matches += set(positions(model[:8])) == set(positions(exact[:8]))
    assert matches >= 18


def test_result_frame_of_case():
    xi, xq = case_report(8, 48, "multipath")
    extraction = fixed.extract(xi, xq, 8, 48)
    result = link.decode_result(link.normal_result(extraction, 1, 1, 1))
    assert [p["power"] for p in result.pairs] == sorted((p["power"] for p in result.pairs), reverse=True)
