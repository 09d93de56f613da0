# =============================================================================
# report.py  Run summaries and expected figures
# =============================================================================

from dataclasses import dataclass

from . import arith, registers

SLOW_RATE = 50000
FAST_RATE = 100000

# All sign-off runs together. Gate-level simulation and the mutants repeat
# every run many times, so the total is held near what the runs need.
BUDGET_CYCLES = 120000


@dataclass
class Figures:
    output_interval: float
    run_interval: float
    period_interval: float
    latency: int


def pair_outputs(result):
    """Expected output cycles grouped by (enable, pair)."""
    records = {record.frame_cycle: record for record in result.nominal.pixels}
    groups = {}
    for expect in result.expects:
        record = records.get(expect.frame_cycle)
        if record is None or expect.optional:
            continue
        groups.setdefault((record.epoch, record.pair), []).append(expect.cycle)
    return {key: sorted(value) for key, value in groups.items()}


def figures(result):
    lanes = result.scenario.lanes
    groups = pair_outputs(result)
    intervals = [(cycles[-1] - cycles[0]) / (len(cycles) - 1)
                 for cycles in groups.values() if len(cycles) > 1]
    cycles = sorted(cycle for group in groups.values() for cycle in group)
    run = (cycles[-1] - cycles[0]) / (len(cycles) - 1) if len(cycles) > 1 else 0.0
    epochs = result.nominal.epochs
    period = 0.0
    if epochs:
        epoch = epochs[0]
        period = arith.FRAME_CYCLES * epoch.period / (2 * epoch.pixels)
    inside = max(intervals) if intervals else 0.0
    return Figures(inside, run, period, arith.latency(lanes))


def lag_range(result):
    records = result.nominal.pixels
    if not records:
        return None, None, 0
    return (min(record.nlag_low for record in records),
            max(record.nlag_high for record in records),
            sum(record.clamps for record in records))


def summary(result):
    scenario = result.scenario
    nominal = result.nominal
    transmits = [transmit for epoch in nominal.epochs
                 for transmit in epoch.transmits]
    ran = sum(transmit.ran for transmit in transmits)
    optional = sum(expect.optional for expect in result.expects)
    low, high, clamps = lag_range(result)
    numbers = figures(result)
    lines = [
        "%-13s %s" % (scenario.name, scenario.title),
        "  cycles        %d (%.2f s at %dk, %.2f s at %dk cycles/s)" % (
            result.end, result.end / SLOW_RATE, SLOW_RATE // 1000,
            result.end / FAST_RATE, FAST_RATE // 1000),
        "  lanes         %d" % scenario.lanes,
        "  enables       %d, stops: %s" % (
            len(nominal.epochs),
            ", ".join(epoch.end for epoch in nominal.epochs) or "none"),
        "  transmits     %d started, %d skipped" % (ran, len(transmits) - ran),
        "  pixel frames  %d" % len(nominal.pixels),
        "  outputs       %d expected, %d optional" % (
            len(result.expects) - optional, optional),
        "  reads         %d (%s)" % (len(result.reads), ", ".join(
            "%s=%x" % (registers.name(check.address), check.expected)
            for check in result.reads[:6]) + (", ..." if len(result.reads) > 6
                                              else "")),
        "  lags          %s..%s samples, %d clamped reads" % (low, high, clamps),
        "  figures       output_interval_cycles %.2f, "
        "transmit_interval_cycles %.2f per period (%.2f first to last "
        "output), latency_cycles %d" % (
            numbers.output_interval, numbers.period_interval,
            numbers.run_interval, numbers.latency),
    ]
    return "\n".join(lines)
