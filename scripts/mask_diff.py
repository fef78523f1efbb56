"""List the GDS layers on which two layouts of one block differ.

usage: mask_diff.py BEFORE.gds AFTER.gds

A layer differs if the top cell's own shapes on it differ, or if an instance
that differs (a cell added, removed, moved or exchanged) has shapes on it, or
if a cell of the same name is drawn differently.
"""
import os
import re
import sys
from collections import Counter

import pya


def fail(message):
    print(f"mask_diff: FAIL  {message}")
    sys.exit(1)


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def kit_names():
    technology = os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt")
    if not os.path.exists(technology):
        return {}
    pairs = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", open(technology).read())
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def layer_name(info, kit):
    return kit.get((info.layer, info.datatype)) or info.name or f"{info.layer}/{info.datatype}"


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = pya.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[(layout.get_info(index).layer, layout.get_info(index).datatype)] = region
    return shapes


def instances(layout, cell):
    placed = Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[(name, str(instance.dcplx_trans), instance.is_regular_array() and str(instance.a) or "")] += 1
    return placed


def cell_layers(layout, name):
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def cell_shapes(layout, name):
    cell = layout.cell(name)
    flat = {}
    for index in layout.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            flat[(info.layer, info.datatype)] = region
    return flat


def main():
    if len(sys.argv) != 3:
        fail("usage: mask_diff.py BEFORE.gds AFTER.gds")
    before, before_top = load(sys.argv[1])
    after, after_top = load(sys.argv[2])
    names = {}
    kit = kit_names()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            names[(info.layer, info.datatype)] = layer_name(info, kit)
    changed = {}

    # TOP CELL SHAPES
    before_shapes = own_shapes(before, before_top)
    after_shapes = own_shapes(after, after_top)
    for key in set(before_shapes) | set(after_shapes):
        region_before = before_shapes.get(key, pya.Region())
        region_after = after_shapes.get(key, pya.Region())
        difference = region_before ^ region_after
        if not difference.is_empty():
            changed.setdefault(key, []).append(f"wiring, {difference.area() / 1e6:.3f} um2 differ")

    # INSTANCES
    before_placed = instances(before, before_top)
    after_placed = instances(after, after_top)
    moved = (before_placed - after_placed) + (after_placed - before_placed)
    for (name, trans, _), count in moved.items():
        layout = before if before.has_cell(name) and (name, trans, _) in before_placed else after
        for key in cell_layers(layout, name):
            changed.setdefault(key, []).append(f"instance of {name} at {trans}")

    # CELL CONTENTS
    used = {name for name, _, _ in before_placed} & {name for name, _, _ in after_placed}
    for name in sorted(used):
        shapes_before = cell_shapes(before, name)
        shapes_after = cell_shapes(after, name)
        for key in set(shapes_before) | set(shapes_after):
            if not (shapes_before.get(key, pya.Region()) ^ shapes_after.get(key, pya.Region())).is_empty():
                changed.setdefault(key, []).append(f"cell {name} drawn differently")

    print(f"{len(before_placed)} and {len(after_placed)} instance places, "
          f"{sum(moved.values())} differ; {len(names)} layers compared")
    for key in sorted(names):
        if key in changed:
            reasons = changed[key]
            print(f"CHANGED    {names[key]:<10} {key[0]}/{key[1]:<4} {reasons[0]}"
                  + (f" and {len(reasons) - 1} more" if len(reasons) > 1 else ""))
        else:
            print(f"unchanged  {names[key]:<10} {key[0]}/{key[1]}")
    print(f"mask_diff: {len(changed)} of {len(names)} layers changed")


if __name__ == "__main__":
    main()
