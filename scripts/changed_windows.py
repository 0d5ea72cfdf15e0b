# ============================================================================
# changed_windows.py
# DRC windows that hold an ECO's changed cells and wires
# ============================================================================

# A cell, fill included, is changed if it is new or has another master,
# place or orientation; a net if its routing statement differs. The changed
# geometry is each changed cell's outline and each segment and via of a
# changed net, from the final DEF. A sign-off DRC window (drc/window*.gds,
# named as in drc_windows.py) holds a change if its local shapes' extent
# meets that geometry. The changed geometry is also counted in 10 um tiles
# of the die, the size of sign-off's windows.
# Usage: $PYTHON_EXE scripts/changed_windows.py START.def FINAL.def SIGNOFF_FOLDER...

import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

TILE_UM = 10.0


def fail(message):
    raise SystemExit(f"changed_windows: {message}")


def read_def(path):
    """Units, cell records, net routing text and macro sizes of a DEF."""
    units = None
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)\s+(.*);$", text)
            if not match:
                fail(f"unread statement in {path}: {text[:80]}")
            name, body = match.groups()
            if section == "COMPONENTS":
                cells[name] = body
            else:
                nets[name] = body
    if units is None:
        fail(f"no UNITS in {path}")
    if not cells or not nets:
        fail(f"no components or nets in {path}")
    return units, cells, nets


def cell_box(body, units, sizes):
    master = body.split()[0]
    match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
    if not match:
        return None
    x, y = int(match.group(1)) / units, int(match.group(2)) / units
    width, height = sizes.get(master, (1.0, 1.0))
    if match.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def net_boxes(body, units):
    """Segment and via boxes of a net's routing, in um."""
    boxes = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\b", body)[1:]:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
        previous = None
        for px, py in points:
            if previous is None:
                x, y = int(px), int(py)
            else:
                x = previous[0] if px == "*" else int(px)
                y = previous[1] if py == "*" else int(py)
            if previous is not None:
                boxes.append((min(x, previous[0]) / units, min(y, previous[1]) / units,
                               max(x, previous[0]) / units, max(y, previous[1]) / units))
            else:
                boxes.append((x / units, y / units, x / units, y / units))
            previous = (x, y)
    return boxes


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def meets(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: changed_windows.py START.def FINAL.def SIGNOFF_FOLDER...")
    start_def, final_def, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
    lefs = glob.glob("/opt/orfs/flow/platforms/asap7/lef/*.lef")
    sizes = macro_sizes(lefs)
    units, start_cells, start_nets = read_def(start_def)
    final_units, final_cells, final_nets = read_def(final_def)
    if units != final_units:
        fail("the two DEFs have different units")

    changed = []
    logic = []
    cells = 0
    fill = 0
    for name, body in final_cells.items():
        if start_cells.get(name) == body:
            continue
        box = cell_box(body, units, sizes)
        if box:
            changed.append(box)
            if body.split()[0].startswith(("FILLER", "DECAP", "TAPCELL")):
                fill += 1
            else:
                cells += 1
                logic.append(box)
    nets = 0
    for name, body in final_nets.items():
        if start_nets.get(name) == body:
            continue
        boxes = net_boxes(body, units)
        if boxes:
            changed.extend(boxes)
            nets += 1
    print(f"changed: {cells} cells, {fill} fill cells, {nets} routed nets, {len(changed)} boxes")

    tiles = set()
    for box in changed:
        for tx in range(int(box[0] // TILE_UM), int(box[2] // TILE_UM) + 1):
            for ty in range(int(box[1] // TILE_UM), int(box[3] // TILE_UM) + 1):
                tiles.add((tx, ty))
    print(f"10 um tiles holding a change: {len(tiles)}")
    cell_tiles = set()
    for box in logic:
        for tx in range(int(box[0] // TILE_UM), int(box[2] // TILE_UM) + 1):
            for ty in range(int(box[1] // TILE_UM), int(box[3] // TILE_UM) + 1):
                cell_tiles.add((tx, ty))
    print(f"10 um tiles holding a changed cell: {len(cell_tiles)}")

    judged = {}
    judged_cells = {}
    for folder in folders:
        paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not paths:
            fail(f"no windows in {folder}/drc")
        holding = 0
        holding_cells = 0
        draw = os.path.basename(os.path.normpath(folder))
        for path in paths:
            extent, key = drc_windows.window_extent(path)
            if any(meets(extent, box) for box in changed):
                judged.setdefault(key, []).append(draw)
                holding += 1
            if any(meets(extent, box) for box in logic):
                judged_cells.setdefault(key, []).append(draw)
                holding_cells += 1
        print(f"{folder}: {len(paths)} windows, {holding} hold a change, {holding_cells} a changed cell")
    print(f"distinct windows judged that hold a change: {len(judged)}")
    print(f"distinct windows judged that hold a changed cell: {len(judged_cells)}")
    for key, draws in sorted(judged_cells.items()):
        print(f"  window at {key[0] * 4} {key[1] * 4} um: {' '.join(draws)}")


if __name__ == "__main__":
    main()
