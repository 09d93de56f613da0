# =============================================================================
# arith.py  Constants, tables and integer helpers
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Sizes and fixed timing
# -----------------------------------------------------------------------------

CHANNELS = 64
PARTITIONS = 4
PARTITION_CHANNELS = 16
LINES = 2
SET_SIZE = CHANNELS * LINES
BANK_DEPTH = 128
ID_BASE = 0x47520100

PHI_READ = 10
FRAME_CYCLES = 8
RELOAD_FRAMES = 17
MIN_PERIOD_FRAMES = 66
STAGES = (64, 32, 16, 8, 4, 2, 1)
LAG_MIN64 = 128

# lane count of the default build (rbf_pkg)
LANES = 2


def check_lanes(lanes):
    if lanes not in (2, 4):
        raise ValueError("LANES must be 2 or 4, not %r" % (lanes,))


def pixel_step64(lanes):
    check_lanes(lanes)
    return 128 // lanes


def lag_max(lanes):
    check_lanes(lanes)
    return 126 if lanes == 4 else 125


def frames_per_pixel(lanes):
    check_lanes(lanes)
    return 4 // lanes


def latency(lanes):
    check_lanes(lanes)
    return 28 if lanes == 4 else 32


def line_offset(lanes):
    check_lanes(lanes)
    return 4 if lanes == 4 else 8


def output_cycle(frame_cycle, line, lanes):
    return frame_cycle + PHI_READ + line_offset(lanes) * line + latency(lanes)


def effective_period(tx_period, pixels, lanes):
    return max(tx_period, MIN_PERIOD_FRAMES,
               RELOAD_FRAMES + frames_per_pixel(lanes) * pixels)


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def constant_seed(i, q):
    """Seed of the constant pattern that gives the sample (i, q)."""
    return (q & 0xFFF) << 12 | (i & 0xFFF)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


# -----------------------------------------------------------------------------
# Phase table
# -----------------------------------------------------------------------------

COS_TABLE = tuple(round_half_away(511 * math.cos(2 * math.pi * index / 256))
                  for index in range(256))
SIN_TABLE = tuple(round_half_away(511 * math.sin(2 * math.pi * index / 256))
                  for index in range(256))


# -----------------------------------------------------------------------------
# Stream data
# -----------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF
PATTERNS = ("noise", "coherent", "zero", "unit", "mixed", "sparse",
            "constant")


def fmix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def stream_hash(seed, channel, burst):
    return fmix32(seed * 0x9E3779B9 + channel * 0x85EBCA6B
                  + burst * 0xC2B2AE35)


def sample_value(pattern, seed, channel, burst):
    """I and Q of one global channel for burst number `burst` of a stream."""
    if pattern == "zero":
        return 0, 0
    if pattern == "constant":
        return to_signed(seed, 12), to_signed(seed >> 12, 12)
    if pattern == "noise":
        value = stream_hash(seed, channel, burst)
        return to_signed(value, 12), to_signed(value >> 12, 12)
    if pattern == "sparse":
        value = stream_hash(seed, channel, burst)
        return ((value & 1) - (value >> 1 & 1),
                (value >> 12 & 1) - (value >> 13 & 1))
    common = stream_hash(seed, 0, burst)
    if pattern == "coherent":
        return to_signed(common, 12), to_signed(common >> 12, 12)
    if pattern == "unit":
        return ((common & 1) - (common >> 1 & 1),
                (common >> 12 & 1) - (common >> 13 & 1))
    if pattern == "mixed":
        # the coherent part falls by 6 dB every 8 bursts against fixed noise
        shift = (burst >> 3) % 8 + 1
        noise = stream_hash(seed, channel, burst)
        return ((to_signed(common, 12) >> shift) + (to_signed(noise, 12) >> 1),
                (to_signed(common >> 12, 12) >> shift)
                + (to_signed(noise >> 12, 12) >> 1))
    raise ValueError("unknown pattern %r" % (pattern,))


# -----------------------------------------------------------------------------
# Descriptor
# -----------------------------------------------------------------------------

R0_BITS = 16
B_BITS = 17
LAG0_BITS = 13
PHASE0_BITS = 12


def pack_descriptor(r0, b, lag0, phase0):
    """Fields in their integer units (1/64 sample, turns x 4096)."""
    if not 0 <= r0 < 1 << R0_BITS:
        raise ValueError("R0 %d out of range" % r0)
    if not -(1 << (B_BITS - 1)) <= b < 1 << (B_BITS - 1):
        raise ValueError("B %d out of range" % b)
    if not 0 <= lag0 < 1 << LAG0_BITS:
        raise ValueError("LAG0 %d out of range" % lag0)
    if not 0 <= phase0 < 1 << PHASE0_BITS:
        raise ValueError("PHASE0 %d out of range" % phase0)
    return (r0 | (b & ((1 << B_BITS) - 1)) << 16 | lag0 << 33
            | phase0 << 46)


def unpack_descriptor(word):
    r0 = word & 0xFFFF
    b = to_signed(word >> 16, B_BITS)
    lag0 = (word >> 33) & ((1 << LAG0_BITS) - 1)
    phase0 = (word >> 46) & ((1 << PHASE0_BITS) - 1)
    return r0, b, lag0, phase0


def descriptor_words(word):
    """The four 16-bit parameter words of one descriptor, word 0 first."""
    return [(word >> (16 * index)) & 0xFFFF for index in range(4)]


def parameter_address(half, channel, line, word):
    return half << 7 | (channel % PARTITION_CHANNELS) << 3 | line << 2 | word
