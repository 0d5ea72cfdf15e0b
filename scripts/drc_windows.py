# ============================================================================
# drc_windows.py
# Distinct DRC windows judged over several sign-off draws
# ============================================================================

# Each sign-off DRC draw writes its windows as drc/window*.gds, each the whole
# die's boundary with the layout of one window. A window is named by the
# centre of its local shapes (those under 20 um in both axes), to 4 um.
# Usage: $PYTHON_EXE scripts/drc_windows.py SIGNOFF_FOLDER...

import glob
import sys

import klayout.db as db


def window_extent(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if extent.width() < 20 and extent.height() < 20:
            box += extent
    if box.empty():
        raise SystemExit(f"drc_windows: no local shapes in {path}")
    key = (round(box.center().x / 4), round(box.center().y / 4))
    return (box.left, box.bottom, box.right, box.top), key


def window_key(path):
    return window_extent(path)[1]


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: drc_windows.py SIGNOFF_FOLDER...")
    seen = {}
    for folder in sys.argv[1:]:
        paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not paths:
            raise SystemExit(f"drc_windows: no windows in {folder}/drc")
        keys = {window_key(path) for path in paths}
        if len(keys) != len(paths):
            raise SystemExit(f"drc_windows: {len(paths)} windows in {folder} give {len(keys)} names")
        for key in keys:
            seen.setdefault(key, set()).add(folder)
        print(f"{folder}: {len(paths)} windows")
    print(f"distinct windows: {len(seen)}")


if __name__ == "__main__":
    main()
