#!/usr/bin/env python3
# =============================================================================
# drc_windows.py
# Distinct DRC windows over several sign-off runs
# =============================================================================
"""Usage: drc_windows.py [--grid COLUMNSxROWS] [--def DEF] DRC_FOLDER...

Each folder is the drc folder of one sign-off run, holding the clipped GDS
of every window the deck ran on (windowN.gds). A clip keeps every shape
that touches its window, and long wires reach far beyond it. The median
centre of the layers that stay within two cells names the window's cell
in the grid that covers the die: 21 columns and 16 rows (336 windows) on
releases 1.0 to 1.5, and 19 by 15 (285 windows, --grid 19x15) on release
1.6, the counts that the sign-off run's note gives for each die. Run with
the KLayout Python module. With --def, the windows that no run drew are
listed as over a macro when their centre lies on one of the DEF's macros,
else as in the logic.
"""

import glob
import os
import re
import sys

import klayout.db as db

COLUMNS = 21
ROWS = 16


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    if die.empty():
        return None
    width = die.width() / columns
    height = die.height() / rows
    xs = []
    ys = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * width or box.height() > 2 * height:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        return None
    x = sorted(xs)[len(xs) // 2]
    y = sorted(ys)[len(ys) // 2]
    return (int((x - die.left) / width), int((y - die.bottom) / height))


def macro_boxes(def_path):
    """Boxes in um of the DEF's instances whose master has a LEF of its own
    in the kit's lef folder (the SRAM macros)."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        print(f"FAIL drc_windows: no UNITS line in {def_path}")
        sys.exit(1)
    scale = float(units.group(1))
    boxes = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        lef = os.path.join(lef_dir, master + ".lef")
        if not os.path.exists(lef):
            continue
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
        width, height = float(size.group(1)), float(size.group(2))
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        boxes.append((name, left, bottom, left + width, bottom + height))
    if not boxes:
        print(f"FAIL drc_windows: no macro found in {def_path}")
        sys.exit(1)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die is None:
        print(f"FAIL drc_windows: no DIEAREA in {def_path}")
        sys.exit(1)
    return [int(value) / scale for value in die.groups()], boxes


def main():
    args = sys.argv[1:]
    columns, rows = COLUMNS, ROWS
    if len(args) >= 2 and args[0] == "--grid":
        try:
            columns, rows = (int(part) for part in args[1].split("x"))
        except ValueError:
            print(f"FAIL drc_windows: grid '{args[1]}' is not COLUMNSxROWS")
            sys.exit(2)
        args = args[2:]
    def_path = None
    if len(args) >= 2 and args[0] == "--def":
        def_path = args[1]
        if not os.path.exists(def_path):
            print(f"FAIL drc_windows: no DEF {def_path}")
            sys.exit(1)
        args = args[2:]
    if not args:
        print(__doc__)
        sys.exit(2)
    seen = {}
    for folder in args:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print(f"FAIL drc_windows: no window GDS in {folder}")
            sys.exit(1)
        windows = set()
        for path in paths:
            window = window_of(path, columns, rows)
            if window is None:
                print(f"FAIL drc_windows: {path} has no shapes that name a window")
                sys.exit(1)
            windows.add(window)
        new = windows - set(seen)
        for window in windows:
            seen.setdefault(window, folder)
        print(f"{folder}: {len(paths)} windows, {len(windows)} distinct, {len(new)} not in an earlier folder")
    print(f"drc_windows: {len(seen)} distinct windows of {columns * rows} in {len(args)} runs")
    if def_path is None:
        return
    (die_left, die_bottom, die_right, die_top), boxes = macro_boxes(def_path)
    width = (die_right - die_left) / columns
    height = (die_top - die_bottom) / rows
    over_macro = []
    in_logic = []
    for column in range(columns):
        for row in range(rows):
            if (column, row) in seen:
                continue
            x = die_left + (column + 0.5) * width
            y = die_bottom + (row + 0.5) * height
            hit = [name for name, left, bottom, right, top in boxes if left <= x <= right and bottom <= y <= top]
            (over_macro if hit else in_logic).append((column, row))
    print(f"drc_windows: never drawn {len(over_macro) + len(in_logic)}, "
          f"{len(over_macro)} over a macro and {len(in_logic)} in the logic")
    print("drc_windows: in the logic, column and row from the lower left: "
          + " ".join(f"{column},{row}" for column, row in sorted(in_logic)))


if __name__ == "__main__":
    main()
