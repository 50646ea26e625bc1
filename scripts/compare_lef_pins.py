#!/usr/bin/env python3
# =============================================================================
# compare_lef_pins.py
# Outline and pin shapes of two abstracts
# =============================================================================
"""Usage: compare_lef_pins.py REFERENCE.lef CANDIDATE.lef

Passes when both abstracts hold one macro of the same size and the same
pins, each with the same direction, use and shapes (layer and rectangle).
Exits 1 on any difference and 2 on a file that cannot be read.
"""

import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"compare_lef_pins: {error}")
        sys.exit(2)

    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        print(f"compare_lef_pins: {path} holds {len(macros)} macros, not one")
        sys.exit(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        print(f"compare_lef_pins: {path} has no SIZE")
        sys.exit(2)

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
                corners = tuple(round(float(value), 4) for value in words[1:5])
                shapes.append((layer, corners))
        pins[name] = (direction.group(1) if direction else "",
                      use.group(1) if use else "",
                      tuple(sorted(shapes)))
    return macros[0], (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    reference = read_abstract(sys.argv[1])
    candidate = read_abstract(sys.argv[2])

    faults = []
    if reference[0] != candidate[0]:
        faults.append(f"macro {candidate[0]}, reference {reference[0]}")
    if reference[1] != candidate[1]:
        faults.append(f"size {candidate[1][0]} x {candidate[1][1]}, "
                      f"reference {reference[1][0]} x {reference[1][1]}")
    reference_pins = reference[2]
    candidate_pins = candidate[2]
    if not reference_pins:
        faults.append("the reference has no pins")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append(f"pin {name} added")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        if reference_pins[name] != candidate_pins[name]:
            faults.append(f"pin {name} differs")

    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    shapes = sum(len(pin[2]) for pin in candidate_pins.values())
    print(f"compare_lef_pins: {len(candidate_pins)} pins with {shapes} shapes, "
          f"size {candidate[1][0]} x {candidate[1][1]}, {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
