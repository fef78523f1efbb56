#!/usr/bin/env python3
"""Cell, drive, threshold and reach of each spare that an ECO map uses.

usage: eco_reach.py MAP NETLIST DEF SS_TABLE FF_TABLE OUTPUT

The reach of a spare is the Manhattan distance from it to the farthest other
cell on the nets of its pins, in the routed layout. The slacks are the worst
setup at SS and hold at FF through the cell, from scripts/eco_paths.tcl.
"""
import re
import sys


def fail(message):
    sys.exit(f"eco_reach: {message}")


def read_map(path):
    cells = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            fail(f"{path}: cannot read '{line.strip()}'")
        if fields[0] in ("gate", "flop"):
            cells.append({"kind": fields[0], "name": fields[1], "spare": fields[3], "master": fields[4]})
    if not cells:
        fail(f"{path}: no spare in the map")
    return cells


def read_netlist(path, wanted):
    text = open(path).read()
    pins = {}
    members = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)
        for pin, net in connections:
            members.setdefault(net.strip(), set()).add(name)
        if name in wanted:
            pins[name] = [net.strip() for pin, net in connections if net.strip()]
    missing = sorted(wanted - set(pins))
    if missing:
        fail(f"{path}: no instance {missing[0]}")
    return pins, members


def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    for line in open(path):
        found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = pattern.match(line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)) / units, int(found.group(3)) / units)
    if not places or units is None:
        fail(f"{path}: no placed components")
    return places


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path)):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            if fields[:5] != ["kind", "name", "spare", "master", "slack_ps"]:
                fail(f"{path}: unknown header")
            continue
        if len(fields) != 7:
            fail(f"{path}:{number + 1}: cannot read '{line.strip()}'")
        slacks[fields[1]] = fields[4]
    return slacks


def main():
    if len(sys.argv) != 7:
        fail("usage: eco_reach.py MAP NETLIST DEF SS_TABLE FF_TABLE OUTPUT")
    cells = read_map(sys.argv[1])
    pins, members = read_netlist(sys.argv[2], {cell["spare"] for cell in cells})
    places = read_places(sys.argv[3])
    setup = read_slacks(sys.argv[4])
    hold = read_slacks(sys.argv[5])
    rows = []
    for cell in cells:
        here = places.get(cell["spare"])
        if here is None:
            fail(f"{cell['spare']} is not placed")
        reach = 0.0
        for net in pins[cell["spare"]]:
            if net.startswith("spare_") or net in ("clk", "ctl_clk", "scan_en"):
                continue
            for other in members.get(net, ()):
                if other != cell["spare"] and other in places:
                    reach = max(reach, abs(places[other][0] - here[0]) + abs(places[other][1] - here[1]))
        found = re.match(r"^([A-Z0-9]+?)(x\w+?)_ASAP7_75t_(\w+)$", cell["master"])
        if found is None:
            fail(f"cannot read master {cell['master']}")
        function, drive, threshold = found.groups()
        if cell["name"] not in setup or cell["name"] not in hold:
            fail(f"no slack for {cell['name']}")
        rows.append([cell["name"], cell["spare"], function, drive, {"L": "LVT", "R": "RVT", "SL": "SLVT"}[threshold],
                     f"{here[0]:.2f}", f"{here[1]:.2f}", f"{reach:.1f}", setup[cell["name"]], hold[cell["name"]]])
    with open(sys.argv[6], "w") as out:
        out.write("\t".join(["name", "spare", "cell", "drive", "threshold", "x_um", "y_um", "reach_um",
                             "setup_ss_ps", "hold_ff_ps"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"eco_reach: {len(rows)} spares")


if __name__ == "__main__":
    main()
