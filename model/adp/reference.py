from dataclasses import dataclass

import numpy as np

from . import fixed
from .tables import ND, NV, dirichlet


@dataclass
class Pair:
    order: int
    bh: int
    bv: int
    d: int
    power: float
    cells: tuple = None


def delay_transform(sizes, hc):
    k = np.arange(sizes.bins) - (sizes.bins - 1) / 2
    d = np.arange(ND)
    phasor = np.exp(1j * np.pi * np.outer(k, d) / sizes.bins)
    return hc @ phasor


def beam_matrix(n):
    i = np.arange(n) - (n - 1) / 2
    beam = np.arange(2 * n) - n
    return np.exp(-1j * np.pi * np.outer(i, beam) / n) / n


def array_dft(sizes, y):
    a = y.reshape(2, NV, sizes.nh, ND)
    t = np.einsum("pvhd,hb->pbvd", a, beam_matrix(sizes.nh))
    g = np.einsum("phvd,vc->pchd", t, beam_matrix(NV))
    return g.reshape(2, sizes.beams, ND)


def kernel(n, span):
    return np.array([dirichlet(n, delta) for delta in range(-span + 1, span)])


def pick_and_cancel(sizes, g, stop_shift=fixed.STOP_SHIFT, max_picks=fixed.MAX_PICKS):
    nh = sizes.nh
    kernel_h = kernel(nh, 2 * nh)
    kernel_v = kernel(NV, 2 * NV)
    kernel_d = kernel(sizes.bins, ND)
    beam = np.arange(sizes.beams)
    bh_of, bv_of = beam % sizes.beams_h, beam // sizes.beams_h

    r = g.copy()
    picked = np.zeros((sizes.beams, ND), dtype=bool)
    picks = []
    first_power = 0.0
    for number in range(1, max_picks + 1):
        if picks:
            last = picks[-1]
            kb = kernel_h[bh_of - last.bh + 2 * nh - 1] * kernel_v[bv_of - last.bv + 2 * NV - 1]
            kd = kernel_d[np.arange(ND) - last.d + ND - 1]
            shape = np.outer(kb, kd)
            for p in (0, 1):
                r[p] -= last.cells[p] * shape

        power = np.abs(r[0]) ** 2 + np.abs(r[1]) ** 2
        address = int(np.argmax(np.where(picked, -1.0, power)))
        b, d = divmod(address, ND)
        pk = float(power[b, d])
        if number == 1:
            first_power = pk
        if pk == 0 or (number > 1 and pk < first_power / 2 ** stop_shift):
            break
        pair = Pair(number - 1, int(bh_of[b]), int(bv_of[b]), d, pk, (r[0, b, d], r[1, b, d]))
        picks.append(pair)
        picked[b, d] = True

    return sorted(picks, key=lambda pair: -pair.power)


def extract(hc, nh, bins, stop_shift=fixed.STOP_SHIFT):
    sizes = fixed.check_sizes(nh, bins)
    g = array_dft(sizes, delay_transform(sizes, hc))
    return pick_and_cancel(sizes, g, stop_shift)


# beamformed power

def exact_weights(sizes, bh, bv):
    h = np.arange(sizes.nh) - (sizes.nh - 1) / 2
    v = np.arange(NV) - (NV - 1) / 2
    phase = np.pi * (np.outer(v, np.ones(sizes.nh)) * (bv - NV) / NV + h[None, :] * (bh - sizes.nh) / sizes.nh)
    half = np.exp(1j * phase).reshape(-1)
    return np.concatenate([half, half])


def exact_ramp(sizes, d):
    f = np.arange(sizes.prbs)
    return np.exp(1j * np.pi * (2 * f - sizes.prbs + 1) * d / (4 * sizes.bins))


def table_weights(sizes, bh, bv):
    return np.array([complex(i, q) for i, q in fixed.weights(sizes, bh, bv)]) / 32767


def table_ramp(sizes, d):
    return np.array([complex(i, q) for i, q in fixed.ramp(sizes, d)]) / 32767


def captured_power(sizes, hc, w, r):
    per_prb = hc[:, np.arange(sizes.prbs) // 2]
    along_band = per_prb @ r
    combined = (np.conj(w) * along_band).reshape(2, -1).sum(axis=1)
    return float(np.sum(np.abs(combined / (sizes.elements // 2 * sizes.prbs)) ** 2))


def beamformed_power(sizes, hc, pairs, exact=True, strongest=8):
    total = 0.0
    for pair in pairs[:strongest]:
        if exact:
            w, r = exact_weights(sizes, pair.bh, pair.bv), exact_ramp(sizes, pair.d)
        else:
            w, r = table_weights(sizes, pair.bh, pair.bv), table_ramp(sizes, pair.d)
        total += captured_power(sizes, hc, w, r)
    return total
