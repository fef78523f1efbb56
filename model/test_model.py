import bisect
import math
import random
import unittest
from fractions import Fraction

import attn_model as model


# INDEPENDENT REFERENCES

def e4m3_fraction(code):
    # OCP E4M3 with bias 7, NaN codes taken as zero
    if code in (0x7F, 0xFF):
        return Fraction(0)
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    fraction = Fraction(code & 0x7, 8)
    if exponent == 0:
        return sign * fraction * Fraction(1, 64)
    return sign * (1 + fraction) * Fraction(2) ** (exponent - 7)


def bf16_fraction(code):
    sign = -1 if code & 0x8000 else 1
    exponent = (code >> 7) & 0xFF
    return sign * (1 + Fraction(code & 0x7F, 128)) * Fraction(2) ** (exponent - 127)


POSITIVE_BF16 = [(bf16_fraction(code), code) for code in range(0x0080, 0x7F80)]
POSITIVE_VALUES = [entry[0] for entry in POSITIVE_BF16]


def bf16_nearest(value):
    if value == 0:
        return 0x0000
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    place = bisect.bisect_left(POSITIVE_VALUES, magnitude)
    below_value, below_code = POSITIVE_BF16[place - 1]
    above_value, above_code = POSITIVE_BF16[place]
    if above_value == magnitude:
        return sign | above_code
    below_gap = magnitude - below_value
    above_gap = above_value - magnitude
    if below_gap < above_gap or (below_gap == above_gap and below_code % 2 == 0):
        return sign | below_code
    return sign | above_code


def float_attention(tokens, scale, table, q_index):
    queries = tokens[0:128]
    keys = tokens[128:256]
    values = tokens[256:384]
    q_values = [float(e4m3_fraction(code)) for code in queries[q_index]]
    logits = []
    for k_index in range(128):
        dot = sum(q * float(e4m3_fraction(code)) for q, code in zip(q_values, keys[k_index]))
        logits.append(dot * scale / 16384 + model.bias_value(table, q_index, k_index) / 256)
    top = max(logits)
    weights = [2.0 ** (logit - top) for logit in logits]
    total = sum(weights)
    outputs = []
    spreads = []
    sizes = []
    for dim in range(model.DIMS):
        column = [float(e4m3_fraction(values[k][dim])) for k in range(128)]
        outputs.append(sum(w * v for w, v in zip(weights, column)) / total)
        spreads.append(sum(w * abs(v) for w, v in zip(weights, column)) / total)
        sizes.append(sum(abs(v) for v in column))
    return outputs, spreads, sizes


def random_window(seed):
    source = random.Random(seed)
    finite = [code for code in range(256) if code not in (0x7F, 0xFF)]
    small = [code for code in finite if abs(e4m3_fraction(code)) <= 2]
    tokens = [[source.choice(small) for _ in range(model.DIMS)] for _ in range(384)]
    table = [[source.randint(-1024, 1024) for _ in range(15)] for _ in range(45)]
    return tokens, table


# INPUTS AND SCORES

class InputTest(unittest.TestCase):
    def test_every_e4m3_code(self):
        for code in range(256):
            with self.subTest(code=code):
                self.assertEqual(Fraction(model.UNITS[code], 512), e4m3_fraction(code))
                self.assertEqual(model.is_nan(code), code in (0x7F, 0xFF))
        self.assertEqual(model.UNITS[0x7E], 448 * 512)
        self.assertEqual(model.UNITS[0x01], 1)
        self.assertEqual(max(abs(value) for value in model.UNITS), 448 * 512)

    def test_nan_counts_as_zero(self):
        k_codes = [0x7E] * model.DIMS
        self.assertEqual(model.dot_product([0x7F] * 16 + [0xFF] * 16, k_codes), 0)
        self.assertEqual(model.pv_term(2048, 0x7F), 0)
        self.assertEqual(model.pv_term(2048, 0xFF), 0)

    def test_dot_product_extremes(self):
        self.assertEqual(model.dot_product([0x7E] * 32, [0x7E] * 32), 32 * 448 * 448 * 2 ** 18)
        self.assertEqual(model.dot_product([0x7E] * 32, [0xFE] * 32), -32 * 448 * 448 * 2 ** 18)
        self.assertEqual(model.dot_product([0x01] * 32, [0x81] * 32), -32)

    def test_score_rounding_and_saturation(self):
        self.assertEqual(model.scaled_score(1 << 9, 1 << 14), 1)
        self.assertEqual(model.scaled_score(-(1 << 9), 1 << 14), 0)
        self.assertEqual(model.scaled_score(-(1 << 9) - 1, 1 << 14), -1)
        self.assertEqual(model.scaled_score(32 * 448 * 448 * 2 ** 18, 0xFFFF), 32767)
        self.assertEqual(model.scaled_score(-32 * 448 * 448 * 2 ** 18, 0xFFFF), -32768)
        source = random.Random(3)
        for _ in range(2000):
            dot = source.randint(-(1 << 41), (1 << 41) - 1) >> source.randint(0, 40)
            scale = source.randint(0, 65535)
            exact = Fraction(dot * scale, 1 << 24) + Fraction(1, 2)
            expected = max(-32768, min(32767, math.floor(exact)))
            self.assertEqual(model.scaled_score(dot, scale), expected)

    def test_bias_address(self):
        self.assertEqual(model.bias_address(0, 0), (22, 7))
        self.assertEqual(model.bias_address(127, 0), (44, 14))
        self.assertEqual(model.bias_address(0, 127), (0, 0))
        self.assertEqual(model.bias_address(64 + 8 * 2 + 5, 8 * 4 + 1), (2 * 15 + 5, 11))
        addresses = {model.bias_address(q, k) for q in range(128) for k in range(128)}
        self.assertEqual(addresses, {(row, entry) for row in range(45) for entry in range(15)})

    def test_ceiling(self):
        self.assertEqual(model.ceil_score(32767), 128)
        self.assertEqual(model.ceil_score(-32768), -128)
        self.assertEqual(model.ceil_score(256), 1)
        self.assertEqual(model.ceil_score(257), 2)
        self.assertEqual(model.ceil_score(-1), 0)
        self.assertEqual(model.ceil_score(-256), -1)


# PROBABILITY

class ProbabilityTest(unittest.TestCase):
    def test_table(self):
        for k in range(64):
            self.assertEqual(model.EXP2_TABLE[k], math.floor(32768 * 2 ** (k / 64) + 0.5))
        self.assertEqual(model.EXP2_TABLE[64], 65536)
        for fraction in range(256):
            self.assertTrue(32768 <= model.exp2_interpolated(fraction) <= 65535)

    def test_fixed_points(self):
        self.assertEqual(model.probability(0), 2048)
        self.assertEqual(model.probability(-1), 2042)
        self.assertEqual(model.probability(-255), 1026)
        self.assertEqual(model.probability(-256), 1024)
        self.assertEqual(model.probability(-2816), 1)
        self.assertEqual(model.probability(-2817), 0)
        self.assertEqual(model.probability(-65536), 0)

    def test_close_to_exp2(self):
        for d in range(-65536, 1):
            exact = 2048 * 2.0 ** (d / 256)
            self.assertLess(model.probability(d) - exact, 0.2, d)
            self.assertLess(exact - model.probability(d), 1.0, d)

    def test_maximum_key_above_half(self):
        for s in range(-32768, 32768):
            maximum = model.ceil_score(s)
            self.assertGreaterEqual(model.probability(s - 256 * maximum), 1024)


# ACCUMULATE

class AccumulateTest(unittest.TestCase):
    def test_term_truncates_toward_minus_infinity(self):
        for code in range(256):
            for p in (0, 1, 2, 3, 5, 1023, 1024, 1026, 2047, 2048):
                exact = Fraction(p, 2048) * e4m3_fraction(code) * 2 ** 15
                self.assertEqual(model.pv_term(p, code), math.floor(exact), (code, p))

    def test_shift_saturation(self):
        lanes = [-(1 << 31), (1 << 31) - 1, -1, 1, 12345, -12345]
        terms = [0] * len(lanes)
        for h in (31, 32, 40, 256):
            shifted, normalizer = model.accumulate(lanes, 262144, terms, 1024, h)
            self.assertEqual(shifted, [-1, 0, -1, 0, 0, -1])
            self.assertEqual(normalizer, 1024)
        shifted, normalizer = model.accumulate(lanes, 262144, terms, 1024, 30)
        self.assertEqual(shifted, [-2, 1, -1, 0, 0, -1])
        self.assertEqual(normalizer, 1024)
        shifted, normalizer = model.accumulate(lanes, 262144, terms, 1024, 17)
        self.assertEqual(normalizer, 1026)
        self.assertEqual(model.rescale_shift(0), 0)
        self.assertEqual(model.rescale_shift(31), 31)
        self.assertEqual(model.rescale_shift(255), 31)


# BF16 OUTPUT

class OutputTest(unittest.TestCase):
    def test_ties_to_even(self):
        # 1 + 2^-8 lies halfway between 1.0 and the next value up
        self.assertEqual(model.output_bf16(32768 + 128, 2048), 0x3F80)
        self.assertEqual(model.output_bf16(32768 + 3 * 128, 2048), 0x3F82)
        self.assertEqual(model.output_bf16(32768 + 129, 2048), 0x3F81)
        self.assertEqual(model.output_bf16(-(32768 + 128), 2048), 0xBF80)
        self.assertEqual(model.output_bf16(-(32768 + 3 * 128), 2048), 0xBF82)
        self.assertEqual(model.output_bf16(65535, 2048), 0x4000)
        self.assertEqual(model.output_bf16(0, 1024), 0x0000)
        self.assertEqual(model.output_bf16(128 * 448 * 2 ** 15, 262144), 0x43E0)
        self.assertEqual(model.output_bf16(-128 * 448 * 2 ** 15, 262144), 0xC3E0)

    def test_against_nearest_search(self):
        source = random.Random(7)
        for _ in range(20000):
            lane = source.randint(-(1 << 31), (1 << 31) - 1) >> source.randint(0, 31)
            normalizer = source.randint(1024, 262144)
            self.assertEqual(model.output_bf16(lane, normalizer),
                             bf16_nearest(Fraction(lane, 16 * normalizer)), (lane, normalizer))

    def test_exact_ties_against_nearest_search(self):
        source = random.Random(11)
        for _ in range(5000):
            normalizer = 1 << source.randint(10, 18)
            mantissa = 2 * source.randint(256, 511) + 1
            shift = source.randint(0, 14)
            lane = (mantissa << shift) * source.choice([1, -1])
            if abs(lane) >= 1 << 31:
                continue
            self.assertEqual(model.output_bf16(lane, normalizer),
                             bf16_nearest(Fraction(lane, 16 * normalizer)))


# WHOLE QUERIES

class AttentionTest(unittest.TestCase):
    def test_close_to_float_attention(self):
        # Allow 1% for the score and exp2 steps, one unit of p per key, 16 units
        # of lane truncation and the BF16 rounding.
        for seed in (1, 2):
            tokens, table = random_window(seed)
            for q_index in (0, 37, 64, 127):
                trace = []
                outputs = model.attend_query(tokens[0:128], tokens[128:256], tokens[256:384],
                                             4178, table, q_index, trace)
                normalizer = trace[-1]["l"]
                self.assertTrue(all(abs(row["s"]) < 32767 for row in trace))
                expected, spreads, sizes = float_attention(tokens, 4178, table, q_index)
                for dim in range(model.DIMS):
                    error = abs(float(bf16_fraction(outputs[dim])) - expected[dim])
                    limit = (0.01 * spreads[dim] + (sizes[dim] + 16) / normalizer
                             + abs(expected[dim]) / 256)
                    self.assertLessEqual(error, limit, (seed, q_index, dim))

    def test_zero_queries_give_mean(self):
        tokens, table = random_window(5)
        tokens[0:128] = [[0x00] * model.DIMS for _ in range(128)]
        zero_table = [[0] * 15 for _ in range(45)]
        trace = []
        outputs = model.attend_query(tokens[0:128], tokens[128:256], tokens[256:384],
                                     4178, zero_table, 9, trace)
        self.assertEqual(trace[-1]["l"], 262144)
        for dim in range(model.DIMS):
            total = sum(model.pv_term(2048, tokens[256 + k][dim]) for k in range(128))
            self.assertEqual(trace[-1]["a"][dim], total)
            self.assertEqual(outputs[dim], bf16_nearest(Fraction(total, 16 * 262144)))

    def test_trace_outputs_round_once(self):
        tokens, table = random_window(6)
        trace = []
        outputs = model.attend_query(tokens[0:128], tokens[128:256], tokens[256:384],
                                     5000, table, 100, trace)
        last = trace[-1]
        for dim in range(model.DIMS):
            self.assertEqual(outputs[dim], bf16_nearest(Fraction(last["a"][dim], 16 * last["l"])))


# CASE FILE FORMAT

class FormatTest(unittest.TestCase):
    def test_token_line(self):
        codes = list(range(1, 33))
        line = model.token_line(codes)
        self.assertEqual(len(line), 64)
        self.assertEqual(line[-2:], "01")
        self.assertEqual(line[:2], "20")
        self.assertEqual(model.parse_token(line), codes)

    def test_bias_line(self):
        entries = [-32768, 32767, -1, 0, 1] + list(range(10))
        line = model.bias_line(entries)
        self.assertEqual(len(line), 60)
        self.assertEqual(line[-4:], "8000")
        self.assertEqual(model.parse_bias(line), entries)

    def test_result_lines(self):
        outputs = list(range(0x100, 0x120))
        first, second = model.result_lines(outputs)
        self.assertEqual(first[-4:], "0100")
        self.assertEqual(second[-4:], "0110")
        self.assertEqual(second[:4], "011f")
        self.assertEqual(model.parse_results(first, second), outputs)


if __name__ == "__main__":
    unittest.main()
