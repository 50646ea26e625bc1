#!/usr/bin/env python3
# =============================================================================
# check_slot_displacement.py
# Sample-path registers against their scripted slots
# =============================================================================
"""Usage: check_slot_displacement.py [SLOT_MAP [DEF]]

Defaults: slot_map.tsv and final/kokkola_klt.def in BUILD_DIR, or SLOT_MAP and
SLOT_DEF from the environment. Distances are straight lines between lower-left
corners, counted in rows.
"""

import math
import os
import re
import sys

WITHIN_ROWS = 2
REQUIRED_SHARE = 95.0


def fail(text):
    print(f"FAIL slot_displacement: {text}")
    sys.exit(1)


def row_height():
    with open("flow/settings.tcl") as settings:
        for line in settings:
            match = re.match(r"\s*set\s+row_height\s+([0-9.]+)\s*$", line)
            if match:
                return float(match.group(1))
    fail("no row_height in flow/settings.tcl")


def read_slots(path):
    slots = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        try:
            columns = [header.index(name) for name in ("instance", "master", "stage", "x_um", "y_um")]
        except ValueError:
            fail(f"{path} has no instance, master, stage, x_um and y_um columns")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master, stage, x, y = (fields[column] for column in columns)
                slots[name] = (master, int(stage), float(x), float(y))
            except (IndexError, ValueError):
                fail(f"{path}:{number} cannot be read: {line.strip()!r}")
    return slots


# Each component is one statement up to its semicolon, possibly over several
# lines. The location follows + PLACED, + FIXED or + COVER.
def read_components(path):
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(statements)}")
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            fail(f"{path} component cannot be read: {statement[:80]!r}")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places[match.group(1)] = ((match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
                                  if place else None)
    return places


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/kokkola_klt")
    slot_path = os.environ.get("SLOT_MAP", os.path.join(build_dir, "slot_map.tsv"))
    def_path = os.environ.get("SLOT_DEF", os.path.join(build_dir, "final", "kokkola_klt.def"))
    if len(sys.argv) > 1:
        slot_path = sys.argv[1]
    if len(sys.argv) > 2:
        def_path = sys.argv[2]
    for path in (slot_path, def_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    pitch = row_height()
    slots = read_slots(slot_path)
    if not slots:
        fail(f"{slot_path} lists no slots")
    places = read_components(def_path)

    # ---- Distances ----------------------------------------------------------

    distances = {}
    resized = {}
    lost = []
    for name, (master, stage, slot_x, slot_y) in slots.items():
        place = places.get(name)
        if place is None:
            lost.append(name)
            distances[name] = math.inf
        else:
            distances[name] = math.hypot(place[1] - slot_x, place[2] - slot_y) / pitch
            if place[0] != master:
                resized[name] = (master, place[0])

    def shown(rows):
        return "missing" if math.isinf(rows) else f"{rows:.1f} rows"

    # ---- By stage column ----------------------------------------------------

    print(f"{'stage':>5} {'registers':>9} {'within':>7} {'share':>7} {'mean':>6} {'worst':>6} {'resized':>7}")
    for stage in sorted({entry[1] for entry in slots.values()}):
        names = [name for name, entry in slots.items() if entry[1] == stage]
        rows = [distances[name] for name in names]
        within = sum(1 for value in rows if value <= WITHIN_ROWS + 1e-9)
        finite = [value for value in rows if not math.isinf(value)]
        mean = sum(finite) / len(finite) if finite else math.inf
        print(f"{stage:>5} {len(names):>9} {within:>7} {100.0 * within / len(names):>6.1f}% "
              f"{mean:>6.2f} {max(rows):>6.1f} {sum(1 for name in names if name in resized):>7}")

    # ---- Whole map ----------------------------------------------------------

    near = sum(1 for rows in distances.values() if rows <= WITHIN_ROWS + 1e-9)
    share = 100.0 * near / len(distances)
    worst = max(distances, key=distances.get)
    moved = sum(1 for rows in distances.values() if rows > 1e-9)

    for name in sorted(distances, key=distances.get, reverse=True)[:5]:
        if distances[name] > WITHIN_ROWS:
            print(f"  {shown(distances[name]):>12}  {name}")
    if lost:
        print(f"  missing or unplaced: {len(lost)} of {len(slots)}")
    print(f"moved {moved}, resized {len(resized)} of {len(slots)}")

    summary = (f"{share:.1f}% of {len(distances)} registers within {WITHIN_ROWS} rows "
               f"(at least {REQUIRED_SHARE:g}%), worst {shown(distances[worst])} ({worst}), "
               f"{len(resized)} resized, in {def_path}")
    if share >= REQUIRED_SHARE:
        print(f"PASS slot_displacement: {summary}")
    else:
        fail(summary)


if __name__ == "__main__":
    main()
