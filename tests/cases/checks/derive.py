#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"derive: {message}")


# ABSTRACT FAULTS
# Each copy of the abstract carries one fault on one bus pin, so that the pin
# check fails for that reason alone.
def pin_blocks(text):
    return {match.group(1): match for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M)}


def first_east_pin(blocks, layer):
    for name, match in blocks.items():
        if re.match(r"(tok|res)_out_", name) and f"LAYER {layer} ;" in match.group(0):
            return name
    fail(f"no east bus pin on {layer}")


def shift_rects(block, dx, dy):
    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
        return f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
    return re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", moved, block)


def replace_block(text, blocks, name, new_block):
    match = blocks[name]
    return text[:match.start()] + new_block + text[match.end():]


def abstract(source, folder):
    text = Path(source).read_text()
    blocks = pin_blocks(text)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    moved = first_east_pin(blocks, "M4")
    (folder / "moved_pin.lef").write_text(replace_block(text, blocks, moved, shift_rects(blocks[moved].group(0), 0.0, 0.216)))
    print(f"moved_pin.lef: {moved} raised by 0.216 um")

    inside = first_east_pin(blocks, "M6")
    (folder / "off_edge.lef").write_text(replace_block(text, blocks, inside, shift_rects(blocks[inside].group(0), -0.5, 0.0)))
    print(f"off_edge.lef: {inside} moved 0.5 um in from the east edge")

    crossed = [name for name in blocks if re.match(r"(tok|res)_out_", name) and name not in (moved, inside)][0]
    block = blocks[crossed].group(0)
    layer = re.search(r"LAYER (M4|M6) ;", block).group(1)
    other = "M6" if layer == "M4" else "M4"
    (folder / "wrong_layer.lef").write_text(replace_block(text, blocks, crossed, block.replace(f"LAYER {layer} ;", f"LAYER {other} ;")))
    print(f"wrong_layer.lef: {crossed} on {other} instead of {layer}")

    (folder / "missing_partner.lef").write_text(replace_block(text, blocks, "res_out_valid", ""))
    print("missing_partner.lef: res_out_valid removed")

    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if size is None:
        fail(f"no SIZE in {source}")
    wider = f"  SIZE {float(size.group(1)) + 0.054:.3f} BY {size.group(2)} ;"
    (folder / "wide_die.lef").write_text(text[:size.start()] + wider + text[size.end():])
    print(f"wide_die.lef: SIZE {size.group(1)} widened by 0.054 um")


# TEST TOP WITH A BUFFER
# One net between the second and third instances gets a buffer in its path.
def array_top(source, target):
    text = Path(source).read_text()
    connection = ".tok_in_valid(tok_1_2_valid)"
    if text.count(connection) != 1:
        fail(f"{connection} found {text.count(connection)} times in {source}")
    text = text.replace(connection, ".tok_in_valid(tok_1_2_valid_buffered)")
    text = text.replace("endmodule", "  wire tok_1_2_valid_buffered;\n"
                        "  BUFx2_ASAP7_75t_R link_buffer (.A(tok_1_2_valid), .Y(tok_1_2_valid_buffered));\nendmodule")
    Path(target).write_text(text)
    print(f"{target}: tok_1_2_valid buffered into slice2")


# LIBERTY REFERENCE OFF BY 10 PS
# The layout setup figure of one token bus input is raised by 10 ps, which the
# model must then miss.
def liberty_table(source, target):
    lines = Path(source).read_text().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 9 and fields[0].startswith("tok_in_") and re.fullmatch(r"-?\d+\.\d+", fields[1]):
            fields[1] = f"{float(fields[1]) + 10.0:.2f}"
            lines[number] = " ".join(fields)
            Path(target).write_text("\n".join(lines) + "\n")
            print(f"{target}: setup_rise of {fields[0]} raised by 10 ps")
            return
    fail(f"no token bus input with a setup figure in {source}")


# RTL WITHOUT ONE RESET
# The result queue count of the egress slots loses its reset, so the result
# bus valid stays unknown after reset.
def egress_reset(source, target):
    text = Path(source).read_text()
    line = "        count <= 3'd0;\n"
    if text.count(line) != 1:
        fail(f"the count reset is found {text.count(line)} times in {source}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text.replace(line, ""))
    print(f"{target}: count reset removed")


# NETLIST UNDER ANOTHER TOP
# Every hierarchical name moves under u_block, as if another top held the
# block, so that the checks that sort cells by name find none of its units.
def hierarchy(source, target):
    text = Path(source).read_text()
    text, count = re.subn(r"\\(?:u_attn\.)?(?=\S*\.)", r"\\u_block.", text)
    if count == 0:
        fail(f"no hierarchical name in {source}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"{target}: {count} names moved under u_block")


# ERROR_STOP BIT 0 STUCK AT 0
# The flip-flop of bit 0 takes a constant D. It is cfg_stop where the RTL
# holds the register, and after the ECO the spare that the map gives
# stop_register0.
def stop_stuck(source, target, eco_map=""):
    text = Path(source).read_text()
    names = [r"\\(?:u_attn\.)?u_regs\.cfg_stop(?:\[0\])?\$\S*"]
    if eco_map:
        rows = [line.split("\t") for line in Path(eco_map).read_text().splitlines()]
        names += [re.escape(row[3]) for row in rows if row[:2] == ["flop", "stop_register0"]]
    pattern = re.compile(r"^(\s*SDF\w+\s+(" + "|".join(names) + r")\s*\([^;]*?\.D\()([^()]*)\)", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{len(found)} flip-flops of ERROR_STOP bit 0 found in {source}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(pattern.sub(r"\g<1>1'b0)", text))
    print(f"{target}: D of {found[0][1]} tied to 0 (was {found[0][2]})")


# NETLIST WITHOUT ONE BUS BIT
# The top bit of the token bus output leaves the port list, and its driver
# drives an inner wire instead, so the east neighbour's tok_in_data[255] is
# left open in the flat row.
def bus_bit(source, target):
    text = Path(source).read_text()
    declaration = " output [255:0] tok_out_data;\n"
    connection = "(tok_out_data[255])"
    if text.count(declaration) != 1 or text.count(connection) != 1:
        fail(f"tok_out_data and its bit 255 found {text.count(declaration)} and {text.count(connection)} times in {source}")
    text = text.replace(declaration, " output [254:0] tok_out_data;\n wire tok_out_data_open;\n")
    text = text.replace(connection, "(tok_out_data_open)")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"{target}: tok_out_data[255] removed from the ports")


COMMANDS = {"abstract": abstract, "array-top": array_top, "liberty-table": liberty_table, "egress-reset": egress_reset,
            "hierarchy": hierarchy, "stop-stuck": stop_stuck, "bus-bit": bus_bit}

if __name__ == "__main__":
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in COMMANDS:
        sys.exit(f"usage: derive.py {'|'.join(COMMANDS)} SOURCE TARGET [ECO_MAP]")
    COMMANDS[sys.argv[1]](*sys.argv[2:])
