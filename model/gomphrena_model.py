"""Gomphrena-EC reference model, bit-exact at the ports and the register port."""

import math
from dataclasses import dataclass, field

import numpy as np

MACS_PER_LINE = 8
TAPS = 5 * MACS_PER_LINE
LINES = 4
ERRORS_PER_BLOCK = 64
SAMPLES_PER_BLOCK = 4 * ERRORS_PER_BLOCK
CANCELLER_LATENCY = 10 + math.ceil(math.log2(MACS_PER_LINE))
UPDATE_CYCLES = 64 * MACS_PER_LINE
LAST_WORD_CYCLES = UPDATE_CYCLES + 16
WINDOW_ERRORS = 63 + math.ceil((TAPS + 11) / 4)
CLEAR_CYCLES = 64
RELEASE_DELAY = 19
FILTER_DELAY = 15
HALFBAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)

# register map
ADDR_ID = 0x00
ADDR_CONTROL = 0x04
ADDR_STEP = 0x08
ADDR_COEF_ADDR = 0x0C
ADDR_COEF_DATA = 0x10
ADDR_STATUS = 0x20
ID_VALUE = 0x4745_0000 | MACS_PER_LINE << 8 | TAPS
CONTROL_RESET = 0x0
STEP_RESET = 0x8

# testbench time base (ps)
OS_PERIOD_PS = 944
OS_FIRST_PS = 472
CFG_PERIOD_PS = 10_000
CFG_FIRST_PS = 5_000

# event kinds of events.hex
EVENT_RST_LOW = 1
EVENT_RST_HIGH = 2
EVENT_DIV_SYNC = 3
EVENT_CFG_RST_LOW = 4
EVENT_CFG_RST_HIGH = 5
EVENT_END = 15

# Register port timing. The interface bounds when an access that needs the
# engine is acknowledged, not when it takes effect in clk_h, so we place every
# access that the engine sees where its effect, anywhere from 20 ns to 150 ns
# after its start cycle, stays 300 ns clear of every engine event that it
# could race with (a start for CONTROL and STEP, the row's read-add-write for
# COEF_DATA, a start, the end of the MAC cycles, the last word and the window
# bit for STATUS, and each rst_n with its clearing sweep). The finish bounds
# only decide when the next access can start, and the refresh of the engine's
# copy after rst_cfg_n is taken to land within 250 ns of the release.
EFFECT_EARLIEST_PS = 20_000
EFFECT_LATEST_PS = 150_000
GUARD_PS = 300_000
LOCAL_FINISH_PS = 60_000
ENGINE_FINISH_PS = 60_000
REFRESH_SETTLE_PS = 250_000
GROUP_WRITE_OFFSET = 8

# Outputs whose pin edge is this close to an rst_n assertion may or may not
# come out, because the assertion reaches the output registers a few edges
# after it is sampled.
FLUSH_BEFORE = 8
FLUSH_AFTER = 24


# Arithmetic, one formula at a time. Values are Python integers and >> is
# an arithmetic (floor) shift, as >>> in the specification.

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def canceller(y, x, c):
    """q[n] from y[n], x = (x[n], x[n-1], ...) and the active coefficients c."""
    acc = sum(coefficient * reference for coefficient, reference in zip(c, x))
    residual = y * 1024 - acc
    return saturate(residual >> 7, 18)


def halfband(v, m):
    """Output m of a decimate-by-2 half-band stage over v, unsaturated."""
    def at(k):
        return v[k] if k >= 0 else 0
    return (256 * at(2 * m - 4)
            + 3 * (at(2 * m + 1) + at(2 * m - 9))
            - 25 * (at(2 * m - 1) + at(2 * m - 7))
            + 150 * (at(2 * m - 3) + at(2 * m - 5))
            + 256) >> 9


def stage1(q, m):
    return halfband(q, m)


def stage2(s1, p):
    return saturate(halfband(s1, p), 16)


def round_coefficient(w):
    """Active coefficient from a 24-bit master: round, then saturate."""
    return saturate((w + 2048) >> 12, 12)


def gradient(e, x, newest, tap):
    """G[t] over errors newest-63 .. newest; e and x are indexed by p and n."""
    total = 0
    for p in range(newest - ERRORS_PER_BLOCK + 1, newest + 1):
        n = 4 * p - 12 - tap
        total += e[p] * (x[n] if n >= 0 else 0)
    return total


def lms_update(w, e, x, newest, mu, adapt):
    """One update of all taps: returns the new masters and active coefficients."""
    masters = []
    for tap, master in enumerate(w[:TAPS]):
        delta = gradient(e, x, newest, tap) >> mu if adapt else 0
        masters.append(saturate(master + delta, 24))
    return masters, [round_coefficient(master) for master in masters]


def halfband_response_db(f):
    """Magnitude of the half-band at f cycles per input sample, in dB."""
    k = np.arange(len(HALFBAND)) - len(HALFBAND) // 2
    h = np.array(HALFBAND) / 512
    return 20 * math.log10(abs(np.sum(h * np.exp(-2j * np.pi * f * k))))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Array forms of the datapath, used for whole runs

def canceller_array(y, x, loads):
    """q for every sample; loads is [(first sample, coefficients)] in order."""
    count = len(y)
    acc = np.zeros(count, dtype=np.int64)
    for index, (first, coefficients) in enumerate(loads):
        last = loads[index + 1][0] if index + 1 < len(loads) else count
        if first >= last:
            continue
        full = np.convolve(x[:last], np.asarray(coefficients, dtype=np.int64))
        acc[first:last] = full[first:last]
    residual = y * 1024 - acc
    return np.clip(residual >> 7, -(1 << 17), (1 << 17) - 1)


def halfband_array(v, count):
    padded = np.concatenate([np.zeros(9, dtype=np.int64), np.asarray(v, dtype=np.int64)])

    def at(offset):
        start = 9 + offset
        return padded[start:start + 2 * count:2]
    return (256 * at(-4) + 3 * (at(1) + at(-9)) - 25 * (at(-1) + at(-7))
            + 150 * (at(-3) + at(-5)) + 256) >> 9


def decimator_array(q):
    s1 = halfband_array(q, len(q) // 2)
    if len(s1) and np.max(np.abs(s1)) >= 1 << 18:
        raise AssertionError("stage 1 overflows 19 bits")
    o = halfband_array(s1, len(s1) // 2)
    return s1, np.clip(o, -(1 << 15), (1 << 15) - 1)


# Clocks

def os_time(edge):
    return OS_FIRST_PS + OS_PERIOD_PS * edge


def cfg_time(cycle):
    return CFG_FIRST_PS + CFG_PERIOD_PS * cycle


def os_edge_after(time_ps):
    """First clk_os edge strictly after time_ps."""
    return max(0, (time_ps - OS_FIRST_PS) // OS_PERIOD_PS + 1)


def cfg_cycle_after(time_ps):
    """First clk_cfg edge strictly after time_ps."""
    return max(0, (time_ps - CFG_FIRST_PS) // CFG_PERIOD_PS + 1)


def divided_clock_edges(loads, end):
    """clk_h and clk_q rising edges, as clk_os edge numbers, up to end."""
    loads = set(loads)
    phase = 0
    half, quarter = [], []
    for edge in range(end + 1):
        if phase in (1, 3):
            half.append(edge)
        if phase == 3:
            quarter.append(edge)
        phase = 0 if edge in loads else (phase + 1) & 3
    return np.array(half, dtype=np.int64), np.array(quarter, dtype=np.int64)


# Stimulus

@dataclass
class Access:
    cycle: int
    write: bool
    address: int
    data: int = 0
    waits: bool = False
    cancelled: bool = False


@dataclass
class Stimulus:
    strobes: list            # per line: list of (clk_os cycle, adc, ref)
    events: list             # (kind, clk_os cycle)
    accesses: list = field(default_factory=list)


@dataclass
class Update:
    segment: int
    line: int
    start_index: int         # clk_h edge index
    start: int               # clk_os edge ts
    newest: int              # E
    last_index: int
    last: int                # tc
    relayed: int             # R at tc
    consumed: int            # S_cons
    next_ok: int
    copy: object             # block-start sample that copies the load, or None
    abandoned: bool
    mu: int = 0
    adapt: bool = False
    gradients: list = None
    coefficients: list = None
    errors: list = None


@dataclass
class Segment:
    index: int
    release: int             # b
    leave_reset: int         # R = b + 19
    assert_next: object      # next rst_n assertion edge, or None
    engine_index: int        # first clk_h edge index after R
    lines: list = None
    updates: list = None


@dataclass
class LineSegment:
    tp: np.ndarray
    adc: np.ndarray
    ref: np.ndarray
    pin: np.ndarray          # clk_q edge at which the top's port register takes o[p]
    write: np.ndarray        # error RAM write edge of e[p]
    loads: list = None


class Model:
    def __init__(self, stimulus, end):
        self.stimulus = stimulus
        self.end = end
        self._parse_events()
        self.half, self.quarter = divided_clock_edges(self.loads, end + 4 * LAST_WORD_CYCLES)
        self._build_segments()
        for segment in self.segments:
            self._schedule(segment)

    # events and clocks

    def _parse_events(self):
        events = sorted(self.stimulus.events, key=lambda event: event[1])
        self.assertions, self.releases, self.syncs = [], [], []
        self.cfg_resets = []
        for kind, cycle in events:
            if kind == EVENT_RST_LOW:
                # the first assertion aligns the dividers only after four high cycles
                if not self.assertions and cycle < 4:
                    raise ValueError("rst_n must be high for four cycles before its first assertion")
                self.assertions.append(cycle)
            elif kind == EVENT_RST_HIGH:
                self.releases.append(cycle)
            elif kind == EVENT_DIV_SYNC:
                self.syncs.append(cycle)
            elif kind == EVENT_CFG_RST_LOW:
                self.cfg_resets.append([cycle, None])
            elif kind == EVENT_CFG_RST_HIGH:
                self.cfg_resets[-1][1] = cycle
        self.loads = [edge + 4 for edge in self.assertions] + [edge + 3 for edge in self.syncs]

    def half_index_after(self, edge):
        return int(np.searchsorted(self.half, edge, side="right"))

    def _build_segments(self):
        self.segments = []
        for index, release in enumerate(self.releases):
            leave = release + RELEASE_DELAY
            later = [edge for edge in self.assertions if edge > release]
            segment = Segment(index, release, leave, later[0] if later else None,
                              self.half_index_after(leave))
            next_leave = (self.releases[index + 1] + RELEASE_DELAY
                          if index + 1 < len(self.releases) else None)
            segment.lines = [self._line_segment(line, leave, next_leave) for line in range(LINES)]
            self.segments.append(segment)

    def _line_segment(self, line, leave, next_leave):
        taken = [(cycle + 2, adc, ref) for cycle, adc, ref in self.stimulus.strobes[line]
                 if cycle + 2 >= leave and (next_leave is None or cycle + 2 < next_leave)]
        tp = np.array([item[0] for item in taken], dtype=np.int64)
        adc = np.array([item[1] for item in taken], dtype=np.int64)
        ref = np.array([item[2] for item in taken], dtype=np.int64)

        # output pipeline edges
        pair = tp[1::2][: len(tp) // 2] + CANCELLER_LATENCY + 1
        stage1_index = np.searchsorted(self.half, pair, side="right")
        stage1_pair = self.half[stage1_index[1::2][: len(pair) // 2] + 2]
        stage2_index = np.searchsorted(self.quarter, stage1_pair, side="right")
        pin = self.quarter[stage2_index + 3]
        write = self.quarter[stage2_index + 4]
        return LineSegment(tp, adc, ref, pin, write, [(0, [0] * TAPS)])

    # LMS engine schedule, independent of the data values

    def _schedule(self, segment):
        segment.updates = []
        stop = segment.assert_next if segment.assert_next is not None else self.end
        visible = [np.searchsorted(lane.write, self.half, side="left") - 1
                   for lane in segment.lines]
        last_start = None
        served = LINES - 1
        pending = [None] * LINES
        index = segment.engine_index + CLEAR_CYCLES
        while index < len(self.half) and self.half[index] < stop:
            if last_start is None or index >= last_start + UPDATE_CYCLES:
                for step in range(1, LINES + 1):
                    line = (served + step) % LINES
                    newest = int(visible[line][index])
                    if newest < WINDOW_ERRORS:
                        continue
                    previous = pending[line]
                    if previous is not None and (previous.last_index >= index or newest < previous.next_ok):
                        continue
                    update = self._start(segment, line, index, newest, stop)
                    segment.updates.append(update)
                    pending[line] = update
                    last_start, served = index, line
                    break
            index += 1

    def _start(self, segment, line, index, newest, stop):
        lane = segment.lines[line]
        last_index = index + LAST_WORD_CYCLES
        last = int(self.half[last_index])
        relayed = int(np.searchsorted(lane.tp, last, side="right"))
        consumed = -(-(relayed + 2) // SAMPLES_PER_BLOCK) * SAMPLES_PER_BLOCK
        shadow = int(self.half[last_index + 2])
        copy = None
        for sample in range(0, len(lane.tp), SAMPLES_PER_BLOCK):
            if lane.tp[sample] >= shadow:
                copy = sample
                break
        if copy is not None and copy > consumed:
            raise AssertionError(f"line {line}: load copied at {copy} after S_cons {consumed}")
        return Update(segment.index, line, index, int(self.half[index]), newest, last_index, last,
                      relayed, consumed, consumed // 4 + 70, copy, last >= stop)

    def group_write_index(self, update, order):
        """clk_h index at the end of the order-th group processed (0 = oldest taps)."""
        return update.start_index + ERRORS_PER_BLOCK * (order + 1)

    # critical times for the register port

    def _reset_windows(self, kind):
        windows = []
        for segment in self.segments:
            if segment.index == 0:
                begin = self.assertions[0]
            else:
                begin = max(edge for edge in self.assertions if edge < segment.release)
            done = segment.engine_index + (CLEAR_CYCLES if kind == "master" else 1)
            windows.append((os_time(begin), os_time(int(self.half[done]))))
        return windows

    def critical_windows(self, kind, line=None, row=None):
        """Intervals (ps) that an access of this kind must stay clear of."""
        windows = list(self._reset_windows(kind))
        for segment in self.segments:
            for update in segment.updates:
                if kind == "config":
                    windows.append((os_time(update.start), os_time(update.start)))
                elif kind == "status" and update.line == line:
                    windows.append((os_time(update.start), os_time(update.start)))
                    end = int(self.half[update.start_index + UPDATE_CYCLES])
                    windows.append((os_time(end), os_time(update.last)))
                elif kind == "master" and update.line == line and row < TAPS:
                    order = MACS_PER_LINE - 1 - row // 5
                    index = self.group_write_index(update, order)
                    windows.append((os_time(int(self.half[index])), os_time(int(self.half[index + 20]))))
            if kind == "status":
                lane = segment.lines[line]
                if len(lane.write) > WINDOW_ERRORS:
                    edge = int(lane.write[WINDOW_ERRORS])
                    windows.append((os_time(edge), os_time(edge + 4)))
        return windows

    # register port timing

    def access_kind(self, access, coef_address):
        if access.address == ADDR_COEF_DATA:
            return ("master", coef_address >> 6, coef_address & 63)
        if access.write and access.address in (ADDR_CONTROL, ADDR_STEP):
            return ("config", None, None)
        if ADDR_STATUS <= access.address < ADDR_STATUS + 4 * LINES and access.address % 4 == 0:
            return ("status", (access.address - ADDR_STATUS) // 4, None) if not access.write else ("engine", None, None)
        return ("local", None, None)

    def access_timing(self, accesses):
        """Start, effect and finish bounds (ps) of every access, and what it touches."""
        resets = [(os_time(low), os_time(high)) for low, high in self.cfg_resets]
        coef_address = 0
        finish = 0
        previous_start = -1
        timings = []
        for access in accesses:
            start = cfg_time(access.cycle)
            if start <= previous_start:
                raise ValueError("accesses must be in order of their clk_cfg cycles")
            if any(previous_start < low <= start for low, high in resets):
                coef_address = 0
            start_high = max(start, finish)
            for low, high in resets:
                if low <= start_high < high + REFRESH_SETTLE_PS:
                    start_high = high + REFRESH_SETTLE_PS
            kind, line, row = self.access_kind(access, coef_address)
            if kind == "local":
                effect = (start, start_high)
                finish = start_high + LOCAL_FINISH_PS
            else:
                effect = (start + EFFECT_EARLIEST_PS, start_high + EFFECT_LATEST_PS)
                if access.waits:
                    waited = self._waited_window(kind, start)[1]
                    effect = (max(effect[0], waited), max(effect[1], waited + EFFECT_LATEST_PS))
                finish = effect[1] + ENGINE_FINISH_PS
            cut = [low for low, high in resets if start < low <= finish]
            if access.cancelled != bool(cut):
                raise ValueError(f"access at clk_cfg cycle {access.cycle}: rst_cfg_n "
                                 + ("cuts it" if cut else "does not cut it"))
            if cut:
                finish = cut[0]
            elif access.write and access.address == ADDR_COEF_ADDR:
                coef_address = access.data & 0xFF
            timings.append((start, start_high, effect, finish, kind, line, row))
            previous_start = start
        return timings

    def _waited_window(self, kind, start):
        for window in self._reset_windows(kind):
            if window[0] <= start + EFFECT_LATEST_PS and start <= window[1]:
                return window
        raise ValueError(f"access at {start} ps is marked as waiting but no reset is near")

    def conflicts(self, accesses, index, timings=None):
        """Critical windows that access index comes too close to."""
        timings = timings or self.access_timing(accesses)
        start, start_high, effect, finish, kind, line, row = timings[index]
        access = accesses[index]
        if kind in ("local", "engine") or access.cancelled:
            return []
        low, high = effect[0] - GUARD_PS, effect[1] + GUARD_PS
        waited = self._waited_window(kind, start) if access.waits else None
        return [window for window in self.critical_windows(kind, line, row)
                if window != waited and window[0] <= high and window[1] >= low]

    def check_accesses(self, accesses):
        timings = self.access_timing(accesses)

        # the refresh after rst_cfg_n changes what the engine uses
        starts = self.critical_windows("config")
        for low, high in self.cfg_resets:
            guard = (os_time(high) - GUARD_PS, os_time(high) + REFRESH_SETTLE_PS + GUARD_PS)
            if any(window[0] <= guard[1] and window[1] >= guard[0] for window in starts
                   if window[0] == window[1]):
                raise ValueError(f"rst_cfg_n release at {high} is too close to an engine start")

        for index in range(len(accesses)):
            hits = self.conflicts(accesses, index, timings)
            if hits:
                raise ValueError(f"access {index} at clk_cfg cycle {accesses[index].cycle} "
                                 f"is within the guard of {hits[0]} ps")
        return timings

    def place(self, accesses, access, earliest):
        """Append access at the first clk_cfg cycle from earliest that is safe."""
        cycle = earliest
        while True:
            access.cycle = cycle
            trial = accesses + [access]
            if not self.conflicts(trial, len(trial) - 1):
                accesses.append(access)
                return cycle
            cycle += 1
            if cfg_time(cycle) > os_time(self.end):
                raise ValueError("no safe clk_cfg cycle before the end of the run")

    def next_cycle(self, accesses):
        """First clk_cfg cycle after the last access is surely finished."""
        if not accesses:
            return 0
        return cfg_cycle_after(self.access_timing(accesses)[-1][3])

    def quiet(self):
        """First clk_os edge after the last coefficient load of the run."""
        lasts = [update.last for segment in self.segments for update in segment.updates]
        return max(lasts, default=self.segments[-1].leave_reset) + 1

    def finish(self, end):
        """Shorten the run to end, which must leave nothing in flight."""
        for segment in self.segments:
            for update in segment.updates:
                if segment.assert_next is None and update.last >= end:
                    raise ValueError(f"update of line {update.line} ends after the run")
        self.end = end

    # values

    def line_values(self, segment, line):
        lane = self.segments[segment].lines[line]
        loads = [(copy, coefficients) for copy, coefficients in lane.loads]
        q = canceller_array(lane.adc, lane.ref, loads)
        s1, o = decimator_array(q)
        return q, s1, o

    def evaluate(self):
        accesses = self.stimulus.accesses
        timings = self.check_accesses(accesses)
        queue = []

        # engine events
        for segment in self.segments:
            queue.append((os_time(int(self.half[segment.engine_index])), 0, "clear", segment))
            for update in segment.updates:
                queue.append((os_time(update.start), 1, "start", update))
                for order in range(MACS_PER_LINE):
                    index = self.group_write_index(update, order) + GROUP_WRITE_OFFSET
                    queue.append((os_time(int(self.half[index])), 1, "group", (update, order)))
                if not update.abandoned:
                    queue.append((os_time(update.last), 1, "last", update))

        # register port and its resets
        for low, high in self.cfg_resets:
            queue.append((os_time(low), 2, "cfg_reset", None))
            queue.append((os_time(high) + REFRESH_SETTLE_PS // 2, 2, "refresh", None))
        when = 0
        for index, access in enumerate(accesses):
            start, start_high, effect, finish, kind, line, row = timings[index]
            nominal = start_high if kind == "local" else (effect[0] + effect[1]) // 2
            when = max(nominal, when + 1)
            queue.append((when, 3, "access", (index, line, row)))
        queue.sort(key=lambda item: (item[0], item[1]))

        masters = [[0] * 64 for _ in range(LINES)]
        block = {"CONTROL": CONTROL_RESET, "STEP": STEP_RESET, "COEF_ADDR": 0}
        engine = {"CONTROL": CONTROL_RESET, "STEP": STEP_RESET}
        reads = [None] * len(accesses)

        for when, _, kind, item in queue:
            if kind == "clear":
                masters = [[0] * 64 for _ in range(LINES)]
            elif kind == "start":
                update = item
                update.mu = engine["STEP"] & 31
                update.adapt = bool(engine["CONTROL"] >> update.line & 1)
                e = self.line_values(update.segment, update.line)[2].tolist()
                x = self.segments[update.segment].lines[update.line].ref.tolist()
                if update.newest >= len(e):
                    raise AssertionError("engine saw an error the model has not produced")
                update.errors = e[update.newest - ERRORS_PER_BLOCK + 1:update.newest + 1]
                update.gradients = [gradient(e, x, update.newest, tap) for tap in range(TAPS)]
                if any(not -(1 << 31) <= total < (1 << 31) for total in update.gradients):
                    raise AssertionError("gradient overflows 32 bits")
                update.coefficients = [None] * TAPS
            elif kind == "group":
                update, order = item
                if update.abandoned and when >= os_time(self.segments[update.segment].assert_next):
                    continue
                group = MACS_PER_LINE - 1 - order
                for tap in range(5 * group, 5 * group + 5):
                    delta = update.gradients[tap] >> update.mu if update.adapt else 0
                    masters[update.line][tap] = saturate(masters[update.line][tap] + delta, 24)
                    update.coefficients[tap] = round_coefficient(masters[update.line][tap])
            elif kind == "last":
                update = item
                if update.copy is not None:
                    lane = self.segments[update.segment].lines[update.line]
                    lane.loads.append((update.copy, list(update.coefficients)))
                    lane.loads.sort(key=lambda load: load[0])
            elif kind == "cfg_reset":
                block = {"CONTROL": CONTROL_RESET, "STEP": STEP_RESET, "COEF_ADDR": 0}
            elif kind == "refresh":
                engine = {"CONTROL": CONTROL_RESET, "STEP": STEP_RESET}
            elif kind == "access":
                index, line, row = item
                if not accesses[index].cancelled:
                    reads[index] = self._access(accesses[index], block, engine, masters, when, line, row)

        self.reads = reads
        self._check_lazy_errors()
        return reads

    def _access(self, access, block, engine, masters, when, line, row):
        address, data = access.address, access.data & 0xFFFF_FFFF
        if access.write:
            if address == ADDR_CONTROL:
                block["CONTROL"] = engine["CONTROL"] = data & 0xF
            elif address == ADDR_STEP:
                block["STEP"] = engine["STEP"] = data & 0x1F
            elif address == ADDR_COEF_ADDR:
                block["COEF_ADDR"] = data & 0xFF
            elif address == ADDR_COEF_DATA:
                masters[line][row] = to_signed(data, 24)
            return 0
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return block["CONTROL"]
        if address == ADDR_STEP:
            return block["STEP"]
        if address == ADDR_COEF_ADDR:
            return block["COEF_ADDR"]
        if address == ADDR_COEF_DATA:
            return masters[line][row] & 0xFFFF_FFFF
        if ADDR_STATUS <= address < ADDR_STATUS + 4 * LINES and address % 4 == 0:
            return self.status(line, when)
        return 0

    def status(self, line, when):
        for segment in reversed(self.segments):
            if os_time(int(self.half[segment.engine_index])) <= when:
                break
        else:
            return 0
        if segment.assert_next is not None and os_time(segment.assert_next) <= when:
            return 0
        done = sum(1 for update in segment.updates
                   if update.line == line and not update.abandoned and os_time(update.last) < when)
        busy = any(update.line == line and os_time(update.start) <= when < os_time(update.last)
                   for update in segment.updates)
        lane = segment.lines[line]
        window = len(lane.write) > WINDOW_ERRORS and os_time(int(lane.write[WINDOW_ERRORS])) < when
        return (done & 0xFFFF) | int(window) << 16 | int(busy) << 17

    def _check_lazy_errors(self):
        for segment in self.segments:
            for update in segment.updates:
                if update.errors is None:
                    continue
                e = self.line_values(segment.index, update.line)[2]
                final = e[update.newest - ERRORS_PER_BLOCK + 1:update.newest + 1].tolist()
                if final != update.errors:
                    raise AssertionError("an update used errors made before its inputs were known")

    # expected outputs

    def expected_outputs(self, line):
        """Entries (kind, value) of expectL.hex, with kind 2 between segments."""
        entries = []
        for segment in self.segments:
            if segment.index > 0:
                entries.append((2, 0))
            lane = segment.lines[line]
            o = self.line_values(segment.index, line)[2]
            for p in range(len(o)):
                pin = int(lane.pin[p])
                if segment.assert_next is not None:
                    if pin > segment.assert_next + FLUSH_AFTER:
                        break
                    kind = 0 if pin <= segment.assert_next - FLUSH_BEFORE else 1
                elif pin + 8 > self.end:
                    raise ValueError(f"line {line} output {p} leaves after the end of the run")
                else:
                    kind = 0
                entries.append((kind, int(o[p])))
        return entries

    def residual_power(self, segment, line):
        o = self.line_values(segment, line)[2].astype(np.float64)
        blocks = len(o) // ERRORS_PER_BLOCK
        return [float(np.mean(o[k * ERRORS_PER_BLOCK:(k + 1) * ERRORS_PER_BLOCK] ** 2))
                for k in range(blocks)]

    def cycles_per_output(self, segment=0):
        """Mean clk_os cycles between outputs in the second half of a segment, worst line."""
        worst = 0.0
        for lane in self.segments[segment].lines:
            pins = lane.pin[len(lane.pin) // 2:]
            if len(pins) > 1:
                worst = max(worst, (pins[-1] - pins[0]) / (len(pins) - 1))
        return worst
