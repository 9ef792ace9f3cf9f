from dataclasses import dataclass, field

import numpy as np

from . import fixed

IDLE = 0x3C5A3C5A3C5A3C5A
SYNC = 0x8000800080008000
MASK64 = (1 << 64) - 1

STATUS_NORMAL = 0
STATUS_HEADER = 1
STATUS_CRC = 2
STATUS_TRUNCATED = 3
STATUS_SIZE = 4
STATUS_REFUSED = 5
STATUS_RESET = 6
STATUS_JUNK = 7


# checks

def _crc_table(poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for byte in range(256):
        crc = byte << (width - 8)
        for _ in range(8):
            crc = ((crc << 1) ^ poly) if crc & top else (crc << 1)
        table.append(crc & mask)
    return table


_CRC16_TABLE = _crc_table(0x1021, 16)
_CRC32_TABLE = _crc_table(0x04C11DB7, 32)


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ _CRC16_TABLE[(crc >> 8) ^ byte]
    return crc


def crc32(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ _CRC32_TABLE[(crc >> 24) ^ byte]
    return crc


def word_bytes(words):
    return b"".join(int(w).to_bytes(8, "big") for w in words)


def header_check(header):
    return crc16((header >> 16).to_bytes(6, "big"))


def frame_crc(words):
    return crc32(word_bytes(words))


def with_check(header):
    return (header & ~0xFFFF & MASK64) | header_check(header)


def crc_word(words):
    return frame_crc(words) << 32


# report frame

@dataclass
class Report:
    tag: int
    user: int
    size_code: int
    xi: np.ndarray = None
    xq: np.ndarray = None
    status: int = STATUS_NORMAL
    reason: str = ""

    @property
    def sizes(self):
        return fixed.sizes_from_code(self.size_code)


def report_header(tag, user, size_code):
    return with_check(((tag & 0xFFFF) << 48) | ((user & 0xFFFF) << 32) | ((size_code & 0xFF) << 24))


def encode_report(tag, user, xi, xq, nh, bins):
    sizes = fixed.check_sizes(nh, bins)
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    fixed.check_samples(sizes, xi, xq)

    header = report_header(tag, user, sizes.size_code)
    samples = list(zip(xi.reshape(-1).tolist(), xq.reshape(-1).tolist()))
    payload = fixed.pack_pairs(samples)
    return [SYNC, header] + payload + [crc_word([header] + payload)]


def decode_report(words, nh=None, bins=None):
    """Checks a report frame as the receiver does and returns a Report with its status."""
    words = [int(w) & MASK64 for w in words]
    if len(words) < 2 or words[0] != SYNC:
        return Report(0, 0, 0, status=STATUS_HEADER, reason="no sync word and header")

    header = words[1]
    tag, user, size_code = header >> 48, (header >> 32) & 0xFFFF, (header >> 24) & 0xFF
    if header_check(header) != header & 0xFFFF:
        return Report(tag, user, size_code, status=STATUS_HEADER, reason="header check failed")
    if size_code > 3:
        return Report(tag, user, size_code, status=STATUS_HEADER, reason="unknown size code")
    report = Report(tag, user, size_code)

    # the receiver decides a size mismatch at the header, ahead of the rest
    sizes = report.sizes
    if nh is not None and bins is not None and fixed.check_sizes(nh, bins) != sizes:
        report.status, report.reason = STATUS_SIZE, "size code differs from the image"
        return report
    length = sizes.elements * sizes.bins // 2
    body = words[2:]
    # an idle word is a legal payload word, so only a sync word cuts a frame
    if SYNC in body[:length + 1]:
        body = body[:body.index(SYNC)]
    if len(body) < length + 1:
        report.status, report.reason = STATUS_TRUNCATED, "frame cut short"
        return report
    if frame_crc([header] + body[:length]) << 32 != body[length]:
        report.status, report.reason = STATUS_CRC, "frame crc failed"
        return report

    halves = []
    for word in body[:length]:
        halves.extend((word >> 32, word & 0xFFFFFFFF))
    report.xi = np.array([fixed.to_signed(h >> 16, 16) for h in halves],
                         dtype=np.int64).reshape(sizes.elements, sizes.bins)
    report.xq = np.array([fixed.to_signed(h, 16) for h in halves],
                         dtype=np.int64).reshape(sizes.elements, sizes.bins)
    return report


# result frame

@dataclass
class Result:
    tag: int
    sequence: int
    status: int
    tag_valid: bool
    count: int
    user: int = 0
    exponent: int = 0
    size_code: int = 0
    pairs: list = field(default_factory=list)
    crc_ok: bool = True
    check_ok: bool = True


def result_header(tag, sequence, status, tag_valid, count):
    return with_check(((tag & 0xFFFF) << 48) | ((sequence & 0xFFFF) << 32) | ((status & 0xF) << 28)
                      | (int(bool(tag_valid)) << 27) | ((count & 0x7FF) << 16))


def info_word(user, exponent, size_code):
    return ((user & 0xFFFF) << 48) | (fixed.to_unsigned(exponent, 8) << 40) | ((size_code & 0xFF) << 32)


def encode_result(tag, sequence, status, tag_valid, count, user=0, exponent=0, size_code=0,
                  pair_words=()):
    header = result_header(tag, sequence, status, tag_valid, count)
    body = [header, info_word(user, exponent, size_code)] + list(pair_words)
    return [SYNC] + body + [crc_word(body)]


def normal_result(extraction, tag, sequence, user):
    sizes = extraction.sizes
    return encode_result(tag, sequence, STATUS_NORMAL, True, len(extraction.pairs), user,
                         extraction.shift, sizes.size_code, extraction.pair_words())


def error_result(tag, sequence, status, tag_valid=True, count=1, user=0, size_code=0):
    if status == STATUS_NORMAL:
        raise ValueError("an error result needs a nonzero status")
    return encode_result(tag, sequence, status, tag_valid, count, user, 0, size_code)


def decode_result(words):
    words = [int(w) & MASK64 for w in words]
    if len(words) < 4 or words[0] != SYNC:
        raise ValueError("result frame without sync, header, info and crc")

    header, info = words[1], words[2]
    result = Result(tag=header >> 48, sequence=(header >> 32) & 0xFFFF, status=(header >> 28) & 0xF,
                    tag_valid=bool((header >> 27) & 1), count=(header >> 16) & 0x7FF,
                    user=info >> 48, exponent=fixed.to_signed(info >> 40, 8),
                    size_code=(info >> 32) & 0xFF)
    result.check_ok = header_check(header) == header & 0xFFFF
    result.crc_ok = frame_crc(words[1:-1]) << 32 == words[-1]

    pair_count = result.count if result.status == STATUS_NORMAL else 0
    body = words[3:-1]
    if pair_count:
        sizes = fixed.sizes_from_code(result.size_code)
        stride = 1 + sizes.elements // 2 + sizes.bins
        if len(body) != pair_count * stride:
            raise ValueError(f"result holds {len(body)} pair words, expected {pair_count * stride}")
        for n in range(pair_count):
            chunk = body[n * stride:(n + 1) * stride]
            pair = fixed.parse_descriptor(chunk[0])
            pair["weights"] = chunk[1:1 + sizes.elements // 2]
            pair["ramp"] = chunk[1 + sizes.elements // 2:]
            result.pairs.append(pair)
    elif body:
        raise ValueError(f"result without pairs holds {len(body)} extra words")
    return result
