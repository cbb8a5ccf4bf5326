#!/usr/bin/env python3
import argparse
import math
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

sys.dont_write_bytecode = True

import numpy as np

from analysis import (carrier_figures, lane_alignment, lane_figures, lane_phase_error,
                      output_figures, symbol_truth)
from backend import SEARCH_LAGS, Backend, GlobalRegisters
from cordic import angle, rotation
from demodulator import LaneRegisters, demodulate
from fixed import QUARTER_WAVE, cos_sin, saturate, scaled
from lane_source import SAMPLE_RATE, Lane, Link, lane_bytes, lane_samples, make_transmission

THREADS = 4
LANES = 4
QUALIFY = 1024 + 32

RESET = dict(sub_gain=0x040D, sym_gain=0x050E, car_gain=0x1418, dump_shift=0, out_shift=5,
             weight=0x40, lock_thresh=0x0100, corr_ctrl=0x0080, corr_thresh=0)

# gains that pull in and track with the input at 32 LSB rms per component
MODERATE_GAINS = (0x020F, 0x0111)

# weak lanes acquire on wider gains and are narrowed by a register write
WEAK_ACQUIRE = (0x0010, 0x0011)
WEAK_TRACK = (0x000F, 0x0010)
WEAK_SWITCH = 3000
WEAK_WAIT = 8000
WEAK_CORR_CTRL = 0x00A0

# the delay search at its operating point, held by search_stats
CHIP_LAGS = 2
SEARCH_POINT = dict(es_n0=-3.0, dwell_log2=8, corr_thresh=0x1C0, seeds=500, share=0.99)

# a lower carrier integrator gain keeps the loop damped on weak sums
CAR_GAIN_REPLACEMENT = 0x1219

MODERATE_LIMITS = dict(span=64, sub=0.05, sym=0.1, settle=QUALIFY, loss=2.0, carrier=10.0,
                       carrier_span=32)
WEAK_LIMITS = dict(span=256, sub=0.06, sym=0.2, settle=WEAK_WAIT, loss=3.0, carrier=10.0,
                   carrier_span=256)


def demodulate_lane(job):
    transmission, lane, sample_count, registers, schedule = job
    in_phase, quadrature = lane_samples(transmission, lane, sample_count)
    return demodulate(in_phase.tolist(), quadrature.tolist(), registers, schedule=schedule)


def run_lanes(transmission, registers, symbol_count, lanes, schedule):
    per_symbol = transmission.link.samples_per_symbol
    sample_count = int(symbol_count * per_symbol)
    writes = [(int(symbol * per_symbol), sub, sym) for symbol, sub, sym in schedule]
    jobs = [(transmission, g, sample_count, registers[g], writes) for g in lanes]
    with ProcessPoolExecutor(min(THREADS, len(jobs))) as pool:
        return dict(zip(lanes, pool.map(demodulate_lane, jobs)))


def run_backend(traces, lane_registers, registers, searches, start_after, lags):
    backend = Backend(lane_registers, registers, lags=lags)
    for g in range(LANES):
        backend.lanes[g].active = g in traces

    # a lane hands its symbol to the buffer one cycle after its dump
    events = []
    for g, trace in traces.items():
        for n, z_i, z_q in zip(trace.dump_sample, trace.symbol_i, trace.symbol_q):
            events.append((2 * n + 1, g, z_i, z_q))
    events.sort()

    weighted = [g for g in traces if lane_registers[g].weight]
    started = 0
    for cycle, g, z_i, z_q in events:
        backend.write(g, (z_i, z_q))
        if g != backend.reference:
            continue
        backend.strobe(cycle)
        idle = backend.search is None and backend.pending is None
        if started < searches and idle and backend.searches_done == started:
            ready = backend.combined >= start_after
            if ready and all(backend.qualified(h) for h in weighted):
                backend.start_requested = True
                started += 1
    return backend


def random_lanes(seed, delays):
    generator = np.random.default_rng(seed + 1000)
    lanes = []
    for delay in delays:
        lanes.append(Lane(delay_symbols=delay, timing_samples=float(generator.uniform(0, 25)),
                          carrier_phase=float(generator.uniform(-math.pi, math.pi)),
                          subcarrier_phase=float(generator.uniform(0, 1))))
    return lanes


def setting(arguments, name):
    value = getattr(arguments, name)
    return RESET[name] if value is None else value


def gain_plan(arguments, weak):
    if arguments.sub_gain is not None or arguments.sym_gain is not None:
        sub, sym = WEAK_TRACK if weak else MODERATE_GAINS
        if arguments.sub_gain is not None:
            sub = arguments.sub_gain
        if arguments.sym_gain is not None:
            sym = arguments.sym_gain
        return (sub, sym), ()
    if weak:
        return WEAK_ACQUIRE, [(WEAK_SWITCH,) + WEAK_TRACK]
    return MODERATE_GAINS, ()


def describe_gains(gains, schedule):
    text = f"SUB_GAIN 0x{gains[0]:04X}, SYM_GAIN 0x{gains[1]:04X}"
    for symbol, sub, sym in schedule:
        text += f", then 0x{sub:04X} and 0x{sym:04X} from symbol {symbol}"
    return text


class Experiment:
    def __init__(self, arguments, es_n0, delays, active, symbol_count, gains, schedule,
                 corr_ctrl, searches, start_after, limits, seed=None, car_gain=None,
                 lock_thresh=None, ppm=0.0):
        self.limits = limits
        seed = arguments.seed if seed is None else seed
        link = Link(es_n0_db=es_n0, carrier_offset_hz=arguments.carrier_offset,
                    rate_offset_ppm=ppm, seed=seed)
        self.transmission = make_transmission(link, random_lanes(seed, delays), symbol_count)
        lane_registers = [LaneRegisters(sub_gain=gains[0], sym_gain=gains[1],
                                        dump_shift=setting(arguments, 'dump_shift'),
                                        weight=setting(arguments, 'weight'))
                          for _ in range(LANES)]
        registers = GlobalRegisters(
            corr_ctrl=corr_ctrl, corr_thresh=setting(arguments, 'corr_thresh'),
            car_gain=setting(arguments, 'car_gain') if car_gain is None else car_gain,
            out_shift=setting(arguments, 'out_shift'),
            lock_thresh=setting(arguments, 'lock_thresh') if lock_thresh is None else lock_thresh)
        self.traces = run_lanes(self.transmission, lane_registers, symbol_count, active, schedule)
        self.backend = run_backend(self.traces, lane_registers, registers, searches, start_after,
                                   arguments.lags)
        self.lanes = {g: lane_figures(trace, self.transmission, g, limits['settle'], limits['span'],
                                      limits['sub'], limits['sym'])
                      for g, trace in self.traces.items()}
        self.truths = {g: figures['truth'] for g, figures in self.lanes.items()}

    @property
    def applied(self):
        return [entry[0] for entry in self.backend.search_log]


class Checks:
    def __init__(self):
        self.failed = []

    def expect(self, name, condition, detail=''):
        print(f"  {'pass' if condition else 'FAIL'}  {name}" + (f" ({detail})" if detail else ''))
        if not condition:
            self.failed.append(name)

    def finish(self, scenario):
        if self.failed:
            print(f"{scenario}: {len(self.failed)} check(s) failed")
            return 1
        print(f"{scenario}: all checks passed")
        return 0


def show(value, form="{}"):
    return "-" if value is None else form.format(value)


def print_lanes(figures):
    print("  lane  subcarrier  symbol  slips  flips  sub rms  sym rms  peak |Z|  SNR loss dB")
    for g, f in figures.items():
        print(f"  {g:4d}  {show(f['sub_settle']):>10}  {show(f['sym_settle']):>6}  "
              f"{show(f['slips']):>5}  {show(f['flips']):>5}  {f['sub_rms']:7.3f}  "
              f"{f['sym_rms']:7.3f}  {f['peak']:8d}  {show(f['loss_db'], '{:11.2f}')}")


def print_searches(backend):
    for number, (applied, results) in enumerate(backend.search_log):
        print(f"search {number + 1}, applied before combined symbol {applied}:")
        for g, result in sorted(results.items()):
            print(f"  lane {g}: peak lag {result['lag']:+d}, M {result['magnitude']}, "
                  f"PHASE 0x{result['phase']:04X}, D {result['delay']}, "
                  f"{'accepted' if result['accepted'] else 'rejected'}")


def check_lanes(checks, experiment):
    limits = experiment.limits
    for g, f in experiment.lanes.items():
        settle = None
        if f['sub_settle'] is not None and f['sym_settle'] is not None:
            settle = max(f['sub_settle'], f['sym_settle'])
        checks.expect(f"lane {g} loops settle within {limits['settle']} symbols",
                      settle is not None and settle <= limits['settle'], f"{show(settle)} symbols")
        checks.expect(f"lane {g} no index slip or half-cycle slip after settling",
                      f['slips'] == 0 and f['flips'] == 0,
                      f"{show(f['slips'])} and {show(f['flips'])}")


def scenario_sustained(arguments):
    es_n0 = 6.0 if arguments.es_n0 is None else arguments.es_n0
    delays = [0, 3, 1, 6]
    symbol_count = 8000
    gains, schedule = gain_plan(arguments, weak=False)
    print(f"sustained: four lanes at 2 Msym/s on a 4 MHz subcarrier, Es/N0 {es_n0:g} dB per "
          f"antenna, carrier offset {arguments.carrier_offset:g} Hz, delays {delays} symbols, "
          f"{describe_gains(gains, schedule)}, automatic searches of 16 x 256 symbols")
    experiment = Experiment(arguments, es_n0, delays, list(range(LANES)), symbol_count, gains,
                            schedule, 0x0082, 1, 0, MODERATE_LIMITS)
    backend = experiment.backend

    print("lane loops (settle times in symbols, rms errors in cycles and symbols):")
    print_lanes(experiment.lanes)
    checks = Checks()
    check_lanes(checks, experiment)
    checks.expect("first search applied", bool(experiment.applied))
    if not experiment.applied:
        return checks.finish("sustained")
    print_searches(backend)

    first = experiment.applied[0]
    early = carrier_figures(backend, experiment.truths, experiment.transmission, 0)
    carrier = carrier_figures(backend, experiment.truths, experiment.transmission, first)
    print(f"lowest 64-symbol lock statistic after the search {carrier['lock_floor']:.0f}")
    print(f"carrier loop: settles {show(early['settle'])} symbols after the first output symbol "
          f"and {show(carrier['settle'])} after the first search is applied (combined symbol "
          f"{first}), LOCK held from symbol {show(early['lock'])}, rms phase error "
          f"{carrier['rms_degrees']:.1f} degrees")
    window = first + 256
    output = output_figures(backend, experiment.truths, experiment.transmission, window)
    checks.expect("steady window of at least 100 symbols", output is not None)
    if output is None:
        return checks.finish("sustained")

    lane_snr = np.mean([es_n0 + 10 * math.log10(2) - f['loss_db'] for f in experiment.lanes.values()])
    print(f"steady window: {output['symbols']} symbols from combined symbol {window}")
    print(f"  soft-symbol SNR {output['snr_db']:.2f} dB on out_data, {output['real_snr_db']:.2f} dB "
          f"before quantization, {lane_snr:.2f} dB mean of one lane")
    print(f"  mean |out_data| {output['mean_out']:.1f} LSB, {output['saturated']} saturated")
    print(f"  FIGURE symbol_cycles {output['cycles']:.3f}")
    print(f"  FIGURE symbols_lost {output['lost']}")
    print(f"  bit errors {output['errors']}, missing {output['missing']}, "
          f"repeated {output['repeated']}, misaligned reads {output['misaligned']}")

    checks.expect("carrier loop settles within 512 symbols of the first search",
                  carrier['settle'] is not None and carrier['settle'] <= 512,
                  f"{show(carrier['settle'])} symbols")
    checks.expect("LOCK set and held", carrier['lock'] is not None)
    checks.expect("no bit error after lock", output['errors'] == 0, f"{output['errors']}")
    checks.expect("no symbol lost", output['lost'] == 0, f"{output['lost']}")
    checks.expect("every lane read aligned", output['misaligned'] == 0, f"{output['misaligned']}")
    checks.expect("mean cycles per output symbol is 50", abs(output['cycles'] - 50) < 0.05,
                  f"{output['cycles']:.3f}")
    checks.expect("four lanes gain at least 5 dB over one",
                  output['real_snr_db'] - lane_snr >= 5.0, f"{output['real_snr_db'] - lane_snr:.2f} dB")
    return checks.finish("sustained")


def search_run(arguments, name, es_n0, delays, active, late_lane, weak):
    gains, schedule = gain_plan(arguments, weak)
    corr_ctrl = arguments.corr_ctrl
    if corr_ctrl is None:
        corr_ctrl = WEAK_CORR_CTRL if weak else RESET['corr_ctrl']
    dwell = GlobalRegisters(corr_ctrl=corr_ctrl).dwell_log2
    wait = WEAK_WAIT if weak else QUALIFY + 200
    symbol_count = wait + 2 * ((64 // arguments.lags << dwell) + 8) + 600
    print(f"{name}: lanes {active}, Es/N0 {es_n0:g} dB per antenna, delays {delays} symbols, "
          f"{describe_gains(gains, schedule)}, two searches of {64 // arguments.lags} x 2^{dwell} "
          f"symbols from symbol {wait}")
    limits = WEAK_LIMITS if weak else MODERATE_LIMITS
    experiment = Experiment(arguments, es_n0, delays, active, symbol_count, gains, schedule,
                            corr_ctrl, 2, wait - QUALIFY, limits)
    backend = experiment.backend
    truths = experiment.truths
    print("lane loops (settle times in symbols, rms errors in cycles and symbols):")
    print_lanes(experiment.lanes)
    print_searches(backend)

    checks = Checks()
    check_lanes(checks, experiment)
    checks.expect("two searches applied", len(backend.search_log) == 2, f"{len(backend.search_log)}")
    reference = backend.registers.ref_lane
    for number, (applied, results) in enumerate(backend.search_log):
        stop = len(backend.records)
        if number + 1 < len(backend.search_log):
            stop = backend.search_log[number + 1][0]
        for g in sorted(results):
            hits, total = lane_alignment(backend, truths, g, applied, stop)
            checks.expect(f"search {number + 1}: lane {g} aligned with lane {reference}",
                          total > 0 and hits == total, f"{hits} of {total} symbols")
            error = lane_phase_error(backend, g, applied, min(stop, applied + 1024))
            checks.expect(f"search {number + 1}: lane {g} within 30 degrees of lane {reference}",
                          abs(error) <= 30, f"{error:+.1f} degrees")
            if number > 0:
                checks.expect(f"search {number + 1}: lane {g} kept", results[g]['lag'] == 0,
                              f"peak lag {results[g]['lag']:+d}")
    if backend.search_log:
        result = backend.search_log[0][1].get(late_lane)
        offset = truths[late_lane][wait] - truths[reference][wait]
        checks.expect(f"search 1 moves lane {late_lane} by its index offset {offset:+d}",
                      result is not None and result['lag'] == offset,
                      f"peak lag {show(result and result['lag'])}")
    return checks, backend


def scenario_search(arguments):
    es_n0 = -5.0 if arguments.es_n0 is None else arguments.es_n0
    checks, _ = search_run(arguments, "search", es_n0, [0, 0, 5, 0], list(range(LANES)), 2,
                           weak=True)
    return checks.finish("search")


def scenario_pair(arguments):
    es_n0 = 6.0 if arguments.es_n0 is None else arguments.es_n0
    checks, backend = search_run(arguments, "pair", es_n0, [0, 5, 0, 0], [0, 1], 1, weak=False)
    checks.expect("reference lane 0 never moved", backend.lanes[0].trim == 0,
                  f"TRIM {backend.lanes[0].trim}")
    return checks.finish("pair")


# the search of the testbench: lane 2 five symbols late joins lanes 1 and 3, which are aligned
STATS_DELAYS = [0, 0, 5, 0]
STATS_ALIGNED = (1, 3)
STATS_WINDOW = 1024
STATS_THRESHOLDS = (0, 0x100, 0x140, 0x180, 0x1C0, 0x200, 0x280)


def truth_offset(truths, lane, reference, index):
    return truths[lane][index] - truths[reference][index]


def align_from_truth(backend, traces, truths, lane, index):
    # a long dwell at the true lag stands in for the first search of the testbench
    reference = backend.reference
    offset = truth_offset(truths, lane, reference, index)
    total_re = total_im = 0
    for k in range(index - STATS_WINDOW + 1, index + 1):
        x_re, x_im = traces[lane].symbol_i[k - offset], traces[lane].symbol_q[k - offset]
        r_re, r_im = traces[reference].symbol_i[k], traces[reference].symbol_q[k]
        total_re += x_re * r_re + x_im * r_im
        total_im += x_im * r_re - x_re * r_im
    state = backend.lanes[lane]
    state.trim = offset
    state.phase = angle(total_re, total_im)
    state.rot = rotation(state.phase)
    state.aligned = True
    state.fold()


def timing_errors(trace, transmission, lane):
    link = transmission.link
    times = np.array(trace.dump_sample) / SAMPLE_RATE
    elapsed = (times - transmission.lanes[lane].arrival(link)) / link.symbol_period
    local = np.array(trace.sym_phase) / 2 ** 32
    return np.abs(np.mod(elapsed - np.floor(elapsed) - local + 0.5, 1.0) - 0.5)


def search_outcomes(traces, truths, timing, events, dwell_log2, corr_thresh, lags, start_after):
    lane_registers = [LaneRegisters() for _ in range(LANES)]
    registers = GlobalRegisters(corr_ctrl=dwell_log2 << 4, corr_thresh=corr_thresh)
    backend = Backend(lane_registers, registers, lags=lags)
    reference = backend.reference
    starts = []
    for cycle, g, z_i, z_q in events:
        backend.write(g, (z_i, z_q))
        if g != reference:
            continue
        backend.strobe(cycle)
        if len(backend.search_log) == 2:
            break
        if backend.search is not None or backend.pending is not None or backend.start_requested:
            continue
        if len(starts) > backend.searches_done or backend.combined < start_after:
            continue
        if not all(backend.qualified(h) for h in range(LANES)):
            continue

        # the search takes its set at the next combined symbol, one write index later
        index = backend.lanes[reference].write_index - backend.lanes[reference].effective_delay
        if not starts:
            for lane in STATS_ALIGNED:
                align_from_truth(backend, traces, truths, lane, index - 1)
        starts.append((index, {h: (backend.lanes[h].trim, backend.lanes[h].aligned)
                               for h in range(LANES)}))
        backend.start_requested = True

    rows = []
    for number, (_, results) in enumerate(backend.search_log):
        index, state = starts[number]
        finish = index + (SEARCH_LAGS // lags << dwell_log2)
        for g, result in sorted(results.items()):
            trim, aligned = state[g]
            true_lag = truth_offset(truths, g, reference, index) - trim
            final_lag = truth_offset(truths, g, reference, finish) - trim
            dwell_start = index + ((true_lag + 32) // lags << dwell_log2)
            window = slice(max(dwell_start, 0), dwell_start + (1 << dwell_log2))
            levels = result['levels']
            at_truth = levels[true_lag + 32] if -32 <= true_lag < 32 else 0
            others = [m for lag, m in enumerate(levels, -32) if abs(lag - true_lag) > 1]
            rows.append(dict(search=number + 1, lane=g, aligned=aligned, members=len(result['members']),
                             true_lag=true_lag, final_lag=final_lag, lag=result['lag'],
                             peak=result['magnitude'], at_truth=at_truth, noise=max(others),
                             slipped=final_lag != true_lag,
                             timing=max(float(np.mean(timing[h][window])) for h in range(LANES))))
    return rows


def search_trial(job):
    seed, es_n0, dwells, corr_thresh, lags, carrier_offset = job
    link = Link(es_n0_db=es_n0, carrier_offset_hz=carrier_offset, seed=seed)
    symbol_count = WEAK_WAIT + 2 * (SEARCH_LAGS // lags << max(dwells)) + 200
    transmission = make_transmission(link, random_lanes(seed, STATS_DELAYS), symbol_count)
    per_symbol = link.samples_per_symbol
    writes = [(int(WEAK_SWITCH * per_symbol),) + WEAK_TRACK]
    registers = LaneRegisters(sub_gain=WEAK_ACQUIRE[0], sym_gain=WEAK_ACQUIRE[1])
    traces = {g: demodulate_lane((transmission, g, int(symbol_count * per_symbol), registers, writes))
              for g in range(LANES)}
    truths = {g: symbol_truth(trace, transmission, g)[0] for g, trace in traces.items()}
    timing = {g: timing_errors(trace, transmission, g) for g, trace in traces.items()}

    events = []
    for g, trace in traces.items():
        for n, z_i, z_q in zip(trace.dump_sample, trace.symbol_i, trace.symbol_q):
            events.append((2 * n + 1, g, z_i, z_q))
    events.sort()
    return seed, {dwell: search_outcomes(traces, truths, timing, events, dwell, corr_thresh, lags,
                                         WEAK_WAIT - QUALIFY)
                  for dwell in dwells}


def classify(row, threshold):
    if row['peak'] <= 0 or row['peak'] < threshold << 8:
        return 'rejected'

    # a lane that slips a symbol during the search is right at either of its lags
    return 'right' if row['lag'] in (row['true_lag'], row['final_lag']) else 'wrong'


def row_right(row, threshold):
    # as the testbench sees it: the peak lag right, and a joining lane accepted
    if row['lag'] not in (row['true_lag'], row['final_lag']):
        return False
    return row['aligned'] or classify(row, threshold) == 'right'


def run_right(trial, threshold):
    return len(trial) == 6 and all(row_right(row, threshold) for row in trial)


def percentile(values, share):
    return int(np.percentile(values, share)) if values else 0


def scenario_search_stats(arguments):
    es_n0 = SEARCH_POINT['es_n0'] if arguments.es_n0 is None else arguments.es_n0
    dwells = [SEARCH_POINT['dwell_log2']]
    if arguments.dwells:
        dwells = [int(value, 0) for value in arguments.dwells.split(',')]
    corr_thresh = SEARCH_POINT['corr_thresh'] if arguments.corr_thresh is None else arguments.corr_thresh
    count = arguments.seeds if arguments.seeds else SEARCH_POINT['seeds']
    seeds = range(arguments.seed, arguments.seed + count)
    lags = arguments.lags
    print(f"search_stats: Es/N0 {es_n0:g} dB per antenna, LAGS {lags}, CORR_THRESH 0x{corr_thresh:04X}, "
          f"seeds {seeds.start} to {seeds.stop - 1}; lane 2 five symbols late joins lanes 1 and 3, "
          f"then a second search keeps all three")

    jobs = [(seed, es_n0, dwells, corr_thresh, lags, arguments.carrier_offset) for seed in seeds]
    outcomes = {dwell: [] for dwell in dwells}
    with ProcessPoolExecutor(THREADS) as pool:
        for seed, rows in pool.map(search_trial, jobs):
            for dwell in dwells:
                outcomes[dwell].append((seed, rows[dwell]))

    checks = Checks()
    for dwell in dwells:
        runs = outcomes[dwell]
        rows = [row for _, trial in runs for row in trial]
        joining = [row for row in rows if not row['aligned']]
        kept = [row for row in rows if row['aligned']]
        print(f"DWELL_LOG2 {dwell} ({1 << dwell}-symbol dwells, {SEARCH_LAGS // lags << dwell} "
              f"symbols a search), {len(runs)} runs of two searches:")
        for label, group in (("lane joining the sum", joining), ("aligned lanes", kept)):
            tally = {name: 0 for name in ('right', 'wrong', 'rejected')}
            for row in group:
                tally[classify(row, corr_thresh)] += 1
            print(f"  {label}: {len(group)} lane searches, {tally['right']} right, {tally['wrong']} wrong, "
                  f"{tally['rejected']} rejected")

        passed = sum(run_right(trial, corr_thresh) for _, trial in runs)
        share = passed / len(runs)
        print(f"  runs right in both searches: {passed} of {len(runs)} ({100 * share:.1f}%), "
              f"lane searches with a symbol slip: {sum(row['slipped'] for row in rows)}")

        misses = [(seed, row) for seed, trial in runs for row in trial if not row_right(row, corr_thresh)]
        if misses:
            print("  misses (M in units of 2^8, timing as the largest mean error of a lane in the "
                  "dwell of the true lag):")
        for seed, row in misses[:40]:
            print(f"    seed {seed} search {row['search']} lane {row['lane']}: lag {row['lag']:+d} for "
                  f"{row['true_lag']:+d}, M {row['peak'] >> 8} against {row['at_truth'] >> 8} at the "
                  f"true lag, timing {row['timing']:.2f} symbol{', slip' if row['slipped'] else ''}")
        wander = [row for row in rows if row['timing'] > 0.25]
        print(f"  lane searches with a lane more than 0.25 symbol off in the true lag's dwell: "
              f"{len(wander)}, of which missed {sum(not row_right(row, corr_thresh) for row in wander)}")

        # levels in units of 2^8, the unit of CORR_THRESH
        for label, group in (("joining, 3 lanes in the reference", joining),
                             ("aligned, 2 lanes", [r for r in kept if r['members'] == 2]),
                             ("aligned, 3 lanes", [r for r in kept if r['members'] == 3])):
            truth = [row['at_truth'] >> 8 for row in group]
            noise = [row['noise'] >> 8 for row in group]
            print(f"  M at the true lag, {label}: lowest {min(truth, default=0)}, 1% {percentile(truth, 1)}, "
                  f"median {percentile(truth, 50)}; largest other M: median {percentile(noise, 50)}, "
                  f"99% {percentile(noise, 99)}, highest {max(noise, default=0)}")

        print("  CORR_THRESH   right   wrong  rejected  noise above  runs right")
        for threshold in sorted(set(STATS_THRESHOLDS) | {corr_thresh}):
            tally = {name: 0 for name in ('right', 'wrong', 'rejected')}
            for row in rows:
                tally[classify(row, threshold)] += 1
            above = sum(row['noise'] >= threshold << 8 for row in rows)
            good = sum(run_right(trial, threshold) for _, trial in runs)
            print(f"  {threshold:#11x}  {tally['right']:6d}  {tally['wrong']:6d}  {tally['rejected']:8d}  "
                  f"{above:11d}  {good:10d}")

        checks.expect(f"DWELL_LOG2 {dwell}: runs right in at least {SEARCH_POINT['share']:.0%}",
                      share >= SEARCH_POINT['share'], f"{100 * share:.1f}%")
    return checks.finish("search_stats")


def judge(arguments, label, condition, gains, schedule, car_gain, lock_thresh, seeds):
    es_n0, weak = condition
    limits = WEAK_LIMITS if weak else MODERATE_LIMITS
    corr_ctrl = WEAK_CORR_CTRL if weak else 0x0060
    dwell = GlobalRegisters(corr_ctrl=corr_ctrl).dwell_log2
    wait = WEAK_WAIT if weak else QUALIFY
    symbol_count = wait + (16 << dwell) + 8 * limits['carrier_span'] + 512
    print(f"{label} at {es_n0:g} dB: {describe_gains(gains, schedule)}, CAR_GAIN 0x{car_gain:04X}, "
          f"LOCK_THRESH 0x{lock_thresh:04X}, seeds {list(seeds)}")

    worst = dict(settle=0, slips=0, loss=0.0, carrier=0, carrier_rms=0.0, peak=0, lock=True,
                 lock_floor=math.inf, saturated=0, mean_out=math.inf)
    for seed in seeds:
        experiment = Experiment(arguments, es_n0, [0, 0, 0, 0], list(range(LANES)), symbol_count,
                                gains, schedule, corr_ctrl, 1, wait - QUALIFY, limits, seed=seed,
                                car_gain=car_gain, lock_thresh=lock_thresh, ppm=arguments.ppm)
        for f in experiment.lanes.values():
            settles = [f['sub_settle'], f['sym_settle']]
            worst['settle'] = max(worst['settle'], math.inf if None in settles else max(settles))
            unsettled = f['slips'] is None or f['flips'] is None
            worst['slips'] = max(worst['slips'], math.inf if unsettled else f['slips'] + f['flips'])
            worst['loss'] = max(worst['loss'], f['loss_db'])
            worst['peak'] = max(worst['peak'], f['peak'])
        if not experiment.applied:
            worst['carrier'] = math.inf
            worst['lock'] = False
            continue
        start = experiment.applied[0]
        carrier = carrier_figures(experiment.backend, experiment.truths, experiment.transmission,
                                  start, limits['carrier_span'])
        worst['carrier'] = max(worst['carrier'], math.inf if carrier['settle'] is None else carrier['settle'])
        worst['carrier_rms'] = max(worst['carrier_rms'], carrier['rms_degrees'])
        worst['lock'] = worst['lock'] and carrier['lock'] is not None
        worst['lock_floor'] = min(worst['lock_floor'], carrier['lock_floor'])
        output = output_figures(experiment.backend, experiment.truths, experiment.transmission,
                                start + 512)
        worst['saturated'] = max(worst['saturated'], output['saturated'] / output['symbols'])
        worst['mean_out'] = min(worst['mean_out'], output['mean_out'])

    print(f"  worst case: lane loops settle in {worst['settle']} symbols, {worst['slips']} slips, "
          f"lane SNR loss {worst['loss']:.2f} dB, peak |Z| {worst['peak']}, carrier settles in "
          f"{worst['carrier']} symbols with {worst['carrier_rms']:.1f} degrees rms, lowest lock "
          f"block {worst['lock_floor']:.0f}, mean |out_data| {worst['mean_out']:.1f} LSB, "
          f"{100 * worst['saturated']:.2f}% saturated")
    carrier_limit = 512 if not weak else 8 * limits['carrier_span']
    verdict = {
        'lane loops': worst['settle'] <= limits['settle'] and worst['slips'] == 0
        and worst['loss'] <= limits['loss'],
        'carrier loop': worst['carrier'] <= carrier_limit and worst['carrier_rms'] <= limits['carrier'],
        'LOCK': worst['lock'],
        'formats': worst['peak'] < 32767 and worst['saturated'] < 0.01 and worst['mean_out'] >= 2,
    }
    for name, good in verdict.items():
        print(f"  {'pass' if good else 'FAIL'}  {name}")
    return verdict, worst


def scenario_gains(arguments):
    checks = Checks()
    es_n0 = 6.0 if arguments.es_n0 is None else arguments.es_n0
    weak = es_n0 < 0
    condition = (es_n0, weak)
    count = arguments.seeds if arguments.seeds else (2 if weak else 3)
    seeds = range(arguments.seed, arguments.seed + count)
    gains = (setting(arguments, 'sub_gain'), setting(arguments, 'sym_gain'))
    schedule = ()
    car_gain = setting(arguments, 'car_gain')
    lock_thresh = setting(arguments, 'lock_thresh')

    verdict, worst = judge(arguments, "documented values", condition, gains, schedule, car_gain,
                           lock_thresh, seeds)
    if all(verdict.values()):
        checks.expect(f"documented values pull in and track at {es_n0:g} dB", True)
        return checks.finish("gains")

    # the lane gains come first, since the carrier loop and LOCK depend on the lanes
    if not verdict['lane loops'] and not weak:
        for label, pair in (("SUB_GAIN replaced", (MODERATE_GAINS[0], gains[1])),
                            ("SYM_GAIN replaced", (gains[0], MODERATE_GAINS[1]))):
            judge(arguments, label, condition, pair, (), car_gain, lock_thresh, seeds)
    if not verdict['lane loops']:
        gains, schedule = (WEAK_ACQUIRE, [(WEAK_SWITCH,) + WEAK_TRACK]) if weak else (MODERATE_GAINS, ())
        verdict, worst = judge(arguments, "replacement", condition, gains, schedule, car_gain,
                               lock_thresh, seeds)
    if not verdict['carrier loop']:
        car_gain = CAR_GAIN_REPLACEMENT
        verdict, worst = judge(arguments, "replacement", condition, gains, schedule, car_gain,
                               lock_thresh, seeds)
    if not verdict['LOCK'] and worst['lock_floor'] > 2:
        lock_thresh = 1 << int(math.log2(worst['lock_floor'] / 2))
        verdict, worst = judge(arguments, "replacement", condition, gains, schedule, car_gain,
                               lock_thresh, seeds)
    checks.expect(f"replacement values pull in and track at {es_n0:g} dB", all(verdict.values()),
                  f"{describe_gains(gains, schedule)}, CAR_GAIN 0x{car_gain:04X}, "
                  f"LOCK_THRESH 0x{lock_thresh:04X}")
    return checks.finish("gains")


def scenario_selftest(arguments):
    checks = Checks()
    checks.expect("scaled() at G = 8 is unity", scaled(-1234, 8) == -1234)
    checks.expect("scaled() rounds toward minus infinity", scaled(-1, 7) == -1 and scaled(1, 7) == 0)
    checks.expect("scaled() saturates", scaled(1 << 30, 31) == (1 << 31) - 1)
    checks.expect("16-bit saturation", saturate(40000, 16) == 32767 and saturate(-40000, 16) == -32768)
    checks.expect("quarter-wave table ends", QUARTER_WAVE[0] == 50 and QUARTER_WAVE[255] == 16384)

    worst = 0
    for theta in range(0, 1 << 32, 1 << 22):
        c, s = cos_sin(theta)
        middle = 2 * math.pi * (theta + (1 << 21)) / 2 ** 32
        worst = max(worst, abs(c - 16384 * math.cos(middle)), abs(s - 16384 * math.sin(middle)))
    checks.expect("cos and sin within 1 LSB at every table step", worst <= 1, f"{worst:.2f}")

    worst = 0
    for degrees in range(-180, 180, 7):
        a = math.radians(degrees + 0.3)
        phase = angle(round(1e9 * math.cos(a)), round(1e9 * math.sin(a)))
        worst = max(worst, abs(((phase - a / (2 * math.pi) * 65536 + 32768) % 65536) - 32768))
    checks.expect("CORDIC angle within 8 LSB", worst <= 8, f"{worst:.1f} LSB")
    re, im = rotation(0x2000)
    checks.expect("CORDIC rotation by minus 45 degrees", abs(re - 11585) <= 16 and abs(im + 11585) <= 16,
                  f"({re}, {im})")

    gains, schedule = gain_plan(arguments, weak=False)
    link = Link(es_n0_db=6.0, carrier_offset_hz=arguments.carrier_offset, seed=arguments.seed)
    transmission = make_transmission(link, random_lanes(arguments.seed, [0]), 3000)
    registers = LaneRegisters(sub_gain=gains[0], sym_gain=gains[1])
    trace = demodulate_lane((transmission, 0, 3000 * 25, registers, ()))
    limits = MODERATE_LIMITS
    figures = lane_figures(trace, transmission, 0, limits['settle'], limits['span'], limits['sub'],
                           limits['sym'])
    print_lanes({0: figures})
    settles = [figures['sub_settle'], figures['sym_settle']]
    settle = None if None in settles else max(settles)
    checks.expect(f"one lane acquires at 6 dB with {describe_gains(gains, schedule)}",
                  settle is not None and settle <= QUALIFY and figures['slips'] == 0
                  and figures['flips'] == 0,
                  f"settles in {show(settle)} symbols, {show(figures['slips'])} slips, "
                  f"{show(figures['flips'])} half-cycle slips")
    return checks.finish("selftest")


def scenario_generate(arguments):
    es_n0 = 6.0 if arguments.es_n0 is None else arguments.es_n0
    link = Link(es_n0_db=es_n0, carrier_offset_hz=arguments.carrier_offset,
                rate_offset_ppm=arguments.ppm, seed=arguments.seed)
    delays = [int(value) for value in arguments.delays.split(',')]
    lanes = random_lanes(arguments.seed, delays)
    transmission = make_transmission(link, lanes, arguments.symbols)
    sample_count = int(arguments.symbols * link.samples_per_symbol)

    os.makedirs(arguments.out, exist_ok=True)
    for g in range(len(lanes)):
        in_phase, quadrature = lane_samples(transmission, g, sample_count)
        with open(os.path.join(arguments.out, f"lane{g}.bin"), 'wb') as handle:
            handle.write(lane_bytes(in_phase, quadrature))
    first = -transmission.first_index
    with open(os.path.join(arguments.out, "symbols.txt"), 'w') as handle:
        for value in transmission.symbols[first:first + arguments.symbols]:
            handle.write(f"{1 if value > 0 else 0}\n")
    with open(os.path.join(arguments.out, "lanes.txt"), 'w') as handle:
        handle.write("lane delay_symbols timing_samples carrier_phase_rad subcarrier_phase_cycles\n")
        for g, lane in enumerate(lanes):
            handle.write(f"{g} {lane.delay_symbols} {lane.timing_samples:.4f} "
                         f"{lane.carrier_phase:.4f} {lane.subcarrier_phase:.4f}\n")

    # expected values from reset registers, or from those given on the command line
    gains = (setting(arguments, 'sub_gain'), setting(arguments, 'sym_gain'))
    lane_registers = [LaneRegisters(sub_gain=gains[0], sym_gain=gains[1],
                                    dump_shift=setting(arguments, 'dump_shift'),
                                    weight=setting(arguments, 'weight'))
                      for _ in range(LANES)]
    registers = GlobalRegisters(corr_ctrl=setting(arguments, 'corr_ctrl'),
                                corr_thresh=setting(arguments, 'corr_thresh'),
                                car_gain=setting(arguments, 'car_gain'),
                                out_shift=setting(arguments, 'out_shift'),
                                lock_thresh=setting(arguments, 'lock_thresh'))
    traces = run_lanes(transmission, lane_registers, arguments.symbols, list(range(len(lanes))), ())
    backend = run_backend(traces, lane_registers, registers, 0, 0, arguments.lags)
    for g, trace in traces.items():
        with open(os.path.join(arguments.out, f"lane{g}_symbols.txt"), 'w') as handle:
            handle.write("sample symbol_i symbol_q\n")
            for n, z_i, z_q in zip(trace.dump_sample, trace.symbol_i, trace.symbol_q):
                handle.write(f"{n} {z_i} {z_q}\n")
    with open(os.path.join(arguments.out, "output.txt"), 'w') as handle:
        handle.write("strobe_cycle index out_data lock\n")
        for r in backend.records:
            handle.write(f"{r.cycle} {r.index} {r.out_data} {int(r.lock)}\n")

    amplitude, sigma = link.levels()
    print(f"wrote {len(lanes)} lanes of {sample_count} samples to {arguments.out} "
          f"(amplitude {amplitude:.2f} LSB, noise {sigma:.2f} LSB rms per component), "
          f"{len(backend.records)} expected output symbols with {describe_gains(gains, ())}")
    return 0


SCENARIOS = {
    'sustained': scenario_sustained,
    'search': scenario_search,
    'pair': scenario_pair,
    'search_stats': scenario_search_stats,
    'gains': scenario_gains,
    'selftest': scenario_selftest,
    'generate': scenario_generate,
}


def main():
    parser = argparse.ArgumentParser(description="Lanternfish-CSC reference model")
    parser.add_argument('scenario', choices=SCENARIOS)
    number = lambda text: int(text, 0)
    parser.add_argument('--sub-gain', type=number)
    parser.add_argument('--sym-gain', type=number)
    parser.add_argument('--car-gain', type=number)
    parser.add_argument('--dump-shift', type=number)
    parser.add_argument('--out-shift', type=number)
    parser.add_argument('--weight', type=number)
    parser.add_argument('--lock-thresh', type=number)
    parser.add_argument('--corr-ctrl', type=number)
    parser.add_argument('--corr-thresh', type=number)
    parser.add_argument('--lags', type=int)
    parser.add_argument('--es-n0', type=float, help="Es/N0 per antenna, dB")
    parser.add_argument('--carrier-offset', type=float, default=500.0, help="Hz, common to all lanes")
    parser.add_argument('--ppm', type=float, default=0.0, help="symbol rate offset")
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--seeds', type=int, help="gains and search_stats, number of seeds")
    parser.add_argument('--dwells', help="search_stats only, DWELL_LOG2 values, comma separated")
    parser.add_argument('--symbols', type=int, default=4000, help="generate only")
    parser.add_argument('--delays', default="0,3,1,6", help="generate only, symbols per lane")
    parser.add_argument('--out', default="build/m1/lanes", help="generate only")
    arguments = parser.parse_args()
    if arguments.lags is None:
        arguments.lags = CHIP_LAGS if arguments.scenario == 'search_stats' else 4

    started = time.time()
    status = SCENARIOS[arguments.scenario](arguments)
    print(f"run time {time.time() - started:.1f} s")
    return status


if __name__ == '__main__':
    sys.exit(main())
