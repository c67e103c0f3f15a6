import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ldpc_model as m
import numpy as np


def sent_llr(symbols, magnitude):
    bits = (symbols[:, None] >> np.arange(4)) & 1
    return np.where(bits == 1, -magnitude, magnitude)


class FieldTest(unittest.TestCase):
    def test_reduction(self):
        self.assertEqual(m.MUL[2, 8], 3)
        self.assertEqual(m.MUL[8, 8], 12)
        self.assertEqual(m.MUL[15, 15], 10)

    def test_generator_order(self):
        powers = [1]
        for _ in range(15):
            powers.append(int(m.MUL[powers[-1], 2]))
        self.assertEqual(sorted(powers[:15]), list(range(1, 16)))
        self.assertEqual(powers[15], 1)

    def test_field_laws(self):
        a, b, c = np.meshgrid(np.arange(16), np.arange(16), np.arange(16), indexing="ij")
        self.assertTrue(np.array_equal(m.MUL, m.MUL.T))
        self.assertTrue(np.array_equal(m.MUL[m.MUL[a, b], c], m.MUL[a, m.MUL[b, c]]))
        self.assertTrue(np.array_equal(m.MUL[a, b ^ c], m.MUL[a, b] ^ m.MUL[a, c]))
        self.assertTrue(np.all(m.MUL[np.arange(1, 16), m.INV[1:]] == 1))
        self.assertTrue(np.all(m.MUL[0] == 0))


class EncoderTest(unittest.TestCase):
    def test_zero_syndrome(self):
        rng = np.random.default_rng(11)
        code = m.random_table(rng)
        for _ in range(3):
            payload = rng.integers(0, 16, m.PAYLOAD_SYMBOLS)
            symbols = code.encode(payload)
            self.assertTrue(np.array_equal(symbols[:m.PAYLOAD_SYMBOLS], payload))
            self.assertFalse(np.any(code.syndrome(symbols)))

    def test_singular_parity_rejected(self):
        rng = np.random.default_rng(12)
        code = m.random_table(rng)
        coef = code.coef.copy()
        coef[[64, 65, 70, 71]] = [3, 5, 6, 10]
        self.assertEqual(m.MUL[3, 10], m.MUL[6, 5])
        self.assertFalse(m.parity_invertible(coef))
        with self.assertRaises(ValueError):
            m.Code(code.shift, coef).parity_inverse()


class ExtraColumnTest(unittest.TestCase):
    def test_equal_elements_at_different_slots(self):
        copy = m.pack_copy([(3, 5, 2), (6, 5, 11), (7, 9, 4), (8, 12, 7)])
        extra = m.extra_column(copy, 5)
        self.assertEqual(extra[0], 0)
        self.assertEqual(extra[5], 3)
        self.assertNotIn(6, extra)

    def test_own_slot_excluded(self):
        copy = m.pack_copy([(3, 5, 2), (6, 5, 11), (7, 9, 4), (8, 12, 7)])
        extra = m.extra_column(copy, 2)
        self.assertEqual(extra[5], 6)
        self.assertEqual(extra[9 ^ 5], 7)
        self.assertEqual(extra[1], 8 + m.K_MISSING)


class MergeTest(unittest.TestCase):
    def test_order_free(self):
        rng = np.random.default_rng(13)
        devs = [int(v) for v in rng.integers(0, 1 << 36, m.SLOTS)]
        syns = [int(v) for v in rng.integers(0, 16, m.SLOTS)]
        results = set()
        for _ in range(4):
            copy = m.EMPTY_COPY
            for position, p in enumerate(rng.permutation(m.SLOTS)):
                copy = m.merge(copy, devs[p], int(p), syns[p], position == 0)
            results.add(copy)
        self.assertEqual(len(results), 1)

    def test_first_slot_starts_empty(self):
        dev = m.column_update(0x249, 0, 7, 9, 0, 0, 3, True)[1]
        self.assertEqual(m.merge(0x0123456789ABCDEF, dev, 3, 6, True),
                         m.merge(m.EMPTY_COPY, dev, 3, 6, False))


class DecoderTest(unittest.TestCase):
    def test_single_error_among_ties(self):
        rng = np.random.default_rng(14)
        code = m.random_table(rng)
        symbols = code.encode(rng.integers(0, 16, m.PAYLOAD_SYMBOLS))
        llr = sent_llr(symbols, 3)
        llr[1000, 2] = -llr[1000, 2]
        llr12 = m.pack_llr(llr)

        z, status = m.decode(code, llr12, 5)
        self.assertTrue(np.array_equal(z, symbols))
        self.assertEqual(m.status_fields(status), (2, 1, 0))

        # with a missing element read as 31 the error spreads to good neighbours
        z, status = m.decode(code, llr12, 2, k_missing=m.REL_MAX)
        self.assertGreater(np.count_nonzero(z != symbols), 1)
        self.assertEqual(m.status_fields(status)[1], 0)

    def test_low_noise_run(self):
        rng = np.random.default_rng(15)
        code = m.random_table(rng)
        sigma = m.sigma_from_ebn0(6.5)
        for _ in range(3):
            symbols = code.encode(rng.integers(0, 16, m.PAYLOAD_SYMBOLS))
            z, status = m.decode(code, m.channel(symbols, sigma, rng), 10)
            self.assertEqual(m.status_fields(status)[1:], (1, 0))
            self.assertTrue(np.array_equal(z, symbols))


class StreamTest(unittest.TestCase):
    def test_input_round_trip(self):
        rng = np.random.default_rng(16)
        llr12 = rng.integers(0, 1 << 12, m.SYMBOLS)
        beats = m.input_beats(llr12)
        self.assertEqual([last for last, _ in beats].count(1), 1)
        self.assertEqual(beats[-1][0], 1)
        codewords = m.frame_codewords(beats)
        self.assertEqual(len(codewords), 1)
        self.assertTrue(np.array_equal(codewords[0], llr12))

    def test_framing_errors_dropped(self):
        rng = np.random.default_rng(17)
        llr12 = rng.integers(0, 1 << 12, m.SYMBOLS)
        good = m.input_beats(llr12)
        early = good[:10] + [(1, 0)]
        unterminated = [(0, data) for _, data in good]

        # a codeword without its last beat also takes the next codeword down with it
        for beats in (early + good, unterminated + good + good):
            codewords = m.frame_codewords(beats)
            self.assertEqual(len(codewords), 1)
            self.assertTrue(np.array_equal(codewords[0], llr12))

    def test_output_beats(self):
        z = np.arange(m.SYMBOLS) % 16
        beats = m.output_beats(z, 0x1_0102)
        self.assertEqual(len(beats), 129)
        self.assertEqual(beats[0], (0, 0xFEDCBA9876543210))
        self.assertEqual(beats[-1], (1, 0x1_0102))


if __name__ == "__main__":
    unittest.main()
