#!/usr/bin/env python3
# ============================================================================
# readback_gds.py
# Read the hand-off GDS back in KLayout
# ============================================================================

import argparse
import json
import sys

import klayout.db as db


def fail(name, message):
    sys.exit(f"readback: {name} FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("ports")
    parser.add_argument("design")
    parser.add_argument("result")
    parser.add_argument("--top", default="hge_top")
    parser.add_argument("--supplies", nargs="+", default=[])
    arguments = parser.parse_args()
    name = arguments.gds.rsplit("/", 1)[-1]

    with open(arguments.ports) as source:
        ports = {line.split()[1] for line in source if line.strip()}
    if not ports:
        fail(name, f"the RTL port list {arguments.ports} is empty")
    with open(arguments.design) as source:
        macros = set(json.load(source)["macros"])

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(name, f"KLayout cannot read it: {error}")

    # Top cell and content
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(name, f"top cells are {tops}, not {arguments.top}")
    top = layout.top_cells()[0]
    instances = top.child_instances()
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    box = top.dbbox()
    if instances == 0 or shapes == 0 or box.width() <= 0 or box.height() <= 0:
        fail(name, f"the top cell is empty ({instances} instances, {shapes} shapes)")

    # The kit has no layout for its SRAMs, so they may stay empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
    unexpected = [cell for cell in empty if cell not in macros]
    if unexpected:
        fail(name, f"{len(unexpected)} cells are empty, first {unexpected[:5]}")

    # Pin labels of the top cell against the RTL's ports
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    missing = sorted(ports - labels)
    extra = sorted(labels - ports - set(arguments.supplies))
    absent_supplies = sorted(set(arguments.supplies) - labels)
    if missing or extra or absent_supplies:
        fail(name, f"labels differ from the RTL ports: {len(missing)} missing {missing[:5]}, "
                   f"{len(extra)} extra {extra[:5]}, supplies without label {absent_supplies}")

    result = (f"KLayout, top cell {arguments.top}, {box.width():.3f} x {box.height():.3f} um, "
              f"{instances} instances, {len(ports)} port labels as the RTL, "
              f"{len(empty)} empty SRAM cells")
    with open(arguments.result, "w") as target:
        target.write(result + "\n")
    print(f"readback: {name} {result}")


if __name__ == "__main__":
    main()
