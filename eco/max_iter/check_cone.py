#!/usr/bin/env python3
# =============================================================================
# check_cone.py
# Exhaustive truth table of the iteration cap gates
# =============================================================================
"""Usage: check_cone.py CONE.tcl

Evaluates the gates of CONE.tcl for every configuration field, iteration
count, enable and data value, and compares them with the release 1.4
function: next field = enable ? data : field, and the retire compare true
exactly when the count equals the cap (the field for 1 to 8, else 8).
Release 1.3's nets that the gates read are modelled from its netlist: the
compare cell _052679_ is AND4 of the count's QN outputs 0 to 2 and of the
inverted QN 3, which is also the net on its D pin.
"""

import re
import sys

GATES = {
    "INV":  lambda p: not p["A"],
    "BUF":  lambda p: p["A"],
    "AND2": lambda p: p["A"] and p["B"],
    "OR2":  lambda p: p["A"] or p["B"],
    "NAND2": lambda p: not (p["A"] and p["B"]),
    "NOR2": lambda p: not (p["A"] or p["B"]),
    "XOR2": lambda p: p["A"] != p["B"],
    "AO21": lambda p: (p["A1"] and p["A2"]) or p["B"],
    "OA21": lambda p: (p["A1"] or p["A2"]) and p["B"],
    "AO22": lambda p: (p["A1"] and p["A2"]) or (p["B1"] and p["B2"]),
    "OAI22": lambda p: not ((p["A1"] or p["A2"]) and (p["B1"] or p["B2"])),
}


def fail(text):
    print(f"FAIL cone: {text}")
    sys.exit(1)


# ---- Tcl lists ----------------------------------------------------------------

def tcl_split(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= len(text):
                    fail("unbalanced braces")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def tcl_sets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    sets = {}
    for match in re.finditer(r"^set\s+(\w+)\s+\{", text, re.M):
        body = tcl_split(text[match.end() - 1:])[0]
        sets[match.group(1)] = body
    for name in ("eco_added", "eco_cells", "eco_moved"):
        if name not in sets:
            fail(f"{path}: no {name}")
    return sets


def key_of(text):
    return tuple(tcl_split(text))


# ---- Evaluation ---------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        fail(__doc__.splitlines()[0])
    sets = tcl_sets(sys.argv[1])
    added = [tcl_split(entry) for entry in tcl_split(sets["eco_added"])]
    cells = [tcl_split(entry) for entry in tcl_split(sets["eco_cells"])]
    moved = [tcl_split(entry) for entry in tcl_split(sets["eco_moved"])]
    if len(added) != 4 or not cells:
        fail(f"expected 4 added registers and some gates, found {len(added)} and {len(cells)}")

    registers = {}
    for name, master, clock, d_key in added:
        index = re.search(r"cfg_max_iter\[(\d)\]", name)
        if not index:
            fail(f"added register {name} is not a cfg_max_iter bit")
        registers[name] = (int(index.group(1)), key_of(d_key))

    enable_key = ("pin", "u_request_ingress.u_global_gate.u_icg", "ENA")
    compare_out = ("pin", "_052679_", "Y")
    compare_count3 = ("pin", "_052679_", "D")
    moved_keys = {(inst, pin): key_of(key) for inst, pin, key in moved}
    if ("_052679_", "Y") not in moved_keys:
        fail("the old compare's output is not moved")
    eight_key = moved_keys[("_052679_", "Y")]

    order = []
    for name, master, source, pins in cells:
        base = re.sub(r"x\d+(p\d+)?(f)?_ASAP7_75t_[A-Z]+$", "", master)
        if base not in GATES:
            fail(f"{name}: no model of {master}")
        words = tcl_split(pins)
        pin_keys = {words[index]: key_of(words[index + 1]) for index in range(0, len(words), 2)}
        if "Y" not in pin_keys:
            fail(f"{name}: no output Y")
        order.append((name, base, pin_keys))

    def evaluate(field, count, enable, data):
        nets = {enable_key: enable, compare_count3: bool(count >> 3 & 1)}
        for bit in range(4):
            nets[("pin", f"u_scheduler.upd4_iterations[{bit}]$_DFF_P_", "QN")] = not (count >> bit & 1)
            nets[("pin", f"u_request_ingress.g_camera[0].origin_v[{8 + bit}]$_DFF_P_", "D")] = bool(data >> bit & 1)
        for name, (bit, _) in registers.items():
            nets[("added", name, "QN")] = not (field >> bit & 1)
        nets[eight_key] = count == 8
        pending = list(order)
        while pending:
            progress = []
            for name, base, pin_keys in pending:
                inputs = {pin: key for pin, key in pin_keys.items() if pin != "Y"}
                if all(key in nets for key in inputs.values()):
                    nets[pin_keys["Y"]] = GATES[base]({pin: nets[key] for pin, key in inputs.items()})
                    progress.append(name)
            if not progress:
                fail("gates with undriven inputs or a loop: " + " ".join(name for name, _, _ in pending[:6]))
            pending = [entry for entry in pending if entry[0] not in progress]
        return nets

    cases = 0
    for field in range(16):
        cap = field if 1 <= field <= 8 else 8
        for count in range(16):
            for enable in (False, True):
                for data in range(16):
                    nets = evaluate(field, count, enable, data)
                    if compare_out not in nets:
                        fail("no gate drives the old compare's net")
                    if nets[compare_out] != (count == cap):
                        fail(f"compare wrong for field {field}, count {count}")
                    for name, (bit, d_key) in registers.items():
                        expected = (data if enable else field) >> bit & 1
                        if d_key not in nets or nets[d_key] != bool(expected):
                            fail(f"next state of bit {bit} wrong for field {field}, enable {enable}, data {data}")
                    cases += 1
    print(f"cone: PASS, {len(order)} gates and {len(registers)} registers, {cases} input combinations")


if __name__ == "__main__":
    main()
