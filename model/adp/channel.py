from dataclasses import dataclass

import numpy as np

from . import fixed
from .tables import NV


@dataclass
class Path:
    uh: float
    uv: float
    delay: float
    gain: tuple


@dataclass
class Channel:
    sizes: fixed.Sizes
    paths: list
    hc: np.ndarray
    xi: np.ndarray
    xq: np.ndarray
    backoff: float


def response(sizes, uh, uv, delay):
    """Per-polarization element and bin response of one path, shape (NE/2, BINS).

    uh and uv are the sines scaled so that beam bh sits at (bh - NH) / NH and beam
    bv at (bv - NV) / NV, and delay is in delay bins of the twice oversampled grid.
    """
    nh, bins = sizes.nh, sizes.bins
    h = np.arange(nh) - (nh - 1) / 2
    v = np.arange(NV) - (NV - 1) / 2
    k = np.arange(bins) - (bins - 1) / 2
    array = np.exp(1j * np.pi * (uv * v[:, None] + uh * h[None, :])).reshape(-1)
    band = np.exp(-1j * np.pi * k * delay / bins)
    return array[:, None] * band[None, :]


def on_grid(sizes, bh, bv, d):
    return (bh - sizes.nh) / sizes.nh, (bv - NV) / NV, float(d)


def synthesize(sizes, paths):
    half = sizes.elements // 2
    hc = np.zeros((sizes.elements, sizes.bins), dtype=complex)
    for path in paths:
        shape = response(sizes, path.uh, path.uv, path.delay)
        hc[:half] += path.gain[0] * shape
        hc[half:] += path.gain[1] * shape
    return hc


def quantize(hc):
    xi = np.clip(np.round(hc.real), -fixed.SAMPLE_MAX, fixed.SAMPLE_MAX).astype(np.int64)
    xq = np.clip(np.round(hc.imag), -fixed.SAMPLE_MAX, fixed.SAMPLE_MAX).astype(np.int64)
    return xi, xq


def random_paths(sizes, rng, count):
    # clustered around one main direction, exponential power against delay
    centre_h = rng.uniform(-0.8, 0.8)
    centre_v = rng.uniform(-0.5, 0.5)
    paths = []
    for n in range(count):
        delay = rng.uniform(0.0, 2.0) if n == 0 else rng.uniform(0.0, 24.0)
        power = np.exp(-delay / 8.0) * rng.uniform(0.1, 1.0)
        if n == 0:
            power = 1.0
        uh = float(np.clip(centre_h + rng.normal(0, 0.25), -1.0, 0.999))
        uv = float(np.clip(centre_v + rng.normal(0, 0.2), -1.0, 0.999))
        # separate random phase per polarization
        phases = rng.uniform(0, 2 * np.pi, 2)
        ratio = rng.uniform(0.3, 1.0)
        amplitude = np.sqrt(power)
        gain = (amplitude * np.exp(1j * phases[0]), amplitude * ratio * np.exp(1j * phases[1]))
        paths.append(Path(uh, uv, delay, gain))
    return paths


def generate(nh, bins, rng, snr_db=20.0, paths=None, backoff_db=None, noise=True):
    """Returns a random multipath report with the unquantized estimates Hc.

    backoff_db sets the largest I or Q part of Hc below full scale. A negative backoff
    drives the report into the symmetric clip.
    """
    sizes = fixed.check_sizes(nh, bins)
    if paths is None:
        paths = random_paths(sizes, rng, int(rng.integers(4, 13)))
    hc = synthesize(sizes, paths)

    if noise:
        signal = np.mean(np.abs(hc) ** 2)
        sigma = np.sqrt(signal / 10 ** (snr_db / 10) / 2)
        hc = hc + sigma * (rng.standard_normal(hc.shape) + 1j * rng.standard_normal(hc.shape))

    if backoff_db is None:
        backoff_db = float(rng.uniform(-1.0, 50.0))
    largest = max(np.abs(hc.real).max(), np.abs(hc.imag).max())
    scale = fixed.SAMPLE_MAX * 10 ** (-backoff_db / 20) / largest if largest > 0 else 0.0
    hc = hc * scale
    paths = [Path(p.uh, p.uv, p.delay, (p.gain[0] * scale, p.gain[1] * scale)) for p in paths]

    xi, xq = quantize(hc)
    return Channel(sizes, paths, hc, xi, xq, backoff_db)
