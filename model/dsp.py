#!/usr/bin/env python3
"""Bit-exact reference model of the receive DSP (FFE, sign-sign LMS, wander loop, slicers)."""

import argparse
import sys
import time

import numpy as np

# word widths
SAMPLE_WIDTH = 6
COEFFICIENT_WIDTH = 8
COEFFICIENT_FRACTION = 6
ACCUMULATOR_FRACTION = 20
ACCUMULATOR_WIDTH = 2 + ACCUMULATOR_FRACTION
Y_WIDTH = 10
Y_FRACTION = 3
WANDER_FRACTION = 14
WANDER_INT_WIDTH = 12
WANDER_LIMIT = 256
MAX_TAPS = 7

# register defaults
DEFAULTS = dict(taps=5, lms_enable=1, wander_enable=1, lms_step=8, wander_step=5,
                level=176, threshold=88)

# Release 4.0 updates the taps only in a cycle with a nonzero R3 decision, so that a quiet line holds them
# (Receive DSP, Adaptation). Revision 3.0 and earlier update in every cycle.
RELEASE_40 = dict(DEFAULTS, quiet_hold=1)

# channel taps at symbol offsets -1 to 4, in units of the transmitted level
CHANNEL_TAPS = (0.08, 1.0, 0.22, -0.90, -0.15, 0.06)
CHANNEL_PRECURSORS = 1
ADC_GAIN = 11.0
AC_POLE = 2.0 ** -11
DRIFT_AMPLITUDE = 0.3
DRIFT_FREQUENCY = 5e-5
SNR_DB = 20.0


def precode(a):
    b = np.zeros(len(a), dtype=np.int8)
    for n in range(len(a)):
        previous = b[n - 2] if n >= 2 else 0
        b[n] = a[n] ^ previous
    return b


def target_decisions(b):
    s = 2 * b.astype(np.int32) - 1
    past = np.concatenate(([-1, -1], s[:-2]))
    return (s - past) // 2


def channel(b, snr_db=SNR_DB, seed=1, taps=CHANNEL_TAPS, gain=ADC_GAIN,
            ac_pole=AC_POLE, drift=DRIFT_AMPLITUDE, drift_frequency=DRIFT_FREQUENCY):
    """Return signed 6-bit ADC samples for precoded bits b."""
    rng = np.random.default_rng(seed)
    s = 2.0 * b - 1.0
    full = np.convolve(s, np.asarray(taps, dtype=float))
    r = full[CHANNEL_PRECURSORS:CHANNEL_PRECURSORS + len(s)]

    # ac coupling, first-order high pass
    coupled = np.empty_like(r)
    state = 0.0
    for n, value in enumerate(r):
        state += ac_pole * (value - state)
        coupled[n] = value - state

    n = np.arange(len(r))
    wander = drift * np.sin(2.0 * np.pi * drift_frequency * n + 0.7)
    sigma = np.sqrt(np.mean(r ** 2) / 10.0 ** (snr_db / 10.0))
    analog = coupled + wander + rng.normal(0.0, sigma, len(r))
    limit = 2 ** (SAMPLE_WIDTH - 1)
    return np.clip(np.floor(gain * analog + 0.5), -limit, limit - 1).astype(np.int64)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if value > high else low if value < low else value


class ReceiveDsp:
    """Register-level model of rx_ffe, rx_lms and rx_slicer on one rx_clk edge at a time."""

    def __init__(self, taps=5, lms_enable=1, wander_enable=1, lms_step=8, wander_step=5,
                 level=176, threshold=88, coefficient_width=COEFFICIENT_WIDTH, coefficient_fraction=COEFFICIENT_FRACTION,
                 quiet_hold=0):
        assert 4 <= taps <= MAX_TAPS
        self.taps = taps
        self.lms_enable = lms_enable
        self.quiet_hold = quiet_hold
        self.wander_enable = wander_enable
        self.lms_step = lms_step
        self.wander_step = wander_step
        self.level = level
        self.threshold = threshold
        self.coefficient_width = coefficient_width
        self.coefficient_fraction = coefficient_fraction
        self.accumulator_width = coefficient_width - coefficient_fraction + ACCUMULATOR_FRACTION
        self.y_shift = coefficient_fraction - Y_FRACTION
        self.pairs = (taps + 1) // 2

        # r0 and the previous cycle's late lanes
        self.samples = [0] * 8
        self.history = [0] * (taps - 1)
        # r1, r2
        self.partial = [[0] * self.pairs for _ in range(8)]
        self.equalized = [0] * 8
        self.equalized_r3 = [0] * 8
        # r3
        self.decisions = [0] * 8
        self.errors = [0] * 8
        self.wander_fraction = 0
        self.wander_int = [0] * 5
        # r4
        self.out_decisions = 0
        self.out_errors = 0
        # valid chain r0..r3
        self.valid = [0, 0, 0, 0]
        # lms
        self.accumulators = [0] * MAX_TAPS
        self.accumulators[1] = 1 << ACCUMULATOR_FRACTION
        self.sign_delay = [[0] * 8 for _ in range(3)]
        self.sign_history = [0] * (taps - 1)

    def coefficients(self):
        shift = ACCUMULATOR_FRACTION - self.coefficient_fraction
        return [self.accumulators[k] >> shift for k in range(self.taps)]

    def wander(self):
        return (self.wander_int[0] << WANDER_FRACTION) + self.wander_fraction

    def edge(self, port):
        """Advance one rx_clk edge with the 8 port samples of this cycle."""
        taps = self.taps
        coefficients = self.coefficients()

        # r4 from r3
        out_decisions = 0
        out_errors = 0
        for lane in range(8):
            code = self.decisions[lane] & 3
            out_decisions |= code << (2 * lane)
            out_errors |= self.errors[lane] << lane

        # slicer and wander loop, r2 to r3
        w_int, w_plus_t, w_minus_t, w_plus_a, w_minus_a = self.wander_int
        fraction_nonzero = self.wander_fraction != 0
        decisions = [0] * 8
        errors = [0] * 8
        ones = 0
        for lane in range(8):
            y = self.equalized[lane]
            above_upper = y > w_plus_t
            below_lower = y < w_minus_t or (y == w_minus_t and fraction_nonzero)
            if above_upper:
                d = 1
                e = y > w_plus_a
            elif below_lower:
                d = -1
                e = y > w_minus_a
            else:
                d = 0
                e = y > w_int
            decisions[lane] = d
            errors[lane] = int(e)
            ones += int(e)

        hold = (not self.wander_enable
                or (w_int >= WANDER_LIMIT and ones > 4)
                or (w_int < -WANDER_LIMIT and ones < 4))
        step = 0 if hold else (ones - 4) << (15 - self.wander_step)
        total = self.wander_fraction + step
        carry = total >> WANDER_FRACTION
        next_fraction = total & ((1 << WANDER_FRACTION) - 1)
        next_wander = [w_int + carry,
                       w_int + self.threshold + carry,
                       w_int - self.threshold + carry,
                       w_int + self.level + carry,
                       w_int - self.level + carry]

        # lms on r3 errors and aligned sample signs
        next_accumulators = list(self.accumulators)
        if self.lms_enable and (not self.quiet_hold or any(self.decisions)):
            signs = self.sign_delay[2]
            history = self.sign_history
            for k in range(taps):
                agree = 0
                for lane in range(8):
                    index = lane - k
                    sign = signs[index] if index >= 0 else history[index + taps - 1]
                    agree += self.errors[lane] ^ sign
                change = (agree - 4) << (16 - self.lms_step)
                next_accumulators[k] = saturate(self.accumulators[k] - change, self.accumulator_width)

        # r2 from r1
        equalized = [0] * 8
        for lane in range(8):
            total = sum(self.partial[lane])
            rounded = (total + (1 << (self.y_shift - 1))) >> self.y_shift
            equalized[lane] = saturate(rounded, Y_WIDTH)

        # r1 from r0
        window = self.history + self.samples
        partial = []
        for lane in range(8):
            base = lane + taps - 1
            products = [window[base - k] * coefficients[k] for k in range(taps)]
            partial.append([sum(products[2 * p:2 * p + 2]) for p in range(self.pairs)])

        # sign alignment
        sample_signs = [int(x < 0) for x in self.samples]
        next_sign_history = self.sign_delay[2][8 - (taps - 1):]
        next_sign_delay = [sample_signs, self.sign_delay[0], self.sign_delay[1]]

        # commit
        self.out_decisions = out_decisions
        self.out_errors = out_errors
        self.decisions = decisions
        self.errors = errors
        self.wander_fraction = next_fraction
        self.wander_int = next_wander
        self.accumulators = next_accumulators
        self.sign_history = next_sign_history
        self.sign_delay = next_sign_delay
        self.equalized_r3 = self.equalized
        self.equalized = equalized
        self.partial = partial
        self.history = self.samples[8 - (taps - 1):]
        self.samples = [int(x) for x in port]
        self.valid = [1] + self.valid[:3]
        return self.out_decisions, self.out_errors


def data_bits(dsp):
    return sum(int(d != 0) << lane for lane, d in enumerate(dsp.decisions))


def expected_outputs(samples, **config):
    """Bit-exact port values for a sample stream.

    samples has one row of eight signed samples per rx_clk cycle, lane 0 first in time, and
    row k is presented before edge k after reset. Entry k of each result is the value after
    edge k: fe_decisions, fe_errors, the aligner's data bits and their valid flag. The model
    is returned as well for its final coefficients and wander estimate.
    """
    dsp = ReceiveDsp(**config)
    rows = []
    for row in samples:
        decisions, errors = dsp.edge(row)
        rows.append((decisions, errors, data_bits(dsp), dsp.valid[3]))
    table = np.array(rows, dtype=np.int64).reshape(-1, 4)
    return table[:, 0], table[:, 1], table[:, 2], table[:, 3], dsp


def link_samples(cycles, snr_db=SNR_DB, seed=1):
    rng = np.random.default_rng(seed + 100)
    a = rng.integers(0, 2, cycles * 8).astype(np.int8)
    b = precode(a)
    x = channel(b, snr_db=snr_db, seed=seed).reshape(cycles, 8)
    return a, b, x


def run_link(symbols, snr_db=SNR_DB, seed=1, settle_cycles=20000, **config):
    """Count decision errors on a channel stream after settle_cycles of adaptation."""
    cycles = symbols // 8 + settle_cycles + 3
    a, b, x = link_samples(cycles, snr_db, seed)
    truth = target_decisions(b).tolist()
    a = a.tolist()
    x = x.tolist()

    dsp = ReceiveDsp(**config)
    level = dsp.level
    scale = 2.0 ** -WANDER_FRACTION
    last_error = -1
    counted = 0
    wrong = 0
    bit_wrong = 0
    squared = 0.0
    worst = 0.0
    trace = []
    for k in range(cycles):
        w = dsp.wander() * scale
        dsp.edge(x[k])
        if k % 16 == 0:
            trace.append((k, dsp.coefficients()))

        # r3 now holds the samples presented before edge k-3
        source = k - 3
        if source < 1:
            continue
        measured = source >= settle_cycles
        for lane in range(8):
            symbol = 8 * source + lane - 1
            d = dsp.decisions[lane]
            if d != truth[symbol]:
                last_error = source
                if measured:
                    wrong += 1
                    bit_wrong += int((d != 0) != a[symbol])
            if measured:
                counted += 1
                deviation = dsp.equalized_r3[lane] - w - level * truth[symbol]
                squared += deviation * deviation
                worst = max(worst, abs(deviation))

    # convergence: every tap within 3 LSB of its mean over the second half
    tail = np.array([c for k, c in trace[len(trace) // 2:]])
    mean = tail.mean(axis=0)
    converged = 0
    for k, c in trace:
        if np.any(np.abs(np.array(c) - mean) > 3):
            converged = k + 16
    return dict(symbols=counted, decision_errors=wrong, bit_errors=bit_wrong,
                last_error_cycle=last_error, converged_cycle=converged,
                coefficients=[int(round(v)) for v in mean],
                rms_deviation=(squared / max(counted, 1)) ** 0.5, worst_deviation=worst)


# a quiet line of 8 us at 6.4 ns, as from a far end held in core reset: noise around 0 alone
QUIET_CYCLES = 1250
QUIET_NOISE = 0.6


def quiet_samples(cycles, quiet_from, seed=1):
    """Link samples with the line quiet for QUIET_CYCLES cycles from quiet_from, and the sent decisions."""
    a, b, x = link_samples(cycles, seed=seed)
    rng = np.random.default_rng(seed + 200)
    quiet = np.floor(rng.normal(0.0, QUIET_NOISE, (QUIET_CYCLES, 8)) + 0.5)
    limit = 2 ** (SAMPLE_WIDTH - 1)
    x[quiet_from:quiet_from + QUIET_CYCLES] = np.clip(quiet, -limit, limit - 1).astype(np.int64)
    return target_decisions(b), x


def run_quiet_line(seed=1, settle_cycles=3000, after_cycles=3000, **config):
    """Cursor before and after a quiet line, and decision errors over the last half of the link after it."""
    cycles = settle_cycles + QUIET_CYCLES + after_cycles
    truth, x = quiet_samples(cycles, settle_cycles, seed)
    dsp = ReceiveDsp(**config)
    cursor = []
    wrong = 0
    counted = 0
    for k in range(cycles):
        if k in (settle_cycles, settle_cycles + QUIET_CYCLES):
            cursor.append(dsp.accumulators[1] / float(1 << ACCUMULATOR_FRACTION))
        dsp.edge(x[k].tolist())
        source = k - 3
        if source >= cycles - after_cycles // 2:
            for lane in range(8):
                counted += 1
                wrong += int(dsp.decisions[lane] != truth[8 * source + lane - 1])
    return dict(cursor_before=cursor[0], cursor_after=cursor[1], decision_errors=wrong, symbols=counted)


def report():
    started = time.time()
    out = sys.stdout.write
    taps = DEFAULTS['taps']
    out('receive DSP reference model\n\n')
    out('widths\n')
    for name, value in (('sample', '%d bits signed' % SAMPLE_WIDTH),
                        ('coefficient to multiplier', '%d bits signed, %d fraction bits'
                         % (COEFFICIENT_WIDTH, COEFFICIENT_FRACTION)),
                        ('coefficient accumulator', '%d bits signed, %d fraction bits'
                         % (ACCUMULATOR_WIDTH, ACCUMULATOR_FRACTION)),
                        ('product', '%d bits' % (SAMPLE_WIDTH + COEFFICIENT_WIDTH)),
                        ('ffe output y', '%d bits signed, %d fraction bits of a sample LSB'
                         % (Y_WIDTH, Y_FRACTION)),
                        ('wander estimate', '%d integer + %d fraction bits'
                         % (WANDER_INT_WIDTH, WANDER_FRACTION))):
        out('  %-26s %s\n' % (name, value))
    out('defaults  %s\n' % ' '.join('%s=%s' % item for item in DEFAULTS.items()))
    out('channel   taps %s at offsets -1..4, ADC gain %.0f LSB per unit, ac pole 2^-11,\n'
        '          drift %.2f units at %.0e per symbol, SNR %.1f dB\n\n'
        % (list(CHANNEL_TAPS), ADC_GAIN, DRIFT_AMPLITUDE, DRIFT_FREQUENCY, SNR_DB))

    main = run_link(1000000, settle_cycles=20000, **DEFAULTS)
    out('error rate at %.1f dB after 20000 settling cycles\n' % SNR_DB)
    out('  symbols %d  decision errors %d  bit errors %d\n'
        % (main['symbols'], main['decision_errors'], main['bit_errors']))
    out('  last decision error in cycle %d, taps settled by cycle %d\n'
        % (main['last_error_cycle'], main['converged_cycle']))
    out('  coefficients %s (LSB 2^-%d)\n' % (main['coefficients'], COEFFICIENT_FRACTION))
    out('  slicer deviation rms %.1f, worst %.1f, threshold margin %d\n\n'
        % (main['rms_deviation'], main['worst_deviation'], DEFAULTS['threshold']))

    out('coefficient fraction bits at 26 dB (rms deviation, 24000 symbols)\n')
    for fraction in (4, 5, 6, 7):
        config = dict(DEFAULTS, coefficient_width=fraction + 2, coefficient_fraction=fraction)
        result = run_link(24000, snr_db=26.0, settle_cycles=3000, **config)
        out('  %d  %.2f\n' % (fraction, result['rms_deviation']))
    out('\nFFE_TAPS at %.1f dB (errors, rms deviation, 24000 symbols)\n' % SNR_DB)
    for count in (4, 5, 6, 7):
        config = dict(DEFAULTS, taps=count)
        result = run_link(24000, settle_cycles=3000, **config)
        out('  %d  %d  %.2f\n' % (count, result['decision_errors'], result['rms_deviation']))
    out('\nstep shifts at %.1f dB (rms deviation, 24000 symbols)\n' % SNR_DB)
    for name, values in (('lms_step', (6, 8, 10)), ('wander_step', (3, 5, 7))):
        figures = []
        for value in values:
            config = dict(DEFAULTS, **{name: value})
            figures.append('%d: %.2f' % (value, run_link(24000, settle_cycles=3000,
                                                           **config)['rms_deviation']))
        out('  %-12s %s\n' % (name, '  '.join(figures)))
    out('\n')
    for name, change in (('lms off', dict(lms_enable=0)), ('wander off', dict(wander_enable=0)),
                         ('17 dB', dict(snr_db=17.0))):
        config = dict(DEFAULTS, **change)
        result = run_link(80000, settle_cycles=3000, **config)
        out('%-11s errors %d in %d symbols, rms deviation %.2f\n'
            % (name, result['decision_errors'], result['symbols'], result['rms_deviation']))
    out('\nquiet line of %d cycles, noise %.1f LSB rms (cursor before and after, errors after)\n'
        % (QUIET_CYCLES, QUIET_NOISE))
    for name, config in (('3.0', DEFAULTS), ('4.0', RELEASE_40)):
        result = run_quiet_line(**config)
        out('  %s  %.3f  %.3f  %d in %d symbols\n' % (name, result['cursor_before'], result['cursor_after'],
                                                     result['decision_errors'], result['symbols']))
    out('\nrun time %.1f s\n' % (time.time() - started))


CASES = {
    'link': dict(config=DEFAULTS, source='link', cycles=20000),
    'steps': dict(config=dict(DEFAULTS, lms_step=3, wander_step=2, level=140, threshold=60),
                  source='link', cycles=6000),
    'random': dict(config=dict(DEFAULTS, lms_step=1, wander_step=0, level=300, threshold=130),
                   source='random', cycles=6000),
    'frozen': dict(config=dict(DEFAULTS, lms_enable=0, wander_enable=0), source='link',
                   cycles=3000),
    'limits': dict(config=dict(DEFAULTS, lms_step=2, wander_step=0, level=1023, threshold=0),
                   source='square', cycles=6000),
    'quiet': dict(config=DEFAULTS, source='quiet', cycles=2000 + QUIET_CYCLES + 2000),
}


def case_samples(case, taps):
    spec = CASES[case]
    cycles = spec['cycles']
    if spec['source'] == 'link':
        return link_samples(cycles, seed=taps)[2]
    if spec['source'] == 'quiet':
        return quiet_samples(cycles, 2000, seed=taps)[1]
    rng = np.random.default_rng(taps)
    noise = rng.integers(-32, 32, (cycles, 8))
    if spec['source'] == 'random':
        noise[: cycles // 2] += 12
        return np.clip(noise, -32, 31)

    # a slow square wave drives the wander estimate and the coefficients into their limits,
    # first on every lane alike and then with alternate lanes inverted
    level = np.where((np.arange(cycles) // 200) % 2 == 0, 31, -32)[:, None]
    lanes = np.ones((cycles, 8), dtype=np.int64)
    lanes[cycles // 2:, 1::2] = -1
    return np.clip(level * lanes + (noise * 6) // 32, -32, 31)


def write_vectors(folder, case, taps, quiet_hold=0):
    """Write samples.hex, expected.hex, final.hex and config.txt for the unit testbench."""
    import os
    spec = CASES[case]
    config = dict(spec['config'], taps=taps, quiet_hold=quiet_hold)
    samples = case_samples(case, taps)
    decisions, errors, bits, valid, dsp = expected_outputs(samples.tolist(), **config)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'samples.hex'), 'w') as handle:
        for row in samples:
            word = 0
            for lane, value in enumerate(row):
                word |= (int(value) & 63) << (6 * lane)
            handle.write('%012x\n' % word)
    with open(os.path.join(folder, 'expected.hex'), 'w') as handle:
        for k in range(len(samples)):
            word = (int(valid[k]) << 32) | (int(bits[k]) << 24) | (int(errors[k]) << 16)
            handle.write('%09x\n' % (word | int(decisions[k])))
    with open(os.path.join(folder, 'final.hex'), 'w') as handle:
        mask = (1 << dsp.accumulator_width) - 1
        for k in range(MAX_TAPS):
            value = dsp.accumulators[k] if k < taps else 0
            handle.write('%06x\n' % (value & mask))
        wander = dsp.wander() & ((1 << (WANDER_INT_WIDTH + WANDER_FRACTION)) - 1)
        handle.write('%07x\n' % wander)
    with open(os.path.join(folder, 'config.txt'), 'w') as handle:
        handle.write('+cycles=%d +lms_enable=%d +wander_enable=%d +lms_step=%d '
                     '+wander_step=%d +level=%d +threshold=%d\n'
                     % (len(samples), config['lms_enable'], config['wander_enable'],
                        config['lms_step'], config['wander_step'], config['level'],
                        config['threshold']))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', action='store_true', help='print widths and error rate')
    parser.add_argument('--vectors', metavar='FOLDER', help='write testbench vectors')
    parser.add_argument('--case', default='link', choices=sorted(CASES))
    parser.add_argument('--taps', type=int, default=DEFAULTS['taps'])
    parser.add_argument('--release', choices=('3.0', '4.0'), default='3.0',
                        help='adaptation rule of the vectors: 4.0 updates only in cycles with a nonzero decision')
    args = parser.parse_args()
    if args.vectors:
        write_vectors(args.vectors, args.case, args.taps, quiet_hold=int(args.release == '4.0'))
    elif args.report:
        report()
    else:
        parser.print_help()
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
