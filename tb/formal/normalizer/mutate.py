#!/usr/bin/env python3
import argparse
import pathlib
import sys

MUTANTS = {
    "normalize_one": ("assign normalize = active & (step == 4'd2);", "assign normalize = 1'b1;"),
    "normalize_zero": ("assign normalize = active & (step == 4'd2);", "assign normalize = 1'b0;"),
    "select_active": ("assign select = active & (step == 4'd0);", "assign select = active & 1'b1;"),
    "divisor_rounds": ("    if (first_round) begin\n      divisor <=", "    if (1'b1) begin\n      divisor <="),
}

HEADER = ("module normalizer (", "module normalizer_mutant (")


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: '{old}' occurs {count} times in {source}, expected exactly once")
    return text.replace(old, new)


parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
args = parser.parse_args()

text = args.source.read_text()
text = replace_once(text, *HEADER, args.source)
text = replace_once(text, *MUTANTS[args.mutant], args.source)

# Exactly two lines may differ from the source: the module name and the mutated assign.
changed = [pair for pair in zip(args.source.read_text().splitlines(), text.splitlines()) if pair[0] != pair[1]]
if len(changed) != 2:
    sys.exit(f"mutate: {len(changed)} lines changed, expected 2")

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
