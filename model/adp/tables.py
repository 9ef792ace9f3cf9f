import math

import numpy as np

NV = 4
ND = 32
WEIGHT_PHASES = 32


def round_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def phasor_table(length, scale):
    cos = [round_away(scale * math.cos(2 * math.pi * m / length)) for m in range(length)]
    sin = [round_away(scale * math.sin(2 * math.pi * m / length)) for m in range(length)]
    return np.array(cos, dtype=np.int64), np.array(sin, dtype=np.int64)


def dirichlet(n, delta):
    # normalized centered response of an n-point transform, oversampled twice
    centre = (n - 1) / 2
    return sum(math.cos(2 * math.pi * (i - centre) * delta / (2 * n)) for i in range(n)) / n


def kernel_table(n, span):
    # entry delta + span - 1 holds the kernel at signed offset delta
    return np.array([round_away(65536 * dirichlet(n, delta)) for delta in range(-span + 1, span)],
                    dtype=np.int64)


class Tables:
    def __init__(self, nh, bins):
        self.nh = nh
        self.bins = bins
        self.delay_cos, self.delay_sin = phasor_table(4 * bins, 65536)
        self.horiz_cos, self.horiz_sin = phasor_table(4 * nh, 65536)
        self.vert_cos, self.vert_sin = phasor_table(4 * NV, 65536)
        self.kernel_h = kernel_table(nh, 2 * nh)
        self.kernel_v = kernel_table(NV, 2 * NV)
        self.kernel_d = kernel_table(bins, ND)
        self.weight_cos, self.weight_sin = phasor_table(WEIGHT_PHASES, 32767)
        self.ramp_cos, self.ramp_sin = phasor_table(8 * bins, 32767)
