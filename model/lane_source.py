import math
from dataclasses import dataclass, field

import numpy as np

SAMPLE_RATE = 50e6


@dataclass
class Link:
    symbol_rate: float = 2e6
    subcarrier_ratio: float = 2.0
    carrier_offset_hz: float = 0.0
    rate_offset_ppm: float = 0.0
    es_n0_db: float = 8.0
    rms_lsb: float = 32.0
    seed: int = 1

    @property
    def symbol_period(self):
        return 1.0 / (self.symbol_rate * (1 + 1e-6 * self.rate_offset_ppm))

    @property
    def samples_per_symbol(self):
        return SAMPLE_RATE * self.symbol_period

    def levels(self, es_n0_db=None):
        if es_n0_db is None:
            es_n0_db = self.es_n0_db
        per_sample = 10 ** (es_n0_db / 10) / self.samples_per_symbol
        sigma = self.rms_lsb / math.sqrt(1 + per_sample)
        amplitude = math.sqrt(2 * per_sample) * sigma
        return amplitude, sigma


@dataclass
class Lane:
    delay_symbols: int = 0
    timing_samples: float = 0.0
    carrier_phase: float = 0.0
    subcarrier_phase: float = 0.0
    es_n0_db: float = None
    silent: bool = False

    def arrival(self, link):
        return self.delay_symbols * link.symbol_period + self.timing_samples / SAMPLE_RATE


@dataclass
class Transmission:
    link: Link
    lanes: list
    symbols: np.ndarray = field(repr=False)
    first_index: int = 0

    def symbol(self, index):
        return int(self.symbols[index - self.first_index])

    def symbol_index(self, lane, time):
        return math.floor((time - self.lanes[lane].arrival(self.link)) / self.link.symbol_period)

    def subcarrier_cycles(self, lane, time):
        spec = self.lanes[lane]
        elapsed = (time - spec.arrival(self.link)) / self.link.symbol_period
        return elapsed * self.link.subcarrier_ratio + spec.subcarrier_phase

    def symbol_fraction(self, lane, time):
        elapsed = (time - self.lanes[lane].arrival(self.link)) / self.link.symbol_period
        return elapsed - math.floor(elapsed)


def make_transmission(link, lanes, symbol_count):
    margin = 64 + max(abs(lane.delay_symbols) for lane in lanes)
    generator = np.random.default_rng(link.seed)
    symbols = generator.integers(0, 2, symbol_count + 2 * margin) * 2 - 1
    return Transmission(link, list(lanes), symbols.astype(np.int8), -margin)


def lane_samples(transmission, lane, sample_count):
    link = transmission.link
    spec = transmission.lanes[lane]
    amplitude, sigma = link.levels(spec.es_n0_db)
    if spec.silent:
        amplitude = 0.0
        sigma = link.rms_lsb

    time = np.arange(sample_count) / SAMPLE_RATE
    elapsed = (time - spec.arrival(link)) / link.symbol_period
    index = np.floor(elapsed).astype(np.int64) - transmission.first_index
    data = transmission.symbols[index].astype(np.float64)
    cycles = elapsed * link.subcarrier_ratio + spec.subcarrier_phase
    subcarrier = np.where(cycles - np.floor(cycles) < 0.5, 1.0, -1.0)
    carrier = np.exp(1j * (2 * np.pi * link.carrier_offset_hz * time + spec.carrier_phase))
    clean = amplitude * data * subcarrier * carrier

    noise = np.random.default_rng([link.seed, lane + 1]).normal(0.0, sigma, (2, sample_count))
    in_phase = np.clip(np.rint(clean.real + noise[0]), -128, 127).astype(np.int16)
    quadrature = np.clip(np.rint(clean.imag + noise[1]), -128, 127).astype(np.int16)
    return in_phase, quadrature


def lane_bytes(in_phase, quadrature):
    pairs = np.empty(2 * len(in_phase), dtype=np.int8)
    pairs[0::2] = in_phase
    pairs[1::2] = quadrature
    return pairs.tobytes()
