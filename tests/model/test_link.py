import numpy as np
import pytest

from adp import fixed, link


def random_samples(rng, sizes):
    shape = (sizes.elements, sizes.bins)
    return rng.integers(-32767, 32768, shape), rng.integers(-32767, 32768, shape)


def test_check_values():
    assert link.crc16(b"123456789") == 0x29B1
    assert link.crc32(b"123456789") == 0x0376E6E7


@pytest.mark.parametrize("nh,bins", [(4, 48), (8, 48), (4, 52), (8, 52)])
def test_report_round_trip(nh, bins):
    sizes = fixed.check_sizes(nh, bins)
    xi, xq = random_samples(np.random.default_rng(nh * bins), sizes)
    words = link.encode_report(0xBEEF, 0x1234, xi, xq, nh, bins)

    assert len(words) == 3 + sizes.elements * bins // 2
    assert words[0] == link.SYNC
    assert (words[1] >> 24) & 0xFF == sizes.size_code
    assert all(0 <= w < 1 << 64 for w in words) and words[-1] & 0xFFFFFFFF == 0

    report = link.decode_report(words, nh, bins)
    assert report.status == link.STATUS_NORMAL
    assert (report.tag, report.user, report.sizes) == (0xBEEF, 0x1234, sizes)
    assert np.array_equal(report.xi, xi) and np.array_equal(report.xq, xq)


def test_payload_order():
    sizes = fixed.check_sizes(4, 48)
    xi = np.zeros((sizes.elements, sizes.bins), dtype=np.int64)
    xq = np.zeros_like(xi)
    xi[0, 0], xq[0, 0], xi[0, 1], xq[0, 1] = 1, -1, -32767, 2
    xi[1, 0] = 5
    words = link.encode_report(0, 0, xi, xq, 4, 48)
    assert words[2] == 0x0001FFFF_80010002
    assert words[2 + 24] == 0x00050000_00000000


def test_report_errors():
    sizes = fixed.check_sizes(8, 48)
    xi, xq = random_samples(np.random.default_rng(3), sizes)
    good = link.encode_report(7, 9, xi, xq, 8, 48)

    bad = list(good)
    bad[500] ^= 1 << 17
    assert link.decode_report(bad, 8, 48).status == link.STATUS_CRC

    bad = list(good)
    bad[-1] ^= 1 << 63
    assert link.decode_report(bad, 8, 48).status == link.STATUS_CRC

    bad = list(good)
    bad[1] ^= 1 << 40
    assert link.decode_report(bad, 8, 48).status == link.STATUS_HEADER

    bad = list(good)
    bad[1] = link.report_header(7, 9, 5)
    assert link.decode_report(bad, 8, 48).status == link.STATUS_HEADER

    bad = good[:700] + [link.SYNC] + good[700:]
    assert link.decode_report(bad, 8, 48).status == link.STATUS_TRUNCATED
    assert link.decode_report(good[:-1], 8, 48).status == link.STATUS_TRUNCATED

    assert link.decode_report(good, 4, 48).status == link.STATUS_SIZE
    assert link.decode_report(good).status == link.STATUS_NORMAL


def test_idle_pattern_is_legal_payload():
    sizes = fixed.check_sizes(4, 48)
    xi = np.full((sizes.elements, sizes.bins), 0x3C5A, dtype=np.int64)
    words = link.encode_report(1, 2, xi, xi, 4, 48)
    assert words[2] == link.IDLE
    assert link.decode_report(words, 4, 48).status == link.STATUS_NORMAL


def test_illegal_sample_refused():
    sizes = fixed.check_sizes(4, 48)
    xi = np.zeros((sizes.elements, sizes.bins), dtype=np.int64)
    xi[3, 3] = -32768
    with pytest.raises(ValueError):
        link.encode_report(0, 0, xi, xi, 4, 48)


def test_result_round_trip():
    sizes = fixed.check_sizes(8, 48)
    xi, xq = random_samples(np.random.default_rng(5), sizes)
    extraction = fixed.extract(xi, xq, 8, 48)
    words = link.normal_result(extraction, 0x4321, 77, 0x55)

    assert len(words) == 4 + len(extraction.pairs) * (1 + sizes.elements // 2 + sizes.bins)
    result = link.decode_result(words)
    assert result.check_ok and result.crc_ok
    assert (result.tag, result.sequence, result.status, result.tag_valid) == (0x4321, 77, 0, True)
    assert (result.count, result.user, result.exponent) == (len(extraction.pairs), 0x55, extraction.shift)
    assert result.size_code == sizes.size_code
    for pair, pick in zip(result.pairs, extraction.pairs):
        assert (pair["bh"], pair["bv"], pair["d"], pair["power"]) == (pick.bh, pick.bv, pick.d, pick.power)
        assert pair["weights"] == fixed.weight_words(sizes, pick.bh, pick.bv)
        assert pair["ramp"] == fixed.ramp_words(sizes, pick.d)


def test_negative_exponent_round_trip():
    sizes = fixed.check_sizes(4, 48)
    zero = np.zeros((sizes.elements, sizes.bins), dtype=np.int64)
    extraction = fixed.extract(zero, zero, 4, 48)
    result = link.decode_result(link.normal_result(extraction, 1, 2, 3))
    assert result.exponent == -16 and result.count == 0 and result.pairs == []


def test_error_result_round_trip():
    words = link.error_result(0xFFFF, 0xFFFF, link.STATUS_JUNK, tag_valid=False, count=0x7FF)
    assert len(words) == 4
    result = link.decode_result(words)
    assert result.check_ok and result.crc_ok
    assert (result.tag, result.sequence, result.status) == (0xFFFF, 0xFFFF, link.STATUS_JUNK)
    assert (result.tag_valid, result.count, result.pairs) == (False, 0x7FF, [])
    with pytest.raises(ValueError):
        link.error_result(1, 1, link.STATUS_NORMAL)


def test_result_errors_detected():
    words = link.error_result(3, 4, link.STATUS_CRC, user=9, size_code=1)
    bad = list(words)
    bad[2] ^= 1 << 50
    result = link.decode_result(bad)
    assert result.check_ok and not result.crc_ok

    bad = list(words)
    bad[1] ^= 1 << 30
    result = link.decode_result(bad)
    assert not result.check_ok and not result.crc_ok

    with pytest.raises(ValueError):
        link.decode_result(words[:-1] + [0, words[-1]])
