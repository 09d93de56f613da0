# =============================================================================
# system.py  Frame- and cycle-level model of the whole block
# =============================================================================

import bisect
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

from . import arith, datapath, generator, registers
from .stream import ScenarioError, build_bursts, frame_partition

# -----------------------------------------------------------------------------
# Timing corners
# -----------------------------------------------------------------------------


@dataclass(frozen=True)
class Corner:
    """One resolution of every timing choice that the specification leaves open.

    axi_latency    cycles from the master's valid to the handshake edge
    enable_offset  ENABLE sampled for frame c as of edge c + offset (-4 .. 3)
    set_offset     set complete if its last handshake edge is at or before
                   c + offset (-7 .. 0), the handshake being in the cycle before
    ready_delay    cycles from a frame decision to desc_ready following it
    free_framed    bursts in the writer's free window are framed
    """

    name: str
    axi_latency: int
    enable_offset: int
    set_offset: int
    ready_delay: int
    free_framed: bool


CORNERS = (
    Corner("early", 2, 3, 0, 0, True),
    Corner("late", 6, -4, -7, 3, False),
    Corner("fast-bus", 2, -4, 0, 3, False),
    Corner("slow-bus", 6, 3, -7, 0, True),
)

# visibility of a core-domain change to a register read, cycles
COUNTER_SPAN = 8
STICKY_SPAN = 32
CLEAR_SPAN = 4
READ_EARLY = 6
READ_LATE = 2
CONFIG_GUARD = 4


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------


@dataclass
class Transmit:
    index: int
    frame_cycle: int
    ran: bool
    set_words: tuple = ()
    shift: int = 0


@dataclass
class Epoch:
    enable_cycle: int
    pixels: int
    period: int
    step: int
    transmits: list = field(default_factory=list)
    stop_cycle: int = None
    end: str = "run end"
    accepted: int = 0


@dataclass
class PixelRecord:
    epoch: int
    pair: int
    pixel: int
    frame_cycle: int
    nlag_low: int
    nlag_high: int
    clamps: int


@dataclass
class Timeline:
    """Piecewise-constant value of one observable, changes at core edges."""

    initial: object = 0
    changes: list = field(default_factory=list)

    def add(self, edge, value):
        self.changes.append((edge, value))

    def value(self, edge):
        result = self.initial
        for when, value in self.changes:
            if when > edge:
                break
            result = value
        return result


@dataclass
class CornerResult:
    corner: Corner
    outputs: dict
    epochs: list
    pixels: list
    handshakes: list
    timelines: dict
    stickies: dict
    config: object
    write_edges: list


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------


@lru_cache(maxsize=None)
def set_track(words, pixels, lanes, step):
    fields = np.array([arith.unpack_descriptor(word) for word in words],
                      dtype=np.int64)
    breach = generator.path_breach(fields[:, 0], fields[:, 1], lanes, pixels)
    if breach:
        pixel, index, reason = breach
        raise ScenarioError("descriptor %d (channel %d, line %d) at pixel %d: "
                            "%s" % (index, index // 2, index % 2, pixel,
                                    reason))
    return generator.SetTrack(words, pixels, lanes, step)


@lru_cache(maxsize=65536)
def burst_samples(stream, number, pattern, seed):
    burst_i = np.zeros(arith.PARTITION_CHANNELS, dtype=np.int64)
    burst_q = np.zeros(arith.PARTITION_CHANNELS, dtype=np.int64)
    for local in range(arith.PARTITION_CHANNELS):
        channel = stream * arith.PARTITION_CHANNELS + local
        burst_i[local], burst_q[local] = arith.sample_value(
            pattern, seed, channel, number)
    return burst_i, burst_q


def even_at_or_after(cycle):
    return cycle + (cycle & 1)


class ConfigTimeline:
    """Config register values as seen after each cfg edge."""

    def __init__(self):
        self.changes = {address: [] for address in registers.CONFIG}

    def add(self, edge, address, value):
        self.changes[address].append((edge, value))

    def finish(self):
        for items in self.changes.values():
            items.sort(key=lambda item: item[0])

    def value(self, address, edge):
        result = registers.CONFIG[address][2]
        for when, value in self.changes[address]:
            if when > edge:
                break
            result = value
        return result

    def quiet(self, address, low, high):
        return not any(low <= when <= high
                       for when, _ in self.changes[address])


# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------


class CornerModel:

    def __init__(self, scenario, corner):
        self.scenario = scenario
        self.corner = corner
        self.lanes = scenario.lanes
        self.frames_per_pixel = arith.frames_per_pixel(self.lanes)
        events = scenario.events
        self.core_resets = []
        self.partition_resets = []
        self.cfg_resets = []
        self.cfg_effects = []
        self.apply_test_mode(events)
        self.horizon = scenario.horizon()
        self.handshake_edges = []
        self.words = []
        self.last_started = -1

    # ---- resets ------------------------------------------------------------

    def apply_test_mode(self, events):
        """Reset windows with the test bypass taken into account.

        With test_mode high the synchronizers and the partition's reset
        register are bypassed, so each domain is in reset at the edges at
        which its pin is low. A reset is then modelled as a func-mode reset
        that starts earlier: 2 edges for the top, 3 for the partitions and
        4 for the cfg domain.
        """
        mode = 0
        changes = []
        pins = {"core": [], "cfg": []}
        for order, (cycle, kind, data) in enumerate(events):
            if kind == "test_mode":
                mode = data["value"]
                changes.append((cycle, order))
            elif kind == "reset_core":
                low, high = cycle, cycle + data["length"]
                pins["core"].append((low, high, order))
                self.core_resets.append((low - 2 * mode, high - 2 * mode))
                self.partition_resets.append((low - 3 * mode,
                                              high - 3 * mode))
            elif kind == "reset_cfg":
                low, high = cycle, cycle + data["length"]
                pins["cfg"].append((low, high, order))
                self.cfg_resets.append((low, high))
                self.cfg_effects.append((low - 4 * mode, high - 4 * mode))
        # A mode change must find both synchronizer chains settled. A change
        # listed ahead of a reset in the reset's first cycle is taken before
        # the pin falls, so that reset acts wholly in the new mode.
        for cycle, order in changes:
            for kind, settle in (("core", 4), ("cfg", 6)):
                for low, high, reset_order in pins[kind]:
                    if cycle == low and order < reset_order:
                        continue
                    if low <= cycle <= high + settle:
                        raise ScenarioError(
                            "test_mode changes at %d during the %s reset "
                            "from %d to %d" % (cycle, kind, low, high))
        self.shifts = shift_windows(events)

    def top_in_reset(self):
        flags = bytearray(self.horizon + 8)
        for low, high in self.core_resets:
            for edge in range(low + 3, min(high + 3, len(flags))):
                flags[edge] = 1
        return flags

    def core_in_reset_window(self, low, high):
        """Cycles in which the cfg domain sees the core in reset."""
        return even_at_or_after(low + 3), even_at_or_after(high + 3)

    def write_blocked(self, edge):
        latency = self.corner.axi_latency
        for (low, _), (_, high) in zip(self.cfg_resets, self.cfg_effects):
            if low + 2 <= edge <= high + 4 + latency:
                return True
        for low, high in self.core_resets:
            first, last = self.core_in_reset_window(low, high)
            if first + 2 <= edge <= last + latency - 2:
                return True
        return False

    def read_blocked(self, edge):
        latency = self.corner.axi_latency
        for (low, _), (_, high) in zip(self.cfg_resets, self.cfg_effects):
            if low + 2 <= edge <= high + 4 + latency:
                return True
        return False

    def handshake(self, start, blocked):
        edge = even_at_or_after(start + self.corner.axi_latency)
        while blocked(edge):
            edge += 2
        return edge

    def check_transaction(self, kind, issued, done):
        """The testbench drops every access still open at a cfg reset."""
        for low, high in self.cfg_resets:
            if issued < low and done > low:
                raise ScenarioError(
                    "AXI %s issued at %d is still open when cfg_rst_n falls "
                    "at %d" % (kind, issued, low))

    # ---- config domain -----------------------------------------------------

    def config_domain(self):
        timeline = ConfigTimeline()
        for low, high in self.cfg_effects:
            for address, (_, _, reset) in registers.CONFIG.items():
                timeline.add(low + 6, address, reset)
        for low, high in self.core_resets:
            first, _ = self.core_in_reset_window(low, high)
            timeline.add(first, registers.CTRL, 0)

        writes = []
        done = -10
        for k, kind, data in self.scenario.events:
            if kind != "write":
                continue
            start = even_at_or_after(max(k, done))
            edge = self.handshake(start, self.write_blocked)
            done = edge + 4
            self.check_transaction("write", k, done)
            writes.append((edge, data["address"], data["data"], start))
            address = data["address"]
            if address in registers.CONFIG:
                mask = registers.CONFIG[address][1]
                timeline.add(edge, address, data["data"] & mask)
        timeline.finish()

        # a core reset holds ENABLE low while it lasts
        holds = [self.core_in_reset_window(low, high)
                 for low, high in self.core_resets]
        enable = timeline.changes[registers.CTRL]
        enable[:] = [(edge, value if not any(first <= edge < last
                                             for first, last in holds) else 0)
                     for edge, value in enable]
        return timeline, writes

    # ---- run ---------------------------------------------------------------

    def run(self):
        corner = self.corner
        lanes = self.lanes
        self.config, self.writes = self.config_domain()

        events = self.scenario.events
        streams = [build_bursts([(k, kind, data) for k, kind, data in events
                                 if kind in ("on", "off", "drop")],
                                stream, self.horizon)
                   for stream in range(arith.PARTITIONS)]
        self.writers = [frame_partition(stream, streams[stream],
                                        self.partition_resets,
                                        corner.free_framed)
                        for stream in range(arith.PARTITIONS)]

        # the reset clears the frame report in the top's input register
        # (edge c+4) as well as the decision register (edge c+5)
        reset_flags = self.top_in_reset()
        decisions = {}
        for item in self.writers[0].framed:
            edge = item.cycle + 5
            if edge < len(reset_flags) and not reset_flags[edge] \
                    and not reset_flags[edge - 1]:
                decisions.setdefault(edge, []).append(item.cycle)

        queue = [(k, data["word"]) for k, kind, data in events
                 if kind == "desc"]

        # sticky events: bit -> list of (kind, low, high)
        self.stickies = {bit: [] for bit in registers.STICKY_BITS}
        self.timelines = {name: Timeline() for name in
                          ("desc_count", "pair_count", "running", "core_reset")}
        for low, high in self.core_resets:
            self.timelines["core_reset"].add(low + 2, 1)
            self.timelines["core_reset"].add(high + 2, 0)
            for bit in registers.STICKY_BITS:
                self.stickies[bit].append(("clear", low + 3, low + 3))
        for edge, address, data, _ in self.writes:
            if address == registers.STATUS:
                for bit in registers.STICKY_BITS:
                    if data >> bit & 1 and not reset_flags[edge]:
                        self.stickies[bit].append(("clear", edge,
                                                   edge + CLEAR_SPAN))
        self.sticky_partition_events(reset_flags)

        self.outputs = {}
        self.epochs = []
        self.pixel_records = []
        self.handshake_log = []
        horizon = self.horizon
        enabled_history = bytearray(horizon + 8)
        waiting_history = bytearray(horizon + 8)
        handshake_history = bytearray(horizon + 8)
        delay = corner.ready_delay

        self.enabled = False
        self.in_reset = False
        self.pair = None
        self.epoch = None
        ready = False
        valid = False
        position = 0

        for edge in range(1, horizon):
            if reset_flags[edge]:
                if ready and valid:
                    raise ScenarioError(
                        "descriptor handshake at edge %d, at which the core "
                        "enters reset; the sender would lose it" % edge)
                if not self.in_reset:
                    self.enter_reset(edge)
                ready = False
                valid = False
                continue
            self.in_reset = False

            shaken = ready and valid
            if shaken:
                word = queue[position][1]
                position += 1
                self.handshake_edges.append(edge)
                self.words.append(word)
                self.handshake_log.append((edge, queue[position - 1][0]))
                if self.epoch is not None:
                    self.epoch.accepted += 1
                self.timelines["desc_count"].add(
                    edge, len(self.words) & 0xFFFF)
            handshake_history[edge] = shaken

            for frame_cycle in decisions.get(edge, ()):
                self.frame(frame_cycle, edge)

            enabled_history[edge] = self.enabled
            waiting_history[edge] = self.enabled and (
                len(self.words) >= arith.SET_SIZE * (self.last_started + 2))
            # desc_ready follows an enable or a start `delay` cycles late
            before = edge - delay
            enabled_now = enabled_history[edge] and enabled_history[before]
            waiting_now = waiting_history[edge] or waiting_history[before]
            ready = (enabled_now and not waiting_now and not shaken
                     and not handshake_history[edge - 1]
                     and not handshake_history[edge - 2])
            valid = position < len(queue) and queue[position][0] <= edge

        return CornerResult(corner, {key: value[1] for key, value
                                     in self.outputs.items()},
                            self.epochs, self.pixel_records,
                            self.handshake_log, self.timelines,
                            self.stickies, self.config, self.writes)

    # ---- sequencer ---------------------------------------------------------

    def enter_reset(self, edge):
        self.in_reset = True
        if self.epoch is not None and self.epoch.stop_cycle is None:
            self.epoch.stop_cycle = edge
            self.epoch.end = "core reset"
        self.epoch = None
        self.enabled = False
        self.pair = None
        self.handshake_edges = []
        self.words = []
        self.last_started = -1
        for name in ("desc_count", "pair_count", "running"):
            self.timelines[name].add(edge, 0)

    def frame(self, frame_cycle, edge):
        corner = self.corner
        sample = frame_cycle + corner.enable_offset
        enable = self.config.value(registers.CTRL, sample) & 1

        if not self.enabled:
            if not enable:
                return
            pixels = self.config.value(registers.PIXELS, sample)
            period = self.config.value(registers.TX_PERIOD, sample)
            step = self.config.value(registers.PHASE_STEP, sample)
            self.enabled = True
            self.epoch = Epoch(frame_cycle, pixels,
                               arith.effective_period(period, pixels,
                                                      self.lanes), step)
            self.epochs.append(self.epoch)
            self.frame_index = 0
            self.handshake_edges = []
            self.words = []
            self.last_started = -1
            self.next_transmit = 0
            self.pair = None
            self.pair_count = 0
            self.timelines["running"].add(edge, 1)
            self.timelines["desc_count"].add(edge, 0)
            self.timelines["pair_count"].add(edge, 0)
        elif not enable:
            self.enabled = False
            self.pair = None
            self.epoch.stop_cycle = frame_cycle
            self.epoch.end = "disabled"
            self.epoch = None
            self.timelines["running"].add(edge, 0)
            return
        else:
            self.frame_index += 1

        epoch = self.epoch
        if self.frame_index == (self.next_transmit + 1) * epoch.period:
            index = self.next_transmit
            threshold = frame_cycle + corner.set_offset
            count = bisect.bisect_right(self.handshake_edges, threshold)
            complete = count >= arith.SET_SIZE * (index + 1)
            words = ()
            if complete:
                low = arith.SET_SIZE * index
                words = tuple(self.words[low:low + arith.SET_SIZE])
                self.pair = Pair(index, self.frame_index, words, epoch,
                                 self.lanes)
                self.pair.start_edge = edge
                # the pair's output shift is the register's value in cycle
                # c+4, the cycle before the start edge
                self.pair.shift = self.config.value(registers.OUT_SHIFT,
                                                    frame_cycle + 4)
                self.pair_count += 1
                self.timelines["pair_count"].add(edge, self.pair_count & 0xFFFF)
            else:
                self.pair = None
                self.stickies[registers.UNDERRUN].append(
                    ("set", frame_cycle - STICKY_SPAN,
                     frame_cycle + STICKY_SPAN))
            epoch.transmits.append(Transmit(
                index, frame_cycle, complete, words,
                self.pair.shift if complete else 0))
            self.last_started = index
            self.next_transmit += 1

        pair = self.pair
        if pair is None:
            return
        offset = self.frame_index - pair.start_frame - arith.RELOAD_FRAMES
        if offset < 0 or offset % self.frames_per_pixel:
            return
        pixel = offset // self.frames_per_pixel
        if pixel >= epoch.pixels:
            return
        self.pixel(pair, pixel, frame_cycle, edge)

    # ---- pixel -------------------------------------------------------------

    def pixel(self, pair, pixel, frame_cycle, edge):
        lanes = self.lanes
        track = pair.track
        totals = [[], []]
        nlag_row = track.nlag[pixel]
        index_row = track.index[pixel]
        for partition in range(arith.PARTITIONS):
            writer = self.writers[partition]
            current = writer.current(frame_cycle)
            if current is None:
                raise ScenarioError(
                    "pixel frame at %d: partition %d has no burst within "
                    "-2..5 cycles of u_part0's" % (frame_cycle, partition))
            for line in range(arith.LINES):
                sample_i = np.zeros(arith.PARTITION_CHANNELS, dtype=np.int64)
                sample_q = np.zeros(arith.PARTITION_CHANNELS, dtype=np.int64)
                index = np.zeros(arith.PARTITION_CHANNELS, dtype=np.int64)
                for local in range(arith.PARTITION_CHANNELS):
                    channel = partition * arith.PARTITION_CHANNELS + local
                    column = 2 * channel + line
                    lag = int(nlag_row[column])
                    index[local] = index_row[column]
                    item = writer.word(current, lag, local // 4)
                    if item is None:
                        continue
                    burst = item.burst
                    values_i, values_q = burst_samples(
                        burst.stream, burst.number, burst.pattern, burst.seed)
                    sample_i[local] = values_i[local]
                    sample_q[local] = values_q[local]
                totals[line].append(datapath.partial_sum(sample_i, sample_q,
                                                         index))

        clamps = int(track.clamped[pixel].sum())
        if clamps:
            # a generator may flag the clamp while it loads the pair
            self.stickies[registers.CLAMP].append(
                ("set", pair.start_edge - STICKY_SPAN,
                 frame_cycle + STICKY_SPAN))
        self.pixel_records.append(PixelRecord(
            pair.epoch.enable_cycle, pair.index, pixel, frame_cycle, int(nlag_row.min()),
            int(nlag_row.max()), clamps))

        for line in range(arith.LINES):
            total = datapath.combine(totals[line])
            result = pair.smoothers[line].push(total, pair.shift)
            cycle = arith.output_cycle(frame_cycle, line, lanes)
            if self.output_lost(edge, cycle):
                continue
            self.outputs[(frame_cycle, line)] = (cycle, result)
            gain = result[2]
            if (datapath.saturates(total[0], gain, pair.shift)
                    or datapath.saturates(total[1], gain, pair.shift)):
                self.stickies[registers.SATURATE].append(
                    ("set", cycle - STICKY_SPAN, cycle + STICKY_SPAN))

    def output_lost(self, edge, cycle):
        for low, high in self.core_resets:
            if low + 3 <= cycle and high + 2 >= edge:
                return True
        return False

    # ---- partition status pulses ---------------------------------------------

    def sticky_partition_events(self, reset_flags):
        def live(edge):
            return edge < len(reset_flags) and not reset_flags[edge]

        for writer in self.writers:
            for item in writer.framed:
                if item.burst.dropped:
                    end = item.cycle + 3 - len(item.burst.dropped)
                    if live(end + 6):
                        self.stickies[registers.BURST].append(
                            ("set", end - STICKY_SPAN, end + STICKY_SPAN))
        reports = {item.cycle for item in self.writers[0].framed}
        for writer in self.writers[1:]:
            for item in writer.framed:
                if item.cycle not in reports and live(item.cycle + 5):
                    self.stickies[registers.ALIGN].append(
                        ("set", item.cycle - STICKY_SPAN,
                         item.cycle + STICKY_SPAN))

    # ---- register reads ----------------------------------------------------

    def read_value(self, address, edge, mask):
        """(value, problem) of a read whose handshake is at `edge`."""
        if address == registers.ID:
            return arith.ID_BASE + self.lanes, None
        if address in registers.CONFIG:
            if not self.config.quiet(address, edge - CONFIG_GUARD,
                                     edge + CONFIG_GUARD):
                return None, "%s changes near the read" % registers.name(address)
            return self.config.value(address, edge - 1), None
        if address == registers.STATUS:
            value = 0
            for bit in registers.STICKY_BITS:
                if mask >> bit & 1:
                    state = self.sticky_state(bit, edge)
                    if state is None:
                        return None, "STATUS bit %d changes near the read" % bit
                    value |= state << bit
            for bit, name in ((registers.RUNNING, "running"),
                              (registers.CORE_RESET, "core_reset")):
                if mask >> bit & 1:
                    state, problem = self.core_value(name, edge)
                    if problem:
                        return None, problem
                    value |= state << bit
            return value, None
        if address in (registers.DESC_COUNT, registers.PAIR_COUNT):
            name = "desc_count" if address == registers.DESC_COUNT else "pair_count"
            if not mask & 0xFFFF:
                return 0, None
            state, problem = self.core_value(name, edge)
            if problem:
                return None, problem
            return state, None
        return 0, None

    def core_value(self, name, edge):
        timeline = self.timelines[name]
        low = edge - READ_EARLY
        high = edge + READ_LATE
        for when, _ in timeline.changes:
            if when - 2 <= high and when + COUNTER_SPAN >= low:
                previous = timeline.value(when - 1)
                if previous != timeline.value(when):
                    return None, "%s changes at %d, near the read" % (name, when)
        return timeline.value(low), None

    def sticky_state(self, bit, edge):
        low = edge - READ_EARLY
        high = edge + READ_LATE
        events = sorted(self.stickies[bit], key=lambda item: item[1])
        clears = [item for item in events if item[0] == "clear"
                  and item[1] <= high]
        last_clear = clears[-1] if clears else None
        if last_clear and last_clear[2] >= low:
            return None
        floor = last_clear[2] if last_clear else -1
        sets = [item for item in events if item[0] == "set"]
        if any(item[1] > floor and item[2] < low for item in sets):
            return 1
        for item in sets:
            if item[1] <= high and item[2] >= low:
                return None
            if last_clear and item[1] <= last_clear[2] and item[2] >= last_clear[1]:
                return None
        return 0


class Pair:

    def __init__(self, index, start_frame, words, epoch, lanes):
        self.index = index
        self.start_frame = start_frame
        self.epoch = epoch
        self.words = words
        self.track = set_track(words, epoch.pixels, lanes, epoch.step)
        self.smoothers = [datapath.LineSmoother(), datapath.LineSmoother()]
        self.start_edge = None
        self.shift = 0


# -----------------------------------------------------------------------------
# All corners
# -----------------------------------------------------------------------------


@dataclass
class Expect:
    frame_cycle: int
    line: int
    cycle: int
    values: tuple
    optional: bool


@dataclass
class ReadCheck:
    cycle: int
    address: int
    expected: int
    mask: int
    note: str = ""


@dataclass
class Result:
    scenario: object
    expects: list
    reads: list
    corners: list
    end: int

    @property
    def nominal(self):
        return self.corners[0]


def compare_epochs(results):
    reference = results[0]
    for other in results[1:]:
        first = [epoch.accepted for epoch in reference.epochs]
        second = [epoch.accepted for epoch in other.epochs]
        if len(first) == len(second) and first != second:
            raise ScenarioError(
                "descriptors accepted per enable differ between timing "
                "corners (%s: %s, %s: %s); a reset or stop meets a "
                "descriptor handshake" % (reference.corner.name, first,
                                          other.corner.name, second))
        first = [epoch.enable_cycle for epoch in reference.epochs]
        second = [epoch.enable_cycle for epoch in other.epochs]
        if first != second:
            raise ScenarioError(
                "first enabled frames differ between timing corners "
                "(%s: %s, %s: %s); move the ENABLE write away from frames"
                % (reference.corner.name, first, other.corner.name, second))
        for mine, theirs in zip(reference.epochs, other.epochs):
            short, long = sorted((mine.transmits, theirs.transmits), key=len)
            for a, b in zip(short, long):
                if (a.index, a.frame_cycle, a.ran) != (b.index, b.frame_cycle,
                                                       b.ran):
                    raise ScenarioError(
                        "transmit %d at %d runs in one timing corner and is "
                        "skipped in another (%s, %s); the set completes in "
                        "the free window" % (a.index, a.frame_cycle,
                                             reference.corner.name,
                                             other.corner.name))
            stops = [cycle for cycle in (mine.stop_cycle, theirs.stop_cycle)
                     if cycle is not None]
            for extra in long[len(short):]:
                if not stops or extra.frame_cycle < min(stops) - 24:
                    raise ScenarioError(
                        "transmit %d at %d is missing in one timing corner"
                        % (extra.index, extra.frame_cycle))


def merge_outputs(results, lanes):
    keys = set()
    for result in results:
        keys.update(result.outputs)
    expects = []
    for key in sorted(keys):
        values = {result.outputs[key] for result in results
                  if key in result.outputs}
        if len(values) != 1:
            raise ScenarioError("output of frame %d line %d differs between "
                                "timing corners: %s" % (key[0], key[1],
                                                        sorted(values)))
        present = sum(key in result.outputs for result in results)
        cycle = arith.output_cycle(key[0], key[1], lanes)
        expects.append(Expect(key[0], key[1], cycle, values.pop(),
                              present != len(results)))
    return expects


def evaluate_reads(scenario, models):
    checks = []
    done = {id(model): -10 for model in models}
    previous = -2
    for k, kind, data in scenario.events:
        if kind != "read":
            continue
        address = data["address"]
        mask = data["mask"]
        # the bench issues reads in file order, so a moved read moves the rest
        cycle = even_at_or_after(max(k, previous + 2))
        if cycle != k and not data["search"]:
            raise ScenarioError("read of %s at %d must wait for the read at %d"
                                % (registers.name(address), k, previous))
        limit = cycle + (data["search"] if data["search"] else 0)
        while True:
            values = []
            problems = []
            for model in models:
                start = even_at_or_after(max(cycle, done[id(model)]))
                edge = model.handshake(start, model.read_blocked)
                value, problem = model.read_value(address, edge, mask)
                if problem:
                    problems.append("%s: %s" % (model.corner.name, problem))
                values.append(None if value is None else value & mask)
            if not problems and len(set(values)) == 1:
                break
            if not problems:
                problems.append("values differ between timing corners: %s"
                                % values)
            if cycle >= limit:
                raise ScenarioError("read of %s at %d is not definite: %s"
                                    % (registers.name(address), k,
                                       "; ".join(problems)))
            cycle += 2
        for model in models:
            start = even_at_or_after(max(cycle, done[id(model)]))
            edge = model.handshake(start, model.read_blocked)
            model.check_transaction("read", cycle, edge + 4)
            done[id(model)] = edge + 4
            model.last_done = max(model.last_done, edge + 4)
        if data.get("expect") is not None and data["expect"] & mask != values[0]:
            raise ScenarioError("read of %s at %d gives 0x%x, the scenario "
                                "expects 0x%x" % (registers.name(address),
                                                  cycle, values[0],
                                                  data["expect"] & mask))
        checks.append(ReadCheck(cycle, address, values[0], mask,
                                data.get("note", "")))
        previous = cycle
    return checks


def run(scenario, corners=None):
    # A run whose stimulus rests on the design's own bus timing names its
    # corners, and every other run takes all of them.
    if corners is None:
        corners = getattr(scenario, "corners", CORNERS)
    models = []
    results = []
    for corner in corners:
        model = CornerModel(scenario, corner)
        results.append(model.run())
        models.append(model)
    compare_epochs(results)
    expects = merge_outputs(results, scenario.lanes)
    for model in models:
        model.last_done = max([edge + 4 for edge, _, _, _ in model.writes]
                              + [0])
    reads = evaluate_reads(scenario, models)
    last = max([expect.cycle for expect in expects]
               + [model.last_done for model in models]
               + [k for k, _, _ in scenario.events])
    end = even_at_or_after(last + 32)
    check_shifts(scenario, expects, reads, models, results)
    return Result(scenario, expects, reads, results, end)


# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------


def shift_windows(events):
    """(first, last) cycles of each shift and the resets that end it.

    A shift clobbers every register behind a clock gate and the RAMs, so a
    run must keep to the tester's order: test_mode high, every port idle,
    scan_en high and then low with both reset pins high, and then a core and
    a cfg reset before any other stimulus. The window ends in the first
    cycle of the later reset.
    """
    windows = []
    mode = 0
    streams = set()
    first = None
    shifting = False
    pending = set()
    for cycle, kind, data in events:
        if kind == "comment":
            continue
        if first is None:
            if kind == "test_mode":
                mode = data["value"]
            elif kind == "on":
                streams.add(data["stream"])
            elif kind == "off":
                streams.discard(data["stream"])
            elif kind == "scan_en":
                if not data["value"]:
                    raise ScenarioError("scan_en falls at %d without a shift"
                                        % cycle)
                if not mode:
                    raise ScenarioError("scan_en rises at %d with test_mode "
                                        "low" % cycle)
                if streams:
                    raise ScenarioError("scan_en rises at %d with streams %s "
                                        "on" % (cycle, sorted(streams)))
                first = cycle
                shifting = True
                pending = {"reset_core", "reset_cfg"}
            continue
        if kind == "scan_en" and shifting and not data["value"]:
            shifting = False
        elif kind in pending and not shifting:
            pending.discard(kind)
            if not pending:
                windows.append((first, cycle))
                first = None
        else:
            raise ScenarioError(
                "%s at %d comes in the shift from %d or before both resets "
                "that end it" % (kind, cycle, first))
    if first is not None:
        raise ScenarioError("the shift from %d is not ended by scan_en low "
                            "and both resets" % first)
    return windows


# With test_mode high both resets take effect within two cycles of their
# pins' fall, and the testbench checks the design again from then on.
SHIFT_SETTLE_CYCLES = 2


def shift_lines(events):
    """(first, cycles, release) of each shift: scan_en is high from cycle
    first for `cycles` cycles, and the testbench checks no output, desc_ready
    or AXI response from first to release - 1."""
    falls = [cycle for cycle, kind, data in events
             if kind == "scan_en" and not data["value"]]
    return [(first, fall - first, last + SHIFT_SETTLE_CYCLES)
            for (first, last), fall in zip(shift_windows(events), falls)]


def check_shifts(scenario, expects, reads, models, results):
    """Refuses a run whose checked traffic reaches into a shift window."""
    for first, last in models[0].shifts:
        stops = [k for k, kind, _ in scenario.events
                 if kind == "off" and k <= first]
        if stops and max(stops) + 4 > first:
            raise ScenarioError("a burst started before the stop at %d is "
                                "still sent at the shift from %d"
                                % (max(stops), first))
        for expect in expects:
            if first <= expect.cycle <= last:
                raise ScenarioError(
                    "output of frame %d line %d at %d falls in the shift "
                    "window from %d to %d" % (expect.frame_cycle, expect.line,
                                              expect.cycle, first, last))
        offered = sum(1 for k, kind, _ in scenario.events
                      if kind == "desc" and k < first)
        for model, result in zip(models, results):
            if any(start < first <= edge + 4
                   for edge, _, _, start in model.writes):
                raise ScenarioError("an AXI write is open at the shift from "
                                    "%d" % first)
            for check in reads:
                start = even_at_or_after(check.cycle)
                edge = model.handshake(start, model.read_blocked)
                if (check.cycle < first <= edge + 4
                        or first <= check.cycle <= last):
                    raise ScenarioError("the read of %s at %d meets the shift "
                                        "window from %d to %d"
                                        % (registers.name(check.address),
                                           check.cycle, first, last))
            taken = sum(1 for edge, _ in result.handshakes if edge < first)
            if taken != offered:
                raise ScenarioError(
                    "%d of %d descriptors offered before the shift from %d "
                    "are taken before it (%s)" % (taken, offered, first,
                                                  model.corner.name))
