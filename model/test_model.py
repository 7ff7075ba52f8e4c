import math
import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import prp_model as prp  # noqa: E402


def ring_from(values_i, values_q):
    return np.asarray(values_i, dtype=np.int64), np.asarray(values_q, dtype=np.int64)


class ResamplerTest(unittest.TestCase):
    def test_zero_fraction_returns_sample(self):
        rng = np.random.default_rng(1)
        ring_i, ring_q = ring_from(rng.integers(-32768, 32768, prp.RING_SIZE),
                                   rng.integers(-32768, 32768, prp.RING_SIZE))
        position0 = 4000 << 28
        y_i, y_q = prp.resample(ring_i, ring_q, position0, 1 << 28)
        index = (4000 + np.arange(prp.USEFUL_LENGTH)) % prp.RING_SIZE
        np.testing.assert_array_equal(y_i, ring_i[index])
        np.testing.assert_array_equal(y_q, ring_q[index])

    def test_ramp_interpolates_linearly(self):
        ramp = np.arange(prp.RING_SIZE, dtype=np.int64) * 4 - 8000
        ring_i, ring_q = ring_from(ramp, -ramp)
        position0 = (100 << 28) | (3 << 26)
        y_i, y_q = prp.resample(ring_i, ring_q, position0, 1 << 28)
        expected = ramp[100:100 + prp.USEFUL_LENGTH] + 3
        self.assertLessEqual(int(np.max(np.abs(y_i - expected))), 1)
        self.assertLessEqual(int(np.max(np.abs(y_q + expected))), 1)

    def test_scalar_formula(self):
        rng = random.Random(2)
        for _ in range(200):
            taps = [rng.randrange(-32768, 32768) for _ in range(4)]
            mu = rng.randrange(4096)
            x_m1, x0, x1, x2 = taps
            c1 = x1 - x_m1
            c2 = 2 * x_m1 - 5 * x0 + 4 * x1 - x2
            c3 = -x_m1 + 3 * x0 - 3 * x1 + x2
            t2 = ((c3 * mu) >> 12) + c2
            t1 = ((t2 * mu) >> 12) + c1
            t0 = ((t1 * mu) >> 12) + 2 * x0
            expected = max(-32768, min(32767, t0 >> 1))
            got = prp.farrow(*[np.array([value], dtype=np.int64) for value in taps], np.array([mu]))
            self.assertEqual(int(got[0]), expected)


class DerotatorTest(unittest.TestCase):
    def test_table(self):
        self.assertEqual(prp.COSINE[0], 16383)
        self.assertEqual(prp.SINE[0], round(16383 * math.sin(math.pi / 1024)))
        for m in range(prp.TABLE_SIZE):
            self.assertEqual(prp.SINE[m], prp.COSINE[(m - 256) % 1024])
            self.assertEqual(prp.COSINE[m], -prp.COSINE[511 - m])
        self.assertEqual(prp.round_half_away(-2.5), -3)
        self.assertEqual(prp.round_half_away(2.5), 3)

    def test_undoes_rotation(self):
        phase = 0.37
        freq = 2.1e-4
        frate = 3.0e-9
        k = np.arange(prp.USEFUL_LENGTH)
        angle = 2 * np.pi * (phase + freq * k + 0.5 * frate * k * k)
        y_i = np.round(20000 * np.cos(angle)).astype(np.int64)
        y_q = np.round(20000 * np.sin(angle)).astype(np.int64)
        phase0 = round(phase * 2 ** 40)
        freq0 = prp.wrap(round((freq + 0.5 * frate) * 2 ** 48), 40)
        rate = prp.wrap(round(frate * 2 ** 48), 40)
        d_i, d_q = prp.derotate(y_i, y_q, phase0, freq0, rate)
        gain = 20000 * 16383 / 2 ** 17
        self.assertGreater(int(d_i.min()), gain * 0.99)
        self.assertLess(int(np.abs(d_q).max()), gain * 0.01)

    def test_negative_frequency_wraps(self):
        index = prp.nco_indices(0, prp.wrap(-(1 << 38), 40), 0, 4)
        self.assertEqual([int(value) for value in index], [0, 1023, 1022, 1021])


class CorrelatorTest(unittest.TestCase):
    def test_matches_lane_table(self):
        rng = np.random.default_rng(3)
        lags = 32
        d_i = rng.integers(-8192, 8192, prp.USEFUL_LENGTH)
        d_q = rng.integers(-8192, 8192, prp.USEFUL_LENGTH)
        bits_i = rng.integers(0, 2, prp.USEFUL_LENGTH)
        bits_q = rng.integers(0, 2, prp.USEFUL_LENGTH)
        acc_i, acc_q = prp.correlate(d_i, d_q, bits_i, bits_q, lags)
        for lane in (0, 15, 16, 17, 31):
            offset = lane - lags // 2
            sum_i = sum_q = 0
            for k in range(prp.USEFUL_LENGTH):
                r = (k - offset) % prp.USEFUL_LENGTH
                real, imag = prp.lane_product(int(d_i[k]), int(d_q[k]), int(bits_i[r]), int(bits_q[r]))
                sum_i += real
                sum_q += imag
            self.assertEqual((int(acc_i[lane]), int(acc_q[lane])), (prp.signed(sum_i, 26), prp.signed(sum_q, 26)))

    def test_cut_transfer_repeats_the_lane_in_transfer(self):
        acc_i = np.arange(32) * 10
        acc_q = -np.arange(32)
        cut_i, cut_q = prp.cut_transfer(acc_i, acc_q, 6, 5)
        self.assertEqual(list(cut_i[:7]), list(acc_i[:7]))
        self.assertEqual(list(cut_i[7:12]), [60] * 5)
        self.assertEqual(list(cut_q[12:]), list(acc_q[7:27]))
        self.assertEqual(len(cut_i), 32)

    def test_noiseless_satellite_peaks_in_prompt(self):
        lags = 48
        satellite = gen_cases.Satellite("test", 7, 2000.0, (23.4, 1.5e-5, 2e-11), (0.2, 1.7e-4, 5e-11))
        case = gen_cases.Case("test", lags, grid_start=200, base_symbol=10, satellites=[satellite], seed=8)
        samples_i, samples_q = gen_cases.render([satellite], 200, 4 * prp.SYMBOL_LENGTH, 9, noise=0.0)
        delay_entry, phase_entry = gen_cases.fit_segments(satellite, case, ref_index=1)
        prediction = prp.predict(delay_entry, phase_entry, gen_cases.gains_entry(1, 0), 0,
                                 case.symbol_number(2), case.symbol_start(2))
        model = prp.PrpModel(lags, samples_i, samples_q)
        bits_i, bits_q = satellite.code(2)
        acc_i, acc_q = model.correlate_slot(prediction, bits_i, bits_q)
        power = np.abs(acc_i) + np.abs(acc_q)
        self.assertEqual(int(np.argmax(power)), lags // 2)
        self.assertGreater(int(acc_i[lags // 2]), 20 * abs(int(acc_q[lags // 2])))
        self.assertLess(abs(prp.delay_discriminator((acc_i[23], acc_q[23]), (acc_i[25], acc_q[25]))), 2000)


class PredictorTest(unittest.TestCase):
    def test_worked_example(self):
        delay_entry = prp.pack_entry(prp.DELAY_FIELDS, d0=int(5.5 * 2 ** 28), d1=-(1 << 26), d2=1 << 20,
                                     r0=-300, r1=2, ref=0xFFFE)
        phase_entry = prp.pack_entry(prp.PHASE_FIELDS, p0=(1 << 40) - 5, p1=7, p2=-1, f0=-1000, f1=3,
                                     fr=-2, ref=1)
        gains = prp.pack_entry(prp.GAINS_FIELDS, start=4)
        loop = prp.pack_entry(prp.LOOP_FIELDS, corr_d=-(1 << 27), corr_p=100, start=4)
        result = prp.predict(delay_entry, phase_entry, gains, loop, 1, 5000)
        dn = 3
        delay = int(5.5 * 2 ** 28) - (1 << 26) * dn + (1 << 20) * dn * dn
        start_fx = (5072 << 28) + delay - (1 << 27)
        self.assertEqual(result["start_int"], start_fx >> 28)
        self.assertEqual(result["position0"], ((start_fx >> 28) % 4096 << 28) | (start_fx & prp.mask(28)))
        self.assertEqual(result["step"], (1 << 28) - 300 + 2 * dn)
        self.assertEqual(result["phase0"], prp.wrap((1 << 40) - 5 + 100, 40))
        self.assertEqual(result["freq0"], prp.wrap(-1000, 40))
        self.assertEqual(result["frate"], prp.wrap(-2, 40))

        stale = prp.pack_entry(prp.LOOP_FIELDS, corr_d=-(1 << 27), corr_p=100, start=3)
        self.assertEqual(prp.predict(delay_entry, phase_entry, gains, stale, 1, 5000)["corr_d"], 0)

        unwritten = prp.predict(delay_entry, phase_entry, gains, loop, 1, 5000, written=False)
        self.assertEqual((unwritten["corr_d"], unwritten["corr_p"]), (0, 0))
        self.assertEqual(unwritten["start_int"], ((5072 << 28) + delay) >> 28)


class LoopTest(unittest.TestCase):
    def test_restoring_division(self):
        rng = random.Random(4)
        for _ in range(500):
            denominator = rng.randrange(1, 1 << 34)
            numerator = rng.randrange(-denominator, denominator + 1)
            quotient = abs(numerator) * 32768 // denominator
            expected = max(-32767, min(32767, quotient if numerator >= 0 else -quotient))
            self.assertEqual(prp.scaled_ratio(numerator, denominator), expected)
        self.assertEqual(prp.scaled_ratio(5, 0), 0)
        self.assertEqual(prp.delay_discriminator((0, 0), (10, -4)), 32767)
        self.assertEqual(prp.phase_discriminator((0, -7)), -32767)
        self.assertEqual(prp.phase_discriminator((-3, 1)), -8192)

    def test_second_order_update(self):
        gains = prp.unpack_entry(prp.GAINS_FIELDS, gen_cases.gains_entry(1, 1, 4, 2, 6, 3))
        state = {"corr_d": 0, "rate_d": 0, "corr_p": 0, "freq_p": 0, "start": 1}
        state, e_d, e_p = prp.loop_update(state, gains, (100, 0), (300, -100), (300, 0))
        self.assertEqual(e_d, 16384)
        self.assertEqual(e_p, -8192)
        self.assertEqual(state["rate_d"], 16384 << 2)
        self.assertEqual(state["corr_d"], (16384 << 4) + (16384 << 2))
        self.assertEqual(prp.signed(state["corr_p"], 40), -(8192 << 6) - (8192 << 3))


class PacketTest(unittest.TestCase):
    def setUp(self):
        self.entry = prp.pack_entry(prp.GAINS_FIELDS, start=9, g_d1=3, enable=1)

    def test_bad_configuration_packets(self):
        good = prp.gains_packet(2, self.entry)
        self.assertIsNotNone(prp.parse_config_packet(good))
        unknown = [(prp.config_header(0x50), True)]
        short = good[:-1]
        short[-1] = (short[-1][0], True)
        long_packet = [(data, False) for data, _ in good] + [(0, True)]
        high_slot = list(good)
        high_slot[0] = (prp.config_header(prp.GAINS, 8), False)
        for packet in (unknown, short, long_packet, high_slot):
            self.assertIsNone(prp.parse_config_packet(packet))

    def test_bad_packet_sets_flag_and_writes_nothing(self):
        zeros = np.zeros(10, dtype=np.int64)
        model = prp.PrpModel(32, zeros, zeros)
        short = prp.gains_packet(2, self.entry)[:-1]
        short[-1] = (short[-1][0], True)
        model.simulate([(0, short)], [])
        self.assertEqual(model.table[2][prp.KIND_GAINS], 0)
        self.assertEqual(model.sticky, prp.FLAG_TIMEBASE_LOST | prp.FLAG_BAD_PACKET)
        model = prp.PrpModel(32, zeros, zeros)
        model.simulate([(0, prp.gains_packet(2, self.entry))], [])
        self.assertEqual(model.table[2][prp.KIND_GAINS], self.entry)
        self.assertEqual(model.sticky, prp.FLAG_TIMEBASE_LOST)

    def test_segments_write_inactive_set(self):
        zeros = np.zeros(10, dtype=np.int64)
        model = prp.PrpModel(32, zeros, zeros)
        model.simulate([(0, prp.segments_packet(5, 11, 12)), (0, prp.segments_packet(5, 21, 22))], [])
        self.assertEqual(model.table[5][:4], [21, 22, 11, 12])
        self.assertEqual(model.active_set[5], 0)

    def test_replica_round_trip(self):
        rng = np.random.default_rng(5)
        bits_i = [rng.integers(0, 2, prp.USEFUL_LENGTH) for _ in range(prp.SLOTS)]
        bits_q = [rng.integers(0, 2, prp.USEFUL_LENGTH) for _ in range(prp.SLOTS)]
        beats = prp.replica_packet(0x1234, bits_i, bits_q)
        self.assertEqual(len(beats), prp.REPLICA_BEATS)
        self.assertEqual(beats[1][0] & 3, int(bits_i[0][0]) | (int(bits_q[0][0]) << 1))
        symbol, got_i, got_q = prp.parse_replica_packet(beats)
        self.assertEqual(symbol, 0x1234)
        np.testing.assert_array_equal(got_i[6], bits_i[6])
        np.testing.assert_array_equal(got_q[7], bits_q[7])
        self.assertIsNone(prp.parse_replica_packet(prp.replica_packet(0x1234, bits_i, bits_q, header=0xA4)))
        self.assertIsNone(prp.parse_replica_packet(beats[:-1]))


class ReplicaCutTest(unittest.TestCase):
    def setUp(self):
        rng = np.random.default_rng(6)
        bits = [rng.integers(0, 2, prp.USEFUL_LENGTH) for _ in range(prp.SLOTS)]
        self.packets = [prp.replica_packet(symbol, bits, bits) for symbol in (10, 11, 12, 13, 14, 15)]
        self.start = [prp.REPLICA_BEATS * number for number in range(len(self.packets))]

    def reshape(self, number, length=None, header=None):
        words = [data for data, _ in self.packets[number]]
        if header is not None:
            words[0] = (header << 24) | (words[0] & 0xFFFF)
        if length is not None:
            words = (words + [0] * length)[:length]
        self.packets[number] = prp.packet_beats(words)
        self.start = [sum(len(beats) for beats in self.packets[:number]) for number in range(len(self.packets))]

    # Counts at the closing edge and one, two and three div2 edges before,
    # with beat `beat` of the packet that starts at `start` in the port
    # register at the closing edge and the beats flowing up to `end`.
    def flowing(self, start, beat, end):
        return tuple(max(start, min(start + beat + 2 - edges, end)) for edges in range(4))

    def outcome(self, taken, domain=prp.CORE, free=(0, 1)):
        written, waiting, flags = prp.replica_reset(self.packets, taken, domain, free)
        return [(number, buffer) for number, buffer, _ in written], waiting, flags

    def test_between_packets_cuts_nothing(self):
        a = self.start[1]
        self.assertEqual(self.outcome((a, a, a, a)), ([(1, 0), (2, 1)], 3, 0))

    def test_waiting_header_is_cut(self):
        a = self.start[1]
        self.assertEqual(self.outcome((a + 2,) * 4), ([(2, 0), (3, 1)], 4, prp.FLAG_RESET))
        self.assertEqual(self.outcome((a + 2, a + 1, a, a)), ([(2, 0), (3, 1)], 4, prp.FLAG_RESET))
        self.assertEqual(self.outcome((a + 1,) * 4), ([(2, 0), (3, 1)], 4, prp.FLAG_RESET))

    def test_packet_in_transfer_is_cut(self):
        a = self.start[1]
        for beat in (1, 300, 512):
            taken = self.flowing(a, beat, self.start[2])
            self.assertEqual(self.outcome(taken), ([(2, 0), (3, 1)], 4, prp.FLAG_RESET))

    def test_commit_decides(self):
        b = self.start[2]
        self.assertEqual(self.outcome((b, b, b, b - 1)), ([(2, 0), (3, 1)], 4, prp.FLAG_RESET))
        self.assertEqual(self.outcome((b, b, b, b)), ([(2, 0), (3, 1)], 4, 0))

    def test_next_header_with_last_beat_is_cut_too(self):
        b = self.start[2]
        cut, first, flags = prp.replica_cut(self.packets, (b + 1, b, b - 1, b - 2))
        self.assertEqual((cut, first, flags), ([1, 2], 3, prp.FLAG_RESET))
        self.assertEqual(self.outcome((b + 1, b, b - 1, b - 2)), ([(3, 0), (4, 1)], 5, prp.FLAG_RESET))

    def test_header_behind_a_commit_is_cut(self):
        b = self.start[2]
        self.assertEqual(prp.replica_cut(self.packets, (b + 2, b + 2, b + 1, b)), ([2], 3, prp.FLAG_RESET))

    def test_bad_packet_after_the_reset(self):
        self.reshape(2, length=prp.REPLICA_BEATS - 1)
        a = self.start[1]
        self.assertEqual(self.outcome((a + 2,) * 4), ([(3, 0), (4, 1)], 5, prp.FLAG_RESET | prp.FLAG_BAD_PACKET))

    def test_bad_packet_being_dropped_is_cut(self):
        both = prp.FLAG_RESET | prp.FLAG_BAD_PACKET
        self.reshape(1, header=0x00)
        a = self.start[1]
        for beat in (1, 100):
            self.assertEqual(prp.replica_cut(self.packets, self.flowing(a, beat, self.start[2])), ([1], 2, both))
        self.reshape(1, length=531, header=prp.REPLICA_HEADER)
        a = self.start[1]
        for beat in (513, 520, 530):
            self.assertEqual(prp.replica_cut(self.packets, self.flowing(a, beat, self.start[2])), ([1], 2, both))

    def test_packet_without_commit_ends_two_edges_later(self):
        for length in (1, 10, 531):
            self.setUp()
            self.reshape(1, length=length)
            a = self.start[1]
            end = self.start[2]
            self.assertEqual(prp.replica_cut(self.packets, self.flowing(a, length, end)), ([], 2, 0))
            cut, first, flags = prp.replica_cut(self.packets, self.flowing(a, length - 1, end))
            self.assertEqual((cut, first, flags & prp.FLAG_RESET), ([1], 2, prp.FLAG_RESET))

    def test_cut_hides_a_length_error_seen_late(self):
        cases = ((1, None, 0, True), (prp.REPLICA_BEATS, 0x00, 0, True), (10, None, 9, False),
                 (531, None, 512, False), (531, None, 513, True))
        for length, header, beat, reported in cases:
            self.setUp()
            self.reshape(1, length=length, header=header)
            a = self.start[1]
            cut, _, flags = prp.replica_cut(self.packets, self.flowing(a, beat, self.start[2]))
            self.assertEqual(cut, [1])
            self.assertEqual(flags, prp.FLAG_RESET | (prp.FLAG_BAD_PACKET if reported else 0))

    def test_div2_reset_alone(self):
        b = self.start[2]
        self.assertEqual(self.outcome((b, b, b - 1, b - 2), prp.DIV2, ()), ([], 2, 0))
        self.assertEqual(self.outcome((b, b - 1, b - 2, b - 3), prp.DIV2, ()), ([], 2, prp.FLAG_RESET))
        self.assertEqual(self.outcome((b - 1, b - 2, b - 3, b - 4), prp.DIV2, (0,)), ([(2, 0)], 3, prp.FLAG_RESET))
        self.reshape(1, length=10)
        b = self.start[2]
        self.assertEqual(prp.replica_cut(self.packets, (b, b - 1, b - 2, b - 3), prp.DIV2), ([], 2, 0))

    def test_core_reset_during_a_div2_reset(self):
        b = self.start[2]
        # tlast on d3 and on d4, with the counts at d4 and the three div2 edges before
        on_d3 = (b, b, b - 1, b - 2)
        on_d4 = (b, b - 1, b - 2, b - 3)
        late = gen_cases.RESET_DIV2_THEN_CORE + gen_cases.LATE_CORE_LAG
        self.assertEqual(gen_cases.reset_rule(late, on_d3), (prp.DIV2_THEN_CORE, on_d3))
        self.assertEqual(prp.replica_cut(self.packets, on_d3, prp.DIV2_THEN_CORE), ([], 2, 0))
        self.assertEqual(prp.replica_cut(self.packets, on_d4, prp.DIV2_THEN_CORE), ([], 2, prp.FLAG_RESET))
        self.assertEqual(self.outcome(on_d3, prp.DIV2_THEN_CORE), ([(2, 0), (3, 1)], 4, 0))
        for lag, cut in ((3, [1]), (5, [1]), (7, [])):
            domain, taken = gen_cases.reset_rule(gen_cases.RESET_DIV2_THEN_CORE + lag, on_d3)
            self.assertEqual(domain, prp.CORE)
            self.assertEqual(prp.replica_cut(self.packets, taken, domain)[0], cut)
        domain, taken = gen_cases.reset_rule(gen_cases.RESET_DIV2_THEN_CORE + 7, on_d4)
        self.assertEqual(prp.replica_cut(self.packets, taken, domain), ([1], 2, prp.FLAG_RESET))
        with self.assertRaises(prp.ModelError):
            gen_cases.reset_rule(gen_cases.RESET_DIV2_THEN_CORE + 6, on_d3)

    def test_model_empties_the_buffers_after_a_late_core_hold(self):
        zeros = np.zeros(10, dtype=np.int64)
        model = prp.PrpModel(32, zeros, zeros)
        replicas = [(0, packet) for packet in self.packets[:3]]
        b = self.start[2]
        model.simulate([(0, prp.control_packet(0, clear=1))], replicas,
                       [(300, prp.DIV2_THEN_CORE, (b, b, b - 1, b - 2))])
        self.assertEqual(model.reset_log[0]["full"], 2)
        self.assertEqual(model.reset_log[0]["free"], (0, 1))
        self.assertEqual([content is None for content in model.buffers], [False, True])
        self.assertEqual(model.sticky, prp.FLAG_TIMEBASE_LOST)

    def test_model_drops_the_cut_packet(self):
        zeros = np.zeros(10, dtype=np.int64)
        model = prp.PrpModel(32, zeros, zeros)
        replicas = [(0, packet) for packet in self.packets[:5]]
        closed = self.start[2] + 2
        model.simulate([(0, prp.control_packet(0, clear=1))], replicas, [(400, prp.CORE, (closed,) * 4)])
        self.assertEqual(model.reset_log[0]["cut"], [2])
        self.assertEqual(model.reset_log[0]["full"], 2)
        self.assertEqual([content[0] for content in model.buffers], [13, 14])
        self.assertEqual(model.sticky, prp.FLAG_TIMEBASE_LOST | prp.FLAG_RESET)

    def test_model_keeps_the_buffers_at_a_div2_reset(self):
        zeros = np.zeros(10, dtype=np.int64)
        model = prp.PrpModel(32, zeros, zeros)
        replicas = [(0, packet) for packet in self.packets[:3]]
        b = self.start[2]
        model.simulate([(0, prp.control_packet(0, clear=1))], replicas, [(300, prp.DIV2, (b, b - 1, b - 2, b - 3))])
        self.assertEqual(model.reset_log[0]["free"], ())
        self.assertEqual([content[0] for content in model.buffers], [10, 11])
        self.assertEqual(model.sticky, prp.FLAG_TIMEBASE_LOST | prp.FLAG_RESET)

    def test_model_checks_the_nominal_timing(self):
        zeros = np.zeros(10, dtype=np.int64)
        model = prp.PrpModel(32, zeros, zeros)
        replicas = [(0, packet) for packet in self.packets[:3]]
        a = self.start[0]
        with self.assertRaises(prp.ModelError):
            model.simulate([], replicas, [(400, prp.CORE, (a + 2, a + 1, a, a))])

    def test_replica_cut_case(self):
        case = gen_cases.build_replica_cut(32)
        model = case.dry_run(20 * prp.SYMBOL_LENGTH)
        self.assertEqual(model.hazards(), [])
        gen_cases.cut_rows(case, model)
        flags = [report["flags"] for report in model.report_log]
        expected = [prp.FLAG_REPLICA_MISSING | prp.FLAG_TIMEBASE_LOST] * 2
        expected += [prp.FLAG_REPLICA_MISSING | prp.FLAG_TIMEBASE_LOST | prp.FLAG_RESET] * (2 * len(case.cut_rounds) - 2)
        self.assertEqual(flags, expected)

    def test_replica_flags_case(self):
        case = gen_cases.build_replica_flags(32)
        model = case.dry_run(32 * prp.SYMBOL_LENGTH)
        self.assertEqual(model.hazards(), [])
        gen_cases.cut_rows(case, model)
        missing = prp.FLAG_REPLICA_MISSING | prp.FLAG_TIMEBASE_LOST
        cut = missing | prp.FLAG_RESET
        bad = missing | prp.FLAG_BAD_PACKET
        expected = [cut | prp.FLAG_BAD_PACKET] * 4 + [bad, cut | prp.FLAG_BAD_PACKET, bad, cut, bad]
        expected += [cut | prp.FLAG_BAD_PACKET] * 2 + [cut, cut, prp.FLAG_TIMEBASE_LOST, cut]
        expected += [prp.FLAG_TIMEBASE_LOST | prp.FLAG_RESET]
        flags = [report["flags"] for report in model.report_log]
        self.assertEqual(flags, [flag for flag in expected for _ in range(2)])


class LoopWrittenTest(unittest.TestCase):
    def smoke(self):
        case = gen_cases.build_smoke(32)
        length = int(case.dry_run(20 * prp.SYMBOL_LENGTH).end_time) + 400
        samples_i, samples_q = gen_cases.render(case.satellites, case.grid_start, length, case.seed)
        return case, samples_i, samples_q

    def test_planted_loop_state_is_ignored(self):
        case, samples_i, samples_q = self.smoke()
        clean = case.run(samples_i, samples_q, compute=True)
        planted = prp.PrpModel(case.lags, samples_i, samples_q)
        content = gen_cases.state_table_content(case, 64, 256)
        planted.table = [content[8 * slot:8 * slot + 8] for slot in range(prp.SLOTS)]
        self.assertEqual(prp.unpack_entry(prp.LOOP_FIELDS, planted.table[0][prp.KIND_LOOP])["start"], 1)
        gains = prp.unpack_entry(prp.GAINS_FIELDS, planted.table[3][prp.KIND_GAINS])
        self.assertEqual((gains["start"], gains["enable"]), (gen_cases.TABLE_FILL, 1))
        self.assertEqual(prp.unpack_entry(prp.LOOP_FIELDS, planted.table[3][prp.KIND_LOOP])["start"],
                         gen_cases.TABLE_FILL)
        planted.simulate([(at, beats) for at, beats, _ in case.cfg], [(at, beats) for at, beats, _ in case.rep])
        self.assertEqual(planted.results, clean.results)
        self.assertEqual(planted.loop_written, [True, False, False] + [False] * 5)

    def test_loop_state_counts_once_written(self):
        case, samples_i, samples_q = self.smoke()
        model = case.run(samples_i, samples_q, compute=True)
        first, second = [entry for entry in model.slot_log if entry["slot"] == 0]
        self.assertEqual(first["prediction"]["corr_d"], 0)
        self.assertEqual(second["prediction"]["corr_d"], model.loop_log[0]["corr_d"])
        self.assertNotEqual(second["prediction"]["corr_d"], 0)


class CombinedResetTest(unittest.TestCase):
    def setUp(self):
        self.case = gen_cases.build_combined_reset(32)
        length = int(self.case.dry_run(20 * prp.SYMBOL_LENGTH).end_time) + 400
        self.samples = gen_cases.render(self.case.satellites, self.case.grid_start, length, self.case.seed)
        self.model = self.case.run(*self.samples, compute=True)
        self.reset_at = self.case.event_points[0]

    def test_case_is_free_of_hazards(self):
        self.assertEqual(self.model.hazards(), [])
        self.assertEqual([entry["skip"] for entry in self.model.slot_log], [0] * 12)
        self.assertEqual(self.model.reset_log[0]["domain"], prp.ALL)

    def test_loops_start_again_from_zero(self):
        after = [entry for entry in self.model.slot_log if entry["start"] > self.reset_at]
        before = [entry for entry in self.model.slot_log if entry["start"] < self.reset_at]
        self.assertEqual(len(after), 6)
        for entry in before[3:] + after[3:]:
            self.assertNotEqual(entry["prediction"]["corr_d"], 0)
        for entry in before[:3] + after[:3]:
            self.assertEqual((entry["prediction"]["corr_d"], entry["prediction"]["corr_p"]), (0, 0))

    def test_results_after_the_reset_match_a_fresh_block(self):
        # The same packets from the reset on, played by a block that has
        # never run, give the same results.
        fresh = prp.PrpModel(self.case.lags, *self.samples)
        later = [(at, beats) for at, beats, _ in self.case.cfg if at > self.reset_at]
        replicas = [(at, beats) for at, beats, _ in self.case.rep if at > self.reset_at]
        fresh.simulate(later, replicas)
        count = len(fresh.results)
        self.assertEqual(count, 6 * (32 + 3))
        self.assertEqual(self.model.results[-count:], fresh.results)

    def test_reset_clears_what_the_specification_says(self):
        zeros = np.zeros(10, dtype=np.int64)
        model = prp.PrpModel(32, zeros, zeros)
        packets = [(0, prp.segments_packet(2, 11, 12)), (0, prp.gains_packet(2, gen_cases.gains_entry(1, 1))),
                   (0, prp.control_packet(0, clear=1))]
        model.simulate(packets, [], [(100, prp.ALL, None)])
        self.assertEqual(model.active_set, [0] * prp.SLOTS)
        self.assertEqual(model.loop_written, [False] * prp.SLOTS)
        self.assertEqual(model.sticky, prp.FLAG_TIMEBASE_LOST)
        self.assertEqual(model.table[2][:5], [0, 0, 11, 12, gen_cases.gains_entry(1, 1)])
        self.assertIsNone(model.schedule)

    def test_reset_while_running_is_refused(self):
        case = gen_cases.build_combined_reset(32)
        case.resets = [(case.event_points[0] - 2000, prp.ALL, None)]
        with self.assertRaises(prp.ModelError):
            case.dry_run(20 * prp.SYMBOL_LENGTH)


class ReplicaOverlapCaseTest(unittest.TestCase):
    def test_flags_of_the_rounds(self):
        case = gen_cases.build_replica_overlap(32)
        model = case.dry_run(32 * prp.SYMBOL_LENGTH)
        self.assertEqual(model.hazards(), [])
        gen_cases.cut_rows(case, model)
        missing = prp.FLAG_REPLICA_MISSING | prp.FLAG_TIMEBASE_LOST
        cut = missing | prp.FLAG_RESET
        bad = missing | prp.FLAG_BAD_PACKET
        expected = [missing, cut, cut, cut, missing, cut, cut, bad, bad]
        flags = [report["flags"] for report in model.report_log]
        self.assertEqual(flags, [flag for flag in expected for _ in range(2)])


class CaseTest(unittest.TestCase):
    def test_smoke_case_is_free_of_hazards(self):
        case = gen_cases.build_smoke(32)
        length = int(case.dry_run(20 * prp.SYMBOL_LENGTH).end_time) + 400
        samples_i, samples_q = gen_cases.render(case.satellites, case.grid_start, length, case.seed)
        model = case.run(samples_i, samples_q, compute=True)
        self.assertEqual(model.hazards(), [])
        self.assertEqual(len(model.results), 6 * (32 + 3))
        self.assertEqual([entry["skip"] for entry in model.slot_log], [0] * 6)


class PredictorWaitTest(unittest.TestCase):
    def test_loop_on_before_makes_the_predictor_wait(self):
        case = gen_cases.build_smoke(32)
        model = case.dry_run(20 * prp.SYMBOL_LENGTH)
        reads = [(read[0], read[1]) for read in model.unwaited_reads]
        self.assertEqual(reads.count((0, case.symbol_number(1))), 0)
        self.assertEqual(reads.count((1, case.symbol_number(1))), 1)


class LoopEnableTest(unittest.TestCase):
    def play(self, period_ps, blank=True):
        case = gen_cases.build_loop_enable(32, period_ps)
        length = int(case.dry_run(32 * prp.SYMBOL_LENGTH).end_time) + 400
        samples_i, samples_q = gen_cases.render(case.satellites, case.grid_start, length, case.seed)
        for low, high in case.blanks if blank else []:
            samples_i[low:high] = 0
            samples_q[low:high] = 0
        return case, case.run(samples_i, samples_q, compute=True)

    def test_case_is_free_of_hazards(self):
        for period_ps, plays in gen_cases.LOOP_ENABLE_PLAYS.items():
            with self.subTest(period_ps=period_ps):
                case, model = self.play(period_ps)
                self.assertEqual(model.hazards(), [])
                self.assertEqual(len(model.results), 4 * len(plays) * (32 + 3))
                self.assertEqual([entry["skip"] for entry in model.slot_log], [0] * 4 * len(plays))

    def test_first_update_writes_zero_state(self):
        for period_ps, plays in gen_cases.LOOP_ENABLE_PLAYS.items():
            with self.subTest(period_ps=period_ps):
                case, model = self.play(period_ps)
                for slot, _, _ in plays:
                    first, second = [entry for entry in model.loop_log if entry["slot"] == slot]
                    self.assertEqual((first["e_d"], first["e_p"], first["corr_d"], first["corr_p"]), (0, 0, 0, 0))
                    self.assertNotEqual(second["corr_d"], 0)

    def test_second_run_does_not_wait(self):
        for period_ps, plays in gen_cases.LOOP_ENABLE_PLAYS.items():
            with self.subTest(period_ps=period_ps):
                case, model = self.play(period_ps)
                unwaited = {(read[0], read[1]) for read in model.unwaited_reads}
                for slot, _, _ in plays:
                    symbols = sorted({entry["symbol"] for entry in model.slot_log if entry["slot"] == slot})
                    self.assertIn((slot, symbols[1]), unwaited)
                    self.assertIn(slot, [change[0] for change in model.loop_changes])

    # The model's timing is that of the 1.0 ns core, so its windows place the
    # read on the write in that case only.
    def test_reads_that_differ_are_refused(self):
        case, model = self.play(1000, blank=False)
        hazards = [hazard for hazard in model.hazards() if "before or after the update" in hazard]
        self.assertEqual(len(hazards), len(gen_cases.LOOP_ENABLE_PLAYS[1000]))

    def test_only_the_blanked_entries_predict_alike(self):
        for period_ps, plays in gen_cases.LOOP_ENABLE_PLAYS.items():
            for blank in (True, False):
                with self.subTest(period_ps=period_ps, blank=blank):
                    case, model = self.play(period_ps, blank)
                    for slot, _, _ in plays:
                        change = [entry for entry in model.loop_changes if entry[0] == slot][0]
                        read = [entry for entry in model.unwaited_reads if entry[0] == slot and entry[1] > change[1]][0]
                        old = prp.predict(*read[4:7], change[3][0], read[1], read[7], change[3][1])
                        new = prp.predict(*read[4:7], change[4][0], read[1], read[7], change[4][1])
                        self.assertEqual(old == new, blank)

    def test_start_numbers_match_the_planted_content(self):
        content = gen_cases.state_table_content(gen_cases.build_smoke(32), 64, 256)
        for period_ps, plays in gen_cases.LOOP_ENABLE_PLAYS.items():
            with self.subTest(period_ps=period_ps):
                case = gen_cases.build_loop_enable(32, period_ps)
                for slot, _, _ in plays:
                    planted = prp.unpack_entry(prp.LOOP_FIELDS, content[8 * slot + prp.KIND_LOOP])["start"]
                    sent = [beats[1][0] & 0xFF for _, beats, _ in case.cfg
                            if gen_cases.packet_kind(beats) == prp.GAINS and (beats[0][0] >> 48) & 0x7 == slot]
                    self.assertEqual(set(sent), {planted})

    def test_each_period_has_its_case(self):
        self.assertEqual(set(gen_cases.LOOP_ENABLE_PLAYS), set(gen_cases.LOOP_ENABLE_ALIGNMENT))
        self.assertEqual(set(gen_cases.LOOP_ENABLE_PLAYS), set(gen_cases.LOOP_ENABLE_CASES))
        for name in gen_cases.LOOP_ENABLE_CASES.values():
            self.assertIn(name, gen_cases.BUILDERS)



# SCHEDULE CONTROL
# Small dry-run cases on two or three slots without loops, with a replica
# for each symbol that the schedule processes.
def control_case(name, mask, p_sym, indices, loops=(), run=True, seed=111):
    satellites = gen_cases.make_satellites(3, seed)
    case = gen_cases.Case(name, 32, grid_start=200, base_symbol=0x0500, satellites=satellites, seed=seed + 1)
    slots = {slot: satellites[slot] for slot in range(3) if (mask >> slot) & 1}
    gen_cases.configure_slots(case, 0, slots, ref_index=4, loops=set(loops))
    case.schedule(0, indices[0], mask, 1, p_sym, 1)
    if run:
        case.send(0, prp.control_packet(1, clear=1), "CONTROL clear flags and run")
    for index in indices:
        for slot, satellite in slots.items():
            case.assign(index, slot, satellite)
        case.replica(index)
    return case


def processed(model):
    return sorted({entry["symbol"] for entry in model.slot_log})


def slot_starts(model, symbol):
    return [entry["start"] for entry in model.slot_log if entry["symbol"] == symbol]


LENGTH = 14 * prp.SYMBOL_LENGTH


class StopTest(unittest.TestCase):
    def test_stop_between_occasions_ends_with_the_occasion_before(self):
        case = control_case("gap", 0x03, 3, [1, 4, 7])
        dry = case.dry_run(LENGTH)
        last = slot_starts(dry, case.symbol_number(1))[-1]
        due = case.symbol_start(4)
        case.send((last + due) / 2, prp.control_packet(0), "CONTROL stop between occasions")
        model = case.dry_run(LENGTH)
        self.assertEqual(processed(model), [case.symbol_number(1)])
        self.assertEqual(model.hazards(), [])
        self.assertFalse(model.running)
        self.assertLess(model.stop_log[0], due)

    def test_stop_after_the_last_slot_lets_a_due_occasion_run(self):
        # With P = M the next occasion is due before the last slot begins,
        # and the loop wait of slot 0 does not hold the takeover back.
        case = control_case("due", 0x01, 1, [1, 2, 3], loops=(0,))
        dry = case.dry_run(LENGTH)
        last = slot_starts(dry, case.symbol_number(1))[-1]
        update = gen_cases.loop_time(dry, 0, case.symbol_number(1))
        self.assertGreater(update - last, 4 * prp.HAZARD_MARGIN)
        case.send(last + 2 * prp.HAZARD_MARGIN, prp.control_packet(0), "CONTROL stop before the loop update")
        model = case.dry_run(LENGTH)
        self.assertEqual(processed(model), [case.symbol_number(1), case.symbol_number(2)])
        self.assertEqual(model.hazards(), [])

    def test_stop_inside_an_occasion_ends_with_it(self):
        case = control_case("inside", 0x07, 3, [1, 4, 7])
        dry = case.dry_run(LENGTH)
        case.send(gen_cases.stop_point(dry, case, 4, 7), prp.control_packet(0), "CONTROL stop inside an occasion")
        model = case.dry_run(LENGTH)
        self.assertEqual(processed(model), [case.symbol_number(1), case.symbol_number(4)])
        self.assertEqual(model.hazards(), [])


class StopWindowTest(unittest.TestCase):
    def test_schedule_is_refused_until_the_stop_takes_effect(self):
        case = control_case("window", 0x07, 1, [1], run=False)
        run_at = case.symbol_start(1)
        case.send(run_at, prp.control_packet(1, clear=1), "CONTROL clear flags and run")
        case.send(run_at + 100, prp.control_packet(0), "CONTROL stop in occasion 0")
        case.schedule(run_at + 100, 5, 0x01, 1, 1, 1)
        dry = case.dry_run(LENGTH)
        starts = slot_starts(dry, case.symbol_number(1))
        self.assertEqual(len(starts), 3)

        # The predictor stages the last slot once the slot before it has
        # begun, and the sequencer takes it a slot later.
        taken = starts[1] + 70
        case.schedule(taken, 3, 0x07, 1, 1, 1)
        case.send(taken, prp.control_packet(1), "CONTROL run")
        case.send(taken, prp.control_packet(0), "CONTROL stop")
        case.replica(3, at=taken)
        model = case.dry_run(LENGTH)
        schedules = [record for record in model.cfg_log if record["kind"] == prp.SCHEDULE]
        self.assertEqual([record["bad"] for record in schedules], [False, True, False])
        self.assertEqual(model.schedule["first_sym"], case.symbol_number(3))
        self.assertEqual(processed(model), [case.symbol_number(1), case.symbol_number(3)])
        self.assertEqual(slot_starts(model, case.symbol_number(1)), starts)
        self.assertEqual(model.sticky, prp.FLAG_BAD_PACKET)
        self.assertLess(model.stop_log[0] + prp.HAZARD_MARGIN, taken)
        self.assertLess(taken, starts[2])
        self.assertEqual(model.hazards(), [])

    def test_run_before_the_stop_takes_effect_cancels_it(self):
        case = control_case("cancel", 0x07, 1, [1, 2, 3])
        dry = case.dry_run(LENGTH)
        case.send(gen_cases.stop_point(dry, case, 3, 4, final=True), prp.control_packet(0), "CONTROL stop")
        reference = case.dry_run(LENGTH)
        at = reference.eval_windows[0][3] + 100
        case.send(at, prp.control_packet(0), "CONTROL stop in occasion 0")
        case.send(at, prp.control_packet(1), "CONTROL run")
        model = case.dry_run(LENGTH)
        self.assertEqual(processed(model), [case.symbol_number(index) for index in (1, 2, 3)])
        self.assertEqual(model.results, reference.results)
        self.assertEqual([entry["start"] for entry in model.slot_log], [entry["start"] for entry in reference.slot_log])
        self.assertEqual(model.hazards(), [])


class EmptyMaskTest(unittest.TestCase):
    def test_empty_mask_steps_through_occasions_until_stopped(self):
        zeros = np.zeros(8000, dtype=np.int64)
        model = prp.PrpModel(32, zeros, zeros)
        packets = [(0, prp.schedule_packet(1000, 5, 0x00, 1, 1, 1)), (0, prp.control_packet(1, clear=1)),
                   (3000, prp.control_packet(0))]
        model.simulate(packets, [])
        self.assertFalse(model.running)
        self.assertEqual([window[2] for window in model.boundary_windows], [6])
        self.assertLess(model.stop_log[0], 1000 + 2 * prp.SYMBOL_LENGTH)
        self.assertEqual(model.results, [])
        self.assertEqual(model.hazards(), [])

class LoopOwedTest(unittest.TestCase):
    # Slot 2 correlates symbol A with its loop off, and the run stops. GAINS
    # then turns the loop on and a second run takes symbols B and C from
    # windows already in the ring, so B begins before A's update and two
    # updates are owed when C is evaluated. C has no replica.
    def case(self):
        satellites = gen_cases.make_satellites(3, 121)
        case = gen_cases.Case("owed", 32, grid_start=200, base_symbol=0x0900, satellites=satellites, seed=122)
        gen_cases.configure_slots(case, 0, {2: satellites[2]}, ref_index=2, loops=set(), errors={2: (0.3, 0.03)})
        case.schedule(0, 1, 0x04, 1, 1, 1)
        for index in (1, 2):
            case.assign(index, 2, satellites[2])
            case.replica(index)
        start = case.symbol_start(3) + 1300
        case.send(start, prp.control_packet(1, clear=1), "CONTROL clear flags and run")
        case.send(start, prp.control_packet(0), "CONTROL stop")
        case.send(start + 75, prp.gains_packet(2, gen_cases.gains_entry(1, 1)), "GAINS slot 2 loop on")
        case.schedule(start + 75, 2, 0x04, 1, 1, 1)
        case.send(start + 75, prp.control_packet(1), "CONTROL run")
        case.send(start + 300, prp.control_packet(0), "CONTROL stop after C")
        return case

    def test_wait_covers_every_owed_update(self):
        case = self.case()
        model = case.dry_run(LENGTH)
        symbols = [case.symbol_number(index) for index in (1, 2, 3)]
        self.assertEqual(processed(model), symbols)
        updates = {symbol: time for slot, symbol, time in model.loop_windows if slot == 2}
        begin_b = slot_starts(model, symbols[1])[0]
        self.assertLess(begin_b, updates[symbols[0]])
        evaluated_c = [window[3] for window in model.eval_windows if window[1] == symbols[2]][0] - prp.EVAL_SAMPLES
        self.assertGreaterEqual(evaluated_c, updates[symbols[1]])
        self.assertEqual(model.hazards(), [])

    def test_prediction_takes_the_last_update(self):
        case = self.case()
        samples_i, samples_q = gen_cases.render(case.satellites, case.grid_start, 7 * prp.SYMBOL_LENGTH, case.seed)
        model = case.run(samples_i, samples_q, compute=True)
        corr = {entry["symbol"]: entry["corr_d"] for entry in model.loop_log}
        symbol_a, symbol_b, symbol_c = [case.symbol_number(index) for index in (1, 2, 3)]
        predicted = [entry["prediction"]["corr_d"] for entry in model.slot_log if entry["symbol"] == symbol_c][0]
        self.assertNotEqual(corr[symbol_a], corr[symbol_b])
        self.assertEqual(predicted, corr[symbol_b])


class SlotMaskTest(unittest.TestCase):
    def test_slots_5_to_7_above_64_lags_are_a_bad_packet(self):
        zeros = np.zeros(10, dtype=np.int64)
        for lags, bad in ((96, True), (66, True), (64, False)):
            with self.subTest(lags=lags):
                model = prp.PrpModel(lags, zeros, zeros)
                packets = [(0, prp.control_packet(0, clear=1)), (0, prp.schedule_packet(5000, 7, 0x1F, 1, 1, 1)),
                           (0, prp.schedule_packet(6000, 9, 0x21, 1, 1, 1))]
                model.simulate(packets, [])
                self.assertEqual([record["bad"] for record in model.cfg_log], [False, False, bad])
                self.assertEqual(model.sticky, prp.FLAG_BAD_PACKET if bad else 0)
                self.assertEqual(model.schedule["sat_mask"], 0x1F if bad else 0x21)


class ReplicaBufferTest(unittest.TestCase):
    def test_schedule_below_the_stopped_one_gets_both_buffers(self):
        # Segments without rates put every symbol's window 30 samples after
        # its useful part, whatever its number.
        case = control_case("below", 0x03, 1, [1, 2])
        flat = prp.pack_entry(prp.DELAY_FIELDS, d0=30 << 28)
        case.cfg = [(at, prp.segments_packet((beats[0][0] >> 48) & 0x7, flat, 0), "SEGMENTS without rates")
                    if gen_cases.packet_kind(beats) == prp.SEGMENTS else (at, beats, note)
                    for at, beats, note in case.cfg]
        dry = case.dry_run(LENGTH)
        case.send(gen_cases.stop_point(dry, case, 2, 3, final=True), prp.control_packet(0), "CONTROL stop")
        dry = case.dry_run(LENGTH)
        restart = dry.end_time + 2 * prp.HAZARD_MARGIN
        low = prp.wrap(case.symbol_number(5) - 15051, 16)
        case.send(restart, prp.schedule_packet(case.symbol_start(5), low, 0x03, 1, 1, 1), "SCHEDULE below")
        case.send(restart, prp.control_packet(1), "CONTROL run")
        zeros = [np.zeros(prp.USEFUL_LENGTH, dtype=np.int64)] * prp.SLOTS
        for offset in (0, 1):
            case.rep.append((int(restart), prp.replica_packet(low + offset, zeros, zeros), "symbol %d" % (low + offset)))
        dry = case.dry_run(LENGTH)
        later = gen_cases.boundary_window(dry, low + 1)[1]
        closing = gen_cases.boundary_window(dry, low + 2)[0]
        case.send((later + closing) / 2, prp.control_packet(0), "CONTROL stop")
        model = case.dry_run(LENGTH)
        self.assertEqual(processed(model)[-2:], [low, low + 1])
        skips = {entry["symbol"]: entry["skip"] for entry in model.slot_log}
        self.assertEqual((skips[low], skips[low + 1]), (0, 0))
        self.assertEqual(model.hazards(), [])

    def test_replicas_beyond_the_stop_are_freed_by_a_schedule_below(self):
        # The stop ends the schedule with symbol 2, while the replicas of
        # symbols 3 and 4 are sent. The new schedule lies 10,175 below and
        # sends no replica for its first symbol.
        case = control_case("beyond", 0x03, 1, [1, 2, 3, 4])
        flat = prp.pack_entry(prp.DELAY_FIELDS, d0=30 << 28)
        case.cfg = [(at, prp.segments_packet((beats[0][0] >> 48) & 0x7, flat, 0), "SEGMENTS without rates")
                    if gen_cases.packet_kind(beats) == prp.SEGMENTS else (at, beats, note)
                    for at, beats, note in case.cfg]
        dry = case.dry_run(LENGTH)
        case.send(gen_cases.stop_point(dry, case, 2, 3, final=True), prp.control_packet(0), "CONTROL stop")
        dry = case.dry_run(LENGTH)
        self.assertEqual(processed(dry)[-1], case.symbol_number(2))
        restart = dry.end_time + 2 * prp.HAZARD_MARGIN
        low = prp.wrap(case.symbol_number(5) - 10175, 16)
        case.send(restart, prp.schedule_packet(case.symbol_start(5), low, 0x03, 1, 1, 1), "SCHEDULE below")
        case.send(restart, prp.control_packet(1), "CONTROL run")
        zeros = [np.zeros(prp.USEFUL_LENGTH, dtype=np.int64)] * prp.SLOTS
        for offset in (1, 2, 3):
            case.rep.append((int(restart), prp.replica_packet(low + offset, zeros, zeros), "symbol %d" % (low + offset)))
        dry = case.dry_run(LENGTH)
        later = gen_cases.boundary_window(dry, low + 3)[1]
        closing = gen_cases.boundary_window(dry, low + 4)[0]
        case.send((later + closing) / 2, prp.control_packet(0), "CONTROL stop")
        model = case.dry_run(LENGTH)
        self.assertEqual(processed(model)[-4:], [low, low + 1, low + 2, low + 3])
        skips = {entry["symbol"]: entry["skip"] for entry in model.slot_log}
        self.assertEqual([skips[low + offset] for offset in range(4)], [prp.FLAG_REPLICA_MISSING, 0, 0, 0])
        self.assertEqual(model.hazards(), [])


# REPLICAS AT A FIRST SLOT
def flat_segments(case):
    flat = prp.pack_entry(prp.DELAY_FIELDS, d0=30 << 28)
    case.cfg = [(at, prp.segments_packet((beats[0][0] >> 48) & 0x7, flat, 0), "SEGMENTS without rates")
                if gen_cases.packet_kind(beats) == prp.SEGMENTS else (at, beats, note)
                for at, beats, note in case.cfg]


def skips_after(model, time):
    return {entry["symbol"]: entry["skip"] for entry in model.slot_log if entry["start"] > time}


def written_after(model, time):
    return [record for record in model.rep_log if record["began"] >= time]


class ReplicaRefusalTest(unittest.TestCase):
    # A one-symbol schedule of L stops while the replicas of L + 1 and L + 2
    # are sent, so the buffers hold L and L + 1 and the header of L + 2
    # waits. The new schedule runs from L - 2, and firmware sends its
    # replicas from S1 on.
    def restart(self, m_sym, stop_at_once):
        case = control_case("restart", 0x03, 1, [3, 4, 5])
        flat_segments(case)
        dry = case.dry_run(LENGTH)
        case.send(gen_cases.stop_point(dry, case, 3, 4, final=True), prp.control_packet(0), "CONTROL stop")
        dry = case.dry_run(LENGTH)
        self.assertEqual(processed(dry), [case.symbol_number(3)])
        restart = dry.end_time + 2 * prp.HAZARD_MARGIN
        first = case.symbol_number(1)
        case.send(restart, prp.schedule_packet(case.symbol_start(6), first, 0x03, m_sym, m_sym, 1),
                  "SCHEDULE from L - 2")
        case.send(restart, prp.control_packet(1), "CONTROL run")
        if stop_at_once:
            case.send(restart, prp.control_packet(0), "CONTROL stop in occasion 0")
        zeros = [np.zeros(prp.USEFUL_LENGTH, dtype=np.int64)] * prp.SLOTS
        for offset in (1, 2, 3):
            case.rep.append((int(restart), prp.replica_packet(first + offset, zeros, zeros), "S%d" % offset))
        if not stop_at_once:
            dry = case.dry_run(LENGTH)
            later = gen_cases.boundary_window(dry, first + 3)[1]
            closing = gen_cases.boundary_window(dry, first + 4)[0]
            case.send((later + closing) / 2, prp.control_packet(0), "CONTROL stop after S3")
        return case, restart, first

    def test_restart_below_frees_both_buffers_and_refuses_the_waiting_packet(self):
        case, restart, first = self.restart(1, stop_at_once=False)
        model = case.dry_run(LENGTH)
        skips = skips_after(model, restart)
        self.assertEqual([skips.get(first + offset) for offset in range(4)], [prp.FLAG_REPLICA_MISSING, 0, 0, 0])

        # S1 and S2 are both written before S1 is due, so S0 left no buffer
        # kept, and L + 2 was refused at S0's first slot.
        s0_start = slot_starts(model, first)[0]
        s1_start = slot_starts(model, first + 1)[0]
        written = written_after(model, restart)
        self.assertEqual([record["symbol"] for record in written], [first + 1, first + 2, first + 3])
        self.assertLess(written[1]["done"] + prp.HAZARD_MARGIN, s1_start)
        self.assertEqual([(record["symbol"], record["began"]) for record in model.rep_refusals],
                         [(first + 4, s0_start)])

        # The arrival check keys replicas by number, so the resent replica of
        # L is held against the first schedule's use of L.
        self.assertEqual(model.hazards(), ["replica of symbol %d arrives within %d samples of its use"
                                           % (first + 2, prp.HAZARD_MARGIN)])

    def test_replica_sent_again_is_refused_once_old(self):
        case = control_case("again", 0x03, 1, [1, 2, 3, 4, 5, 6])
        case.replica(2, at=case.symbol_start(3) + 10, note="S1 again")
        dry = case.dry_run(LENGTH)
        case.send(gen_cases.stop_point(dry, case, 6, 7, final=True), prp.control_packet(0), "CONTROL stop")
        model = case.dry_run(LENGTH)
        symbols = [case.symbol_number(index) for index in range(1, 7)]
        self.assertEqual(processed(model), symbols)
        self.assertEqual([entry["skip"] for entry in model.slot_log], [0] * 12)
        self.assertEqual([record["symbol"] for record in model.rep_log], symbols)
        self.assertEqual([(record["symbol"], record["began"]) for record in model.rep_refusals],
                         [(symbols[1], slot_starts(model, symbols[3])[0])])
        self.assertEqual(model.hazards(), [])

    # A stop sent with the run ends the schedule with occasion 0. With two
    # symbols to an occasion S1 still needs a buffer, so L + 2 is refused;
    # with one, S0 is the last symbol and L + 2 is kept.
    def test_stop_pending_refuses_only_while_the_occasion_goes_on(self):
        case, restart, first = self.restart(2, stop_at_once=True)
        model = case.dry_run(LENGTH)
        skips = skips_after(model, restart)
        self.assertEqual([skips.get(first + offset) for offset in range(3)], [prp.FLAG_REPLICA_MISSING, 0, None])
        s0_start = slot_starts(model, first)[0]
        self.assertEqual([(record["symbol"], record["began"]) for record in model.rep_refusals],
                         [(first + 4, s0_start)])
        self.assertFalse(model.running)

        case, restart, first = self.restart(1, stop_at_once=True)
        model = case.dry_run(LENGTH)
        skips = skips_after(model, restart)
        self.assertEqual([skips.get(first + offset) for offset in range(2)], [prp.FLAG_REPLICA_MISSING, None])
        s0_start = slot_starts(model, first)[0]
        written = written_after(model, restart)
        self.assertEqual([(record["symbol"], record["began"]) for record in written[:1]], [(first + 4, s0_start)])
        self.assertEqual(model.rep_refusals, [])
        self.assertFalse(model.running)

    # Replicas sent at once leave a header waiting at S0, which S1 takes.
    def test_in_order_stream_is_not_affected(self):
        for mask, p_sym, paced in ((0x03, 1, True), (0x03, 1, False), (0x07, 3, True), (0x07, 3, False)):
            with self.subTest(mask=mask, p_sym=p_sym, paced=paced):
                indices = list(range(1, 1 + 4 * p_sym, p_sym))
                case = control_case("order", mask, p_sym, indices)
                if not paced:
                    case.rep = [(0, beats, note) for _, beats, note in case.rep]
                dry = case.dry_run(LENGTH)
                case.send(gen_cases.stop_point(dry, case, indices[-1], indices[-1] + p_sym, final=True),
                          prp.control_packet(0), "CONTROL stop")
                model = case.dry_run(LENGTH)
                symbols = [case.symbol_number(index) for index in indices]
                self.assertEqual(processed(model), symbols)
                self.assertEqual({entry["skip"] for entry in model.slot_log}, {0})
                self.assertEqual([record["symbol"] for record in model.rep_log], symbols)
                self.assertEqual(model.rep_refusals, [])
                self.assertEqual(model.hazards(), [])


if __name__ == "__main__":
    unittest.main()
