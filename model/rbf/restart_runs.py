# =============================================================================
# restart_runs.py  Extra bench runs: negative lags, stops and restarts
# =============================================================================

import dataclasses

import numpy as np

from . import arith, generator, geometry, runs, system
from . import registers as reg
from .runs import (FRAME, LANES, STATUS_FLAGS, STREAM_START, Plan, power_up,
                   setup)
from .scenario import Scenario


class SlaveScenario(Scenario):
    """A run whose CTRL handshakes lie at c-4 and c+4 of given frames.

    Only the design's own slave places them there, as it takes a request
    at the second cfg edge after its valid. The run is modelled at that
    latency, and every other timing choice stays free.
    """

    corners = tuple(dataclasses.replace(corner, axi_latency=4)
                    for corner in system.CORNERS)


# The derivative's model takes its history depth as the last argument of a
# scenario and of a descriptor, with its default in runs.DEPTH. The other
# builds have neither, and their runs pass none.
DEPTH = getattr(runs, "DEPTH", None)


def depth_arguments(depth):
    return () if depth is None else (depth,)


def on_axis_words(seed, extra):
    """B = R0 on every channel-line, so each reads its own constant lag of 3
    to 60 samples with its own PHASE0."""
    rng = np.random.default_rng(seed)
    words = []
    for _ in range(arith.SET_SIZE):
        r0 = int(rng.integers(64 * 20, 64 * 80))
        lag0 = int(rng.integers(64 * 3, 64 * 60))
        words.append(arith.pack_descriptor(r0, r0, lag0,
                                           int(rng.integers(0, 4096)), *extra))
    return words


def stop_and_enable(sc, stop):
    """CTRL = 0 with its handshake at c-4 of the frame at `stop`, and CTRL = 1
    at c+4, so that this frame stops the sequencer and the next enables it."""
    sc.comment(stop - FRAME, "stop at the frame of cycle %d, enabling at the "
               "next" % stop)
    sc.write(stop - FRAME, reg.CTRL, 0)
    sc.write(stop, reg.CTRL, 1)


# -----------------------------------------------------------------------------
# Negative lag
# -----------------------------------------------------------------------------


# R0 = 10 and B = 15 samples
NEGATIVE_R0 = 640
NEGATIVE_B = 960


def negative_lag(lanes=LANES, depth=DEPTH):
    extra = depth_arguments(depth)
    sc = Scenario("negative_lag", "B above R0, T - R below zero from pixel 1",
                  lanes, *extra)
    pixels = 8
    power_up(sc)
    setup(sc, 32, pixels, 0, 0)

    # R rises by 1.45 samples at pixel 1 and by less at each pixel after it,
    # more than T does, so every read from pixel 1 on is clamped to 2 samples
    sc.comment(200, "R0 = %d, B = %d, LAG0 = 0 on every channel-line"
               % (NEGATIVE_R0, NEGATIVE_B))
    word = arith.pack_descriptor(NEGATIVE_R0, NEGATIVE_B, 0, 0, *extra)
    sc.descriptors(200, [word] * arith.SET_SIZE)

    plan = Plan(STREAM_START, 0, pixels, lanes)
    sc.stream_on(STREAM_START, "noise", 180)
    last = plan.pixel(0, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS, note="CLAMP")
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.stream_off(last + 32)
    sc.facts.update(pixels=pixels)
    return sc


# -----------------------------------------------------------------------------
# Deep negative lag
# -----------------------------------------------------------------------------

# B of channel-line i is DEEP_B - DEEP_B_STEP * i, from 1023.98 down to
# 769.98 samples, over the longest line that PIXELS holds
DEEP_B = 65535
DEEP_B_STEP = 128
DEEP_PIXELS = 2047


def least_r0(b, lanes):
    """Least R0 whose first pixel moves R by less than 127/64 sample, for B
    above R0. Later pixels move R by less, so the path rule holds."""
    h64 = arith.pixel_step64(lanes)
    step = generator.PATH_STEP64
    return (2 * h64 * b + h64 * h64 - step * step) // (2 * step) + 1


def negative_deep_words(seed, lanes, extra):
    rng = np.random.default_rng(seed)
    words = []
    for index in range(arith.SET_SIZE):
        b = DEEP_B - DEEP_B_STEP * index
        words.append(arith.pack_descriptor(least_r0(b, lanes), b, 0,
                                           int(rng.integers(0, 4096)),
                                           *extra))
    return words


def negative_deep(lanes=LANES, depth=DEPTH):
    """T - R tends to LAG0 + R0 - B along the line. The path rule keeps B
    under about 2 R0 at two lanes and 4 R0 at four, so with LAG0 = 0 the
    deepest lag of a legal descriptor is that of B = 65,535 with the least
    R0 at the last of 2047 pixels: -24,217/64 (-378.4 samples) at two lanes
    and -32,698/64 (-510.9 samples) at four. The width bound of -65,407/64
    (-1021.98 samples) assumes R0 = 128 with that B, which the path rule
    forbids. Every channel-line falls below -16,384/64, out of the range of
    a 15-bit lag, but a 16-bit lag holds them all."""
    extra = depth_arguments(depth)
    sc = Scenario("negative_deep", "B near 2 R0 or 4 R0, T - R down to the "
                  "deepest legal lag over 2047 pixels", lanes, *extra)
    pixels = DEEP_PIXELS

    # the period leaves the last pixel's reads before the next start
    period = (arith.RELOAD_FRAMES + arith.frames_per_pixel(lanes) * pixels
              + 16)
    power_up(sc)
    setup(sc, 32, pixels, period, geometry.DEMOD_STEP)
    sc.comment(200, "B from %d down by %d, the least legal R0, LAG0 = 0"
               % (DEEP_B, DEEP_B_STEP))
    sc.descriptors(200, negative_deep_words(187, lanes, extra))

    plan = Plan(STREAM_START, period, pixels, lanes)
    sc.stream_on(STREAM_START, "noise", 188)
    last = plan.pixel(0, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS, note="CLAMP")
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.stream_off(last + 32)
    sc.facts.update(pixels=pixels)
    return sc


# -----------------------------------------------------------------------------
# Restart in a reload
# -----------------------------------------------------------------------------

# reload frame of pair 0 at which the sequencer stops
RELOAD_STOP = 1


def reload_restart(lanes=LANES, depth=DEPTH):
    extra = depth_arguments(depth)
    sc = SlaveScenario("reload_restart", "stop in the reload of pair 0, "
                       "enabling at the next frame, a new set 0", lanes,
                       *extra)
    pixels = 4
    power_up(sc)
    setup(sc, 32, pixels, 0, 0x1000)
    sc.descriptors(200, on_axis_words(181, extra))

    plan = Plan(STREAM_START, 0, pixels, lanes)
    sc.stream_on(STREAM_START, "noise", 182)
    stop = plan.transmit(0) + FRAME * RELOAD_STOP
    stop_and_enable(sc, stop)

    # the sender begins again at descriptor 0 of set 0
    sc.comment(stop + FRAME, "new set 0")
    sc.descriptors(stop + FRAME, on_axis_words(183, extra))
    plan = Plan(stop + FRAME, 0, pixels, lanes)
    sc.read(plan.transmit(0) - 40, reg.DESC_COUNT, note="new set 0 taken")
    last = plan.pixel(0, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS)
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.stream_off(last + 32)
    sc.facts.update(pixels=pixels, stop=stop)
    return sc


# -----------------------------------------------------------------------------
# Stop after a pixel, with a new K
# -----------------------------------------------------------------------------

STOP_STEP = 1000
NEXT_STEP = 30000


def stop_phase(lanes=LANES, depth=DEPTH):
    extra = depth_arguments(depth)
    sc = SlaveScenario("stop_phase", "stop one frame after pixel 1 of pair 0, "
                       "enabling at the next frame with a new K", lanes,
                       *extra)
    pixels = 4
    power_up(sc)
    setup(sc, 32, pixels, 0, STOP_STEP)
    sc.descriptors(200, on_axis_words(184, extra))

    plan = Plan(STREAM_START, 0, pixels, lanes)
    sc.stream_on(STREAM_START, "noise", 185)
    sc.comment(plan.transmit(0) + 4 * FRAME, "K for the next enabling")
    sc.write(plan.transmit(0) + 4 * FRAME, reg.PHASE_STEP, NEXT_STEP)

    # the frame after pixel 1's first: at two lanes pixel 1's second frame,
    # while its line 1 is still read, and at four lanes pixel 2's frame
    stop = plan.pixel(0, 1) + FRAME
    stop_and_enable(sc, stop)

    sc.comment(stop + FRAME, "new set 0")
    sc.descriptors(stop + FRAME, on_axis_words(186, extra))
    plan = Plan(stop + FRAME, 0, pixels, lanes)
    last = plan.pixel(0, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS)
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.stream_off(last + 32)
    sc.facts.update(pixels=pixels, stop=stop)
    return sc


# -----------------------------------------------------------------------------
# Core reset in test mode
# -----------------------------------------------------------------------------

TEST_STEP = 0xF632
RESET_STEP = 0x0A51

# cycles from a reset to the restart of the streams, after the writer's clear
# of the banks
CLEAR_CYCLES = 600


def second_pair(sc, start, pixels, seed, extra):
    """Set 0 after a reset at `start`, enabled while the streams are off."""
    sc.comment(start + 40, "new set 0 after the reset")
    sc.descriptors(start + 40, on_axis_words(seed, extra))
    sc.write(start + 64, reg.CTRL, 1)
    restart = runs.even(start + CLEAR_CYCLES)
    sc.stream_on(restart, "noise", seed + 1)
    plan = Plan(restart, 0, pixels, sc.lanes)
    last = plan.pixel(0, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS)
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.read(last + 32, reg.PHASE_STEP)
    sc.stream_off(last + 48)
    return restart


def test_reset(lanes=LANES, depth=DEPTH, length=2, step=TEST_STEP):
    extra = depth_arguments(depth)
    sc = Scenario("test_reset", "test mode from power-up, a pair with K = "
                  "0x%04X, a %d-cycle core reset, the pair again"
                  % (step, length), lanes, *extra)
    pixels = 4
    sc.comment(0, "test_mode high ahead of the power-up resets")
    sc.test_mode(0, 1)
    power_up(sc)
    setup(sc, 32, pixels, 0, step)
    sc.descriptors(200, on_axis_words(190, extra))

    plan = Plan(STREAM_START, 0, pixels, lanes)
    sc.stream_on(STREAM_START, "noise", 191)
    last = plan.pixel(0, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS)
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.stream_off(last + 32)

    # the sequencer clears its step one edge before the partitions do, and
    # the partitions leave the reset in the cycle after they take it
    low = runs.even(last + 100)
    sc.comment(low, "core reset of the least length, straight from the pin")
    sc.reset_core(low, length)
    sc.read(low + 16, reg.PAIR_COUNT, note="cleared by the core reset")
    sc.read(low + 32, reg.PHASE_STEP, note="kept through the core reset")
    restart = second_pair(sc, low, pixels, 192, extra)
    sc.facts.update(pixels=pixels, reset=low, restart=restart)
    return sc


# -----------------------------------------------------------------------------
# Scan shift and resets
# -----------------------------------------------------------------------------

SHIFT_FROM = 2000
SHIFT_CYCLES = 358


def scan_reset(lanes=LANES, depth=DEPTH):
    extra = depth_arguments(depth)
    sc = Scenario("scan_reset", "a pair with K = 0x%04X, a scan shift in test "
                  "mode, both resets, a pair with K = 0x%04X"
                  % (TEST_STEP, RESET_STEP), lanes, *extra)
    pixels = 4
    power_up(sc)
    setup(sc, 32, pixels, 0, TEST_STEP)
    sc.descriptors(200, on_axis_words(194, extra))

    plan = Plan(STREAM_START, 0, pixels, lanes)
    sc.stream_on(STREAM_START, "noise", 195)
    last = plan.pixel(0, pixels - 1) + 64
    sc.read(last, reg.STATUS, STATUS_FLAGS)
    sc.read(last + 16, reg.PAIR_COUNT)
    sc.stream_off(last + 32)

    # every clock gate is open in the shift, so the registers behind them
    # take the idle buses, and only the resets after it restore them
    mode = SHIFT_FROM - 16
    if mode < last + 100:
        raise ValueError("the first pair ends at %d, too late for the shift"
                         % last)
    sc.comment(mode, "test mode, scan shift with both reset pins high")
    sc.test_mode(mode, 1)
    shift = mode + 16
    sc.scan_en(shift, 1)
    sc.scan_en(shift + SHIFT_CYCLES, 0)
    low = runs.even(shift + SHIFT_CYCLES + 4)
    sc.comment(low, "both resets at their least lengths, straight from the "
               "pins")
    sc.reset_core(low, 2)
    sc.reset_cfg(low, 4)
    sc.test_mode(low + 16, 0)
    cycle = sc.configure(low + 24, pixels, 0, RESET_STEP)
    restart = second_pair(sc, cycle, pixels, 196, extra)
    sc.facts.update(pixels=pixels, shift=shift, reset=low, restart=restart)
    return sc


runs.RUNS.update(negative_lag=negative_lag, negative_deep=negative_deep,
                 reload_restart=reload_restart, stop_phase=stop_phase,
                 test_reset=test_reset, scan_reset=scan_reset)
