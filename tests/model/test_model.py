import math
import os
import sys
import unittest

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, 'model'))

import make_cases as cases  # noqa: E402
import rfc_model as rfc  # noqa: E402

SYMBOL = rfc.SYMBOL_SAMPLES
FIGURES = []


# LOOP MEASUREMENT

def closed_loop(carriers, symbols, seed=1, policy=None, events=(), extra_blocks=(), **changes):
    samples = cases.make_signal(symbols * SYMBOL + cases.TAIL, carriers, seed=seed)
    blocks = [rfc.Block(0, cases.start_up(**changes), 'start-up')] + list(extra_blocks)
    case = cases.Case('test', cases.lines_with_gaps(samples), events=list(events), blocks=blocks,
                      policy=policy or cases.feedback_policy())
    simulation = cases.simulate(case)
    if simulation.violations:
        raise AssertionError('timing violations: %s' % simulation.violations)
    return simulation


def carrier_entries(carrier, tone_base=1560):
    low = int(math.floor(carrier.tone)) - tone_base
    return [low, low + 1] if carrier.tone % 1 else [low]


def residual_db(simulation, carrier):
    """Power at the carrier's tones after cancellation over the power without it, per output symbol."""
    rows = {}
    for output in simulation.outputs:
        if output.corrected is None:
            continue
        plain = rfc.correct_symbol(output.samples, [None] * rfc.SLOTS, False, output.tables_valid,
                                   output.frame_start, output.win_len, simulation.core.window)
        plain_i, plain_q = rfc.tone_values(plain, output.frame_start, output.tone_base)
        entries = carrier_entries(carrier, output.tone_base)
        before = sum(int(plain_i[e]) ** 2 + int(plain_q[e]) ** 2 for e in entries)
        after = sum(int(output.values_i[e]) ** 2 + int(output.values_q[e]) ** 2 for e in entries)
        rows[output.symbol] = 10 * math.log10(max(after, 1) / max(before, 1))
    return rows


def frequencies(slots):
    return sorted(slot.freq for slot in slots if slot is not None)


def freq_word(tone):
    return tone * rfc.FREQ_UNITS


def settled_figures(residual, symbols):
    settled = [residual[symbol] for symbol in symbols]
    return max(settled), sum(settled) / len(settled)


def loop_poles(age, gain, freq_gain):
    """Largest pole radius of the linearized amplitude and frequency loop.

    The phase lag p of a component behind its carrier follows
    p(k+1) = p(k) + w(k) - gain p(k+1-age) and w(k) = w(k-1) - freq_gain p(k-age),
    with w the frequency error in radians a symbol, so the characteristic polynomial is
    (z - 1)(z^age - z^(age-1) + gain) + freq_gain."""
    inner = np.zeros(age + 1)
    inner[0] = 1.0
    inner[1] -= 1.0
    inner[age] += gain
    polynomial = np.polymul([1.0, -1.0], inner)
    polynomial[-1] += freq_gain
    return max(abs(np.roots(polynomial)))


def note(name, text):
    FIGURES.append('%s: %s' % (name, text))


# FIXED POINT AND TABLES

class TableTest(unittest.TestCase):

    def test_quarter_table(self):
        self.assertEqual(rfc.QUARTER[0], 0)
        self.assertEqual(rfc.QUARTER[128], 23170)
        self.assertEqual(rfc.QUARTER[256], 32767)
        for i in range(257):
            exact = 32767.0 * math.sin(2 * math.pi * i / 1024)
            self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6, 'tie at %d' % i)

    def test_sine_quadrants(self):
        for p in range(1024):
            self.assertEqual(rfc.COSINE_LIST[p], rfc.SINE_LIST[(p + 256) % 1024])
            self.assertEqual(rfc.SINE_LIST[p], -rfc.SINE_LIST[(p + 512) % 1024])
        self.assertEqual(rfc.SINE_LIST[256], 32767)
        self.assertEqual(rfc.SINE_LIST[768], -32767)

    def test_arithmetic_shift_and_saturation(self):
        self.assertEqual(-1 >> 1, -1)
        self.assertEqual(rfc.sat16(40000), 32767)
        self.assertEqual(rfc.sat16(-40000), -32768)
        self.assertEqual(rfc.complex_product(-32768, -32768, 32767, 0, 15), (-32767, -32767))

    def test_kernel_inverse(self):
        table = rfc.kernel_table(cases.WIN_LEN, rfc.window_coefficients(cases.WIN_LEN))
        for fraction in range(-4, 4):
            centre = complex(*table[rfc.kernel_entry_index(fraction, 0)]) / 16384
            inverse = complex(*table[rfc.kernel_entry_index(fraction, -32)]) / 16384
            self.assertAlmostEqual(abs(centre * inverse), 1.0, delta=2e-3)


# CLOSED LOOP

class LoopTest(unittest.TestCase):

    def test_loop_settles_at_age_two(self):
        carrier = cases.Carrier(cases.TONE_HALF_TURN, 1500.0, phase=0.7)
        simulation = closed_loop([carrier], 30, seed=31)
        ages = {result.age for result in simulation.refits if result.ran}
        self.assertEqual(ages, {2})
        residual = residual_db(simulation, carrier)
        settled = [residual[symbol] for symbol in range(20, 31)]
        note('loop at age 2, one carrier', 'residual symbols 20-30 worst %.1f dB, mean %.1f dB'
               % (max(settled), sum(settled) / len(settled)))
        self.assertLess(max(settled), -30.0)

    def test_turning_carriers_are_cancelled(self):
        carriers = cases.two_carriers(1500.0, seed=3)
        steps = {(rfc.SYMBOL_SAMPLES * int(freq_word(carrier.tone))) & rfc.PHASE_MASK for carrier in carriers}
        self.assertEqual(steps, {1 << 23, 18048 << 8})
        simulation = closed_loop(carriers, 30, seed=32)
        final = frequencies(simulation.boundaries[-1].committed)
        self.assertEqual(len(final), 2)
        for freq, carrier in zip(final, carriers):
            self.assertLessEqual(abs(freq - freq_word(carrier.tone)), 2)
        for carrier, turn in zip(carriers, ('180', '99')):
            residual = residual_db(simulation, carrier)
            settled = [residual[symbol] for symbol in range(20, 31)]
            note('carrier turning %s degrees' % turn, 'residual symbols 20-30 worst %.1f dB' % max(settled))
            self.assertLess(max(settled), -30.0)

    def test_steady_carriers_do_not_swing(self):
        tones = [cases.TONE_HALF_TURN, cases.TONE_99_DEGREES] + list(cases.HALF_TONE_SET[:rfc.SLOTS - 2])
        carriers = cases.spread_phases([cases.Carrier(tone, 1500.0) for tone in tones])
        simulation = closed_loop(carriers, 30, seed=33)
        committed = [entry.committed for entry in simulation.boundaries if entry.ended >= 3]
        expected = sorted(freq_word(tone) for tone in tones)
        for slots in committed:
            found = frequencies(slots)
            self.assertEqual(len(found), len(expected))
            self.assertLessEqual(max(abs(freq - tone) for freq, tone in zip(found, expected)), 8)
        self.assertFalse(any(result.released or (result.found and result.target > 3) for result in simulation.refits))
        worst = []
        for carrier in carriers:
            residual = residual_db(simulation, carrier)
            worst.append(max(residual[symbol] for symbol in range(16, 31)))
        note('%d steady carriers' % len(tones), 'residual symbols 16-30 worst %.1f dB' % max(worst))
        self.assertLess(max(worst), -25.0)

    def test_half_tone_carriers_all_acquired(self):
        tones = [1575.5, 1595.5, 1615.5, 1635.5, 1655.5, 1675.5, 1695.5, 1715.5, 1735.5, 1755.5, 1775.5, 1795.5]
        tones = tones[:2 * rfc.LANES]
        carriers = cases.spread_phases([cases.Carrier(tone, 1500.0) for tone in tones], seed=4)
        simulation = closed_loop(carriers, 6, seed=34)
        first = simulation.refits[[result.ran for result in simulation.refits].index(True)]
        self.assertEqual(frequencies(first.slots), sorted(int(freq_word(tone)) for tone in tones))
        note('%d half-tone carriers' % len(tones), 'all acquired at the first refit, floor %d against a plain '
             'power mean %d' % (first.floor, first.mean_power))

    def test_peak_is_not_found_twice(self):
        carrier = cases.Carrier(1600.5, 1500.0, phase=1.1, first=5 * SYMBOL)
        simulation = closed_loop([carrier], 14, seed=35)
        centre = freq_word(1600.5)
        hits = 0
        far = set()
        for result in simulation.refits:
            if not result.ran:
                continue
            hits += result.power_only_hits
            near = [freq for freq in frequencies(result.slots) if abs(freq - centre) <= 8 * rfc.FREQ_UNITS]
            self.assertLessEqual(len(near), 1, 'second component beside the carrier')
            far.update(slot.entry for slot in result.slots if slot is not None and slot.freq not in near)
        final = frequencies(simulation.boundaries[-1].committed)
        self.assertTrue(any(abs(freq - centre) <= 8 for freq in final))
        self.assertGreater(hits, 0, 'the smoothed power alone never exceeded the threshold')
        note('one half-tone carrier of 1500', 'no second component within K; %d short-lived components on '
               'its leakage beyond K' % len(far))


# FREQUENCY LOOP

class FrequencyLoopTest(unittest.TestCase):

    def acquire(self, tone, symbols, settled, seed, age_offset=0):
        carrier = cases.Carrier(tone, 1500.0, phase=0.4)
        policy = cases.feedback_policy(offset=1000 + age_offset * SYMBOL)
        simulation = closed_loop([carrier], symbols, seed=seed, policy=policy)
        ages = {result.age for result in simulation.refits if result.ran}
        self.assertEqual(ages, {2 + age_offset})
        worst, mean = settled_figures(residual_db(simulation, carrier), settled)
        error = [freq - freq_word(tone) for freq in frequencies(simulation.boundaries[-1].committed)
                 if abs(freq - freq_word(tone)) < rfc.FREQ_UNITS]
        return simulation, worst, mean, error

    def test_carrier_at_7050_khz(self):
        tone = cases.TONE_7050_KHZ
        step = (rfc.SYMBOL_SAMPLES * round(freq_word(tone))) & rfc.PHASE_MASK
        self.assertAlmostEqual(step * 360.0 / (1 << 24), 180.0, delta=0.1)
        simulation, worst, mean, error = self.acquire(tone, 48, range(33, 49), seed=41)
        note('7.0500 MHz at age 2', 'residual symbols 33-48 worst %.1f dB, mean %.1f dB, frequency error %s units'
             % (worst, mean, ['%.2f' % value for value in error]))
        self.assertEqual(len(error), 1)
        self.assertLessEqual(abs(error[0]), 2)
        self.assertLess(worst, -30.0)

    def test_carrier_a_sixteenth_tone_off_the_grid(self):
        tone = cases.TONE_SIXTEENTH
        # an odd number of sixteenths
        self.assertEqual(tone * 16 % 2, 1)
        simulation, worst, mean, error = self.acquire(tone, 48, range(33, 49), seed=42)
        note('1/16 tone off the grid at age 2', 'residual symbols 33-48 worst %.1f dB, mean %.1f dB, '
             'frequency error %s units' % (worst, mean, ['%.2f' % value for value in error]))
        self.assertEqual(len(error), 1)
        self.assertLessEqual(abs(error[0]), 2)
        self.assertLess(worst, -30.0)

    def test_loop_settles_at_age_three(self):
        for tone, seed in ((cases.TONE_7050_KHZ, 43), (cases.TONE_SIXTEENTH, 44)):
            simulation, worst, mean, error = self.acquire(tone, 64, range(49, 65), seed=seed, age_offset=1)
            note('tone %.4f at age 3' % tone, 'residual symbols 49-64 worst %.1f dB, mean %.1f dB, '
                 'frequency error %s units' % (worst, mean, ['%.2f' % value for value in error]))
            self.assertEqual(len(error), 1)
            self.assertLessEqual(abs(error[0]), 2)
            self.assertLess(worst, -30.0)

    def test_linearized_loop_is_stable(self):
        # One unit of delta turns a component by 2 pi 8,832 / 2^28 rad a symbol, and the
        # step normalizes by 2^floor(log2 w), which leaves the gain uncertain by 2.
        registers = rfc.RESET_VALUES
        unit = 2 * math.pi * rfc.SYMBOL_SAMPLES / (1 << (24 + rfc.DELTA_FRACTION))
        gain = 2.0 ** -registers[rfc.GAIN_SHIFT]
        lowest = unit * 2 ** registers[rfc.FREQ_SHIFT]
        radii = {}
        for age in range(1, registers[rfc.MAX_AGE] + 1):
            radii[age] = max(loop_poles(age, gain, lowest * scale) for scale in np.linspace(1.0, 2.0, 21))
        note('linearized loop', 'largest pole radius %s by age' % {age: round(float(r), 3) for age, r in radii.items()})
        self.assertLess(max(radii.values()), 0.97)
        self.assertGreater(loop_poles(3, gain, lowest * 8), 1.0)

    def test_step_limits(self):
        slot = rfc.Slot(10, 16380, 0, 100, 0, 0)
        self.assertEqual(rfc.Core.move_frequency(slot, 0, 3000, 7), (rfc.FREQ_STEP_LIMIT, 'step limit'))
        self.assertEqual(slot.delta, rfc.DELTA_LIMIT - 1)
        self.assertEqual(slot.freq, ((rfc.DELTA_LIMIT - 1) >> rfc.DELTA_FRACTION) - (16380 >> rfc.DELTA_FRACTION))
        slot = rfc.Slot(10, 16380, 0, 100, 0, 0)
        self.assertEqual(rfc.Core.move_frequency(slot, 0, 64, 7), (100, 'offset limit'))
        slot = rfc.Slot(10, -5, 1000, 11, 0, 0)
        self.assertEqual(rfc.Core.move_frequency(slot, 0, 1, 7), (0, 'weak'))
        self.assertEqual((slot.delta, slot.freq), (-5, 1000))
        slot = rfc.Slot(10, -5, 1000, 12, 0, 0)
        self.assertEqual(rfc.Core.move_frequency(slot, 0, -1, 7), (-12, 'free'))
        self.assertEqual((slot.delta, slot.freq), (-17, 999))
        self.assertEqual(rfc.Core.move_frequency(slot, 5, 0, 7), (0, 'free'))
        self.assertEqual(rfc.Core.move_frequency(slot, 0, 1, 7), (12, 'free'))
        self.assertEqual((slot.delta, slot.freq), (-5, 1000))
        self.assertEqual([rfc.Slot(0, delta, 0, 0, 0, 0).fraction() for delta in (-16384, -14337, -14336, -2049, -2048, 2047, 2048, 14335, 14336, 16383)],
                         [-4, -4, -3, -1, 0, 0, 1, 3, 3, 3])


# TONE MODEL

class FloorTest(unittest.TestCase):

    def merge(self, core, values_i, values_q, number):
        core.queue.append(number)
        core.receive_words(rfc.tones_packet(values_i, values_q), 0.0)

    def test_floor_leaves_zero(self):
        core = rfc.Core()
        self.assertEqual(core.floor, 0)
        rng = np.random.default_rng(5)
        noise = lambda: np.round(rng.normal(0, 5, rfc.ENTRIES)).astype(int)
        self.merge(core, noise(), noise(), 1)
        self.assertGreater(core.floor, 0, 'floor stuck at zero after reset')

        zeros = [0] * rfc.ENTRIES
        for number in range(2, 200):
            self.merge(core, zeros, zeros, number)
        self.assertEqual(core.floor, 0)
        self.assertEqual(max(core.live_p), 0)
        self.merge(core, noise(), noise(), 200)
        self.assertGreater(core.floor, 0, 'floor stuck at zero after all-zero feedback')

    def test_clip_holds_floor_under_strong_tones(self):
        core = rfc.Core()
        for number in range(1, 40):
            values = [3 if e % 16 else 3000 for e in range(rfc.ENTRIES)]
            self.merge(core, values, values, number)
        plain = sum(core.live_p) >> 8
        self.assertLess(core.floor * 8, plain)


# REFIT

class RefitTest(unittest.TestCase):

    def prepared_core(self):
        core = rfc.Core()
        coefficients = rfc.window_coefficients(cases.WIN_LEN)
        core.receive_words(cases.start_up(), 0.0)
        self.assertTrue(core.tables_valid())
        self.assertEqual(core.window, coefficients)
        core.merged = 1
        core.symbol_number = 10
        core.live_symbol = 8
        core.floor = 50
        return core

    def test_release_keeps_one_half_lane(self):
        core = self.prepared_core()
        strong = rfc.Slot(100, 0, rfc.FREQ_UNITS * 1660, 1000, 0, 0)
        weak = rfc.Slot(50, 0, rfc.FREQ_UNITS * 1610, 10, 0, 0)
        core.committed = [strong, weak, rfc.replace(weak, entry=150), rfc.replace(strong, entry=200)] + [None] * (rfc.SLOTS - 4)
        result = core.run_refit(10)
        self.assertEqual(result.released, [1, 2])
        self.assertEqual(result.moved, [(0, 2)])
        self.assertEqual([slot.entry if slot else None for slot in result.slots[:4]], [None, None, 100, 200])

    def test_moved_component_keeps_its_release_mark(self):
        core = self.prepared_core()
        strong = rfc.Slot(100, 0, rfc.FREQ_UNITS * 1660, 1000, 0, 0)
        weak = rfc.Slot(50, 0, rfc.FREQ_UNITS * 1610, 10, 0, 0)
        core.committed = [weak, strong, rfc.replace(weak, entry=150)] + [None] * (rfc.SLOTS - 3)
        result = core.run_refit(10)
        self.assertEqual(result.released, [0, 0])
        self.assertEqual(result.moved, [(2, 0)])
        self.assertEqual([slot.entry if slot else None for slot in result.slots[:4]], [None, 100, None, None])

    def test_new_component_fills_half_lane(self):
        working = [None, None, rfc.Slot(1, 0, 0, 1, 0, 0)] + [None] * (rfc.SLOTS - 3)
        self.assertEqual(rfc.Core.new_slot_index(working), 3)
        working[3] = working[2]
        self.assertEqual(rfc.Core.new_slot_index(working), 0)

    def refit_starts(self, value):
        # REFIT_START written 1,000 samples (3,400 cycles) into symbol 2
        blocks = [rfc.Block(0, cases.start_up(), 'start-up'),
                  rfc.Block(SYMBOL + 1000, rfc.reg_write_packet(rfc.REFIT_START, [value]), 'refit start')]
        simulation = rfc.Simulation([0] * (2 * SYMBOL + 10), blocks=blocks).run()
        self.assertEqual(simulation.violations, [])
        origins = {record.ended + 1: record.time for record in simulation.boundaries}
        return {result.target: round(result.start - origins[result.target])
                for result in simulation.refits if result.target <= 2}

    def test_refit_start_follows_a_write_within_the_symbol(self):
        self.assertEqual(self.refit_starts(16000), {1: 16000, 2: 16000})
        self.assertEqual(self.refit_starts(29000), {1: 16000, 2: 29000})
        self.assertEqual(self.refit_starts(40000), {1: 16000, 2: 29000})
        self.assertEqual(self.refit_starts(1000), {1: 16000})

    def test_stale_feedback_is_not_used(self):
        carriers = cases.two_carriers(1000.0, seed=6)
        late = cases.feedback_policy(offset=2 * SYMBOL + 1000)
        simulation = closed_loop(carriers, 10, seed=36, policy=late)
        ran = [result for result in simulation.refits if result.ran]
        self.assertTrue(ran)
        self.assertTrue(all(result.stale and result.age == 4 for result in ran))
        self.assertTrue(all(rfc.active_count(entry.committed) == 0 for entry in simulation.boundaries))
        self.assertTrue(all(entry.report[4] for entry in simulation.boundaries if entry.report[3]))

        simulation = closed_loop(carriers, 6, seed=36, **{'MAX_AGE': 1})
        ran = [result for result in simulation.refits if result.ran]
        self.assertTrue(ran and all(result.stale and result.age == 2 for result in ran))

        simulation = closed_loop(carriers, 6, seed=36)
        self.assertFalse(any(result.stale for result in simulation.refits))


# SYMBOL TIMING

class StallTest(unittest.TestCase):

    def test_parameters_and_phase_travel_with_the_arm(self):
        carriers = cases.two_carriers(1000.0, seed=7)
        stall = (cases.boundary(7) + 100, 'stall', 26500)
        simulation = closed_loop(carriers, 11, seed=37, events=[stall])
        self.assertEqual(simulation.core.drops, 1)
        outputs = {output.symbol: output for output in simulation.outputs if output.complete}
        self.assertNotIn(8, outputs)
        committed = {entry.ended: entry.committed for entry in simulation.boundaries}
        for symbol, output in outputs.items():
            self.assertEqual(output.params, committed[symbol])

        delayed = outputs[7]
        self.assertGreater(delayed.start - simulation.boundaries[7].time, 10000)
        self.assertNotEqual(delayed.params, committed[8])

        # Each boundary advances a start phase by the step of the frequency committed
        # to the symbol that ends there, dropped symbol 8 included.
        chained = 0
        for symbol in range(5, 11):
            for index in range(rfc.SLOTS):
                slot, following = committed[symbol][index], committed[symbol + 1][index]
                if slot is None or following is None or slot.entry != following.entry:
                    continue
                self.assertEqual(following.phase, (slot.phase + slot.step()) & rfc.PHASE_MASK)
                chained += 1
        self.assertGreaterEqual(chained, 10)
        refit_times = [result.start - entry.time for result, entry in zip(simulation.refits, simulation.boundaries)]
        self.assertTrue(all(abs(offset - 16000) < 1 for offset in refit_times))


# PACKET PORT

class PacketTest(unittest.TestCase):

    def test_rejected_packets_write_nothing(self):
        core = rfc.Core()
        core.receive_words(cases.start_up(), 0.0)
        registers = dict(core.registers)
        kernel = list(core.kernel)
        window = list(core.window)
        core.receive_words(cases.malformed_words(), 0.0)
        self.assertEqual(core.pkt_errors, 23)
        self.assertEqual(core.registers, registers)
        self.assertEqual(core.kernel, kernel)
        self.assertEqual(core.window, window)
        self.assertEqual(core.status_words, [])

    def test_component_registers(self):
        core = rfc.Core()
        self.assertEqual([core.read_register(address) for address in (rfc.KERNEL_HALF, rfc.FREQ_SHIFT, 0x0F)],
                         [16, rfc.RESET_VALUES[rfc.FREQ_SHIFT], 0])
        core.committed[3] = rfc.Slot(75, -7117, 3348034, -1234, 567, 0)
        core.committed[rfc.SLOTS - 1] = rfc.Slot(80, 0, 3358720, 5, -6, 0)
        slots = (3, 4, rfc.SLOTS - 1, rfc.SLOTS, 15)
        values = [core.read_register(base + slot) for base in (0x20, 0x30, 0x40, 0x50) for slot in slots]
        self.assertEqual(values, [0x8000 | 3348034 >> 16, 0, 0x8000 | 3358720 >> 16, 0, 0,
                                  -1234 & 0xFFFF, 0, 5, 0, 0,
                                  567, 0, -6 & 0xFFFF, 0, 0,
                                  3348034 & 0xFFFF, 0, 3358720 & 0xFFFF, 0, 0])

    def test_cut_packet_keeps_written_words(self):
        core = rfc.Core()
        core.receive_words(rfc.reg_write_packet(rfc.THRESH, [11, 220, 3])[:3] + rfc.reg_read_packet(rfc.CLIP_SHIFT), 0.0)
        self.assertEqual(core.pkt_errors, 1)
        self.assertEqual((core.registers[rfc.THRESH], core.registers[rfc.FLOOR_MIN]), (11, 220))
        self.assertEqual(core.status_words, [(0.0, rfc.response_word(0, 0, rfc.CLIP_SHIFT, 2))])

    def test_read_sees_the_cut_by_its_own_header(self):
        core = rfc.Core()
        core.receive_words(rfc.reg_write_packet(rfc.THRESH, [11, 220])[:2] + rfc.reg_read_packet(rfc.PKT_ERRORS), 0.0)
        self.assertEqual(core.status_words, [(0.0, rfc.response_word(0, 0, rfc.PKT_ERRORS, 1))])

    def test_out_of_range_values_are_kept_and_clipped_where_used(self):
        core = rfc.Core()
        core.receive_words(rfc.reg_write_packet(rfc.TONE_BASE, [0xFFFF, 0x1234, 300, 0x8000, 0]), 0.0)
        core.receive_words(rfc.reg_write_packet(rfc.MAX_AGE, [0]) + rfc.reg_write_packet(rfc.FREQ_SHIFT, [16]), 0.0)
        self.assertEqual([core.read_register(address) for address in (rfc.TONE_BASE, rfc.FRAME_START, rfc.WIN_LEN,
                                                                      rfc.KERNEL_HALF, rfc.THRESH, rfc.MAX_AGE, rfc.FREQ_SHIFT)],
                         [0xFFFF, 0x1234, 300, 0x8000, 0, 0, 16])
        self.assertEqual((core.tone_base(), core.win_len(), core.frame_start(), core.kernel_half(), core.thresh(),
                          core.max_age(), core.freq_shift()), (3840, 256, 640, 31, 1, 1, 15))
        core.receive_words(rfc.reg_write_packet(rfc.FRAME_START, [100, 200]), 0.0)
        self.assertEqual(core.frame_start(), 200)

    def test_window_coefficient_is_clipped_where_used(self):
        core = rfc.Core()
        core.receive_words(rfc.window_write_packet(0, [0xFFFF, 40000]) + rfc.mem_read_packet(rfc.TABLE_WINDOW, 0), 0.0)
        self.assertEqual(core.status_words, [(0.0, rfc.response_word(2, 0, 0, 0xFFFF))])
        samples = np.zeros(SYMBOL, dtype=np.int64)
        samples[640 - 2:640] = 30000
        samples[640 + rfc.FRAME_SAMPLES - 2:640 + rfc.FRAME_SAMPLES] = -30000
        stored = rfc.correct_symbol(samples, [None] * rfc.SLOTS, True, True, 640, 2, core.window)
        limit = rfc.correct_symbol(samples, [None] * rfc.SLOTS, True, True, 640, 2, [32767, 32767])
        self.assertTrue(np.array_equal(stored, limit))
        self.assertEqual(int(stored[640 + rfc.FRAME_SAMPLES - 1]), 29998)


class BistTest(unittest.TestCase):

    def test_busy_while_pending(self):
        core = rfc.Core()
        core.bist_done = True
        core.receive_words(rfc.reg_write_packet(rfc.CTRL, [rfc.CTRL_CANCEL | rfc.CTRL_BIST]) + rfc.reg_read_packet(rfc.STATUS), 0.0)
        self.assertEqual(core.status_words[-1][1] & 0x38, 0x08)
        core.end_bist(False)
        self.assertEqual(core.read_register(rfc.STATUS) & 0x38, 0x10)

    def test_start_cuts_open_packet_without_error(self):
        simulation = rfc.Simulation([0] * 10)
        core = simulation.core
        core.queue.append(5)
        core.receive_words(rfc.tones_packet([1] * rfc.ENTRIES, [2] * rfc.ENTRIES)[:20], 0.0)
        self.assertIsNotNone(core.packet)
        simulation.request_bist(100.0)
        self.assertTrue(simulation.bist_active)
        self.assertIsNone(core.packet)
        core.receive_words(rfc.reg_read_packet(rfc.PKT_ERRORS), 200.0)
        self.assertEqual(core.pkt_errors, 0)

    def abandoned(self, delay):
        simulation = rfc.Simulation([0] * 10)
        core = simulation.core
        core.receive_words(cases.start_up(), 0.0)
        core.merged = 3
        core.last_copy_merged = 2
        core.symbol_number = 1
        simulation.refit_armed = True
        simulation.on_refit(1000.0, simulation.epoch, 1, core.refit_start())
        self.assertTrue(simulation.pending_refit.ran)
        self.assertEqual(core.last_copy_merged, 3)
        simulation.request_bist(1000.0 + delay)
        return simulation

    def test_refit_abandoned_in_its_copy(self):
        simulation = self.abandoned(100.0)
        self.assertEqual(simulation.core.last_copy_merged, 2)
        self.assertTrue(any('near the copy' in violation for violation in simulation.violations))
        simulation = self.abandoned(2000.0)
        self.assertEqual(simulation.core.last_copy_merged, 3)
        self.assertEqual(simulation.violations, [])


# TONE MODEL MERGE

class MergeTest(unittest.TestCase):

    def test_settings_sampled_at_first_word(self):
        core = rfc.Core()
        core.floor = 100
        core.queue.append(1)
        words = rfc.tones_packet([30] * rfc.ENTRIES, [40] * rfc.ENTRIES)
        core.receive_words(words[:2], 0.0)
        core.registers[rfc.SMOOTH_SHIFT] = 0
        core.registers[rfc.CLIP_SHIFT] = 0
        core.registers[rfc.FLOOR_MIN] = 0
        core.floor = 5
        core.receive_words(words[2:], 0.0)
        self.assertEqual(core.live_p[0], 2500 >> 3)
        self.assertEqual(core.live_p[255], 2500 >> 3)
        self.assertEqual(core.floor, 312)
        self.assertEqual(core.merged, 1)


def tearDownModule():
    if FIGURES:
        print('\n' + '\n'.join(FIGURES))


if __name__ == '__main__':
    unittest.main()
