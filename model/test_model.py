import unittest

import numpy as np

import che_model
from che_model import (BOOST_RECIPROCAL, PHASOR_COS, PHASOR_SIN, Mode, fit_column, fit_weights,
                       make_mode, pilot_bit, prbs_sequence)
from channel import coefficient_writes

PP2, PP4, PP5, PP7 = 1, 3, 4, 6


def flat_symbol(mode_word, gaps=None, level=(400, -200)):
    mode = Mode(mode_word)
    stim = []
    for carrier in range(mode.kmax + 1):
        for branch in (0, 1):
            if gaps is not None:
                stim.extend([(0, 0, 0, 0, 0, 0, 0)] * gaps(len(stim)))
            stim.append((1, int(carrier == 0 and branch == 0), branch, carrier, mode_word, level[0], level[1]))
    return stim


def quantization_bound(points):
    return 2 + sum(abs(o[0]) + abs(o[1]) for _, o in points) / 8192


class ReferenceSequence(unittest.TestCase):
    def test_first_outputs(self):
        # eleven ones from the all-ones register, then x[11] xor x[9] comes out
        expected = [1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                    0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1]
        self.assertEqual(prbs_sequence(22), expected)

    def test_normal_8k_offset(self):
        sequence = prbs_sequence(7000)
        normal = Mode(make_mode(3, PP4, extended=0))
        extended = Mode(make_mode(3, PP4, extended=1))
        small = Mode(make_mode(2, PP4))
        self.assertEqual(normal.offset, 48)
        for carrier in range(0, 6817, 7):
            self.assertEqual(pilot_bit(normal, carrier), sequence[carrier + 48])
            self.assertEqual(pilot_bit(extended, carrier), sequence[carrier])
        for carrier in range(0, 3409, 5):
            self.assertEqual(pilot_bit(small, carrier), sequence[carrier])
        inverted = Mode(make_mode(3, PP4, pn=1))
        self.assertEqual(pilot_bit(inverted, 0), 1 - sequence[48])


class ScatteredPilots(unittest.TestCase):
    # Carriers from (k - Kext) mod (Dx*Dy) = Dx*(l mod Dy), Kext = 48 in 8K extended mode
    def pilot_carriers(self, mode_word, top):
        model = che_model.HagenChe()
        mode = Mode(mode_word)
        symbol = che_model.Symbol(ordinal=0, start_cycle=0, mode=mode, settings=None, time=0, restart=False,
                                  fit_order=0, ici_order=0, doppler_class=0, pairs=False, continual={})
        carriers = [column * mode.dx for column in range(mode.cmax + 1)
                    if symbol.is_pilot_column(column) and column * mode.dx <= top]
        records = {model.record_key(symbol, column) for column in range(1, mode.cmax)
                   if symbol.is_pilot_column(column)}
        return carriers, records

    def test_pp7_8k_extended(self):
        expected = {0: [0, 48, 144, 240], 1: [0, 72, 168], 2: [0, 96, 192], 3: [0, 24, 120, 216]}
        for index, carriers in expected.items():
            found, records = self.pilot_carriers(make_mode(3, PP7, extended=1, index=index), 240)
            self.assertEqual(found, carriers, index)
            self.assertEqual(records, {index % 4}, index)

    def test_pp7_8k_normal_unchanged(self):
        found, records = self.pilot_carriers(make_mode(3, PP7, extended=0, index=0), 240)
        self.assertEqual(found, [0, 96, 192])
        self.assertEqual(records, {0})

    def test_pp5_8k_extended_unchanged(self):
        expected = {0: [0, 48, 96, 144], 1: [0, 12, 60, 108], 2: [0, 24, 72, 120], 3: [0, 36, 84, 132]}
        for index, carriers in expected.items():
            found, records = self.pilot_carriers(make_mode(3, PP5, extended=1, index=index), 144)
            self.assertEqual(found, carriers, index)
            self.assertEqual(records, {index % 4}, index)

    def test_edges_in_every_data_symbol(self):
        for index in range(4):
            mode = Mode(make_mode(3, PP7, extended=1, index=index))
            symbol = che_model.Symbol(ordinal=0, start_cycle=0, mode=mode, settings=None, time=0, restart=False,
                                      fit_order=0, ici_order=0, doppler_class=0, pairs=False, continual={})
            self.assertTrue(symbol.is_pilot_column(0))
            self.assertTrue(symbol.is_pilot_column(mode.cmax))
            self.assertEqual(mode.cmax * mode.dx, 6912)


class ResetOrder(unittest.TestCase):
    def test_core_released_before_ring(self):
        model = che_model.HagenChe()
        model.core_reset(100)
        model.ring_reset(150)
        model.core_release(200)
        self.assertEqual(model.status(2500) & 1, 1)
        with self.assertRaises(che_model.TimingHazard):
            model.step(2500, 1, 1, 0, 0, make_mode(0, PP4), 0, 0)
        model.ring_release(3000)
        self.assertEqual(model.status(3000 + che_model.FRAME_BOUND['W'] - 1) & 1, 1)
        self.assertEqual(model.status(3000 + che_model.FRAME_BOUND['W']) & 1, 0)

    def test_ring_reset_during_map_transfer(self):
        model = che_model.HagenChe()
        model.ring_write(-1, che_model.CENTRING, 5)
        model.core_reset(100)
        model.core_release(200)
        model.ring_reset(230)
        model.ring_release(330)
        with self.assertRaises(che_model.TimingHazard):
            model.accept_start(2000, make_mode(0, PP4))
        model.ring_write(1500, che_model.CENTRING, 5)
        model.accept_start(2000, make_mode(0, PP4))
        self.assertEqual(model.symbol.settings.centring, 5)

    def test_ring_reset_alone_keeps_settings(self):
        model = che_model.HagenChe()
        model.ring_write(-1, che_model.CENTRING, 5)
        model.ring_reset(100)
        model.ring_release(200)
        self.assertEqual(model.status(300) & 1, 0)
        model.accept_start(300, make_mode(0, PP4))
        self.assertEqual(model.symbol.settings.centring, 5)


class Phasor(unittest.TestCase):
    def test_symmetry(self):
        self.assertEqual((PHASOR_COS[0], PHASOR_SIN[0]), (1024, 0))
        self.assertEqual((PHASOR_COS[256], PHASOR_SIN[256]), (0, 1024))
        self.assertEqual((PHASOR_COS[512], PHASOR_SIN[512]), (-1024, 0))
        for angle in range(1024):
            mirror = (1024 - angle) % 1024
            self.assertEqual(PHASOR_COS[angle], PHASOR_COS[mirror])
            self.assertEqual(PHASOR_SIN[angle], -PHASOR_SIN[mirror])
            self.assertEqual(PHASOR_COS[(angle + 256) % 1024], -PHASOR_SIN[angle])
            self.assertEqual(PHASOR_COS[(angle + 512) % 1024], -PHASOR_COS[angle])
            self.assertTrue(-2048 <= PHASOR_COS[angle] <= 2047)


class TrajectoryFit(unittest.TestCase):
    boost = 7 / 4

    def fit_curve(self, ages, order, curve):
        points = [(age, (round(self.boost * curve(-age)), round(-self.boost * curve(-age) / 2))) for age in ages]
        value, slope = fit_column(points, order, BOOST_RECIPROCAL[PP4])
        return points, value, slope

    def test_linear_reproduces_line(self):
        for ages in ([0, 2], [0, 2, 4], [0, 2, 4, 6], [0, 1, 5, 9], [3, 7], [0, 16, 32, 48], [2, 4, 63]):
            points, value, slope = self.fit_curve(ages, 0, lambda t: 3000 + 41 * t)
            bound = quantization_bound(points)
            self.assertLessEqual(abs(value[0] - 3000), bound, ages)
            self.assertLessEqual(abs(slope[0] - 41), bound, ages)
            self.assertLessEqual(abs(value[1] + 1500), bound, ages)
            self.assertLessEqual(abs(slope[1] + 20.5), bound, ages)

    def test_quadratic_reproduces_parabola(self):
        for ages in ([0, 2, 4], [0, 2, 4, 6], [0, 1, 5, 9], [0, 16, 32], [1, 3, 7], [0, 4, 8, 12]):
            points, value, slope = self.fit_curve(ages, 1, lambda t: 2500 - 30 * t - 6 * t * t)
            bound = quantization_bound(points)
            self.assertLessEqual(abs(value[0] - 2500), bound, ages)
            self.assertLessEqual(abs(slope[0] + 30), bound, ages)

    def test_single_point_takes_the_boost_off(self):
        self.assertEqual(fit_weights([0], 1, BOOST_RECIPROCAL[PP2]), ([3072], [0]))
        self.assertEqual(fit_weights([], 0, BOOST_RECIPROCAL[PP2]), ([], []))
        value_weights, _ = fit_weights([0, 1, 2, 3], 1, BOOST_RECIPROCAL[PP2])
        self.assertEqual(value_weights[3], 0)


class OutputTiming(unittest.TestCase):
    def run_symbols(self, stim, fft, pattern, extended=0):
        dx = Mode(make_mode(fft, pattern, extended)).dx
        return che_model.run(coefficient_writes(0, dx, 0.4), stim, [])

    def test_count_order_and_tail(self):
        word = make_mode(0, PP4)
        stim = flat_symbol(word)
        model = self.run_symbols(stim, 0, PP4)
        kmax, dx = 852, 12
        estimates = model.estimates
        self.assertEqual(len(estimates), 2 * (kmax + 1))
        self.assertEqual([(e.carrier, e.branch) for e in estimates],
                         [(k, b) for k in range(kmax + 1) for b in (0, 1)])
        last_sample = len(stim) - 1
        tail = estimates[-2 * (3 * dx + 1):]
        self.assertEqual([e.cycle for e in tail], list(range(last_sample + 14, last_sample + 14 + len(tail))))
        self.assertEqual(tail[0].latency_from, last_sample)
        self.assertEqual(estimates[-1].cycle, last_sample + 14 + 2 * (3 * dx + 1) - 1)

    def test_span_latency_with_gaps(self):
        rng = np.random.default_rng(3)
        word = make_mode(0, PP4)
        stim = flat_symbol(word, gaps=lambda index: int(rng.integers(0, 3)))
        model = self.run_symbols(stim, 0, PP4)
        entered = {}
        for cycle, sample in enumerate(stim):
            if sample[0] and sample[2] == 1:
                entered[sample[3]] = cycle
        firsts = [e for e in model.estimates if e.carrier % 12 == 0 and e.branch == 0 and e.carrier < 852 - 36]
        for estimate in firsts:
            completing = min(estimate.carrier // 12 + 3, 71) * 12
            self.assertEqual(estimate.cycle, entered[completing] + 14)
            self.assertEqual(estimate.latency_from, entered[completing])

    def test_back_to_back_8k_symbols(self):
        stim = []
        for index in range(2):
            stim += flat_symbol(make_mode(3, PP7, extended=1, index=index))
        model = self.run_symbols(stim, 3, PP7, extended=1)
        first = [e for e in model.estimates if e.symbol == 0]
        self.assertEqual(first[-1].cycle - 0, 13984)
        cycles = [e.cycle for e in model.estimates]
        self.assertEqual(cycles, list(range(cycles[0], cycles[0] + len(cycles))))


if __name__ == '__main__':
    unittest.main()
