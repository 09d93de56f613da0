# =============================================================================
# edge_runs.py  Extra bench runs: narrow falls and reset release
# =============================================================================

import numpy as np

from . import arith, generator, geometry, runs
from . import registers as reg
from .runs import FRAME, STATUS_FLAGS, STREAM_START, Plan, power_up, setup
from .scenario import Scenario

# Decision stage D = 1 steps down only when R64 falls by exactly 127 in one
# pixel, after the six wider stages have all stepped down.
NARROW_FALL64 = 127


# -----------------------------------------------------------------------------
# Narrow falls
# -----------------------------------------------------------------------------


def narrow_downs(r0, b, lag0, lanes, pixels):
    """Pixels (1 .. pixels-1) at which each channel-line's D = 1 stage steps
    down, as a list of arrays."""
    tracker = generator.Tracker(r0, b, lag0, lanes)
    found = [[] for _ in range(len(tracker.r64))]
    for pixel in range(1, pixels):
        before = tracker.r64.copy()
        tracker.step()
        for index in np.flatnonzero(before - tracker.r64 == NARROW_FALL64):
            found[index].append(pixel)
    return [np.array(pixels_of) for pixels_of in found]


def narrow_fall_set(seed, pixels, lanes):
    """Synthetic paths with |B| > R0 that fall by 126 to 127/64 sample a pixel
    over their last pixels, far from the element, so that the narrowest
    stage steps down before the last pixel.

    R(p)^2 = (B + hp)^2 - C^2 falls by h|B + hp|/R a pixel. Far from the
    element (R near 450 samples, as far as the width of B allows) that fall
    changes by about 0.4/64 sample a pixel, so it stays within the last
    1/64 below the limit of 127/64 for two or three pixels. Paths whose
    narrowest stage steps down only at the last pixel are drawn again.
    """
    rng = np.random.default_rng(seed)
    h64 = arith.pixel_step64(lanes)
    last = pixels - 1
    words = []
    while len(words) < arith.SET_SIZE:
        fall = rng.uniform(126.93, 126.995)
        end = rng.uniform(27000.0, 31000.0)
        along = fall * end / h64
        cross = along * along - end * end
        b = -int(round(along + h64 * last))
        r0 = int(round(np.sqrt(b * b - cross)))
        lag0 = int(rng.integers(141, 256))
        if b < -(1 << (arith.B_BITS - 1)) or r0 >= 1 << arith.R0_BITS:
            continue
        if generator.path_breach([r0], [b], lanes, pixels):
            continue
        lag = generator.Tracker([r0], [b], [lag0], lanes)
        for _ in range(last):
            lag.step()
        if lag.lag64[0] > 64 * (arith.lag_max(lanes) - 1):
            continue
        downs = narrow_downs([r0], [b], [lag0], lanes, pixels)[0]
        if not np.any(downs < last):
            continue
        words.append(arith.pack_descriptor(r0, b, lag0,
                                           int(rng.integers(0, 4096))))
    return words


def narrow_fall():
    sc = Scenario("narrow_fall", "steep far paths, narrowest stage down "
                  "before the last pixel")
    lanes = sc.lanes
    pixels = 40
    period = 100
    power_up(sc)
    setup(sc, 32, pixels, period, geometry.DEMOD_STEP)
    sc.comment(200, "two sets of falling paths")
    sc.descriptors(200, narrow_fall_set(160, pixels, lanes))
    sc.descriptors(200, narrow_fall_set(161, pixels, lanes))
    pairs = 2

    plan = Plan(STREAM_START, period, pixels, lanes)
    sc.stream_on(STREAM_START, "mixed", 162)
    sc.stream_off(plan.pixel(pairs - 1, pixels - 1) + FRAME)
    last = plan.pixel(pairs - 1, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS, note="no clamp, no underrun")
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.facts.update(pairs=pairs, pixels=pixels, period=period)
    return sc


# -----------------------------------------------------------------------------
# Reset release
# -----------------------------------------------------------------------------


def release_phase():
    """Core resets released at each of the 8 burst phases while the streams
    run on, through the free window in which framing resumes. All four
    partitions take the same synchronized reset, so they frame the same
    bursts and ALIGN stays 0 whichever burst is the first framed. A
    partition that left reset one cycle early would frame one burst alone
    at one of the phases. A last reset, with the streams paused over the
    free window, is followed by one pair."""
    sc = Scenario("release_phase", "core resets released at each burst "
                  "phase with the streams running")
    power_up(sc)
    sc.stream_on(STREAM_START, "noise", 170)
    sc.read(STREAM_START + 100, reg.STATUS, STATUS_FLAGS, search=64)
    # one burst period and one cycle between resets
    spacing = 88 * FRAME + 1
    for phase in range(FRAME):
        low = STREAM_START + 200 + spacing * phase
        sc.comment(low, "core reset released at burst phase %d" % phase)
        sc.reset_core(low, 2)
        sc.read(low + 602, reg.STATUS, STATUS_FLAGS, search=64,
                note="ALIGN clear after the free window")

    # a last reset with the streams paused over the free window, so that the
    # pair after it reads definite samples
    pixels = 8
    period = 72
    low = STREAM_START + 200 + spacing * FRAME
    sc.comment(low, "core reset with definite framing, then one pair")
    sc.reset_core(low, 2)
    release = low + 2
    restart = runs.restart_streams(sc, release, "noise", 172)
    sc.descriptors(release + 16, runs.varied_set(171, pixels=pixels))
    setup(sc, release + 16, pixels, period, geometry.DEMOD_STEP)
    plan = Plan(restart, period, pixels)
    last = plan.pixel(0, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS)
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.stream_off(last + 32)
    sc.facts.update(pixels=pixels)
    return sc


runs.RUNS.update(narrow_fall=narrow_fall, release_phase=release_phase)
