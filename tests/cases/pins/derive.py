#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SLOT = 0.212  # bus pin slot pitch, um


def fail(message):
    sys.exit(f"derive: {message}")


# PIN BLOCKS
def pin_blocks(text):
    return {match.group(1): match for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M)}


def block(blocks, name):
    if name not in blocks:
        fail(f"no PIN {name}")
    return blocks[name]


def replace(text, match, new_block):
    return text[:match.start()] + new_block + text[match.end():]


def rects(match):
    return [[float(value) for value in found.split()]
            for found in re.findall(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", match.group(0))]


def shift_rects(text, dx, dy):
    def moved(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(1).split())
        return f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
    return re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", moved, text)


# BAD ABSTRACTS
# Each copy of the abstract carries one fault, so that the comparison with the
# table of the same abstract fails for that fault alone.
def derive(source, folder):
    text = Path(source).read_text()
    blocks = pin_blocks(text)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    def write(name, content, note):
        (folder / name).write_text(content)
        print(f"{name}: {note}")

    # Move along the edge that the pin sits on, so that it stays on that edge.
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if size is None:
        fail(f"no SIZE in {source}")
    moved = block(blocks, "tok_in_valid")
    x1, y1, x2, y2 = rects(moved)[0]
    along_y = x1 == 0.0 or abs(x2 - float(size.group(1))) < 0.0005
    dx, dy = (0.0, SLOT) if along_y else (SLOT, 0.0)
    write("moved_pin.lef", replace(text, moved, shift_rects(moved.group(0), dx, dy)),
          f"tok_in_valid moved by ({dx}, {dy}) um")

    relayered = block(blocks, "res_in_valid")
    layer = re.search(r"LAYER (\S+) ;", relayered.group(0)).group(1)
    other = "M6" if layer == "M4" else "M4"
    write("other_layer.lef", replace(text, relayered, relayered.group(0).replace(f"LAYER {layer} ;", f"LAYER {other} ;")),
          f"res_in_valid on {other} instead of {layer}")

    first, second = sorted((block(blocks, "res_in_half"), block(blocks, "res_out_half")), key=lambda match: match.start())
    swapped = (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
               + text[second.end():])
    write("swapped_pins.lef", swapped, "PIN entries of res_in_half and res_out_half swapped")

    write("removed_pin.lef", replace(text, block(blocks, "res_out_valid"), ""), "res_out_valid removed")

    wider = f"  SIZE {float(size.group(1)) + 0.054:.3f} BY {size.group(2)} ;"
    write("wide_die.lef", text[:size.start()] + wider + text[size.end():], f"SIZE {size.group(1)} widened by 0.054 um")

    antenna = block(blocks, "tok_in_head[0]")
    statement = "    ANTENNAGATEAREA 0.012 ;\n    PORT\n"
    write("unknown_statement.lef", replace(text, antenna, antenna.group(0).replace("    PORT\n", statement, 1)),
          "ANTENNAGATEAREA added to tok_in_head[0]")

    matches = sorted(blocks.values(), key=lambda match: match.start())
    write("no_pins.lef", text[:matches[0].start()] + text[matches[-1].end():], f"all {len(matches)} PIN entries removed")

    write("truncated.lef", text[:len(text) // 2], f"cut after {len(text) // 2} of {len(text)} characters")
    middle = matches[len(matches) // 2]
    cut = (middle.start() + middle.end()) // 2
    write("truncated_pin.lef", text[:cut], f"cut inside PIN {middle.group(1)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: derive.py LEF FOLDER")
    derive(sys.argv[1], sys.argv[2])
