#!/usr/bin/env python3
import argparse
import bisect
import os
import random
import sys

import attn_model as model

REALISTIC_SCALE = 4178
EXTREME_CODES = [0x00, 0x80, 0x01, 0x81, 0x07, 0x87, 0x08, 0x88,
                 0x38, 0xB8, 0x77, 0xF7, 0x7E, 0xFE, 0x7F, 0xFF]
FINITE_CODES = sorted((model.UNITS[code], code) for code in range(0x7F))


# RANDOM SOURCE

class Stream:
    # Only random() is used, because its sequence for a seed is the one that
    # Python keeps from version to version.
    def __init__(self, seed):
        self.source = random.Random(seed)

    def below(self, count):
        return int(self.source.random() * count)

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def normal(self):
        # Irwin-Hall sum of twelve uniforms, exact in binary floating point
        return sum(self.source.random() for _ in range(12)) - 6.0


# E4M3 ENCODING

def encode_e4m3(value):
    magnitude = min(abs(value), 448.0) * 512
    sign = 0x80 if value < 0 else 0x00
    units = [entry[0] for entry in FINITE_CODES]
    place = bisect.bisect_left(units, magnitude)
    if place == len(units):
        return sign | FINITE_CODES[-1][1]
    if place > 0:
        below_units, below_code = FINITE_CODES[place - 1]
        above_units, above_code = FINITE_CODES[place]
        below_gap = magnitude - below_units
        above_gap = above_units - magnitude
        if below_gap < above_gap or (below_gap == above_gap and below_code % 2 == 0):
            return sign | below_code
        return sign | above_code
    return sign | FINITE_CODES[place][1]


# TOKENS AND TABLES

def realistic_token(stream):
    return [encode_e4m3(stream.normal()) for _ in range(model.DIMS)]


def constant_token(code):
    return [code] * model.DIMS


def realistic_table(stream):
    return [[stream.between(-1024, 1024) for _ in range(model.BIAS_ENTRIES)]
            for _ in range(model.BIAS_ROWS)]


def wide_table(stream):
    return [[stream.between(-32768, 32767) for _ in range(model.BIAS_ENTRIES)]
            for _ in range(model.BIAS_ROWS)]


def constant_table(entry):
    return [[entry] * model.BIAS_ENTRIES for _ in range(model.BIAS_ROWS)]


def realistic_window(stream, scale, table):
    tokens = [realistic_token(stream) for _ in range(3 * model.TOKENS)]
    return {"tokens": tokens, "scale": scale, "table": table}


# STATISTICS

def evaluate(window, tables):
    tokens = window["tokens"]
    table = tables[window["table"]]
    statistics = {
        "score_high": 0, "score_low": 0, "biased_high": 0, "biased_low": 0,
        "p_one": 0, "h_31": 0, "h_over_31": 0, "most_rises": 0,
        "largest_lane": 0, "largest_l": 0, "smallest_l": 1 << 20,
        "nan": sum(model.is_nan(code) for token in tokens for code in token),
    }
    outputs = []
    for q_index in range(model.TOKENS):
        trace = []
        outputs.append(model.attend_query(tokens[0:128], tokens[128:256], tokens[256:384],
                                          window["scale"], table, q_index, trace))
        rises = 0
        for row in trace:
            raw = (row["D"] * window["scale"] + (1 << 23)) >> 24
            statistics["score_high"] += raw > 32767
            statistics["score_low"] += raw < -32768
            statistics["biased_high"] += row["score"] + row["bias"] > 32767
            statistics["biased_low"] += row["score"] + row["bias"] < -32768
            statistics["p_one"] += row["p"] == 2048
            statistics["h_31"] += row["h"] == 31
            statistics["h_over_31"] += row["h"] > 31
            rises += row["h"] > 0
            statistics["largest_lane"] = max(statistics["largest_lane"],
                                             max(abs(lane) for lane in row["a"]))
        statistics["largest_l"] = max(statistics["largest_l"], trace[-1]["l"])
        statistics["smallest_l"] = min(statistics["smallest_l"], trace[-1]["l"])
        statistics["most_rises"] = max(statistics["most_rises"], rises)
    return outputs, statistics


def require(condition, case, text):
    if not condition:
        raise SystemExit(f"case {case}: {text}")


# CASE FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(root, name, windows, tables, with_results=True):
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)

    write_lines(os.path.join(directory, "windows.hex"), [f"{len(windows):04x}"])
    write_lines(os.path.join(directory, "scale.hex"), [f"{window['scale']:04x}" for window in windows])
    write_lines(os.path.join(directory, "table.hex"), [f"{window['table']:02x}" for window in windows])
    write_lines(os.path.join(directory, "bias.hex"),
                [model.bias_line(row) for table in tables for row in table])
    write_lines(os.path.join(directory, "tokens.hex"),
                [model.token_line(token) for window in windows for token in window["tokens"]])

    statistics = []
    result_path = os.path.join(directory, "results.hex")
    if with_results:
        lines = []
        for window in windows:
            outputs, window_statistics = evaluate(window, tables)
            statistics.append(window_statistics)
            for query_outputs in outputs:
                lines.extend(model.result_lines(query_outputs))
        write_lines(result_path, lines)
    elif os.path.exists(result_path):
        os.remove(result_path)

    size = sum(os.path.getsize(os.path.join(directory, entry)) for entry in os.listdir(directory))
    print(f"{name:12s} windows {len(windows):2d} tables {len(tables)} bytes {size}")
    return statistics


# DIRECTED CASES

def case_extremes(root):
    stream = Stream(101)
    tables = [realistic_table(stream)]
    windows = []
    tokens = [[stream.choice(EXTREME_CODES) for _ in range(model.DIMS)] for _ in range(384)]
    windows.append({"tokens": tokens, "scale": REALISTIC_SCALE, "table": 0})

    # Sparse tokens at the smallest scale keep most scores inside the range.
    tokens = [[stream.choice(EXTREME_CODES) if stream.below(4) == 0 else 0x00
               for _ in range(model.DIMS)] for _ in range(384)]
    windows.append({"tokens": tokens, "scale": 1, "table": 0})

    statistics = write_case(root, "extremes", windows, tables)
    for number, entry in enumerate(statistics):
        require(entry["nan"] > 0, "extremes", f"window {number} holds no NaN code")
    require(statistics[0]["score_high"] > 0 and statistics[0]["score_low"] > 0,
            "extremes", "window 0 does not saturate both ways")


def case_saturation(root):
    stream = Stream(102)
    large = [0x7E, 0xFE, 0x76, 0xF6, 0x70, 0xF0, 0x00]
    edge = [32767, -32768]
    first = [[stream.choice(edge) if stream.below(2) else stream.between(-32768, 32767)
              for _ in range(model.BIAS_ENTRIES)] for _ in range(model.BIAS_ROWS)]
    second = [[stream.between(32000, 32767) if stream.below(2) else stream.between(-32768, -32000)
               for _ in range(model.BIAS_ENTRIES)] for _ in range(model.BIAS_ROWS)]
    tables = [first, second]

    tokens = [[stream.choice(large) for _ in range(model.DIMS)] for _ in range(384)]
    windows = [{"tokens": tokens, "scale": 0xFFFF, "table": 0},
               realistic_window(stream, REALISTIC_SCALE, 1)]

    statistics = write_case(root, "saturation", windows, tables)
    require(statistics[0]["score_high"] > 0 and statistics[0]["score_low"] > 0,
            "saturation", "window 0 does not saturate the score both ways")
    for number, entry in enumerate(statistics):
        require(entry["biased_high"] > 0 and entry["biased_low"] > 0,
                "saturation", f"window {number} does not saturate the bias add both ways")


def case_zero_scores(root):
    stream = Stream(103)
    tables = [constant_table(0)]

    tokens = [[stream.choice([0x00, 0x80]) for _ in range(model.DIMS)] for _ in range(128)]
    tokens += [realistic_token(stream) for _ in range(256)]
    windows = [{"tokens": tokens, "scale": REALISTIC_SCALE, "table": 0},
               realistic_window(stream, 0, 0)]

    statistics = write_case(root, "zero_scores", windows, tables)
    for number, entry in enumerate(statistics):
        require(entry["p_one"] == 128 * 128 and entry["smallest_l"] == 262144,
                "zero_scores", f"window {number} has a score other than 0.0")


def case_integer_max(root):
    stream = Stream(104)
    tables = [[[256 * stream.between(-3, 3) for _ in range(model.BIAS_ENTRIES)]
               for _ in range(model.BIAS_ROWS)]]

    # Q dimension 0 and K dimension 0 are small integers and the scale is 1.0,
    # so every biased score is a whole number of log2 units.
    queries = []
    for _ in range(128):
        token = [0x00] * model.DIMS
        token[0] = encode_e4m3(stream.choice([1.0, -1.0, 2.0, -2.0]))
        queries.append(token)
    keys = []
    for _ in range(128):
        token = realistic_token(stream)
        token[0] = encode_e4m3(float(stream.between(-8, 8)))
        keys.append(token)
    values = [realistic_token(stream) for _ in range(128)]
    windows = [{"tokens": queries + keys + values, "scale": 16384, "table": 0}]

    statistics = write_case(root, "integer_max", windows, tables)
    require(statistics[0]["p_one"] >= 2 * 128, "integer_max", "too few keys at p = 1.0")


def case_v_max(root):
    stream = Stream(105)
    tables = [constant_table(0), constant_table(0x0080)]

    zero_queries = [constant_token(0x00) for _ in range(128)]
    keys = [realistic_token(stream) for _ in range(128)]
    plus = [constant_token(0x7E) for _ in range(128)]
    first = {"tokens": zero_queries + keys + plus, "scale": REALISTIC_SCALE, "table": 0}

    queries = [realistic_token(stream) for _ in range(128)]
    key = realistic_token(stream)
    alternate = [[0x7E if dim % 2 == 0 else 0xFE for dim in range(model.DIMS)] for _ in range(128)]
    second = {"tokens": queries + [key] * 128 + alternate, "scale": REALISTIC_SCALE, "table": 1}

    statistics = write_case(root, "v_max", [first, second], tables)
    require(statistics[0]["largest_lane"] == 128 * 448 * 2 ** 15,
            "v_max", "window 0 does not reach the largest lane")


def case_v_subnormal(root):
    stream = Stream(106)
    tables = [realistic_table(stream)]
    queries = [realistic_token(stream) for _ in range(128)]
    keys = [realistic_token(stream) for _ in range(128)]
    values = [[stream.choice([0x01, 0x81]) for _ in range(model.DIMS)] for _ in range(128)]
    windows = [{"tokens": queries + keys + values, "scale": REALISTIC_SCALE, "table": 0}]
    write_case(root, "v_subnormal", windows, tables)


def split_value(value):
    # Two E4M3 codes whose values add up to about value (exactly for whole
    # numbers), for a magnitude of 128 at most.
    coarse = max(-128, min(120, 8 * int(value // 8)))
    first = encode_e4m3(float(coarse))
    second = encode_e4m3(value - coarse)
    return first, second, (model.UNITS[first] + model.UNITS[second]) / 512


def case_rising_max(root):
    stream = Stream(107)
    tables = [constant_table(0)]

    # Key k carries the score target in dimensions 0 and 1 at a scale of 1.0.
    # Rising keys land on whole numbers, the keys between them sit below the maximum.
    rises = [31, 1, 2, 1, 31, 3, 40, 1, 1, 2, 31, 1, 1, 3, 2, 1, 1, 2, 35, 1,
             1, 1, 2, 1, 1, 1, 3, 1, 1, 2, 1, 1, 1, 2, 1]
    keys = []
    maximum = -128
    pending = list(rises)
    for k in range(128):
        if k == 0:
            target = float(maximum)
        elif pending and (k % 3 == 1 or 128 - k <= 2 * len(pending)):
            maximum += pending.pop(0)
            target = float(maximum)
        else:
            target = max(-128.0, maximum - stream.between(8, 8 * 12) / 8)
        token = [0x00] * model.DIMS
        token[0], token[1], value = split_value(target)
        assert value <= maximum and (value == target or target != int(target))
        keys.append(token)
    assert not pending and maximum <= 127

    queries = []
    for q_index in range(128):
        weight = [1.0, 1.0, 0.5, -1.0][q_index % 4]
        token = [0x00] * model.DIMS
        token[0] = token[1] = encode_e4m3(weight)
        queries.append(token)
    values = [realistic_token(stream) for _ in range(128)]
    windows = [{"tokens": queries + keys + values, "scale": 16384, "table": 0}]

    statistics = write_case(root, "rising_max", windows, tables)
    entry = statistics[0]
    require(entry["h_31"] > 0 and entry["h_over_31"] > 0, "rising_max", "no shift of 31 and over")
    require(entry["most_rises"] >= len(rises), "rising_max", "too few rises in one query")


# RANDOM AND STREAM CASES

def case_random(root):
    stream = Stream(108)
    tables = [realistic_table(stream), wide_table(stream)]
    windows = []
    for number in range(6):
        scale = REALISTIC_SCALE if number < 3 else stream.between(3000, 6000)
        windows.append(realistic_window(stream, scale, 0))
    for scale in (stream.between(0, 65535), stream.between(1, 255)):
        tokens = [[stream.below(256) for _ in range(model.DIMS)] for _ in range(384)]
        windows.append({"tokens": tokens, "scale": scale, "table": 1})
    write_case(root, "random", windows, tables)


def case_layer(root):
    stream = Stream(109)
    tables = [realistic_table(stream), realistic_table(stream)]
    windows = [realistic_window(stream, scale, table)
               for scale, table in ((4178, 0), (4178, 0), (3500, 1), (3500, 1))]
    write_case(root, "layer", windows, tables)


def case_workload(root):
    # Window w belongs to pipe w mod 2, which uses table w mod 2.
    stream = Stream(110)
    tables = [realistic_table(stream), realistic_table(stream)]
    scales = [REALISTIC_SCALE, 4500]
    windows = [realistic_window(stream, scales[number % 2], number % 2) for number in range(8)]
    write_case(root, "workload", windows, tables)


def case_other(root):
    stream = Stream(111)
    tables = [realistic_table(stream)]
    windows = [realistic_window(stream, REALISTIC_SCALE, 0) for _ in range(6)]
    write_case(root, "other", windows, tables, with_results=False)


def case_errors(root):
    stream = Stream(112)
    tables = [realistic_table(stream)]
    windows = [realistic_window(stream, REALISTIC_SCALE, 0) for _ in range(3)]
    write_case(root, "errors", windows, tables)


CASES = {
    "extremes": case_extremes,
    "saturation": case_saturation,
    "zero_scores": case_zero_scores,
    "integer_max": case_integer_max,
    "v_max": case_v_max,
    "v_subnormal": case_v_subnormal,
    "rising_max": case_rising_max,
    "random": case_random,
    "layer": case_layer,
    "workload": case_workload,
    "other": case_other,
    "errors": case_errors,
}


def main():
    default_root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                "tests", "cases")
    parser = argparse.ArgumentParser(description="Write the test vectors of every case.")
    parser.add_argument("--root", default=default_root)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        CASES[name](arguments.root)
    return 0


if __name__ == "__main__":
    sys.exit(main())
