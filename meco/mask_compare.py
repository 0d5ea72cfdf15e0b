#!/usr/bin/env python3
# ============================================================================
# mask_compare.py
# Drawn layers that differ between two GDS files
# ============================================================================
"""Counts the drawn layers (datatype 0) whose geometry differs between a
start GDS and a changed one, and fails where a layer named frozen differs.

Each cell's shapes and placed children are compared layer by layer. Where
they differ, the layer is flattened inside the boxes of the differing top
level items and compared by XOR, so a wire redrawn in the same place does
not count as a change.
"""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(layer_properties):
    names = {}
    with open(layer_properties) as handle:
        for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+) drawing</name>", handle.read()):
            names[(int(number), int(datatype))] = name
    return names


def layer_items(layout, index):
    """Multiset of each cell's shapes and layer-bearing children on a layer."""
    items = collections.Counter()
    boxes = {}
    top = layout.top_cell()
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each():
            key = (cell.name, "shape", str(shape))
            items[key] += 1
            if cell.cell_index() == top.cell_index():
                boxes[key] = shape.bbox()
        for instance in cell.each_inst():
            child = instance.cell
            if child.bbox(index).empty():
                continue
            key = (cell.name, "instance", child.name, str(instance.cell_inst))
            items[key] += 1
            if cell.cell_index() == top.cell_index():
                boxes[key] = instance.bbox(index)
    return items, boxes


def flat_region(layout, index, box):
    top = layout.top_cell()
    return db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--layers", required=True, help="KLayout layer properties with the layer names")
    parser.add_argument("--frozen", default="", help="comma-separated layer names that must not change")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    frozen = {name for name in arguments.frozen.split(",") if name}
    unknown = frozen - set(names.values())
    if unknown:
        sys.exit(f"mask_compare: FAIL no drawn layer named {', '.join(sorted(unknown))}")

    layouts = []
    for path in (arguments.start, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, changed = layouts
    if start.top_cell().name != changed.top_cell().name:
        sys.exit("mask_compare: FAIL the two files have different top cells")
    if start.dbu != changed.dbu:
        sys.exit("mask_compare: FAIL the two files have different database units")

    drawn = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0:
                drawn.add((info.layer, info.datatype))

    changed_layers = []
    status = 0
    for number, datatype in sorted(drawn):
        name = names.get((number, datatype), f"{number}/{datatype}")
        indexes = [layout.find_layer(number, datatype) for layout in layouts]
        counts = []
        for layout, index in zip(layouts, indexes):
            counts.append(layer_items(layout, index) if index is not None else (collections.Counter(), {}))
        (items_start, boxes_start), (items_changed, boxes_changed) = counts
        removed = items_start - items_changed
        added = items_changed - items_start
        if not removed and not added:
            print(f"mask_compare: {name:6s} unchanged")
            continue

        # Differing items below the top cell change a master: flatten all
        boxes = []
        for difference, known in ((removed, boxes_start), (added, boxes_changed)):
            for key in difference:
                boxes.append(known.get(key))
        if any(box is None for box in boxes):
            boxes = [start.top_cell().bbox().enlarged(1, 1) + changed.top_cell().bbox().enlarged(1, 1)]

        area = 0
        for box in boxes:
            window = box.enlarged(1, 1)
            regions = []
            for layout, index in zip(layouts, indexes):
                regions.append(flat_region(layout, index, window) if index is not None else db.Region())
            area += (regions[0] ^ regions[1]).area()
        differing = sum(removed.values()) + sum(added.values())
        if area == 0:
            print(f"mask_compare: {name:6s} unchanged, {differing} items redrawn in place")
            continue
        changed_layers.append(name)
        square_um = area * start.dbu * start.dbu
        print(f"mask_compare: {name:6s} changed, {sum(removed.values())} items removed, "
              f"{sum(added.values())} added, XOR area {square_um:.4f} um^2")
        if name in frozen:
            print(f"mask_compare: FAIL frozen layer {name} changed")
            status = 1

    print(f"mask_compare: {len(changed_layers)} of {len(drawn)} drawn layers changed: {' '.join(changed_layers) or 'none'}")
    print("mask_compare: FAIL" if status else "mask_compare: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
