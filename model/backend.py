from dataclasses import dataclass, field

import cordic
from fixed import MASK32, cos_sin, gain_fields, saturate, scaled, wrap

BUFFER_DEPTH = 2048
DELAY_MIN = 33
DELAY_MAX = 2014
FIRST_LAG = -32
SEARCH_LAGS = 64
LOCK_BLOCK = 64


def clamp_delay(value):
    return min(max(value, DELAY_MIN), DELAY_MAX)


def complex_product(a_re, a_im, b_re, b_im, shift, bits):
    return (saturate((a_re * b_re - a_im * b_im) >> shift, bits),
            saturate((a_re * b_im + a_im * b_re) >> shift, bits))


@dataclass
class GlobalRegisters:
    ref_lane: int = 0
    corr_ctrl: int = 0x0080
    corr_thresh: int = 0
    car_gain: int = 0x1418
    out_shift: int = 5
    lock_thresh: int = 0x0100

    @property
    def dwell_log2(self):
        return min(max((self.corr_ctrl >> 4) & 0xF, 2), 12)

    @property
    def auto(self):
        return bool(self.corr_ctrl & 2)


@dataclass
class LaneState:
    delay: int
    weight: int
    active: bool = True
    trim: int = 0
    rot: tuple = (16384, 0)
    phase: int = 0
    aligned: bool = False
    peak_lag: int = 0
    words: list = field(default_factory=lambda: [(0, 0)] * BUFFER_DEPTH)
    write_index: int = 0
    written: int = 0
    coefficient: tuple = (0, 0)

    @property
    def effective_delay(self):
        return clamp_delay(self.delay + self.trim)

    def fold(self):
        self.coefficient = ((self.rot[0] * self.weight) >> 8, (self.rot[1] * self.weight) >> 8)


@dataclass
class Search:
    lanes: list
    members: list
    start_delay: dict
    dwells: int
    dwell_length: int
    dwell: int = 0
    count: int = 0
    accumulators: dict = field(default_factory=dict)
    peak: dict = field(default_factory=dict)
    levels: dict = field(default_factory=dict)


@dataclass
class SymbolRecord:
    index: int
    cycle: int
    qualified: int
    s: tuple
    u: tuple
    out_data: int
    lock: bool
    read_index: dict
    terms: dict


class Backend:
    def __init__(self, lane_registers, registers, lags=4, apply_delay=3):
        self.registers = registers
        self.lags = lags
        self.apply_delay = apply_delay
        self.lanes = [LaneState(delay=r.delay, weight=r.weight) for r in lane_registers]
        for lane in self.lanes:
            lane.fold()
        self.search = None
        self.pending = None
        self.searches_done = 0
        self.search_log = []
        self.start_requested = False

        self.theta = 0
        self.freq = 0
        self.coefficient = cos_sin(0)
        self.lock = False
        self.lock_sum = 0
        self.lock_count = 0
        self.combined = 0
        self.records = []

    @property
    def reference(self):
        configured = self.registers.ref_lane
        if self.lanes[configured].active:
            return configured
        for number, lane in enumerate(self.lanes):
            if lane.active:
                return number
        return configured

    def write(self, number, word):
        lane = self.lanes[number]
        lane.words[lane.write_index % BUFFER_DEPTH] = word
        lane.write_index += 1
        lane.written = min(lane.written + 1, 4095)

    def qualified(self, number):
        lane = self.lanes[number]
        return (lane.active and lane.weight != 0
                and lane.written >= lane.effective_delay + 32)

    def read(self, number, index):
        return self.lanes[number].words[index % BUFFER_DEPTH]

    def start_search(self):
        if self.search is not None or self.pending is not None:
            return
        reference = self.reference
        candidates = [g for g in range(len(self.lanes)) if g != reference and self.qualified(g)]
        members = [reference] + [g for g in range(len(self.lanes))
                                 if g != reference and self.lanes[g].aligned]
        self.search = Search(
            lanes=candidates,
            members=members,
            start_delay={g: self.lanes[g].effective_delay for g in candidates},
            dwells=SEARCH_LAGS // self.lags,
            dwell_length=1 << self.registers.dwell_log2,
            accumulators={g: [[0, 0] for _ in range(self.lags)] for g in candidates},
            peak={g: (-1, 0, (0, 0)) for g in candidates},
            levels={g: [] for g in candidates},
        )

    def correlate(self, index, mask, terms):
        search = self.search
        first = FIRST_LAG + search.dwell * self.lags
        for g in search.lanes:
            if not mask >> g & 1:
                continue
            r_re = r_im = 0
            for m in search.members:
                if m != g and mask >> m & 1:
                    r_re += terms[m][0]
                    r_im += terms[m][1]
            r_re = saturate(r_re >> 4, 16)
            r_im = saturate(r_im >> 4, 16)
            base = index - search.start_delay[g] - first
            for j, accumulator in enumerate(search.accumulators[g]):
                x_re, x_im = self.read(g, base - j)
                accumulator[0] += x_re * r_re + x_im * r_im
                accumulator[1] += x_im * r_re - x_re * r_im

        search.count += 1
        if search.count < search.dwell_length:
            return

        # compare each lag with the peak at the end of a dwell
        for g in search.lanes:
            best = search.peak[g]
            for j, (c_re, c_im) in enumerate(search.accumulators[g]):
                big, small = max(abs(c_re), abs(c_im)), min(abs(c_re), abs(c_im))
                magnitude = big + (small >> 1)
                search.levels[g].append(magnitude)
                if magnitude > best[0]:
                    best = (magnitude, first + j, (c_re, c_im))
            search.peak[g] = best
            search.accumulators[g] = [[0, 0] for _ in range(self.lags)]
        search.count = 0
        search.dwell += 1
        if search.dwell < search.dwells:
            return

        results = {}
        for g in search.lanes:
            magnitude, lag, (c_re, c_im) = search.peak[g]
            accepted = magnitude > 0 and magnitude >= self.registers.corr_thresh << 8
            phase = cordic.angle(c_re, c_im)
            results[g] = dict(magnitude=magnitude, lag=lag, phase=phase, accepted=accepted,
                              delay=clamp_delay(search.start_delay[g] + lag),
                              rot=cordic.rotation(phase), levels=search.levels[g],
                              members=[m for m in search.members if m != g])
        self.pending = (self.combined + self.apply_delay, results)
        self.search = None

    def apply_results(self):
        results = self.pending[1]
        for g, result in results.items():
            lane = self.lanes[g]
            lane.peak_lag = result['lag']
            if not result['accepted']:
                continue
            lane.trim = result['delay'] - lane.delay
            lane.rot = result['rot']
            lane.phase = result['phase']
            lane.aligned = True
            lane.fold()
        self.search_log.append((self.combined, results))
        self.pending = None
        self.searches_done += 1
        if self.registers.auto:
            self.start_search()

    def carrier(self, s_re, s_im):
        kp, ki = gain_fields(self.registers.car_gain)
        cos_value, sin_value = self.coefficient
        u_re = saturate((s_re * cos_value + s_im * sin_value) >> 14, 20)
        u_im = saturate((s_im * cos_value - s_re * sin_value) >> 14, 20)

        error = u_im if u_re >= 0 else -u_im
        self.freq = saturate(self.freq + scaled(error, ki), 32)
        step = wrap(scaled(error, kp) + self.freq, 32)
        self.theta = (self.theta + step) & MASK32
        self.coefficient = cos_sin(self.theta)

        self.lock_sum += abs(u_re) - abs(u_im)
        self.lock_count += 1
        if self.lock_count == LOCK_BLOCK:
            self.lock = self.lock_sum >= self.registers.lock_thresh * LOCK_BLOCK
            self.lock_sum = 0
            self.lock_count = 0
        return u_re, u_im

    def strobe(self, cycle):
        if self.pending is not None and self.combined >= self.pending[0]:
            self.apply_results()
        if self.start_requested:
            self.start_requested = False
            self.start_search()

        reference = self.reference
        index = self.lanes[reference].write_index - 1
        mask = 0
        for g in range(len(self.lanes)):
            if self.qualified(g):
                mask |= 1 << g
        if not mask:
            return None

        terms = {}
        read_index = {}
        s_re = s_im = 0
        for g in range(len(self.lanes)):
            if not mask >> g & 1:
                continue
            lane = self.lanes[g]
            read_index[g] = index - lane.effective_delay
            x_re, x_im = self.read(g, read_index[g])
            coefficient = lane.coefficient
            if g == reference:
                coefficient = (16384 * lane.weight) >> 8, 0
            terms[g] = complex_product(x_re, x_im, coefficient[0], coefficient[1], 14, 20)
            s_re += terms[g][0]
            s_im += terms[g][1]
        s_re = saturate(s_re, 20)
        s_im = saturate(s_im, 20)

        if self.search is not None:
            self.correlate(index, mask, terms)

        u_re, u_im = self.carrier(s_re, s_im)
        out_data = saturate(u_re >> self.registers.out_shift, 8)
        record = SymbolRecord(index, cycle, mask, (s_re, s_im), (u_re, u_im), out_data,
                              self.lock, read_index, terms)
        self.records.append(record)
        self.combined += 1
        return record
