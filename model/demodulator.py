from dataclasses import dataclass, field

from fixed import MASK32, gain_fields, saturate, scaled, wrap

HALF = 1 << 31


@dataclass
class LaneRegisters:
    sub_freq: int = 0x147AE148
    sym_freq: int = 0x0A3D70A4
    sub_gain: int = 0x040D
    sym_gain: int = 0x050E
    dump_shift: int = 0
    delay: int = 0x0400
    weight: int = 0x40


@dataclass
class DemodTrace:
    dump_sample: list = field(default_factory=list)
    symbol_i: list = field(default_factory=list)
    symbol_q: list = field(default_factory=list)
    sub_phase: list = field(default_factory=list)
    sym_phase: list = field(default_factory=list)
    sub_freq_term: list = field(default_factory=list)
    sym_freq_term: list = field(default_factory=list)


def demodulate(samples_i, samples_q, registers, timing_delay=3, costas_delay=4, schedule=()):
    sub_kp, sub_ki = gain_fields(registers.sub_gain)
    sym_kp, sym_ki = gain_fields(registers.sym_gain)
    writes = sorted(schedule)
    next_write = writes[0][0] if writes else -1
    shift = registers.dump_shift
    sub_nominal = registers.sub_freq
    sym_nominal = registers.sym_freq

    phase_sc = phase_sy = 0
    freq_sc = freq_sy = 0
    a_i = a_q = b_i = b_q = t_i = t_q = 0
    w_i = w_q = 0
    previous_i = previous_q = 0

    timing_due = costas_due = -1
    timing_phase = timing_freq = 0
    costas_phase = costas_freq = 0

    trace = DemodTrace()
    for n in range(len(samples_i)):
        x_i = samples_i[n]
        x_q = samples_q[n]

        # gain writes over SPI, applied from this sample on
        if n == next_write:
            _, sub_gain, sym_gain = writes.pop(0)
            sub_kp, sub_ki = gain_fields(sub_gain)
            sym_kp, sym_ki = gain_fields(sym_gain)
            next_write = writes[0][0] if writes else -1

        # both steps use the frequency term held before any update in this cycle
        step_sy = (sym_nominal + freq_sy) & MASK32
        step_sc = (sub_nominal + freq_sc) & MASK32
        if n == timing_due:
            wide_sy = phase_sy + step_sy + timing_phase
            freq_sy = timing_freq
        else:
            wide_sy = phase_sy + step_sy
        if n == costas_due:
            phase_sc = (phase_sc + step_sc + costas_phase) & MASK32
            freq_sc = costas_freq
        else:
            phase_sc = (phase_sc + step_sc) & MASK32

        # a backward step across zero wraps without a dump
        dump = wide_sy > MASK32
        new_sy = wide_sy & MASK32
        middle = phase_sy < HALF <= new_sy
        phase_sy = new_sy

        if middle:
            w_i = saturate(wrap(t_i, 24) >> shift, 16)
            w_q = saturate(wrap(t_q, 24) >> shift, 16)
            t_i = t_q = 0

        if dump:
            z_i = saturate(wrap(a_i, 24) >> shift, 16)
            z_q = saturate(wrap(a_q, 24) >> shift, 16)
            q_i = saturate(wrap(b_i, 24) >> shift, 16)
            q_q = saturate(wrap(b_q, 24) >> shift, 16)
            a_i = a_q = b_i = b_q = 0

            v_i = (previous_i - z_i) >> 1
            v_q = (previous_q - z_q) >> 1
            error_t = w_i * v_i + w_q * v_q
            error_s = z_i * q_i + z_q * q_q
            previous_i = z_i
            previous_q = z_q

            timing_due = n + timing_delay
            timing_phase = -scaled(error_t, sym_kp)
            timing_freq = saturate(freq_sy - scaled(error_t, sym_ki), 32)
            costas_due = n + costas_delay
            costas_phase = scaled(error_s, sub_kp)
            costas_freq = saturate(freq_sc + scaled(error_s, sub_ki), 32)

            trace.dump_sample.append(n)
            trace.symbol_i.append(z_i)
            trace.symbol_q.append(z_q)
            trace.sub_phase.append(phase_sc)
            trace.sym_phase.append(phase_sy)
            trace.sub_freq_term.append(freq_sc)
            trace.sym_freq_term.append(freq_sy)

        # references from the phase after this sample's step
        if phase_sc < HALF:
            a_i += x_i
            a_q += x_q
            t_i += x_i
            t_q += x_q
        else:
            a_i -= x_i
            a_q -= x_q
            t_i -= x_i
            t_q -= x_q
        if (phase_sc >> 31) == ((phase_sc >> 30) & 1):
            b_i += x_i
            b_q += x_q
        else:
            b_i -= x_i
            b_q -= x_q

    return trace
