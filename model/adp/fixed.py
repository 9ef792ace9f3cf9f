from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

from .tables import ND, NV, Tables

SAMPLE_MAX = 32767
CELL_MAX = 131071
CELL_BITS = 18
MAX_PICKS = 16
STOP_SHIFT = 16


@dataclass(frozen=True)
class Sizes:
    nh: int
    bins: int

    @property
    def nv(self):
        return NV

    @property
    def elements(self):
        return 2 * self.nh * NV

    @property
    def prbs(self):
        return 2 * self.bins

    @property
    def beams_h(self):
        return 2 * self.nh

    @property
    def beams_v(self):
        return 2 * NV

    @property
    def beams(self):
        return self.beams_h * self.beams_v

    @property
    def positions(self):
        return self.beams * ND

    @property
    def words(self):
        return self.positions // 2

    @property
    def size_code(self):
        return (int(self.bins == 52) << 1) | int(self.nh == 8)


def check_sizes(nh, bins):
    if nh not in (4, 8) or bins not in (48, 52):
        raise ValueError(f"unsupported image nh={nh} bins={bins}")
    return Sizes(nh, bins)


def sizes_from_code(code):
    if code not in range(4):
        raise ValueError(f"unknown size code {code}")
    return Sizes(8 if code & 1 else 4, 52 if code & 2 else 48)


@lru_cache(maxsize=None)
def tables(nh, bins):
    return Tables(nh, bins)


def rnd(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    return x * (1 << -s)


def sat(x):
    return np.clip(x, -CELL_MAX, CELL_MAX)


def bitlen(value):
    return int(value).bit_length()


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


# delay transform

@lru_cache(maxsize=None)
def _delay_index(bins):
    k = np.arange(bins)[:, None]
    d = np.arange(ND)[None, :]
    return ((2 * k - bins + 1) * d) % (4 * bins)


def delay_transform(sizes, xi, xq):
    t = tables(sizes.nh, sizes.bins)
    index = _delay_index(sizes.bins)
    cos = t.delay_cos[index]
    sin = t.delay_sin[index]
    yi = rnd(xi @ cos - xq @ sin, 15)
    yq = rnd(xi @ sin + xq @ cos, 15)
    return yi, yq


# corner turn and block scaling

def block_shift(yi, yq):
    peak = int(max(np.abs(yi).max(), np.abs(yq).max()))
    return peak, bitlen(peak) - 16


# array dft

@lru_cache(maxsize=None)
def _beam_index(n):
    i = np.arange(n)[:, None]
    beam = np.arange(2 * n)[None, :]
    return ((2 * i - n + 1) * (beam - n)) % (4 * n)


def _conj_multiply_sum(ai, aq, cos, sin, axis_spec):
    # sum over the element axis of a * conj(c + js)
    ri = np.einsum(axis_spec, ai, cos) + np.einsum(axis_spec, aq, sin)
    rq = np.einsum(axis_spec, aq, cos) - np.einsum(axis_spec, ai, sin)
    return ri, rq


def array_dft(sizes, ui, uq):
    t = tables(sizes.nh, sizes.bins)
    nh = sizes.nh

    # element e = (p*NV + v)*NH + h
    ai = ui.reshape(2, NV, nh, ND)
    aq = uq.reshape(2, NV, nh, ND)

    # horizontal pass, T[p][bh][v][d]
    index = _beam_index(nh)
    cos, sin = t.horiz_cos[index], t.horiz_sin[index]
    si, sq = _conj_multiply_sum(ai, aq, cos, sin, "pvhd,hb->pbvd")
    shift_h = 16 + (nh.bit_length() - 1)
    ti, tq = rnd(si, shift_h), rnd(sq, shift_h)

    # vertical pass, G[p][bv][bh][d]
    index = _beam_index(NV)
    cos, sin = t.vert_cos[index], t.vert_sin[index]
    si, sq = _conj_multiply_sum(ti, tq, cos, sin, "phvd,vc->pchd")
    shift_v = 16 + (NV.bit_length() - 1)
    gi, gq = rnd(si, shift_v), rnd(sq, shift_v)

    # beam b = bv*BH + bh
    gi = gi.reshape(2, sizes.beams, ND)
    gq = gq.reshape(2, sizes.beams, ND)
    return (ti, tq), (gi, gq)


# grid words

def cell_bits(i, q):
    return (to_unsigned(i, CELL_BITS) << CELL_BITS) | to_unsigned(q, CELL_BITS)


def grid_words(sizes, gi, gq):
    words = []
    for b in range(sizes.beams):
        for j in range(ND // 2):
            word = 0
            for d in (2 * j, 2 * j + 1):
                for p in (0, 1):
                    word = (word << 36) | cell_bits(gi[p, b, d], gq[p, b, d])
            words.append(word)
    return words


def cells_from_words(sizes, words):
    gi = np.zeros((2, sizes.beams, ND), dtype=np.int64)
    gq = np.zeros((2, sizes.beams, ND), dtype=np.int64)
    for w, word in enumerate(words):
        b, j = divmod(w, ND // 2)
        for column, (d, p) in enumerate([(2 * j, 0), (2 * j, 1), (2 * j + 1, 0), (2 * j + 1, 1)]):
            cell = (word >> (36 * (3 - column))) & ((1 << 36) - 1)
            gi[p, b, d] = to_signed(cell >> CELL_BITS, CELL_BITS)
            gq[p, b, d] = to_signed(cell, CELL_BITS)
    return gi, gq


# pick and cancel

@dataclass
class Pick:
    order: int
    bh: int
    bv: int
    d: int
    address: int
    c0: tuple
    c1: tuple
    power: int


@dataclass
class Pass:
    number: int
    candidate: Pick
    taken: bool


@dataclass
class Search:
    passes: list = field(default_factory=list)
    picks: list = field(default_factory=list)
    pairs: list = field(default_factory=list)
    residual: tuple = None


def power_of(ri, rq):
    return ri[0] ** 2 + rq[0] ** 2 + ri[1] ** 2 + rq[1] ** 2


def cancel(sizes, ri, rq, pick, kernel_h, kernel_v, kernel_d):
    nh = sizes.nh
    beam = np.arange(sizes.beams)
    bh, bv = beam % sizes.beams_h, beam // sizes.beams_h
    kb = rnd(kernel_h[bh - pick.bh + 2 * nh - 1] * kernel_v[bv - pick.bv + 2 * NV - 1], 16)
    kd = kernel_d[np.arange(ND) - pick.d + 31]
    for p, (ci, cq) in enumerate((pick.c0, pick.c1)):
        fi = rnd(ci * kb, 16)
        fq = rnd(cq * kb, 16)
        ri[p] = sat(ri[p] - rnd(fi[:, None] * kd[None, :], 16))
        rq[p] = sat(rq[p] - rnd(fq[:, None] * kd[None, :], 16))


def pick_and_cancel(sizes, gi, gq, stop_shift=STOP_SHIFT, exclude=True,
                    kernel_h=None, kernel_v=None, kernel_d=None):
    t = tables(sizes.nh, sizes.bins)
    kernel_h = t.kernel_h if kernel_h is None else kernel_h
    kernel_v = t.kernel_v if kernel_v is None else kernel_v
    kernel_d = t.kernel_d if kernel_d is None else kernel_d

    ri, rq = gi.copy(), gq.copy()
    picked = np.zeros((sizes.beams, ND), dtype=bool)
    search = Search()
    first_power = 0

    for number in range(1, MAX_PICKS + 1):
        if search.picks:
            cancel(sizes, ri, rq, search.picks[-1], kernel_h, kernel_v, kernel_d)

        power = power_of(ri, rq)
        candidates = np.where(picked, -1, power) if exclude else power
        address = int(np.argmax(candidates))
        b, d = divmod(address, ND)
        candidate = Pick(order=number - 1, bh=b % sizes.beams_h, bv=b // sizes.beams_h, d=d,
                         address=address,
                         c0=(int(ri[0, b, d]), int(rq[0, b, d])),
                         c1=(int(ri[1, b, d]), int(rq[1, b, d])),
                         power=int(power[b, d]))

        if number == 1:
            first_power = candidate.power
        stop = candidate.power == 0 or (number > 1 and candidate.power < (first_power >> stop_shift))
        search.passes.append(Pass(number, candidate, not stop))
        if stop:
            break
        search.picks.append(candidate)
        picked[b, d] = True

    search.pairs = sorted(search.picks, key=lambda pick: -pick.power)
    search.residual = (ri, rq)
    return search


# pair list

def descriptor(pick):
    return ((pick.bh << 60) | (pick.bv << 57) | (pick.d << 52) | (pick.order << 48)
            | (pick.power & ((1 << 37) - 1)))


def parse_descriptor(word):
    return {"bh": (word >> 60) & 0xF, "bv": (word >> 57) & 0x7, "d": (word >> 52) & 0x1F,
            "order": (word >> 48) & 0xF, "zero": (word >> 37) & 0x7FF,
            "power": word & ((1 << 37) - 1)}


def pair_list_words(pairs, exponent, slot=0):
    first = (to_unsigned(exponent, 5) << 9) | (len(pairs) << 4) | (slot & 0xF)
    return [first] + [descriptor(pick) for pick in pairs]


# weights and ramp

def weight_indices(sizes, bh, bv):
    nh = sizes.nh
    indices = []
    for e in range(sizes.elements):
        h = e % nh
        v = (e // nh) % NV
        m = (2 * h - nh + 1) * (bh - nh) * (32 // (4 * nh)) + (2 * v - NV + 1) * (bv - NV) * 2
        indices.append(m % 32)
    return indices


def weights(sizes, bh, bv):
    t = tables(sizes.nh, sizes.bins)
    return [(int(t.weight_cos[m]), int(t.weight_sin[m])) for m in weight_indices(sizes, bh, bv)]


def ramp_indices(sizes, d):
    return [((2 * f - sizes.prbs + 1) * d) % (8 * sizes.bins) for f in range(sizes.prbs)]


def ramp(sizes, d):
    t = tables(sizes.nh, sizes.bins)
    return [(int(t.ramp_cos[m]), int(t.ramp_sin[m])) for m in ramp_indices(sizes, d)]


def pack_pairs(values):
    words = []
    for first, second in zip(values[0::2], values[1::2]):
        words.append((sample_bits(*first) << 32) | sample_bits(*second))
    return words


def sample_bits(i, q):
    return (to_unsigned(i, 16) << 16) | to_unsigned(q, 16)


def weight_words(sizes, bh, bv):
    return pack_pairs(weights(sizes, bh, bv))


def ramp_words(sizes, d):
    return pack_pairs(ramp(sizes, d))


# whole report

@dataclass
class Extraction:
    sizes: Sizes
    stop_shift: int
    x: tuple
    y: tuple
    peak: int
    shift: int
    u: tuple
    t: tuple
    g: tuple
    search: Search

    @property
    def pairs(self):
        return self.search.pairs

    def grid_words(self):
        return grid_words(self.sizes, *self.g)

    def pair_list_words(self, slot=0):
        return pair_list_words(self.pairs, self.shift, slot)

    def pair_words(self):
        # descriptor, weights and ramp of every pair, as in the result frame
        words = []
        for pick in self.pairs:
            words.append(descriptor(pick))
            words.extend(weight_words(self.sizes, pick.bh, pick.bv))
            words.extend(ramp_words(self.sizes, pick.d))
        return words


def check_samples(sizes, xi, xq):
    for part in (xi, xq):
        if part.shape != (sizes.elements, sizes.bins):
            raise ValueError(f"samples must be {sizes.elements} x {sizes.bins}, not {part.shape}")
        if np.abs(part).max(initial=0) > SAMPLE_MAX:
            raise ValueError("sample outside -32767 .. 32767")


def extract(xi, xq, nh, bins, stop_shift=STOP_SHIFT, exclude=True):
    sizes = check_sizes(nh, bins)
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    check_samples(sizes, xi, xq)

    yi, yq = delay_transform(sizes, xi, xq)
    peak, shift = block_shift(yi, yq)
    ui, uq = rnd(yi, shift), rnd(yq, shift)
    t, g = array_dft(sizes, ui, uq)
    search = pick_and_cancel(sizes, *g, stop_shift=stop_shift, exclude=exclude)
    return Extraction(sizes, stop_shift, (xi, xq), (yi, yq), peak, shift, (ui, uq), t, g, search)
