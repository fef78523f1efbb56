#!/usr/bin/env python3
import re
import sys

TOLERANCE = 0.001
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}

# PORTS
BUS_FIELDS = {
    "tok": {"valid": 1, "head": 3, "kind": 2, "index": 7, "data": 256},
    "res": {"valid": 1, "head": 3, "index": 7, "half": 1, "data": 256},
}
NORTH_PORTS = {
    "clk": 1, "ctl_clk": 1, "rst_n": 1, "ctl_rst_n": 1, "irq": 1,
    "s_axi_awvalid": 1, "s_axi_awready": 1, "s_axi_awaddr": 12,
    "s_axi_wvalid": 1, "s_axi_wready": 1, "s_axi_wdata": 32, "s_axi_wstrb": 4,
    "s_axi_bvalid": 1, "s_axi_bready": 1, "s_axi_bresp": 2,
    "s_axi_arvalid": 1, "s_axi_arready": 1, "s_axi_araddr": 12,
    "s_axi_rvalid": 1, "s_axi_rready": 1, "s_axi_rdata": 32, "s_axi_rresp": 2,
    "scan_en": 1, "scan_mode": 1, "scan_in": 16, "scan_out": 16,
}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def expected_pins():
    west, east, north = [], [], []
    for bus, fields in BUS_FIELDS.items():
        for field, width in fields.items():
            west += bits(f"{bus}_in_{field}", width)
            east += bits(f"{bus}_out_{field}", width)
    for name, width in NORTH_PORTS.items():
        north += bits(name, width)
    return west, east, north


# READERS
# Each pin becomes its use and a list of shapes (layer, x1, y1, x2, y2) in microns.
def read_lef(text):
    tokens = re.sub(r"#.*", "", text).replace(";", " ; ").split()
    die = None
    pins = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO" and die is not None:
            raise ValueError("more than one MACRO")
        if token == "SIZE":
            die = (0.0, 0.0, float(tokens[position + 1]), float(tokens[position + 3]))
        if token == "PIN":
            name = tokens[position + 1]
            use = "SIGNAL"
            shapes = []
            layer = None
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                token = tokens[position]
                if token == "USE":
                    use = tokens[position + 1]
                elif token == "LAYER":
                    layer = tokens[position + 1]
                elif token == "RECT":
                    values = [float(value) for value in tokens[position + 1:position + 5]]
                    shapes.append((layer, *values))
                elif token == "POLYGON":
                    end = tokens.index(";", position)
                    values = [float(value) for value in tokens[position + 1:end]]
                    shapes.append((layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
                elif token == "VIA":
                    raise ValueError(f"pin {name} has a via shape")
                position += 1
            pins[name] = (use, shapes)
        position += 1
    if die is None:
        raise ValueError("no MACRO SIZE")
    return die, pins


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_def(text):
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = [float(value) / units for value in re.search(r"DIEAREA([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise ValueError("no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        parts = [part.strip() for part in statement.split("+")]
        name = parts[0].lstrip("-").split()[0]
        use = "SIGNAL"
        pending = []
        shapes = []
        for part in parts[1:]:
            words = part.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                numbers = [float(word) for word in words[2:] if re.fullmatch(r"-?\d+(\.\d+)?", word)][-4:]
                pending.append((words[1], *numbers))
            elif words[0] == "POLYGON":
                numbers = [float(word) for word in words[2:]]
                pending.append((words[1], min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
            elif words[0] == "VIA":
                raise ValueError(f"pin {name} has a via shape")
            elif words[0] in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = float(words[1]), float(words[2]), words[3]
                for layer, x1, y1, x2, y2 in pending:
                    ax, ay = orient(x1, y1, orientation)
                    bx, by = orient(x2, y2, orientation)
                    shapes.append((layer, (min(ax, bx) + x) / units, (min(ay, by) + y) / units,
                                   (max(ax, bx) + x) / units, (max(ay, by) + y) / units))
                pending = []
        if pending:
            raise ValueError(f"pin {name} is not placed")
        pins[name] = (use, shapes)
    return die, pins


# CHECKS
failures = 0


def check(ok, message, offenders=()):
    global failures
    if ok:
        print(f"ok    {message}")
    else:
        failures += 1
        print(f"FAIL  {message} ({len(offenders)}: {' '.join(sorted(offenders)[:5])})")


def main(path):
    text = open(path).read()
    die, pins = read_lef(text) if path.endswith(".lef") else read_def(text)
    west_x, south_y, east_x, north_y = die
    print(f"pins of {path}: die {east_x - west_x:.3f} x {north_y - south_y:.3f} um, {len(pins)} pins")

    def touches(shapes, edge):
        return bool(shapes) and all({
            "west": abs(shape[1] - west_x) < TOLERANCE,
            "east": abs(shape[3] - east_x) < TOLERANCE,
            "north": abs(shape[4] - north_y) < TOLERANCE,
        }[edge] for shape in shapes)

    west, east, north = expected_pins()
    signal = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    supply = {name: (use, shapes) for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}

    expected = set(west + east + north)
    check(not (expected - set(signal)), "every port of the interface has a pin", expected - set(signal))
    check(not (set(signal) - expected), "no signal pin outside the interface", set(signal) - expected)

    for edge, names, layers in (("west", west, {"M4", "M6"}), ("east", east, {"M4", "M6"}), ("north", north, {"M5"})):
        present = [name for name in names if name in signal]
        check(all(touches(signal[name], edge) for name in present), f"{edge} pins on the {edge} edge ({len(present)})",
              [name for name in present if not touches(signal[name], edge)])
        check(all({shape[0] for shape in signal[name]} <= layers for name in present),
              f"{edge} pins on {' or '.join(sorted(layers))}",
              [name for name in present if not {shape[0] for shape in signal[name]} <= layers])

    # PARTNERS
    # Abutted instances join west to east, so every bus pin needs its partner on
    # the other edge, at the same height and on the same layer.
    bus_in = [name for name in signal if re.match(r"(tok|res)_in_", name)]
    bus_out = [name for name in signal if re.match(r"(tok|res)_out_", name)]
    single = [name for name in bus_in if name.replace("_in_", "_out_", 1) not in signal]
    single += [name for name in bus_out if name.replace("_out_", "_in_", 1) not in signal]
    check(not single, "every bus pin has its partner on the other edge", single)

    def heights(name):
        return sorted((round(shape[2], 3), round(shape[4], 3)) for shape in signal[name])

    def layers(name):
        return {shape[0] for shape in signal[name]}

    pairs = [(name, name.replace("_in_", "_out_", 1)) for name in bus_in]
    pairs = [(name, partner) for name, partner in pairs if partner in signal]
    unlevel = [name for name, partner in pairs if heights(name) != heights(partner)]
    check(not unlevel, f"east pins level with their west partners ({len(pairs)} pairs)", unlevel)
    crossed = [name for name, partner in pairs if layers(name) != layers(partner)]
    check(not crossed, "east pins on the layer of their west partners", crossed)

    high = [name for name, shapes in signal.items() if not {shape[0] for shape in shapes} <= SIGNAL_LAYERS]
    check(not high, "signal pins on M1 to M7 only", high)

    uses = {use for use, shapes in supply.values()}
    check(uses == {"POWER", "GROUND"}, f"power and ground pins present ({' '.join(sorted(supply))})",
          {"POWER", "GROUND"} - uses)
    off_top = [name for name, (use, shapes) in supply.items() if not shapes or {shape[0] for shape in shapes} != {"M9"}]
    check(not off_top, "supply pins on M9", off_top)

    print(f"check_pins: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_pins.py BLOCK.lef|BLOCK.def")
    try:
        sys.exit(main(sys.argv[1]))
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"FAIL  {sys.argv[1]} not read: {error}")
        sys.exit(1)
