#!/usr/bin/env python3
"""Give the ECO's spare flip-flops their RTL register names in a copy of a netlist.

usage: rename_registers.py NETLIST ECO_MAP REGISTERS OUTPUT

ECO_MAP is the ECO's map (rows 'flop NAME FLOP SPARE ...'), REGISTERS the
table of patch flop names and RTL register names. Each spare named by the map
must occur exactly once as an instance in NETLIST, and each RTL name not at
all; any other case stops the script with an error, so a changed map or
netlist can't pass unrenamed.
"""
import re
import sys


def read_table(path, columns):
    rows = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < columns:
            sys.exit(f"rename_registers: {path}: short line: {line.rstrip()}")
        rows.append(fields)
    return rows


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, eco_map, registers, output = sys.argv[1:]
    spares = {row[1]: row[3] for row in read_table(eco_map, 4) if row[0] == "flop"}
    names = dict(row[:2] for row in read_table(registers, 2))
    if not names:
        sys.exit(f"rename_registers: {registers} names no register")
    if set(spares) != set(names):
        sys.exit(f"rename_registers: the map's flip-flops {sorted(spares)} are not those of {registers}: {sorted(names)}")
    text = open(netlist).read()
    for flop, register in sorted(names.items()):
        spare = spares[flop]
        escaped = "\\" + register + " "
        if escaped in text:
            sys.exit(f"rename_registers: {register} is already in {netlist}")
        pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda found: found.group(1) + escaped + found.group(2), text)
        if count != 1:
            sys.exit(f"rename_registers: spare {spare} ({flop}) is an instance {count} times in {netlist}")
        print(f"rename_registers: {spare} -> {register}")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
