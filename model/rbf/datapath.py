# =============================================================================
# datapath.py  Rotation, partial sums, smoothing, gain and scaling
# =============================================================================

import numpy as np

from . import arith

COS = np.array(arith.COS_TABLE, dtype=np.int64)
SIN = np.array(arith.SIN_TABLE, dtype=np.int64)


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

def rotate(i, q, index):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    cos = COS[index]
    sin = SIN[index]
    rotated_i = (i * cos - q * sin + 256) >> 9
    rotated_q = (i * sin + q * cos + 256) >> 9
    return rotated_i, rotated_q


def power(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return i * i + q * q


def partial_sum(i, q, index):
    """psum_i, psum_q and psum_pow over the channels of one partition."""
    rotated_i, rotated_q = rotate(i, q, index)
    return (int(rotated_i.sum()), int(rotated_q.sum()),
            int(power(i, q).sum()))


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

def combine(partials):
    total_i = sum(part[0] for part in partials)
    total_q = sum(part[1] for part in partials)
    total_pow = sum(part[2] for part in partials)
    return total_i, total_q, total_pow


def wiener_gain(sum_i, sum_q, sum_pow, count, factor=None):
    """Gain code from window sums over `count` pixels (1 to 3)."""
    weight = count if factor is None else factor
    numerator = sum_i * sum_i + sum_q * sum_q
    denominator = 63 * numerator + 64 * weight * sum_pow
    if denominator == 0:
        return 0
    return min(255, (256 * 64 * numerator) // denominator)


def rounded(value, gain, shift=0):
    """S*G rounded into the output window of shift k, before saturation."""
    return (value * gain + (1 << (7 + shift))) >> (8 + shift)


def scale(value, gain, shift=0):
    return arith.sat16(rounded(value, gain, shift))


def saturates(value, gain, shift=0):
    return not -32768 <= rounded(value, gain, shift) <= 32767


class LineSmoother:
    """Causal three-pixel window of one line, cleared at each pair start."""

    def __init__(self, factor=None):
        self.history = []
        self.factor = factor

    def push(self, total, shift=0):
        self.history = (self.history + [total])[-3:]
        sum_i = sum(item[0] for item in self.history)
        sum_q = sum(item[1] for item in self.history)
        sum_pow = sum(item[2] for item in self.history)
        gain = wiener_gain(sum_i, sum_q, sum_pow, len(self.history),
                           self.factor)
        return (scale(total[0], gain, shift), scale(total[1], gain, shift),
                gain)
