import math

import numpy as np

from lane_source import SAMPLE_RATE


def symbol_truth(trace, transmission, lane):
    starts = [0] + trace.dump_sample[:-1]
    truth = []
    centres = []
    for start, end in zip(starts, trace.dump_sample):
        centre = (start + end - 1) / 2 / SAMPLE_RATE
        centres.append(centre)
        truth.append(transmission.symbol_index(lane, centre))
    return truth, centres


def settle_time(error, limit, span):
    # first entry of the running mean into the limit, after which it never leaves twice the limit
    if len(error) < span:
        return None
    mean = np.abs(np.convolve(error, np.ones(span) / span, 'valid'))
    outside = np.nonzero(mean > 2 * limit)[0]
    start = outside[-1] + 1 if len(outside) else 0
    inside = np.nonzero(mean[start:] <= limit)[0]
    if len(inside) == 0:
        return None
    return int(start + inside[0] + span)


def lane_figures(trace, transmission, lane, window_start, span, sub_limit, sym_limit):
    truth, centres = symbol_truth(trace, transmission, lane)
    link = transmission.link
    spec = transmission.lanes[lane]

    times = np.array(trace.dump_sample) / SAMPLE_RATE
    sub_true = np.array([transmission.subcarrier_cycles(lane, t) for t in times])
    sub_local = np.array(trace.sub_phase) / 2 ** 32
    sub_error = np.mod(sub_true - sub_local + 0.25, 0.5) - 0.25
    sym_true = np.array([transmission.symbol_fraction(lane, t) for t in times])
    sym_local = np.array(trace.sym_phase) / 2 ** 32
    sym_error = np.mod(sym_true - sym_local + 0.5, 1.0) - 0.5

    sub_settle = settle_time(sub_error, sub_limit, span)
    sym_settle = settle_time(sym_error, sym_limit, span)
    settled = None
    if sub_settle is not None and sym_settle is not None:
        settled = max(sub_settle, sym_settle)

    # an index slip moves the lane by a symbol, a half-cycle subcarrier slip inverts it
    slips = flips = None
    if settled is not None and settled < len(truth) - 1:
        slips = int(np.count_nonzero(np.diff(truth[settled:]) != 1))
        turn = np.cos(2 * np.pi * (sub_true - sub_local))
        polarity = np.sign(np.convolve(turn, np.ones(span) / span, 'same'))[settled:]
        flips = int(np.count_nonzero(np.diff(polarity) != 0))

    truth_array = np.array(truth)
    carrier = np.exp(-1j * (2 * np.pi * link.carrier_offset_hz * np.array(centres) + spec.carrier_phase))
    symbols = np.array(trace.symbol_i) + 1j * np.array(trace.symbol_q)
    data = transmission.symbols[truth_array - transmission.first_index]
    projected = (np.real(symbols * carrier) * data)[window_start:]
    snr_db = None
    if len(projected) > 100:
        projected = projected * np.sign(np.mean(projected))
        snr_db = 10 * math.log10(np.mean(projected) ** 2 / np.var(projected))
    es_n0 = spec.es_n0_db if spec.es_n0_db is not None else link.es_n0_db

    return dict(truth=truth, sub_settle=sub_settle, sym_settle=sym_settle, slips=slips, flips=flips,
                sub_rms=float(np.sqrt(np.mean(sub_error[window_start:] ** 2))),
                sym_rms=float(np.sqrt(np.mean(sym_error[window_start:] ** 2))),
                peak=int(max(np.max(np.abs(trace.symbol_i)), np.max(np.abs(trace.symbol_q)))),
                snr_db=snr_db, loss_db=None if snr_db is None else es_n0 + 10 * math.log10(2) - snr_db)


def reference_data(records, truths, transmission, reference):
    tx = np.array([truths[reference][r.read_index[reference]] for r in records])
    return tx, transmission.symbols[tx - transmission.first_index].astype(int)


def output_figures(backend, truths, transmission, window_start):
    reference = backend.registers.ref_lane
    records = backend.records[window_start:]
    if len(records) < 100:
        return None
    tx, data = reference_data(records, truths, transmission, reference)
    soft = np.array([r.out_data for r in records])
    real = np.array([r.u[0] for r in records])

    # the carrier loop locks to either BPSK phase
    polarity = 1 if np.sum(np.sign(real) == data) >= len(data) / 2 else -1
    decided = np.where(soft >= 0, 1, -1) * polarity
    errors = int(np.count_nonzero(decided != data))
    steps = np.diff(tx)
    missing = int(np.sum(np.maximum(steps - 1, 0)))
    repeated = int(np.count_nonzero(steps < 1))

    signed = soft * data * polarity
    signed_real = real * data * polarity
    misaligned = 0
    for r, t in zip(records, tx):
        if any(truths[g][index] != t for g, index in r.read_index.items()):
            misaligned += 1
    saturated = int(np.count_nonzero((soft == 127) | (soft == -128)))
    return dict(symbols=len(records), errors=errors, missing=missing, repeated=repeated,
                lost=missing + repeated + errors,
                cycles=float(np.mean(np.diff([r.cycle for r in records]))),
                snr_db=10 * math.log10(np.mean(signed) ** 2 / np.var(signed)),
                real_snr_db=10 * math.log10(np.mean(signed_real) ** 2 / np.var(signed_real)),
                mean_out=float(np.mean(np.abs(soft))), saturated=saturated,
                misaligned=misaligned)


def carrier_figures(backend, truths, transmission, start, span=32):
    reference = backend.registers.ref_lane
    records = backend.records[start:]
    if len(records) < 4 * span:
        return None
    _, data = reference_data(records, truths, transmission, reference)
    u = np.array([complex(*r.u) for r in records]) * data

    # squared, so that either BPSK phase counts as locked
    smooth = np.convolve(u * u, np.ones(span) / span, 'valid')
    error = np.angle(smooth) / 2
    settle = settle_time(error, 0.15, 1)

    locks = [r.lock for r in records]
    lock_time = None
    if locks[-1]:
        unlocked = [i for i, flag in enumerate(locks) if not flag]
        lock_time = unlocked[-1] + 1 if unlocked else 0
    tail = records[len(records) // 2:]
    statistic = [abs(r.u[0]) - abs(r.u[1]) for r in tail]
    blocks = [np.mean(statistic[i:i + 64]) for i in range(0, len(statistic) - 63, 64)]
    rms = float(np.sqrt(np.mean(error[len(error) // 2:] ** 2)))
    return dict(settle=settle, lock=lock_time, rms_degrees=math.degrees(rms),
                lock_floor=float(min(blocks)) if blocks else None)


def lane_alignment(backend, truths, lane, start, stop):
    reference = backend.registers.ref_lane
    hits = total = 0
    for r in backend.records[start:stop]:
        if lane in r.read_index and reference in r.read_index:
            total += 1
            hits += truths[lane][r.read_index[lane]] == truths[reference][r.read_index[reference]]
    return hits, total


def lane_phase_error(backend, lane, start, stop):
    reference = backend.registers.ref_lane
    total = 0j
    for r in backend.records[start:stop]:
        if lane in r.terms and reference in r.terms:
            total += complex(*r.terms[lane]) * complex(*r.terms[reference]).conjugate()
    return math.degrees(np.angle(total))
