#!/usr/bin/env python3
import argparse
import hashlib
import os
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

EDGES = ("west", "east", "north", "south")


def database(text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise ValueError(f"{text} is not a number")
    if value != value.to_integral_value():
        raise ValueError(f"{text} is off the {1 / Decimal(units)} um grid")
    return int(value)


# LEF READER
# Only the statements that the abstract flow writes are read. Any other one
# inside a PIN stops the comparison, because a skipped attribute or shape would
# pass unseen.
class Lef:
    def __init__(self, path):
        self.tokens = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                for token in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.tokens.append((token, number))
        self.position = 0
        self.units = None
        self.macro = None
        self.size = None
        self.origin = ("0", "0")
        self.pins = {}

    def take(self, inside):
        if self.position >= len(self.tokens):
            raise ValueError(f"file ends inside {inside}")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def line(self):
        return self.tokens[self.position - 1][1]

    def statement(self, inside):
        words = []
        while (word := self.take(inside)) != ";":
            words.append(word)
        return words

    def on_grid(self, words):
        try:
            for word in words:
                database(word, self.units)
        except ValueError as error:
            raise ValueError(f"line {self.line()}: {error}")

    def read(self):
        finished = False
        while self.position < len(self.tokens) and not finished:
            keyword = self.take("the library")
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement(keyword)
            elif keyword == "UNITS":
                self.read_units()
            elif keyword == "MACRO":
                self.read_macro()
            elif keyword == "END" and self.take("END LIBRARY") == "LIBRARY":
                finished = True
            else:
                raise ValueError(f"line {self.line()}: unknown statement {keyword} in the library")
        if not finished:
            raise ValueError("no END LIBRARY, so the file is cut short")
        if self.position < len(self.tokens):
            raise ValueError(f"line {self.tokens[self.position][1]}: text after END LIBRARY")
        if self.macro is None:
            raise ValueError("no MACRO")
        if self.size is None:
            raise ValueError(f"MACRO {self.macro} has no SIZE")
        if not self.pins:
            raise ValueError(f"MACRO {self.macro} has no pins")
        return self

    def read_units(self):
        while (keyword := self.take("UNITS")) != "END":
            words = self.statement("UNITS")
            if keyword == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                self.units = int(words[1])
                if self.units <= 0:
                    raise ValueError(f"line {self.line()}: DATABASE MICRONS {self.units}")
        if self.take("UNITS") != "UNITS":
            raise ValueError(f"line {self.line()}: UNITS not closed")

    def read_macro(self):
        if self.macro is not None:
            raise ValueError(f"line {self.line()}: more than one MACRO")
        if self.units is None:
            raise ValueError(f"line {self.line()}: MACRO before UNITS DATABASE MICRONS")
        self.macro = self.take("MACRO")
        inside = f"MACRO {self.macro}"
        while True:
            keyword = self.take(inside)
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
                self.statement(inside)
            elif keyword == "SIZE":
                words = self.statement("SIZE")
                if len(words) != 3 or words[1] != "BY":
                    raise ValueError(f"line {self.line()}: SIZE {' '.join(words)} not read")
                self.size = (words[0], words[2])
                self.on_grid(self.size)
            elif keyword == "ORIGIN":
                words = self.statement("ORIGIN")
                if len(words) != 2:
                    raise ValueError(f"line {self.line()}: ORIGIN {' '.join(words)} not read")
                self.origin = tuple(words)
                self.on_grid(self.origin)
            elif keyword == "PIN":
                self.read_pin()
            elif keyword == "OBS":
                while self.take(f"OBS of {inside}") != "END":
                    self.statement(f"OBS of {inside}")
            elif keyword == "END":
                name = self.take(inside)
                if name != self.macro:
                    raise ValueError(f"line {self.line()}: END {name} closes MACRO {self.macro}")
                return
            else:
                raise ValueError(f"line {self.line()}: unknown statement {keyword} in {inside}")

    def read_pin(self):
        name = self.take("PIN")
        inside = f"PIN {name}"
        if name in self.pins:
            raise ValueError(f"line {self.line()}: {inside} given twice")
        pin = {"direction": "-", "use": "-", "ports": []}
        while True:
            keyword = self.take(inside)
            if keyword in ("DIRECTION", "USE"):
                words = self.statement(inside)
                if len(words) != 1:
                    raise ValueError(f"line {self.line()}: {keyword} {' '.join(words)} in {inside} not read")
                pin[keyword.lower()] = words[0]
            elif keyword == "PORT":
                pin["ports"].append(self.read_port(inside))
            elif keyword == "END":
                if self.take(inside) != name:
                    raise ValueError(f"line {self.line()}: {inside} not closed")
                self.pins[name] = pin
                return
            else:
                raise ValueError(f"line {self.line()}: unknown statement {keyword} in {inside}")

    def read_port(self, inside):
        inside = f"PORT of {inside}"
        shapes = []
        layer = None
        while (keyword := self.take(inside)) != "END":
            words = self.statement(inside)
            if keyword == "LAYER" and len(words) == 1:
                layer = words[0]
            elif keyword == "RECT" and len(words) == 4 and layer is not None:
                self.on_grid(words)
                shapes.append((layer, *words))
            else:
                raise ValueError(f"line {self.line()}: unknown statement {keyword} {' '.join(words)} in {inside}")
        if not shapes:
            raise ValueError(f"line {self.line()}: {inside} has no shape")
        return shapes


# PIN TABLE
# Coordinates are kept as written and compared in database units.
class Table:
    def __init__(self, units, macro, size, origin, pins):
        self.units = units
        self.macro = macro
        self.size = size
        self.origin = origin
        self.pins = pins

    @classmethod
    def from_lef(cls, lef):
        return cls(lef.units, lef.macro, lef.size, lef.origin, lef.pins)

    def database(self, text):
        return database(text, self.units)

    def shape_key(self, shape):
        return (shape[0], *(self.database(value) for value in shape[1:]))

    def port_keys(self, name):
        return [sorted(self.shape_key(shape) for shape in port) for port in self.pins[name]["ports"]]

    # Positions run south to north on the west and east edges, and west to
    # east on the north and south edges.
    def edges(self):
        west, south = (-self.database(value) for value in self.origin)
        east = west + self.database(self.size[0])
        north = south + self.database(self.size[1])
        placed = {edge: [] for edge in EDGES}
        for name in self.pins:
            shapes = [self.shape_key(shape) for port in self.pins[name]["ports"] for shape in port]
            for edge in EDGES:
                touching = [shape for shape in shapes if {
                    "west": shape[1] == west, "east": shape[3] == east,
                    "north": shape[4] == north, "south": shape[2] == south}[edge]]
                if not touching:
                    continue
                along = [(shape[2], shape[4]) if edge in ("west", "east") else (shape[1], shape[3]) for shape in touching]
                layers = sorted(shape[0] for shape in touching)
                placed[edge].append((min(start for start, end in along), max(end for start, end in along), layers, name))
        return {edge: [entry[-1] for entry in sorted(entries)] for edge, entries in placed.items()}

    def write(self, path, header):
        lines = [f"# {line}" for line in header]
        lines.append(f"UNITS\t{self.units}")
        lines.append(f"MACRO\t{self.macro}")
        lines.append(f"SIZE\t{self.size[0]}\t{self.size[1]}")
        lines.append(f"ORIGIN\t{self.origin[0]}\t{self.origin[1]}")
        for name, pin in self.pins.items():
            ports = [", ".join(" ".join(shape) for shape in port) for port in pin["ports"]]
            lines.append("\t".join(["PIN", name, pin["direction"], pin["use"], *ports]))
        for edge, names in self.edges().items():
            lines += [f"EDGE\t{edge}\t{name}" for name in names]
        with open(path, "w") as target:
            target.write("\n".join(lines) + "\n")

    @classmethod
    def read(cls, path):
        fields = {}
        pins = {}
        recorded = {edge: [] for edge in EDGES}
        with open(path) as source:
            for number, line in enumerate(source, 1):
                if line.startswith("#") or not line.strip():
                    continue
                words = line.rstrip("\n").split("\t")
                kind = words[0]
                if kind in ("UNITS", "MACRO") and len(words) == 2:
                    fields[kind] = words[1]
                elif kind in ("SIZE", "ORIGIN") and len(words) == 3:
                    fields[kind] = (words[1], words[2])
                elif kind == "PIN" and len(words) >= 5:
                    if words[1] in pins:
                        raise ValueError(f"line {number}: pin {words[1]} given twice")
                    ports = [[tuple(shape.split()) for shape in port.split(", ")] for port in words[4:]]
                    if any(len(shape) != 5 for port in ports for shape in port):
                        raise ValueError(f"line {number}: shape of pin {words[1]} not read")
                    pins[words[1]] = {"direction": words[2], "use": words[3], "ports": ports}
                elif kind == "EDGE" and len(words) == 3 and words[1] in recorded:
                    recorded[words[1]].append(words[2])
                else:
                    raise ValueError(f"line {number}: {kind} line not read")
        missing = [kind for kind in ("UNITS", "MACRO", "SIZE", "ORIGIN") if kind not in fields]
        if missing:
            raise ValueError(f"no {' or '.join(missing)} line")
        if not pins:
            raise ValueError("no PIN lines")
        units = int(fields["UNITS"])
        if units <= 0:
            raise ValueError(f"UNITS {units}")
        table = cls(units, fields["MACRO"], fields["SIZE"], fields["ORIGIN"], pins)
        if table.edges() != recorded:
            raise ValueError("its EDGE lines do not follow from its PIN shapes")
        return table


# COMPARISON
def out_of_order(before, after, changed=()):
    common = set(before) & set(after)
    before = [name for name in before if name in common]
    after = [name for name in after if name in common]
    rank = {name: index for index, name in enumerate(before)}

    # The heaviest subsequence still in order is kept and every other pin is
    # reported. A pin whose shapes changed weighs less, so that a moved pin is
    # named rather than the neighbour that it passed.
    best = [(0, None)] * (len(before) + 1)
    links = {}
    for name in after:
        index, found = rank[name], (0, None)
        while index > 0:
            found = max(found, best[index], key=lambda entry: entry[0])
            index -= index & -index
        links[name] = found[1]
        entry = (found[0] + (1 if name in changed else 2), name)
        index = rank[name] + 1
        while index <= len(before):
            if entry[0] > best[index][0]:
                best[index] = entry
            index += index & -index
    kept = set()
    name = max(best, key=lambda entry: entry[0])[1]
    while name is not None:
        kept.add(name)
        name = links[name]
    position = {name: index for index, name in enumerate(after)}
    return [(name, rank[name] + 1, position[name] + 1, len(after)) for name in after if name not in kept]


def shape_text(key, units):
    layer, *values = key
    return " ".join([layer, *(format(Decimal(value) / units, "f") for value in values)])


def shape_change(old, new, units):
    if old[0] != new[0] and old[1:] == new[1:]:
        return f"layer {old[0]} -> {new[0]} at {shape_text(old, units)[len(old[0]) + 1:]}"
    moves = {new[index] - old[index] for index in (1, 3)}, {new[index] - old[index] for index in (2, 4)}
    if old[0] == new[0] and all(len(move) == 1 for move in moves):
        dx, dy = (Decimal(move.pop()) / units for move in moves)
        return f"shape moved by ({dx:+f}, {dy:+f}) um, {shape_text(old, units)} -> {shape_text(new, units)}"
    return f"shape {shape_text(old, units)} -> {shape_text(new, units)}"


def compare_pin(name, table, lef):
    differences = []
    old, new = table.pins[name], lef.pins[name]
    for field in ("direction", "use"):
        if old[field] != new[field]:
            differences.append(f"{name}: {field} {old[field]} -> {new[field]}")
    old_ports, new_ports = table.port_keys(name), lef.port_keys(name)
    if len(old_ports) != len(new_ports):
        differences.append(f"{name}: {len(old_ports)} ports -> {len(new_ports)}")
    for index in range(max(len(old_ports), len(new_ports))):
        before = old_ports[index] if index < len(old_ports) else []
        after = new_ports[index] if index < len(new_ports) else []
        missing = sorted((Counter(before) - Counter(after)).elements())
        added = sorted((Counter(after) - Counter(before)).elements())
        where = f" in port {index + 1}" if max(len(old_ports), len(new_ports)) > 1 else ""
        for old_shape, new_shape in zip(missing, added):
            differences.append(f"{name}: {shape_change(old_shape, new_shape, table.units)}{where}")
        for shape in missing[len(added):]:
            differences.append(f"{name}: shape {shape_text(shape, table.units)} missing{where}")
        for shape in added[len(missing):]:
            differences.append(f"{name}: shape {shape_text(shape, table.units)} added{where}")
    return differences


def compare(table, lef):
    differences = []
    if table.units != lef.units:
        differences.append(f"macro: UNITS DATABASE MICRONS {table.units} -> {lef.units}")
    if table.macro != lef.macro:
        differences.append(f"macro: name {table.macro} -> {lef.macro}")
    for field in ("size", "origin"):
        before = [table.database(value) for value in getattr(table, field)]
        after = [lef.database(value) for value in getattr(lef, field)]
        if before != after:
            differences.append(f"macro: {field.upper()} {' '.join(getattr(table, field))} -> {' '.join(getattr(lef, field))}")

    changed = set()
    for name in table.pins:
        if name not in lef.pins:
            differences.append(f"{name}: missing")
        elif pin_differences := compare_pin(name, table, lef):
            differences += pin_differences
            changed.add(name)
    differences += [f"{name}: extra" for name in lef.pins if name not in table.pins]

    for name, before, after, count in out_of_order(list(table.pins), list(lef.pins)):
        differences.append(f"{name}: PIN entry {before} -> {after} of {count}")

    old_edges, new_edges = table.edges(), lef.edges()
    for name in (name for name in table.pins if name in lef.pins):
        before = [edge for edge in EDGES if name in old_edges[edge]] or ["none"]
        after = [edge for edge in EDGES if name in new_edges[edge]] or ["none"]
        if before != after:
            differences.append(f"{name}: edge {' '.join(before)} -> {' '.join(after)}")
    for edge in EDGES:
        for name, before, after, count in out_of_order(old_edges[edge], new_edges[edge], changed):
            differences.append(f"{name}: {edge} edge position {before} -> {after} of {count}")
    return differences


# COMMANDS
def table_command(arguments):
    try:
        lef = Lef(arguments.lef).read()
    except ValueError as error:
        raise ValueError(f"{arguments.lef} not read: {error}")
    with open(arguments.lef, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    command = ["python3", "scripts/compare_pins.py", "table"]
    if arguments.source:
        command += ["--source", arguments.source]
    command += ["VIEWS/" + os.path.basename(arguments.lef), arguments.out]
    header = [
        "Generated pin table, do not edit. Regenerate with",
        f"  {shlex.join(command)}",
        f"Abstract{' of ' + arguments.source if arguments.source else ''}, from the views folder (VIEWS) of its build",
        f"sha256 {digest}, MACRO {lef.macro}, {len(lef.pins)} pins",
    ]
    Table.from_lef(lef).write(arguments.out, header)
    print(f"{arguments.out}: {len(lef.pins)} pins of {lef.macro} from {arguments.lef}")
    return 0


def compare_command(arguments):
    try:
        table = Table.read(arguments.table)
    except (OSError, ValueError) as error:
        print(f"PINS NOT COMPARED: table {arguments.table} not read: {error}")
        return 2
    try:
        lef = Table.from_lef(Lef(arguments.lef).read())
    except (OSError, ValueError) as error:
        print(f"PINS NOT COMPARED: {arguments.lef} not read: {error}")
        return 2
    differences = compare(table, lef)
    for difference in differences:
        print(f"DIFF  {difference}")
    if differences:
        print(f"PINS DIFFER: {len(differences)} differences")
        return 1
    print(f"PINS EQUAL: {len(lef.pins)} pins")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="compare_pins.py")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the pin table of a LEF abstract")
    table.add_argument("--source", help="where the abstract comes from, for the table header")
    table.add_argument("lef")
    table.add_argument("out")
    table.set_defaults(run=table_command)
    check = commands.add_parser("compare", help="compare a LEF abstract with a pin table")
    check.add_argument("table")
    check.add_argument("lef")
    check.set_defaults(run=compare_command)
    arguments = parser.parse_args()
    try:
        sys.exit(arguments.run(arguments))
    except (OSError, ValueError) as error:
        sys.exit(f"compare_pins: {error}")
