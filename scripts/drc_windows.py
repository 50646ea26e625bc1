#!/usr/bin/env python3
# =============================================================================
# drc_windows.py
# Distinct DRC windows over several sign-off runs
# =============================================================================
"""Usage: drc_windows.py [--grid COLUMNSxROWS] DRC_FOLDER...

Each folder is the drc folder of one sign-off run, holding the clipped GDS
of every window the deck ran on (windowN.gds). A clip keeps every shape
that touches its window, and long wires reach far beyond it. The median
centre of the layers that stay within two cells names the window's cell
in the grid that covers the die: 21 columns and 16 rows (336 windows) on
releases 1.0 to 1.5, and 19 by 15 (285 windows, --grid 19x15) on release
1.6, the counts that the sign-off run's note gives for each die. Run with
the KLayout Python module.
"""

import glob
import os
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


if __name__ == "__main__":
    main()
