#!/usr/bin/env python3
import argparse
import os
import sys

TOKENS = 128
DIMS = 32
BIAS_ROWS = 45
BIAS_ENTRIES = 15
NAN_CODES = (0x7F, 0xFF)
LANE_MIN = -(1 << 31)
LANE_MAX = (1 << 31) - 1


# E4M3 INPUTS

def is_nan(code):
    return code in NAN_CODES


def decode_e4m3(code):
    sign = code >> 7
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    if is_nan(code):
        mantissa = 0
    elif exponent == 0:
        mantissa = fraction
    else:
        mantissa = 8 + fraction
    return sign, mantissa, max(exponent, 1)


def e4m3_units(code):
    # Value in units of 2^-9, so that a product of two is in units of 2^-18.
    sign, mantissa, exponent = decode_e4m3(code)
    value = mantissa << (exponent - 1)
    return -value if sign else value


DECODED = [decode_e4m3(code) for code in range(256)]
UNITS = [e4m3_units(code) for code in range(256)]


# SCORE AND BIAS

def sat16(value):
    return max(-32768, min(32767, value))


def dot_product(q_codes, k_codes):
    total = 0
    for q_code, k_code in zip(q_codes, k_codes):
        total += UNITS[q_code] * UNITS[k_code]
    assert -(1 << 41) <= total < (1 << 41)
    return total


def scaled_score(dot, scale):
    return sat16((dot * scale + (1 << 23)) >> 24)


def token_position(index):
    return index >> 6, (index >> 3) & 7, index & 7


def bias_address(q_index, k_index):
    tq, hq, wq = token_position(q_index)
    tk, hk, wk = token_position(k_index)
    row = (tq - tk + 1) * 15 + (hq - hk + 7)
    entry = wq - wk + 7
    return row, entry


def bias_value(table, q_index, k_index):
    row, entry = bias_address(q_index, k_index)
    return table[row][entry]


def ceil_score(s):
    return (s + 255) >> 8


# EXP2 AND PROBABILITY

def exp2_entry(k):
    # floor(32768 * 2^(k/64) + 1/2) from the integer 64th root of 2^(1024 + k),
    # so that no floating-point rounding can move an entry.
    target = 1 << (1024 + k)
    low = 1 << 16
    high = 1 << 17
    while high - low > 1:
        middle = (low + high) // 2
        if middle ** 64 <= target:
            low = middle
        else:
            high = middle
    return (low + 1) // 2


EXP2_TABLE = [exp2_entry(k) for k in range(64)] + [65536]


def exp2_interpolated(fraction):
    k = fraction >> 2
    r = fraction & 3
    base = EXP2_TABLE[k]
    return base + (((EXP2_TABLE[k + 1] - base) * r) >> 2)


def probability(d):
    assert d <= 0
    integer = d >> 8
    fraction = d - 256 * integer
    shift = 4 - integer
    if shift >= 16:
        return 0
    return exp2_interpolated(fraction) >> shift


# P.V ACCUMULATE

def pv_term(p, code):
    sign, mantissa, exponent = DECODED[code]
    x = p * mantissa
    if sign:
        x = -x
    if exponent >= 6:
        return x << (exponent - 6)
    return x >> (6 - exponent)


def rescale_shift(h):
    return min(h, 31)


def accumulate(lanes, normalizer, terms, p, h):
    g = rescale_shift(h)
    lanes = [(lane >> g) + term for lane, term in zip(lanes, terms)]
    normalizer = (normalizer >> g) + p
    return lanes, normalizer


# BF16 OUTPUT

def bf16_ratio(numerator, denominator):
    assert denominator > 0
    if numerator == 0:
        return 0x0000
    sign = 0x8000 if numerator < 0 else 0
    numerator = abs(numerator)

    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < (denominator << exponent)
    else:
        below = (numerator << -exponent) < denominator
    if below:
        exponent -= 1

    # quotient in [128, 256) holds the hidden bit and 7 fraction bits
    shift = 7 - exponent
    if shift >= 0:
        quotient, remainder = divmod(numerator << shift, denominator)
        divisor = denominator
    else:
        divisor = denominator << -shift
        quotient, remainder = divmod(numerator, divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    if quotient == 256:
        quotient = 128
        exponent += 1

    biased = exponent + 127
    assert 1 <= biased <= 254
    return sign | (biased << 7) | (quotient - 128)


def output_bf16(lane, normalizer):
    return bf16_ratio(lane, 16 * normalizer)


# ATTENTION

def attend_query(q_tokens, k_tokens, v_tokens, scale, table, q_index, trace=None):
    q_codes = q_tokens[q_index]
    for k_index in range(TOKENS):
        dot = dot_product(q_codes, k_tokens[k_index])
        score = scaled_score(dot, scale)
        bias = bias_value(table, q_index, k_index)
        s = sat16(score + bias)
        c = ceil_score(s)
        if k_index == 0:
            maximum = c
            h = 0
        else:
            h = max(maximum, c) - maximum
            maximum += h
        p = probability(s - 256 * maximum)
        terms = [pv_term(p, code) for code in v_tokens[k_index]]
        if k_index == 0:
            lanes = terms
            normalizer = p
        else:
            lanes, normalizer = accumulate(lanes, normalizer, terms, p, h)

        assert -128 <= maximum <= 128
        assert 0 <= p <= 2048
        assert 1024 <= normalizer <= 262144
        assert all(LANE_MIN <= lane <= LANE_MAX for lane in lanes)
        if trace is not None:
            trace.append({
                "key": k_index, "D": dot, "score": score, "bias": bias,
                "s": s, "m": maximum, "h": h, "p": p,
                "l": normalizer, "a": list(lanes),
            })
    return [output_bf16(lane, normalizer) for lane in lanes]


def attend_window(tokens, scale, table):
    q_tokens = tokens[0:TOKENS]
    k_tokens = tokens[TOKENS:2 * TOKENS]
    v_tokens = tokens[2 * TOKENS:3 * TOKENS]
    return [attend_query(q_tokens, k_tokens, v_tokens, scale, table, q_index)
            for q_index in range(TOKENS)]


def window_has_nan(tokens):
    return any(is_nan(code) for token in tokens for code in token)


# CASE FILES

def token_line(codes):
    word = 0
    for dim, code in enumerate(codes):
        word |= code << (8 * dim)
    return f"{word:064x}"


def parse_token(line):
    word = int(line, 16)
    return [(word >> (8 * dim)) & 0xFF for dim in range(DIMS)]


def bias_line(entries):
    word = 0
    for position, entry in enumerate(entries):
        word |= (entry & 0xFFFF) << (16 * position)
    return f"{word:060x}"


def parse_bias(line):
    word = int(line, 16)
    entries = []
    for position in range(BIAS_ENTRIES):
        entry = (word >> (16 * position)) & 0xFFFF
        entries.append(entry - 0x10000 if entry & 0x8000 else entry)
    return entries


def result_lines(outputs):
    lines = []
    for half in range(2):
        word = 0
        for j in range(16):
            word |= outputs[16 * half + j] << (16 * j)
        lines.append(f"{word:064x}")
    return lines


def parse_results(first, second):
    values = []
    for line in (first, second):
        word = int(line, 16)
        values.extend((word >> (16 * j)) & 0xFFFF for j in range(16))
    return values


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_case(directory):
    count = int(read_lines(os.path.join(directory, "windows.hex"))[0], 16)
    scales = [int(line, 16) for line in read_lines(os.path.join(directory, "scale.hex"))]
    numbers = [int(line, 16) for line in read_lines(os.path.join(directory, "table.hex"))]
    bias = [parse_bias(line) for line in read_lines(os.path.join(directory, "bias.hex"))]
    token_text = read_lines(os.path.join(directory, "tokens.hex"))
    tables = [bias[BIAS_ROWS * t:BIAS_ROWS * (t + 1)] for t in range(len(bias) // BIAS_ROWS)]

    result_path = os.path.join(directory, "results.hex")
    result_text = read_lines(result_path) if os.path.exists(result_path) else None

    windows = []
    for w in range(count):
        window = {
            "scale": scales[w],
            "table": numbers[w],
            "tokens": [parse_token(line) for line in token_text[384 * w:384 * (w + 1)]],
            "results": None,
        }
        if result_text is not None:
            block = result_text[256 * w:256 * (w + 1)]
            window["results"] = [parse_results(block[2 * i], block[2 * i + 1])
                                 for i in range(TOKENS)]
        windows.append(window)
    return windows, tables


# DEBUG TRACE

def bf16_text(code):
    sign = -1.0 if code & 0x8000 else 1.0
    exponent = (code >> 7) & 0xFF
    if exponent == 0:
        return f"{code:04x} ({sign * 0.0:+g})"
    value = sign * (128 + (code & 0x7F)) * 2.0 ** (exponent - 134)
    return f"{code:04x} ({value:+.6g})"


def print_trace(directory, window_number, q_index, lanes):
    windows, tables = read_case(directory)
    window = windows[window_number]
    tokens = window["tokens"]
    table = tables[window["table"]]
    trace = []
    outputs = attend_query(tokens[0:128], tokens[128:256], tokens[256:384],
                           window["scale"], table, q_index, trace)

    print(f"window {window_number} query {q_index} scale {window['scale']} table {window['table']}")
    header = f"{'key':>3} {'D':>14} {'score':>6} {'bias':>6} {'s':>6} {'m':>4} {'h':>3} {'p':>4} {'l':>6}"
    print(header + "".join(f" {'a' + str(lane):>11}" for lane in lanes))
    for row in trace:
        text = (f"{row['key']:3d} {row['D']:14d} {row['score']:6d} {row['bias']:6d} {row['s']:6d}"
                f" {row['m']:4d} {row['h']:3d} {row['p']:4d} {row['l']:6d}")
        print(text + "".join(f" {row['a'][lane]:11d}" for lane in lanes))

    expected = window["results"][q_index] if window["results"] else None
    for dim in range(DIMS):
        line = f"o{dim:<2d} {bf16_text(outputs[dim])}"
        if expected is not None and expected[dim] != outputs[dim]:
            line += f"  results.hex has {expected[dim]:04x}"
        print(line)
    if expected is None:
        return 0
    return 0 if expected == outputs else 1


def main():
    parser = argparse.ArgumentParser(description="Trace one query of a test case through the arithmetic.")
    parser.add_argument("case", help="case directory, for example tests/cases/random")
    parser.add_argument("--window", type=int, default=0)
    parser.add_argument("--query", type=int, default=0)
    parser.add_argument("--lanes", default="0-31", help="lanes to print, for example 0-3 or 5,17")
    arguments = parser.parse_args()

    lanes = []
    for part in arguments.lanes.split(","):
        if "-" in part:
            first, last = part.split("-")
            lanes.extend(range(int(first), int(last) + 1))
        else:
            lanes.append(int(part))
    return print_trace(arguments.case, arguments.window, arguments.query, lanes)


if __name__ == "__main__":
    sys.exit(main())
