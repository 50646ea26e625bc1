#!/usr/bin/env python3
# =============================================================================
# drc_windows.py
# Distinct DRC windows over several sign-off runs
# =============================================================================
"""Usage: drc_windows.py DRC_FOLDER...

Each folder is the drc folder of one sign-off run, holding the clipped GDS
of every window the deck ran on (windowN.gds). A window is named by the
centre of its shapes on layer 25/0, rounded to 1 um. Wider layers keep
wires that cross the clip's edges and would name it less exactly.
Run with the KLayout Python module.
"""

import glob
import os
import sys

import klayout.db as db

CLIP_LAYER = (25, 0)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(*CLIP_LAYER)
    if index is None:
        return None
    box = top.dbbox_per_layer(index)
    if box.empty():
        return None
    return (round(box.center().x), round(box.center().y))


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    seen = {}
    for folder in sys.argv[1:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print(f"FAIL drc_windows: no window GDS in {folder}")
            sys.exit(1)
        windows = set()
        for path in paths:
            window = window_of(path)
            if window is None:
                print(f"FAIL drc_windows: {path} has no shapes on layer {CLIP_LAYER[0]}/{CLIP_LAYER[1]}")
                sys.exit(1)
            windows.add(window)
        new = windows - set(seen)
        for window in windows:
            seen.setdefault(window, folder)
        print(f"{folder}: {len(paths)} windows, {len(windows)} distinct, {len(new)} not in an earlier folder")
    print(f"drc_windows: {len(seen)} distinct windows in {len(sys.argv) - 1} runs")


if __name__ == "__main__":
    main()
