"""Cycle-level reference model of the Cumbrae-HACC accumulator."""

import math
from dataclasses import dataclass, field

import numpy as np

# GEOMETRY
WIDTH = 64
HEIGHT = 32
ZONES_X = 16
ZONES_Y = 8
ZONES = ZONES_X * ZONES_Y
WORDS_PER_FRAME = 256
BEATS_PER_ZONE = 4
BEATS_PER_BURST = ZONES * BEATS_PER_ZONE
LANES = 32
BINS_PER_ZONE = LANES * BEATS_PER_ZONE
LATENCY = 6
BURST_GAP = 8
SAD_ELEMENT_CHOICES = (7, 9, 10, 13)

# REGISTER MAP
ID_VALUE = 0x4843_0101
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_IRQ_STATUS = 0x014
ADDR_IRQ_ENABLE = 0x018
COUNTER_ADDRESSES = {
    0x020: "late_bursts",
    0x024: "noset_bursts",
    0x028: "short_bursts",
    0x02C: "overrun_bursts",
    0x030: "short_frames",
    0x034: "frames",
    0x038: "bursts",
}
COUNTER_NAMES = tuple(COUNTER_ADDRESSES.values())
ADDR_WEIGHT = 0x040
IRQ_BIST = 1 << 0
IRQ_BURST = 1 << 1
IRQ_LATE = 1 << 2
IRQ_SHORT_FRAME = 1 << 3
IRQ_BIST_FAIL = 1 << 4
IRQ_BITS = 0x1F

# candidate order
CANDIDATES = [(dy, dx) for dy in range(-3, 4) for dx in range(-3, 4)]
CANDIDATE_DISTANCE = np.array([abs(dy) + abs(dx) for dy, dx in CANDIDATES], dtype=np.int64)


def matching_cycles(sad_elements):
    """Array cycles for one frame: 4 x ceil(49/n) a zone."""
    if sad_elements not in SAD_ELEMENT_CHOICES:
        raise ValueError(f"SAD_ELEMENTS must be one of {SAD_ELEMENT_CHOICES}")
    return ZONES * 4 * math.ceil(len(CANDIDATES) / sad_elements)


# DATA PACKING
def pack_lanes(values, bits):
    word = 0
    for lane, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * lane)
    return word


def unpack_lanes(word, bits, lanes=LANES):
    mask = (1 << bits) - 1
    return np.array([(word >> (bits * lane)) & mask for lane in range(lanes)], dtype=np.int64)


def frame_to_words(image):
    """Intensity image (32 x 64, 8 bit) to its 256 port words."""
    image = np.asarray(image, dtype=np.uint8)
    words = []
    for row in range(HEIGHT):
        for column in range(WIDTH // 8):
            pixels = image[row, 8 * column:8 * column + 8]
            words.append(int.from_bytes(pixels.tobytes(), "little"))
    return words


def words_to_frame(words):
    data = b"".join(int(word).to_bytes(8, "little") for word in words)
    return np.frombuffer(data, dtype=np.uint8).reshape(HEIGHT, WIDTH).copy()


# MATCHING
def sad_table(current, reference):
    """SAD of every zone and candidate, shape (49, 128); reference outside the frame reads 0."""
    current = np.asarray(current, dtype=np.int64)
    padded = np.zeros((HEIGHT + 6, WIDTH + 6), dtype=np.int64)
    padded[3:3 + HEIGHT, 3:3 + WIDTH] = reference
    table = np.empty((len(CANDIDATES), ZONES), dtype=np.int64)
    for index, (dy, dx) in enumerate(CANDIDATES):
        shifted = padded[3 + dy:3 + dy + HEIGHT, 3 + dx:3 + dx + WIDTH]
        difference = np.abs(current - shifted)
        table[index] = difference.reshape(ZONES_Y, 4, ZONES_X, 4).sum(axis=(1, 3)).reshape(ZONES)
    return table


def round_offset(delta):
    if delta >= 2:
        return 1
    if delta <= -2:
        return -1
    return 0


@dataclass
class ZoneMatch:
    dx: int
    dy: int
    sad: int
    ox: int
    oy: int
    source: int
    source_valid: int


def match_frame(current, reference):
    """Best candidate of every zone, with its rounded offset and source zone."""
    table = sad_table(current, reference)

    # sad first, then distance, then raster order
    key = table * 512 + (CANDIDATE_DISTANCE * 64 + np.arange(len(CANDIDATES)))[:, None]
    best = key.argmin(axis=0)
    result = []
    for zone in range(ZONES):
        dy, dx = CANDIDATES[best[zone]]
        ox, oy = round_offset(dx), round_offset(dy)
        sx, sy = zone % ZONES_X + ox, zone // ZONES_X + oy
        inside = 0 <= sx < ZONES_X and 0 <= sy < ZONES_Y
        result.append(ZoneMatch(dx, dy, int(table[best[zone], zone]), ox, oy,
                                sy * ZONES_X + sx if inside else 0, int(inside)))
    return result


def weight_index(sad):
    return min(15, sad >> 8)


def accumulate(previous, weight, count):
    """One bin: truncating scale, add, saturate at 16 bits."""
    return np.minimum(65535, (np.asarray(previous, dtype=np.int64) * weight >> 8)
                      + np.asarray(count, dtype=np.int64))


# STATE RECORDS
@dataclass
class Frame:
    tag: int
    image: np.ndarray
    last_word: int
    complete_edge: int
    has_reference: bool
    skipped: bool = False


@dataclass
class MotionSet:
    tag: int
    zero: bool
    half: int
    start: int
    complete_edge: int
    state: str                      # running, complete, abandoned
    valid: bool = True
    used: bool = False
    matches: list = None
    weights: list = None


@dataclass
class Burst:
    first_edge: int
    write_bank: int
    read_valid: bool
    form: str                       # set or weight0
    set_tag: object
    event: object                   # late, noset or None
    weight: np.ndarray
    source: np.ndarray
    source_valid: np.ndarray
    beats: int = 0
    last_edge: int = 0
    overrun: bool = False
    end_edge: int = None
    lost_to_reset: bool = False


@dataclass
class Result:
    out_beats: list = field(default_factory=list)       # (edge, lanes as 32 int)
    bursts: list = field(default_factory=list)
    counter_log: list = field(default_factory=list)     # (edge, name, value)
    reads: list = field(default_factory=list)           # (edge, addr, value)
    warnings: list = field(default_factory=list)
    sets: list = field(default_factory=list)           # every set, reset and enable included
    frames: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)


EVENT_ORDER = {"reset": 0, "write": 1, "bist": 2, "word": 3, "beat": 4, "read": 5}


class HaccModel:
    """Event-driven model at clock-edge granularity.

    Events are tuples (edge, kind, ...), each kind taking effect at that edge:
      ("reset", asserted)          synchronized core reset level from this edge
      ("write", addr, value)       core-side register write in effect from this edge
      ("bist", running, failed)    BIST running level. The edge at which it falls ends the run, and
                                   failed (optional) says that a BIST_FAIL bit is set at that edge.
      ("word", first, data)        intensity word taken (valid & ready) at this edge
      ("beat", counts)             raw hist_in_valid high, counts = 32 ints or a 384-bit int
      ("read", addr)               register read, logged in Result.reads
    Edge timing: a frame counts as complete, and a discard takes effect, frame_lag edges
    after the edge that takes its last (or marker) word; a matching started at edge M
    frees the array at M + matching_cycles(n) and its set is taken by a first beat at
    M + set_lag or later.
    On one edge a clearing write wins over a counter increment, an event wins over the
    clear of its IRQ_STATUS bit, and a weight lookup reads the table before a write.
    """

    def __init__(self, sad_elements=7, set_overhead=0, set_lag=None, frame_lag=1):
        self.sad_elements = sad_elements
        self.period = matching_cycles(sad_elements)
        self.set_lag = self.period + set_overhead if set_lag is None else set_lag
        if self.set_lag < self.period:
            raise ValueError("set_lag shorter than the array's own time")
        self.frame_lag = frame_lag
        self.zone_cycles = self.period // ZONES
        self.result = Result()
        self.now = -1
        self.in_reset = False
        self.raw_low_since = None
        self._reset_banks()
        self._reset_registers()
        self._reset_stream()
        self.burst = None

    # RESET AND ENABLE
    def _reset_registers(self):
        self.enable = False
        self.bist = False
        self.irq_status = 0
        self.irq_enable = 0
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.weight_history = [[(-1, 0)] for _ in range(16)]
        self.cleared_at = {}           # counter name: edge of its last clearing write
        self.irq_set_at = (None, 0)    # edge and IRQ_STATUS bits set by events at that edge

    def _reset_banks(self):
        self.write_bank = 0
        self.banks = np.zeros((2, ZONES, BINS_PER_ZONE), dtype=np.int64)

    def _reset_stream(self):
        self.framing = "wait"
        self.words = []
        self.frame_tag = 0
        self.chain_broken = True
        self.frames = {}
        self.arriving = []             # frames whose complete edge is still ahead
        self.discards = []             # discard edges still ahead
        self.sets = {}
        self.halves = [None, None]
        self.newest_frame = None
        self.array_free_edge = None
        self.last_matched = -1
        self.bank_valid = [False, False]
        self.armed = False
        self.conditions_since = None

    def _conditions(self):
        return not self.in_reset and self.enable and not self.bist

    def _update_conditions(self, edge):
        if self._conditions():
            if self.conditions_since is None:
                self.conditions_since = edge
        else:
            self.conditions_since = None
            self.armed = False

    # COUNTERS
    def _count(self, edge, name, irq=0):
        # a clearing write on the same edge wins over the increment, an event wins over a clear of its bit
        if self.cleared_at.get(name) != edge:
            value = min(0xFFFF, self.counters[name] + 1)
            self.counters[name] = value
            self.result.counter_log.append((edge, name, value))
        self._irq_event(edge, irq)

    def _irq_event(self, edge, irq):
        self.irq_status |= irq
        when, bits = self.irq_set_at
        self.irq_set_at = (edge, bits | irq if when == edge else irq)

    # BIST
    def _bist(self, edge, running, failed):
        # A start while BIST runs is masked, so only the end of the run under way sets IRQ_STATUS
        if self.bist and not running:
            self._irq_event(edge, IRQ_BIST | (IRQ_BIST_FAIL if failed else 0))
        self.bist = running
        self._update_conditions(edge)

    def counters_at(self, edge):
        """Counter values as they stand after everything at edge has happened."""
        values = {name: 0 for name in COUNTER_NAMES}
        for when, name, value in self.result.counter_log:
            if when > edge:
                break
            values[name] = value
        return values

    def weight_at(self, index, edge):
        """Entry as a lookup at edge reads it: a write on that same edge is not seen yet."""
        value = 0
        for when, entry in self.weight_history[index]:
            if when >= edge:
                break
            value = entry
        return value

    # REGISTERS
    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return int(self.enable)
        if addr == ADDR_STATUS:
            # enable and BIST running; the BIST result, matching and burst bits are not modelled
            return int(self.enable) | int(self.bist) << 1
        if addr == ADDR_IRQ_STATUS:
            return self.irq_status
        if addr == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if addr in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[addr]]
        if ADDR_WEIGHT <= addr < ADDR_WEIGHT + 64 and addr % 4 == 0:
            return self.weight_history[(addr - ADDR_WEIGHT) // 4][-1][1]
        raise KeyError(f"register 0x{addr:03x} is not modelled")

    def irq(self):
        """Level that irq takes once the core's OR has crossed to hclk."""
        return bool(self.irq_status & self.irq_enable)

    def _write(self, edge, addr, value):
        if addr == ADDR_CTRL:
            enable = bool(value & 1)
            if enable and not self.enable:
                self._start_afresh(edge)
            elif not enable and self.enable:
                self._abandon_matching(edge)
            self.enable = enable
            self._update_conditions(edge)
        elif addr == ADDR_IRQ_STATUS:
            when, bits = self.irq_set_at
            kept = bits if when == edge else 0
            self.irq_status &= ~(value & ~kept) & IRQ_BITS
        elif addr == ADDR_IRQ_ENABLE:
            self.irq_enable = value & IRQ_BITS
        elif addr in COUNTER_ADDRESSES:
            name = COUNTER_ADDRESSES[addr]
            self.counters[name] = 0
            self.cleared_at[name] = edge
            self.result.counter_log.append((edge, name, 0))
        elif ADDR_WEIGHT <= addr < ADDR_WEIGHT + 64 and addr % 4 == 0:
            self.weight_history[(addr - ADDR_WEIGHT) // 4].append((edge, value & 0xFF))

    def _start_afresh(self, edge):
        if self.burst is not None:
            self._end_burst(edge)
        self._reset_stream()

    # TOP LEVEL
    def run(self, events, until=None):
        ordered = sorted(events, key=lambda event: (event[0], EVENT_ORDER[event[1]]))
        for event in ordered:
            edge, kind = event[0], event[1]
            if edge < self.now:
                raise ValueError("events must not go back in time")
            self._advance(edge)
            self.now = edge
            if kind == "reset":
                self._reset(edge, bool(event[2]))
            elif kind == "write":
                if self.in_reset:
                    self.result.warnings.append((edge, "register write during core reset ignored"))
                else:
                    self._write(edge, event[2], event[3])
            elif kind == "bist":
                self._bist(edge, bool(event[2]), len(event) > 3 and bool(event[3]))
            elif kind == "word":
                self._word(edge, bool(event[2]), int(event[3]))
                self._advance(edge)
            elif kind == "beat":
                self._beat(edge, event[2])
            elif kind == "read":
                self.result.reads.append((edge, event[2], self.read(event[2])))
            self._schedule(edge)
        if until is not None:
            self._advance(until)
            self.now = until
        self.result.counters = dict(self.counters)
        return self.result

    def _reset(self, edge, asserted):
        if asserted and not self.in_reset:
            self.result.out_beats = [beat for beat in self.result.out_beats if beat[0] < edge]
            if self.burst is not None:
                self.burst.lost_to_reset = True
                self.burst.end_edge = edge
            self.burst = None
            self._reset_banks()
            self._reset_registers()
            self._reset_stream()
            self.in_reset = True
        elif not asserted and self.in_reset:
            self.in_reset = False
        self._update_conditions(edge)

    # INTERNAL EVENTS
    def _next_internal(self):
        times = []
        if self.arriving:
            times.append(self.arriving[0].complete_edge)
        if self.discards:
            times.append(self.discards[0])
        for motion in self.sets.values():
            if motion.state == "running":
                times.append(motion.complete_edge)
        if self.array_free_edge is not None:
            times.append(self.array_free_edge)
        if self.burst is not None:
            times.append(self._burst_end_edge())
        return min(times) if times else None

    def _burst_end_edge(self):
        # first edge after 8 edges without a qualified beat
        return self.burst.last_edge + BURST_GAP + 1

    def _advance(self, edge):
        while True:
            when = self._next_internal()
            if when is None or when > edge:
                return
            if self.arriving and self.arriving[0].complete_edge == when:
                self._frame_complete(self.arriving.pop(0))
            elif self.discards and self.discards[0] == when:
                self.discards.pop(0)
                self._discard(when)
            elif self.array_free_edge == when:
                self.array_free_edge = None
            elif self.burst is not None and self._burst_end_edge() == when:
                self._end_burst(when)
            else:
                finished = [motion for motion in self.sets.values()
                            if motion.state == "running" and motion.complete_edge == when]
                if not finished:
                    raise AssertionError(f"internal event at edge {when} has no handler")
                for motion in finished:
                    self._set_complete(motion)
            self._schedule(when)

    # INTENSITY FRAMING
    def _word(self, edge, first, data):
        if self.in_reset or not self.enable or self.bist:
            self.result.warnings.append((edge, "intensity word while intensity_ready is low"))
            return
        if first:
            if self.framing == "frame":
                self._count(edge, "short_frames", IRQ_SHORT_FRAME)
                self.chain_broken = True
                self.discards.append(edge + self.frame_lag)
            self.framing = "frame"
            self.words = [data]
        elif self.framing == "frame":
            self.words.append(data)
        if self.framing == "frame" and len(self.words) == WORDS_PER_FRAME:
            self._store_check(edge)
            frame = Frame(self.frame_tag, words_to_frame(self.words), edge,
                          edge + self.frame_lag, not self.chain_broken)
            self.frame_tag += 1
            self.chain_broken = False
            self.framing = "done"
            self.words = []
            self.frames[frame.tag] = frame
            self.result.frames.append(frame)
            self.arriving.append(frame)
            self._count(edge, "frames")

    def _store_check(self, edge):
        # The store has three macros: the frame being completed, the newest complete frame
        # and a running matching's frames must fit, or the RTL would have stalled the port.
        needed = {self.frame_tag}
        if self.newest_frame is not None:
            needed.add(self.newest_frame)
        for motion in self.sets.values():
            if motion.state == "running" and not motion.zero:
                needed.update((motion.tag, motion.tag - 1))
        if len(needed) > 3:
            self.result.warnings.append((edge, "frame store full: the port would have stalled"))

    def _frame_complete(self, frame):
        self.newest_frame = frame.tag
        if not frame.has_reference:
            half = self._free_half()
            if half is None:
                raise AssertionError("no half for a zero set")
            motion = MotionSet(frame.tag, True, half, frame.complete_edge, frame.complete_edge,
                               "complete", weights=[0] * ZONES)
            motion.matches = [ZoneMatch(0, 0, 0, 0, 0, 0, 0) for _ in range(ZONES)]
            self.sets[frame.tag] = motion
            self.result.sets.append(motion)
            self.halves[half] = frame.tag

    def _discard(self, edge):
        for motion in self.sets.values():
            motion.valid = False
        self._abandon_matching(edge)

    # MATCHING SCHEDULE
    def _abandon_matching(self, edge):
        for motion in self.sets.values():
            if motion.state == "running":
                motion.state = "abandoned"
                self.halves[motion.half] = None
        self.array_free_edge = None

        # frames already complete are skipped: the array waits for the next one
        for frame in self.frames.values():
            if frame.tag > self.last_matched and frame.complete_edge <= edge:
                frame.skipped = True

    def _protected_halves(self):
        protected = set()
        for motion in self.sets.values():
            if motion.state == "running":
                protected.add(motion.half)
        if self.burst is not None and self.burst.form == "set":
            protected.add(self.sets[self.burst.set_tag].half)
        # only set N-1 can still be selected, so an older unused set is free
        if self.newest_frame is not None and self.newest_frame > 0:
            wanted = self.sets.get(self.newest_frame - 1)
            if wanted is not None and wanted.valid and not wanted.used and wanted.state in ("running", "complete"):
                protected.add(wanted.half)
        return protected

    def _free_half(self):
        protected = self._protected_halves()
        free = [half for half in (0, 1) if half not in protected]
        if not free:
            return None
        # prefer the half that holds the older set
        free.sort(key=lambda half: -1 if self.halves[half] is None else self.halves[half])
        return free[0]

    def _schedule(self, edge):
        if not self._conditions() or self.array_free_edge is not None:
            return
        pending = [frame for frame in self.frames.values()
                   if frame.complete_edge <= edge and frame.tag > self.last_matched
                   and frame.has_reference and not frame.skipped]
        if not pending:
            return
        half = self._free_half()
        if half is None:
            return
        newest = max(pending, key=lambda frame: frame.tag)
        for frame in pending:
            if frame is not newest:
                frame.skipped = True
        motion = MotionSet(newest.tag, False, half, edge, edge + self.set_lag, "running")
        motion.matches = match_frame(newest.image, self.frames[newest.tag - 1].image)
        self.sets[newest.tag] = motion
        self.result.sets.append(motion)
        self.halves[half] = newest.tag
        self.last_matched = newest.tag
        self.array_free_edge = edge + self.period

    def _set_complete(self, motion):
        # weight lookup when the zone's own rounds are over
        motion.weights = [self.weight_at(weight_index(match.sad),
                                         motion.start + (zone + 1) * self.zone_cycles)
                          for zone, match in enumerate(motion.matches)]
        motion.state = "complete"

    # BURSTS
    def _select_set(self, edge):
        """Form presented at a first beat, with the late or noset decision."""
        newest = self.newest_frame
        tag = None if newest is None or newest == 0 else newest - 1
        motion = self.sets.get(tag)
        if motion is not None and motion.state == "complete" and motion.valid and not motion.used:
            motion.used = True
            return "set", tag, None
        if motion is not None and motion.state == "running" and motion.valid:
            self._abandon_matching(edge)
            self._count(edge, "late_bursts", IRQ_LATE)
            return "weight0", tag, "late"
        self._count(edge, "noset_bursts")
        return "weight0", tag, "noset"

    def _start_burst(self, edge):
        form, tag, event = self._select_set(edge)
        read_valid = self.bank_valid[self.write_bank ^ 1]
        if form == "set":
            motion = self.sets[tag]
            weight = np.array(motion.weights, dtype=np.int64)
            source = np.array([match.source for match in motion.matches], dtype=np.int64)
            source_valid = np.array([match.source_valid and read_valid
                                     for match in motion.matches], dtype=bool)
        else:
            weight = np.zeros(ZONES, dtype=np.int64)
            source = np.zeros(ZONES, dtype=np.int64)
            source_valid = np.zeros(ZONES, dtype=bool)
        self.burst = Burst(edge, self.write_bank, read_valid, form, tag, event,
                           weight, source, source_valid, last_edge=edge)
        self.result.bursts.append(self.burst)

    def _end_burst(self, edge):
        burst = self.burst
        burst.end_edge = edge
        complete = burst.beats == BEATS_PER_BURST
        if complete:
            self._count(edge, "bursts")
        else:
            self._count(edge, "short_bursts", IRQ_BURST)
        self.bank_valid[burst.write_bank] = complete
        self.write_bank = burst.write_bank ^ 1
        self.burst = None

    def _beat(self, edge, counts):
        raw_low_since, self.raw_low_since = self.raw_low_since, edge + 1
        if not self._conditions():
            return
        if not self.armed:
            quiet_from = max(self.conditions_since,
                             raw_low_since if raw_low_since is not None else self.conditions_since)
            if edge - quiet_from < BURST_GAP:
                return
            self.armed = True
        if self.burst is not None and self.burst.beats >= BEATS_PER_BURST:
            self.burst.overrun = True
            self._count(edge, "overrun_bursts", IRQ_BURST)
            self.armed = False
            return
        if self.burst is None:
            self._start_burst(edge)
        burst = self.burst
        if isinstance(counts, int):
            counts = unpack_lanes(counts, 12)
        counts = np.asarray(counts, dtype=np.int64)
        zone, quarter = divmod(burst.beats, BEATS_PER_ZONE)
        bins = slice(LANES * quarter, LANES * quarter + LANES)
        if burst.source_valid[zone]:
            previous = self.banks[burst.write_bank ^ 1, burst.source[zone], bins]
        else:
            previous = np.zeros(LANES, dtype=np.int64)
        out = accumulate(previous, int(burst.weight[zone]), counts)
        self.banks[burst.write_bank, zone, bins] = out
        self.result.out_beats.append((edge + LATENCY, out))
        burst.beats += 1
        burst.last_edge = edge


# STIMULUS HELPERS
def frame_events(edge, image, stride=1):
    """Word events of one whole frame, one word every stride edges from edge."""
    return [(edge + stride * index, "word", index == 0, word)
            for index, word in enumerate(frame_to_words(image))]


def burst_events(edge, counts, beats=BEATS_PER_BURST):
    """Beat events of one burst, counts shaped (beats, 32), back to back from edge."""
    return [(edge + index, "beat", counts[index]) for index in range(beats)]


def weight_events(edge, table):
    return [(edge, "write", ADDR_WEIGHT + 4 * index, value) for index, value in enumerate(table)]
