#!/usr/bin/env python3
# ============================================================================
# mask_layouts.py
# Small GDS files for the mask comparison cases
# ============================================================================

import sys

import klayout.db as db

folder = sys.argv[1]


def write(name, m2_boxes, m7_box):
    layout = db.Layout()
    layout.dbu = 0.001
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    m7 = layout.layer(70, 0)
    cell = layout.create_cell("INVx1")
    cell.shapes(m1).insert(db.Box(0, 0, 100, 500))
    top = layout.create_cell("hge_top")
    for x in (0, 1000):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    for box in m2_boxes:
        top.shapes(m2).insert(box)
    top.shapes(m7).insert(m7_box)
    layout.write(f"{folder}/{name}.gds")


# Start; the same M2 wire drawn as two boxes; M2 wire moved; M7 wire moved
write("start", [db.Box(0, 0, 2000, 50)], db.Box(0, 0, 50, 2000))
write("redrawn", [db.Box(0, 0, 1000, 50), db.Box(1000, 0, 2000, 50)], db.Box(0, 0, 50, 2000))
write("metal2", [db.Box(0, 100, 2000, 150)], db.Box(0, 0, 50, 2000))
write("metal7", [db.Box(0, 0, 2000, 50)], db.Box(100, 0, 150, 2000))
