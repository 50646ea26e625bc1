#!/usr/bin/env python3
# =============================================================================
# compare_lef_pin_order.py
# Pins of an abstract on another outline against a reference abstract
# =============================================================================
"""Usage: compare_lef_pin_order.py REFERENCE.lef CANDIDATE.lef FLOORPLAN.def

For a layout on a new outline that keeps the reference's pins. Passes when
both abstracts hold one macro of the same name with the same pins, each pin
with the same direction, use and layers; each signal pin on the same die
edge, with the same shape size, in the same order along its edge and layer;
and the candidate's size equal to the die of FLOORPLAN.def. Supply pins
follow the power grid's pitch, so only their direction, use and layers are
compared. Exits 1 on any difference and 2 on a file that cannot be read.
"""

import re
import sys
from collections import defaultdict


def fail_read(text):
    print(f"compare_lef_pin_order: {text}")
    sys.exit(2)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_read(str(error))
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        fail_read(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail_read(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    fail_read(f"{path}: pin {name} has a shape that cannot be read: {line.strip()}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            fail_read(f"{path}: pin {name} has no shape")
        pins[name] = dict(direction=direction.group(1) if direction else "",
                          use=use.group(1) if use else "",
                          layers=tuple(sorted({shape[0] for shape in shapes})),
                          shapes=shapes)
    if not pins:
        fail_read(f"{path} has no pins")
    return macros[0], (width, height), pins


def edge_of(pin, size):
    """Edge, layer, place along the edge and shape size of a one-shape pin."""
    if len(pin["shapes"]) != 1:
        return None
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    width, height = size
    shape = (round(x2 - x1, 4), round(y2 - y1, 4))
    if abs(x1) < 1e-4:
        return "west", layer, (y1 + y2) / 2, shape
    if abs(x2 - width) < 1e-4:
        return "east", layer, (y1 + y2) / 2, shape
    if abs(y1) < 1e-4:
        return "south", layer, (x1 + x2) / 2, shape
    if abs(y2 - height) < 1e-4:
        return "north", layer, (x1 + x2) / 2, shape
    return None


def die_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_read(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        fail_read(f"{path} has no units or no rectangular die from the origin")
    dbu = int(units.group(1))
    return int(die.group(1)) / dbu, int(die.group(2)) / dbu


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    ref_name, ref_size, ref_pins = read_abstract(sys.argv[1])
    can_name, can_size, can_pins = read_abstract(sys.argv[2])
    die = die_of(sys.argv[3])

    faults = []
    if ref_name != can_name:
        faults.append(f"macro {can_name}, reference {ref_name}")
    if abs(can_size[0] - die[0]) > 1e-4 or abs(can_size[1] - die[1]) > 1e-4:
        faults.append(f"size {can_size[0]} x {can_size[1]}, die {die[0]} x {die[1]}")
    for name in sorted(set(ref_pins) - set(can_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(can_pins) - set(ref_pins)):
        faults.append(f"pin {name} added")

    ref_order = defaultdict(list)
    can_order = defaultdict(list)
    signal = 0
    for name in sorted(set(ref_pins) & set(can_pins)):
        ref, can = ref_pins[name], can_pins[name]
        for key in ("direction", "use", "layers"):
            if ref[key] != can[key]:
                faults.append(f"pin {name} {key} {can[key]}, reference {ref[key]}")
        if ref["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        ref_edge = edge_of(ref, ref_size)
        can_edge = edge_of(can, can_size)
        if ref_edge is None or can_edge is None:
            faults.append(f"pin {name} is not one shape on an edge")
            continue
        if ref_edge[0] != can_edge[0]:
            faults.append(f"pin {name} on the {can_edge[0]} edge, reference {ref_edge[0]}")
            continue
        if ref_edge[3] != can_edge[3]:
            faults.append(f"pin {name} shape {can_edge[3]}, reference {ref_edge[3]}")
        ref_order[ref_edge[:2]].append((ref_edge[2], name))
        can_order[can_edge[:2]].append((can_edge[2], name))

    groups = []
    for key in sorted(set(ref_order) | set(can_order)):
        ref_names = [name for _, name in sorted(ref_order.get(key, []))]
        can_list = sorted(can_order.get(key, []))
        can_names = [name for _, name in can_list]
        places = [place for place, _ in can_list]
        if len(set(places)) != len(places):
            faults.append(f"{key[0]} {key[1]}: two pins share a place")
        if ref_names != can_names:
            first = next((i for i, pair in enumerate(zip(ref_names, can_names)) if pair[0] != pair[1]),
                         min(len(ref_names), len(can_names)))
            faults.append(f"{key[0]} {key[1]}: order differs from position {first} "
                          f"({can_names[first] if first < len(can_names) else 'end'}, reference "
                          f"{ref_names[first] if first < len(ref_names) else 'end'})")
        groups.append(f"{key[0]} {key[1]} {len(can_names)}")

    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    if len(faults) > 20:
        print(f"FAULT: and {len(faults) - 20} more")
    print(f"compare_lef_pin_order: {len(can_pins)} pins, {signal} signal pins by edge and layer "
          f"({', '.join(groups)}), size {can_size[0]} x {can_size[1]} against the die "
          f"{die[0]} x {die[1]}, {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
