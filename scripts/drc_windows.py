"""Count the die windows that the sign-off command's DRC judged.

The sign-off command runs the DRC deck on a sample of the die's 10 um windows
and writes each sampled window as drc/windowN.gds in its output folder. A
window file holds every shape that overlaps the window, so on the routing
layers (M2 to M9 and their vias) the window reaches at least from the
smallest right edge to the largest left edge of those shapes, and likewise
in y. The centre of that span names the window on the die's grid of
10 x 20 windows of 9.882 um.

Usage: $PYTHON_EXE scripts/drc_windows.py [--def FINAL.def] DRC_FOLDER [DRC_FOLDER ...]

Prints the windows of each folder, a map of the die (# judged, . not judged,
north at the top) and the distinct count. With --def, it also gives, for
each window not judged, the share of its area under SRAM macros (outlines
from the platform's macro LEFs in $FLOW_HOME) and the number of standard
cells whose origin lies in it (fillers, tap and decap cells not counted). Fails on a
folder without window files, a window without routing shapes, a span that
does not fit one window, or a DEF without components.
"""
import glob
import os
import re
import sys

import klayout.db as db

DIE_X, DIE_Y = 98.82, 197.64
COLUMNS, ROWS = 10, 20
PITCH = DIE_X / COLUMNS
ROUTING_LAYERS = {20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
MAX_SPAN_UM = 12.0  # a window with its halo is about 11.1 um


def fail(message):
    print(f"drc_windows: FAIL: {message}")
    sys.exit(1)


def span(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    min_right = min_top = float("inf")
    max_left = max_bottom = float("-inf")
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in ROUTING_LAYERS:
            continue
        it = top.begin_shapes_rec(index)
        while not it.at_end():
            box = it.shape().dbbox().transformed(it.dtrans())
            min_right = min(min_right, box.right)
            max_left = max(max_left, box.left)
            min_top = min(min_top, box.top)
            max_bottom = max(max_bottom, box.bottom)
            shapes += 1
            it.next()
    if shapes == 0:
        fail(f"{path} has no routing shapes")
    return min_right, max_left, min_top, max_bottom


def macro_size(master):
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", master + ".lef")
    if not os.path.isfile(path):
        fail(f"no LEF for macro {master} at {path}")
    with open(path) as lef:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M)
    if not match:
        fail(f"{path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def window_content(def_path, windows):
    """Macro share and logic cell count of each window, from the final DEF."""
    macros, cells, sizes, components = [], {}, {}, 0
    with open(def_path) as def_file:
        for line in def_file:
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            components += 1
            master = match.group(2)
            x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
            if master.startswith(("fakeram", "fakeregfile")):
                if master not in sizes:
                    sizes[master] = macro_size(master)
                width, height = sizes[master]
                macros.append((x, y, x + width, y + height))
            elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
                key = (int(x // PITCH), int(y // PITCH))
                cells[key] = cells.get(key, 0) + 1
    if components == 0:
        fail(f"{def_path} has no placed components")
    for column, row in windows:
        x0, y0, x1, y1 = column * PITCH, row * PITCH, (column + 1) * PITCH, (row + 1) * PITCH
        covered = sum(max(0.0, min(x1, a1) - max(x0, a0)) * max(0.0, min(y1, b1) - max(y0, b0))
                      for a0, b0, a1, b1 in macros)
        print(f"  window {column},{row}: {100 * covered / PITCH**2:5.1f}% under macros, "
              f"{cells.get((column, row), 0)} logic cells")


def main(args):
    def_path = None
    if args[:1] == ["--def"]:
        if len(args) < 2:
            fail("--def needs a file")
        def_path, args = args[1], args[2:]
    folders = args
    if not folders:
        fail("no DRC folder given")
    judged = set()
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            fail(f"{folder} has no window*.gds")
        windows = set()
        for path in files:
            x0, x1, y0, y1 = span(path)
            if x1 - x0 > MAX_SPAN_UM or y1 - y0 > MAX_SPAN_UM:
                fail(f"{path} spans x {x0:.2f}-{x1:.2f} y {y0:.2f}-{y1:.2f}, more than one window")
            column = int(((x0 + x1) / 2) // PITCH)
            row = int(((y0 + y1) / 2) // PITCH)
            if not (0 <= column < COLUMNS and 0 <= row < ROWS):
                fail(f"{path} lies outside the die")
            windows.add((column, row))
        print(f"{folder}: {len(files)} window files, {len(windows)} distinct windows")
        judged |= windows
    for row in range(ROWS - 1, -1, -1):
        print(f"{row:3d} " + "".join("#" if (c, row) in judged else "." for c in range(COLUMNS)))
    missing = sorted((c, r) for c in range(COLUMNS) for r in range(ROWS) if (c, r) not in judged)
    print("not judged (column, row):", " ".join(f"{c},{r}" for c, r in missing) or "none")
    print(f"distinct windows judged: {len(judged)} of {COLUMNS * ROWS}")
    if def_path:
        print(f"windows not judged, from {def_path}:")
        window_content(def_path, missing)


if __name__ == "__main__":
    main(sys.argv[1:])
