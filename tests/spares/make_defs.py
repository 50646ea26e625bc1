#!/usr/bin/env python3
# =============================================================================
# make_defs.py
# Good and broken layouts for the spare cell check
# =============================================================================
"""Usage: make_defs.py PLAN.json OUTDIR [GOOD.def]

Without GOOD.def a small synthetic layout is written as OUTDIR/good.def. The
broken layouts are derived from the good one: no_cluster.def lacks the cluster
farthest from the macros, and loose_input.def has one spare gate input on a
net of its own.
"""

import json
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402

SCALE = 1000
MARGIN = 2.16
SITE = "asap7sc7p5t"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GRID = (4, 3)
MACRO = ("u_bank.u_macro", "fakeram_256x64", "E")
LOGIC_PITCH = 2.0
REGISTER_EVERY = 4
GATE = "INVx1_ASAP7_75t_L"
REGISTER = "DFFHQNx1_ASAP7_75t_L"
LOOSE_NET = "eco_loose_input"


def units(value):
    return int(round(value * SCALE))


def snapped(value, step):
    return round(round(value / step) * step, 3)


# ---- Synthetic layout -------------------------------------------------------

def synthetic(plan, masters, path):
    pitch_x, pitch_y = plan["pitch"]
    core_width = snapped(GRID[0] * pitch_x, SITE_WIDTH)
    core_height = snapped(GRID[1] * pitch_y, ROW_HEIGHT)
    rows = int(round(core_height / ROW_HEIGHT))
    sites = int(round(core_width / SITE_WIDTH))

    def width(master):
        return masters[master]["size"][0]

    # Macro turned on its side in the north-east corner of the core
    macro_name, macro_master, macro_orient = MACRO
    macro_height, macro_width = masters[macro_master]["size"]
    macro_box = (MARGIN + core_width - macro_width, MARGIN + core_height - macro_height,
                 MARGIN + core_width, MARGIN + core_height)

    components = [(macro_name, macro_master, macro_box[0], macro_box[1], "FIXED", macro_orient)]
    nets = {}
    taken = [macro_box]

    # Clusters, moved south of the macro where the grid point lies near it
    prefix = plan["prefix"]
    spares = [(master, count) for master, count in plan["masters"]]
    number = 0
    for column in range(GRID[0]):
        for row in range(GRID[1]):
            point = (MARGIN + (column + 0.5) * pitch_x, MARGIN + (row + 0.5) * pitch_y)
            if check_spares.blocked(point, [macro_box], plan["keepout"]):
                moved = macro_box[1] - plan["keepout"] - 1.0
                if point[1] - moved > pitch_y / 2:
                    continue
                point = (point[0], moved)
            tag = f"{prefix}c{number:02d}"
            low, high = f"{tag}_low", f"{tag}_high"
            cells = []
            for kind, net in (("tie_low", low), ("tie_high", high)):
                name = f"{tag}_{plan[kind]}_0"
                master = plan[f"{kind}_master"]
                cells.append((name, master))
                nets[net] = [(name, check_spares.signal_pins(masters, master)[0])]
            for master, count in spares:
                for index in range(count):
                    name = f"{tag}_{check_spares.base_of(master)}_{index}"
                    cells.append((name, master))
                    if master.startswith("SDFH"):
                        nets[low].append((name, "D"))
                        nets.setdefault("scan_en", []).append((name, "SE"))
                        nets.setdefault("core_clk", []).append((name, "CLK"))
                        nets.setdefault(f"{tag}_scan_{index}", []).append((name, "SI"))
                        continue
                    inputs = check_spares.signal_pins(masters, master, "INPUT")
                    for order, pin in enumerate(inputs):
                        nets[low if order % 2 == 0 else high].append((name, pin))

            # Four rows of cells centred on the grid point
            lines = [cells[index::4] for index in range(4)]
            base_row = int(point[1] / ROW_HEIGHT) - 2
            for line_index, line in enumerate(lines):
                span = sum(width(master) for _, master in line)
                x = snapped(point[0] - span / 2, SITE_WIDTH)
                y = round((base_row + line_index) * ROW_HEIGHT, 3)
                for name, master in line:
                    orient = "N" if int(round(y / ROW_HEIGHT)) % 2 == 0 else "FS"
                    components.append((name, master, x, y, "PLACED", orient))
                    x = round(x + width(master), 3)
                taken.append((point[0] - span / 2 - 0.5, y, point[0] + span / 2 + 0.5, y + ROW_HEIGHT))
            number += 1

    # Logic and registers over the free core
    placed = 0
    for row in range(rows):
        y = round(MARGIN + row * ROW_HEIGHT, 3)
        orient = "N" if row % 2 == 0 else "FS"
        x = MARGIN + (row % 4) * LOGIC_PITCH / 4
        while x + 1.5 < MARGIN + core_width:
            master = REGISTER if placed % REGISTER_EVERY == 0 else GATE
            box = (x, y, x + width(master), y + ROW_HEIGHT)
            clear = all(box[2] <= other[0] or box[0] >= other[2] or box[3] <= other[1] or box[1] >= other[3]
                        for other in taken)
            if clear:
                name = f"u_logic.r{row}_{placed}" if master == REGISTER else f"u_logic.g{row}_{placed}"
                components.append((name, master, snapped(x, SITE_WIDTH), y, "PLACED", orient))
                if master == REGISTER:
                    nets.setdefault("core_clk", []).append((name, "CLK"))
                placed += 1
            x += LOGIC_PITCH

    with open(path, "w") as layout:
        die = (units(core_width + 2 * MARGIN), units(core_height + 2 * MARGIN))
        layout.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_test ;\n")
        layout.write(f"UNITS DISTANCE MICRONS {SCALE} ;\nDIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n")
        for row in range(rows):
            layout.write(f"ROW ROW_{row} {SITE} {units(MARGIN)} {units(MARGIN + row * ROW_HEIGHT)} "
                         f"{'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {units(SITE_WIDTH)} 0 ;\n")
        layout.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, status, orient in components:
            layout.write(f"    - {name} {master} + SOURCE DIST + {status} ( {units(x)} {units(y)} ) {orient} ;\n")
        layout.write("END COMPONENTS\n")
        layout.write(f"NETS {len(nets)} ;\n")
        for name, pins in nets.items():
            entries = [f"( {instance} {pin} )" for instance, pin in pins]
            layout.write(f"    - {name} " + "\n      ".join(" ".join(entries[start:start + 4])
                                                        for start in range(0, len(entries), 4)))
            layout.write(f" + USE {'CLOCK' if name == 'core_clk' else 'SIGNAL'}\n"
                         f"      + ROUTED M2 ( {units(MARGIN)} {units(MARGIN)} ) ( * {units(MARGIN + 1)} )\n"
                         f"      NEW M1 ( {units(MARGIN)} {units(MARGIN)} ) VIA12 ;\n")
        layout.write("END NETS\nEND DESIGN\n")


# ---- Broken layouts ---------------------------------------------------------

def statements(lines, start, stop):
    index = start
    while index < stop:
        end = index
        while ";" not in lines[end]:
            end += 1
        yield index, end + 1
        index = end + 1


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.split()[:1] == [name])
    stop = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", name])
    return start, stop


def rewrite(lines, name, keep, extra=()):
    start, stop = section(lines, name)
    body = []
    for first, last in statements(lines, start + 1, stop):
        block = keep(lines[first:last])
        if block is not None:
            body.extend(block)
    body.extend(extra)
    count = sum(1 for line in body if line.lstrip().startswith("- "))
    return lines[:start] + [f"{name} {count} ;\n"] + body + lines[stop:]


def without_cluster(lines, prefix, number):
    own = f"{prefix}c{number}_"
    entry = re.compile(r"\(\s+" + re.escape(own) + r"\S+\s+\S+\s+\)\s?")

    def components(block):
        return None if block[0].split()[1].startswith(own) else block

    def nets(block):
        return None if block[0].split()[1].startswith(own) else [entry.sub("", line) for line in block]

    return rewrite(rewrite(lines, "COMPONENTS", components), "NETS", nets)


def with_loose_input(lines, instance, pin):
    entry = re.compile(r"\(\s+" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s+\)\s?")

    def nets(block):
        return [entry.sub("", line) for line in block]

    loose = [f"    - {LOOSE_NET} ( {instance} {pin} ) + USE SIGNAL ;\n"]
    return rewrite(lines, "NETS", nets, loose)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    plan_path, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    plan = check_spares.read_plan(plan_path)
    masters, _ = check_spares.read_lefs(plan["lefs"])
    with open(plan_path) as stream:
        raw = json.load(stream)
    plan["masters"] = [(entry["master"], entry["count"]) for entry in raw["mix"]]
    plan["tie_low_master"] = raw["tie_low"]["master"]
    plan["tie_high_master"] = raw["tie_high"]["master"]

    good = sys.argv[3] if len(sys.argv) == 4 else os.path.join(out_dir, "good.def")
    if len(sys.argv) == 3:
        synthetic(plan, masters, good)

    # Cluster to remove and gate input to move
    layout = check_spares.read_def(good, plan["prefix"])
    pattern = re.compile(re.escape(plan["prefix"]) + r"c(\d{2,})_(\w+)_(\d+)$")
    macros = [check_spares.outline(layout, masters, name) for name, (master, _) in layout.components.items()
              if master.startswith(check_spares.MACRO_PREFIX)]
    clusters = {}
    gate = None
    for name, (master, _) in sorted(layout.components.items()):
        match = pattern.match(name)
        if not match:
            continue
        clusters.setdefault(match.group(1), []).append(check_spares.centre(layout, masters, name))
        base = check_spares.base_of(master)
        if gate is None and base in plan["mix"] and not base.startswith(check_spares.FLOP_PREFIX):
            gate = (name, check_spares.signal_pins(masters, master, "INPUT")[0])
    if not clusters or gate is None:
        sys.exit(f"no spare cluster or gate in {good}")

    def clearance(number):
        points = [point for point in clusters[number] if point]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        return min((math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                    for box in macros if box), default=0.0)

    removed = max(sorted(clusters), key=clearance)

    with open(good) as stream:
        lines = stream.readlines()
    with open(os.path.join(out_dir, "no_cluster.def"), "w") as stream:
        stream.writelines(without_cluster(lines, plan["prefix"], removed))
    with open(os.path.join(out_dir, "loose_input.def"), "w") as stream:
        stream.writelines(with_loose_input(lines, *gate))
    print(f"good {good}, no_cluster without c{removed}, loose_input with {gate[0]}/{gate[1]} on {LOOSE_NET}")


if __name__ == "__main__":
    main()
