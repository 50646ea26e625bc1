#!/usr/bin/env python3
# =============================================================================
# check_spares.py
# Spare cell clusters of a layout against the plan
# =============================================================================
"""Usage: check_spares.py [--placement] FINAL.def PLAN.json

With --placement the layout is a placement before repair, whose cell count
is not the routed layout's, so the share of spares is printed and not
judged.

PLAN.json is printed by scripts/spare_plan.tcl. Cell sizes and pin directions
come from the LEFs that it lists. Spare instances are named
<prefix>c<NN>_<base>_<k> and their tie nets <prefix>c<NN>_low and _high. The
kind of a spare is the base of its placed master, not of its name.
"""

import json
import math
import re
import sys
from collections import Counter, defaultdict

NOT_PLACED_CELLS = ("fakeram_", "fakeram7_", "FILLER", "DECAP", "TAPCELL")
MACRO_PREFIX = ("fakeram_", "fakeram7_")
REGISTER_PREFIXES = ("SDFH", "DFF", "DHL", "DLL", "ASYNC_DFF")
FLOP_PREFIX = "SDFH"
FLOP_TIED_PIN = "D"
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}
FARTHEST_SHOWN = 5
PROBLEMS_SHOWN = 8


class Unreadable(Exception):
    pass


def base_of(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


# ---- Plan -------------------------------------------------------------------

def read_plan(path):
    try:
        with open(path) as stream:
            plan = json.load(stream)
        prefix = plan["prefix"]
        mix = {entry["base"]: int(entry["count"]) for entry in plan["mix"]}
        tie_low = plan["tie_low"]["base"]
        tie_high = plan["tie_high"]["base"]
        pitch = [float(value) for value in plan["pitch_um"]]
        keepout = float(plan["macro_keepout_um"])
        reach = float(plan["reach_um"])
        share_range = [float(value) for value in plan["share_range_percent"]]
        lefs = list(plan["lefs"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"plan {path} cannot be read: {error!r}")
    if not prefix or not mix or len(pitch) != 2 or len(share_range) != 2 or not lefs:
        raise Unreadable(f"plan {path} is incomplete")
    if min(mix.values()) < 1 or min(pitch) <= 0:
        raise Unreadable(f"plan {path} has a zero count or pitch")
    return dict(prefix=prefix, mix=mix, tie_low=tie_low, tie_high=tie_high, pitch=pitch,
                keepout=keepout, reach=reach, share_range=share_range, lefs=lefs)


# ---- LEF --------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise Unreadable(f"LEF {path} cannot be read: {error.strerror}")
        macro = pin = site = None
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if macro is None and site is None:
                    if keyword == "MACRO" and len(words) == 2:
                        macro = words[1]
                        masters[macro] = {"size": None, "pins": {}}
                    elif keyword == "SITE" and len(words) == 2:
                        site = words[1]
                    continue
                if keyword == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = site = None
                elif keyword == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif keyword == "SIZE" and pin is None and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if site:
                        sites[site] = size
                    else:
                        masters[macro]["size"] = size
                elif keyword == "PIN" and macro and len(words) == 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif keyword in ("DIRECTION", "USE") and pin and len(words) >= 2:
                    masters[macro]["pins"][pin][keyword.lower()] = words[1]
    return masters, sites


def signal_pins(masters, master, direction=None):
    if master not in masters:
        raise Unreadable(f"no LEF holds {master}")
    return sorted(name for name, pin in masters[master]["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND")
                  and (direction is None or pin["direction"] == direction))


# ---- DEF --------------------------------------------------------------------

class Layout:
    def __init__(self, prefix):
        self.prefix = prefix
        self.scale = None
        self.rows = []
        self.components = {}
        self.declared = {}
        self.read = Counter()
        self.spare_pins = {}
        self.spare_nets = {}


def add_component(layout, words, where):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"component at {where} cannot be read: {' '.join(words[:6])}")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (IndexError, ValueError):
                raise Unreadable(f"location of {name} at {where} cannot be read")
    layout.components[name] = (master, place)


def add_net(layout, words, where):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"net at {where} cannot be read: {' '.join(words[:6])}")
    name = words[1]
    pins = []
    index = 2
    while index < len(words):
        if words[index] != "(":
            raise Unreadable(f"net {name} at {where} has '{words[index]}' among its pins")
        try:
            end = words.index(")", index)
        except ValueError:
            raise Unreadable(f"net {name} at {where} has an unclosed pin")
        if end - index < 3:
            raise Unreadable(f"net {name} at {where} has an empty pin entry")
        pins.append((words[index + 1], words[index + 2]))
        index = end + 1
    prefix = layout.prefix
    for instance, pin in pins:
        if instance.startswith(prefix):
            layout.spare_pins[(instance, pin)] = name
    if name.startswith(prefix):
        layout.spare_nets[name] = pins


def read_def(path, prefix):
    layout = Layout(prefix)
    section = None
    statement = []
    start = 0
    skipping = False
    depth = 0
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path} cannot be read: {error.strerror}")

    with stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.scale = float(words[3])
                elif words[0] == "ROW":
                    try:
                        layout.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                            int(words[9]), int(words[11]), int(words[12])))
                    except (IndexError, ValueError):
                        raise Unreadable(f"row at {path}:{number} cannot be read")
                elif words[0] in ("COMPONENTS", "NETS"):
                    if words[0] in layout.declared:
                        raise Unreadable(f"{path} holds two {words[0]} sections")
                    section = words[0]
                    try:
                        layout.declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        raise Unreadable(f"{section} count at {path}:{number} cannot be read")
                continue

            # Routing after the first + of a net is passed over line by line
            if skipping and ";" not in line:
                continue
            words = line.split()
            if not statement and not skipping and words == ["END", section]:
                section = None
                continue
            for word in words:
                if word == ";":
                    where = f"{path}:{start}"
                    if section == "COMPONENTS":
                        add_component(layout, statement, where)
                    else:
                        add_net(layout, statement, where)
                    layout.read[section] += 1
                    statement = []
                    skipping = False
                    depth = 0
                    continue
                if skipping:
                    continue
                if not statement:
                    start = number
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif word == "+" and depth == 0:
                    if section == "NETS":
                        skipping = True
                        continue
                statement.append(word)

    if section is not None or statement:
        raise Unreadable(f"{path} ends inside {section or 'a statement'}")
    if layout.scale is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in layout.declared:
            raise Unreadable(f"{path} has no {name} section")
        if layout.read[name] == 0:
            raise Unreadable(f"{path} has an empty {name} section")
        if layout.read[name] != layout.declared[name]:
            raise Unreadable(f"{path} declares {layout.declared[name]} {name} and holds {layout.read[name]}")
    return layout


# ---- Geometry ---------------------------------------------------------------

def outline(layout, masters, name):
    master, place = layout.components[name]
    if place is None:
        return None
    if master not in masters or masters[master]["size"] is None:
        raise Unreadable(f"no LEF gives the size of {master} ({name})")
    width, height = masters[master]["size"]
    if place[2] in SWAPPED_ORIENTS:
        width, height = height, width
    left, bottom = place[0] / layout.scale, place[1] / layout.scale
    return left, bottom, left + width, bottom + height


def centre(layout, masters, name):
    box = outline(layout, masters, name)
    return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def core_area(layout, sites):
    if not layout.rows:
        raise Unreadable("the layout has no rows")
    boxes = []
    for site, x, y, across, up, step_x, step_y in layout.rows:
        if site not in sites:
            raise Unreadable(f"no LEF gives the size of site {site}")
        width, height = sites[site]
        x, y = x / layout.scale, y / layout.scale
        boxes.append((x, y, x + (across - 1) * step_x / layout.scale + width,
                      y + (up - 1) * step_y / layout.scale + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# The keepout widens each macro as a rectangle, so its corners reach farther
# than the keepout, as they do when the flow places the clusters.
def blocked(point, boxes, keepout):
    return any(box[0] - keepout < point[0] < box[2] + keepout and box[1] - keepout < point[1] < box[3] + keepout
               for box in boxes)


def shown_list(items):
    items = list(items)
    text = ", ".join(items[:PROBLEMS_SHOWN])
    return text + (f" and {len(items) - PROBLEMS_SHOWN} more" if len(items) > PROBLEMS_SHOWN else "")


# ---- Checks -----------------------------------------------------------------

def check(def_path, plan_path, judge_share=True):
    plan = read_plan(plan_path)
    masters, sites = read_lefs(plan["lefs"])
    layout = read_def(def_path, plan["prefix"])
    prefix = plan["prefix"]
    mix = plan["mix"]
    tie_low, tie_high = plan["tie_low"], plan["tie_high"]
    problems = []

    # Spares by cluster
    pattern = re.compile(re.escape(prefix) + r"c(\d{2,})_(\w+)_(\d+)$")
    clusters = defaultdict(list)
    renamed = 0
    for name, (master, place) in layout.components.items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            raise Unreadable(f"spare name {name} cannot be read")
        clusters[match.group(1)].append(name)
        if base_of(master) != match.group(2):
            renamed += 1
        if place is None:
            problems.append(f"spare {name} is not placed")
    if not clusters:
        raise Unreadable(f"no spare instance ({prefix}c<NN>_...) in {def_path}")
    order = sorted(clusters, key=int)
    spare_count = sum(len(names) for names in clusters.values())

    kinds = {number: Counter(base_of(layout.components[name][0]) for name in clusters[number])
             for number in order}
    full = [number for number in order
            if all(kinds[number][base] >= count for base, count in mix.items())
            and kinds[number][tie_low] >= 1 and kinds[number][tie_high] >= 1]
    short = [number for number in order if number not in full]

    centroids = {}
    for number in order:
        centres = [centre(layout, masters, name) for name in clusters[number]]
        centres = [point for point in centres if point]
        if centres:
            centroids[number] = (sum(point[0] for point in centres) / len(centres),
                                 sum(point[1] for point in centres) / len(centres))

    print(f"plan: {len(mix)} kinds, {sum(mix.values())} spares and 2 tie cells a cluster, "
          f"pitch {plan['pitch'][0]:g} x {plan['pitch'][1]:g} um")
    print(f"clusters: {len(order)} found (c{order[0]} to c{order[-1]}), {len(full)} full, "
          f"{spare_count} instances, {renamed} resized from the master in their name")
    if short:
        missing = []
        for number in short:
            lacking = [f"{base} {kinds[number][base]}/{count}" for base, count in mix.items()
                       if kinds[number][base] < count]
            lacking += [base for base in (tie_low, tie_high) if kinds[number][base] < 1]
            missing.append(f"c{number} ({', '.join(lacking)})")
        problems.append(f"clusters not full: {shown_list(missing)}")

    # Count by kind
    found = Counter()
    for counter in kinds.values():
        found.update(counter)
    expected = {base: count * len(order) for base, count in mix.items()}
    expected[tie_low] = expected[tie_high] = len(order)
    print(f"\n{'kind':<10} {'expected':>8} {'found':>6}")
    for base in list(mix) + [tie_low, tie_high] + sorted(set(found) - set(expected)):
        mark = "" if found[base] == expected.get(base, 0) else "  <<"
        print(f"{base:<10} {expected.get(base, 0):>8} {found[base]:>6}{mark}")
    wrong = [f"{base} {found[base]}/{expected.get(base, 0)}"
             for base in sorted(set(found) | set(expected)) if found[base] != expected.get(base, 0)]
    if wrong:
        problems.append(f"counts by kind off the plan: {shown_list(wrong)}")

    # Share of placed cells
    placed = sum(1 for master, _ in layout.components.values() if not master.startswith(NOT_PLACED_CELLS))
    if placed == 0:
        raise Unreadable(f"no placed cells in {def_path}")
    share = 100.0 * spare_count / placed
    low, high = plan["share_range"]
    print(f"\nshare: {spare_count} spares of {placed} placed cells, {share:.2f}% (range {low:g} to {high:g}%)")
    if not judge_share:
        print("share: not judged on a placement before repair")
    elif not low <= share <= high:
        problems.append(f"spare share {share:.2f}% is outside {low:g} to {high:g}%")

    # Grid coverage
    core = core_area(layout, sites)
    macros = [outline(layout, masters, name) for name, (master, _) in layout.components.items()
              if master.startswith(MACRO_PREFIX)]
    macros = [box for box in macros if box]
    pitch_x, pitch_y = plan["pitch"]
    points = []
    x = core[0] + pitch_x / 2
    while x < core[2]:
        y = core[1] + pitch_y / 2
        while y < core[3]:
            points.append((x, y))
            y += pitch_y
        x += pitch_x
    free = [point for point in points if not blocked(point, macros, plan["keepout"])]
    empty = [point for point in free
             if not any(abs(centroids[number][0] - point[0]) <= pitch_x / 2
                        and abs(centroids[number][1] - point[1]) <= pitch_y / 2
                        for number in full if number in centroids)]
    print(f"grid: {len(points)} points, {len(points) - len(free)} inside a macro keepout of {plan['keepout']:g} um, "
          f"{len(free) - len(empty)} of the other {len(free)} hold a full cluster")
    if empty:
        problems.append("grid points without a full cluster within half a pitch: "
                        + shown_list(f"({x:.1f}, {y:.1f})" for x, y in empty))

    # Register reach
    targets = [(number, centroids[number]) for number in full if number in centroids]
    registers = []
    for name, (master, place) in layout.components.items():
        if name.startswith(prefix) or not base_of(master).startswith(REGISTER_PREFIXES):
            continue
        point = centre(layout, masters, name)
        if point is None:
            problems.append(f"register {name} is not placed")
            continue
        if targets:
            distance, number = min((math.hypot(point[0] - spot[0], point[1] - spot[1]), number)
                                   for number, spot in targets)
            registers.append((distance, name, number))
    if not targets:
        problems.append("no full cluster to measure the registers against")
        farthest = math.inf
    elif not registers:
        raise Unreadable(f"no placed register in {def_path}")
    else:
        registers.sort(reverse=True)
        farthest = registers[0][0]
        mean = sum(entry[0] for entry in registers) / len(registers)
        print(f"\nregisters: {len(registers)}, to the nearest full cluster max {farthest:.2f} um, "
              f"mean {mean:.2f} um (reach {plan['reach']:g} um)")
        for distance, name, number in registers[:FARTHEST_SHOWN]:
            print(f"  {distance:7.2f} um  c{number}  {name}")
    if registers and farthest > plan["reach"]:
        beyond = sum(1 for entry in registers if entry[0] > plan["reach"])
        problems.append(f"{beyond} registers lie beyond {plan['reach']:g} um, farthest {farthest:.2f} um "
                        f"({registers[0][1]})")

    # Tied inputs
    loose = []
    checked = 0
    for number in order:
        nets = {"low": f"{prefix}c{number}_low", "high": f"{prefix}c{number}_high"}
        for name in clusters[number]:
            master = layout.components[name][0]
            base = base_of(master)
            if base not in mix:
                continue
            if base.startswith(FLOP_PREFIX):
                allowed, pins = (nets["low"],), [FLOP_TIED_PIN]
            else:
                allowed, pins = tuple(nets.values()), signal_pins(masters, master, "INPUT")
                if not pins:
                    raise Unreadable(f"LEF of {master} gives no input pins")
            for pin in pins:
                checked += 1
                net = layout.spare_pins.get((name, pin))
                if net not in allowed:
                    loose.append(f"{name}/{pin} on {net or 'no net'}")
    print(f"\ninputs: {checked} spare inputs checked, {len(loose)} off their own tie nets")
    if loose:
        problems.append(f"spare inputs off their own tie nets: {shown_list(loose)}")

    # Tie cells
    fanouts = []
    for number in order:
        for name in clusters[number]:
            master = layout.components[name][0]
            kind = base_of(master)
            if kind not in (tie_low, tie_high):
                continue
            net = f"{prefix}c{number}_{'low' if kind == tie_low else 'high'}"
            drives = signal_pins(masters, master)
            if len(drives) != 1:
                raise Unreadable(f"LEF of {master} gives {len(drives)} signal pins, not one")
            if layout.spare_pins.get((name, drives[0])) != net:
                problems.append(f"tie cell {name} does not drive {net}")
                continue
            source = centre(layout, masters, name)
            loads = [entry for entry in layout.spare_nets.get(net, []) if entry != (name, drives[0])]
            reach = 0.0
            for instance, _ in loads:
                if instance == "PIN":
                    continue
                if instance not in layout.components:
                    raise Unreadable(f"net {net} names {instance}, which is not a component")
                point = centre(layout, masters, instance)
                if point and source:
                    reach = max(reach, math.hypot(point[0] - source[0], point[1] - source[1]))
            fanouts.append((len(loads), reach, net))
    if fanouts:
        widest = max(fanouts)
        longest = max(fanouts, key=lambda entry: entry[1])
        print(f"ties: {len(fanouts)} tie nets driven, largest fanout {widest[0]} ({widest[2]}), "
              f"farthest load {longest[1]:.2f} um ({longest[2]})")
    else:
        problems.append("no tie cell drives its tie net")

    return problems, dict(full=len(full), clusters=len(order), share=share, farthest=farthest)


def main():
    arguments = sys.argv[1:]
    judge_share = True
    if arguments[:1] == ["--placement"]:
        judge_share = False
        arguments = arguments[1:]
    if len(arguments) != 2:
        print(__doc__)
        print("spares: FAIL usage: check_spares.py [--placement] FINAL.def PLAN.json")
        sys.exit(1)
    try:
        problems, figures = check(arguments[0], arguments[1], judge_share)
    except Unreadable as error:
        print(f"spares: FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"spares: FAIL the check stopped: {error!r}")
        sys.exit(1)

    print()
    for problem in problems:
        print(f"FAIL {problem}")
    share_note = "" if judge_share else " (not judged)"
    summary = (f"{figures['full']} of {figures['clusters']} clusters full, share {figures['share']:.2f}%{share_note}, "
               f"farthest register {figures['farthest']:.2f} um")
    if problems:
        print(f"spares: FAIL {len(problems)} problems, {summary}")
        sys.exit(1)
    print(f"spares: PASS {summary}")


if __name__ == "__main__":
    main()
