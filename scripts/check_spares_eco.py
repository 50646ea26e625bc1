#!/usr/bin/env python3
# =============================================================================
# check_spares_eco.py
# Spare cells of a metal-only ECO against its map
# =============================================================================

import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import (FLOP_PREFIX, FLOP_TIED_PIN, REGISTER_PREFIXES, Unreadable,  # noqa: E402
                          add_component, base_of, centre, read_lefs, read_plan, shown_list, signal_pins)

USAGE = "check_spares_eco.py ECO.def START.def PLAN.json MAP.tsv [--reach UM] [--report FILE]"
MAP_HEADER = ["change", "node", "spare", "master"]
FARTHEST_SHOWN = 5

lines = []


def say(text=""):
    print(text)
    lines.append(text)


# ---- Options ----------------------------------------------------------------

def read_options(arguments):
    options = {"reach": None, "report": None}
    positional = []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word in ("--reach", "--report"):
            if index + 1 >= len(arguments):
                raise Unreadable(f"{word} needs a value")
            options[word[2:]] = arguments[index + 1]
            index += 2
            continue
        if word.startswith("--"):
            raise Unreadable(f"unknown option {word}")
        positional.append(word)
        index += 1
    if len(positional) != 4:
        raise Unreadable(f"usage: {USAGE}")
    if options["reach"] is not None:
        try:
            options["reach"] = float(options["reach"])
        except ValueError:
            raise Unreadable(f"--reach {options['reach']} is not a number")
        if not options["reach"] > 0:
            raise Unreadable("--reach must be above zero")
    options["eco"], options["start"], options["plan"], options["map"] = positional
    return options


# ---- Map --------------------------------------------------------------------

def read_map(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"map {path} cannot be read: {error}")
    rows = text.split("\n")
    if rows and rows[-1] == "":
        rows.pop()
    if not rows or [field.strip() for field in rows[0].split("\t")] != MAP_HEADER:
        raise Unreadable(f"map {path} does not begin with the header '{' '.join(MAP_HEADER)}'")

    spares = {}
    nets = []
    twice = []
    for number, row in enumerate(rows[1:], 2):
        fields = [field.strip() for field in row.split("\t")]
        if len(fields) != len(MAP_HEADER):
            raise Unreadable(f"map line {path}:{number} holds {len(fields)} columns, not {len(MAP_HEADER)}")
        change, node, spare, master = fields
        if not change or not node:
            raise Unreadable(f"map line {path}:{number} has no change or node")
        if change == "net" or change.endswith("_net"):
            nets.append(node)
            continue
        if not spare:
            raise Unreadable(f"map line {path}:{number} ({change} {node}) names no spare")
        if spare in spares:
            twice.append(f"{spare} (lines {spares[spare]['line']} and {number})")
            continue
        spares[spare] = {"line": number, "change": change, "node": node, "master": master}
    if not spares and not nets:
        raise Unreadable(f"map {path} holds no rows")
    return spares, nets, twice


# ---- DEF --------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.scale = None
        self.components = {}
        self.nets = {}
        self.pin_nets = {}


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
        pin = (words[index + 1], words[index + 2])
        pins.append(pin)
        if pin[0] != "PIN":
            if pin in layout.pin_nets:
                raise Unreadable(f"{pin[0]}/{pin[1]} is on {layout.pin_nets[pin]} and on {name}")
            layout.pin_nets[pin] = name
        index = end + 1
    if name in layout.nets:
        raise Unreadable(f"net {name} at {where} is declared twice")
    layout.nets[name] = pins


def read_def(path):
    layout = Layout()
    declared = {}
    counted = Counter()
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
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        layout.scale = float(words[3])
                    except (IndexError, ValueError):
                        raise Unreadable(f"units at {path}:{number} cannot be read")
                elif words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    if section in declared:
                        raise Unreadable(f"{path} holds two {section} sections")
                    try:
                        declared[section] = int(words[1])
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
                    counted[section] += 1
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
                elif word == "+" and depth == 0 and section == "NETS":
                    skipping = True
                    continue
                statement.append(word)

    if section is not None or statement:
        raise Unreadable(f"{path} ends inside {section or 'a statement'}")
    if not layout.scale:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Unreadable(f"{path} has no {name} section")
        if counted[name] == 0:
            raise Unreadable(f"{path} has an empty {name} section")
        if counted[name] != declared[name]:
            raise Unreadable(f"{path} declares {declared[name]} {name} and holds {counted[name]}")
    return layout


# ---- Spares -----------------------------------------------------------------

def loads(layout, name, pin):
    net = layout.pin_nets.get((name, pin))
    if net is None:
        return frozenset()
    return frozenset(entry for entry in layout.nets[net] if entry != (name, pin))


def pin_sets(masters, master):
    inputs = signal_pins(masters, master, "INPUT")
    outputs = signal_pins(masters, master, "OUTPUT")
    others = set(signal_pins(masters, master)) - set(inputs) - set(outputs)
    if not inputs or not outputs or others:
        raise Unreadable(f"LEF of {master} gives no plain inputs and outputs")
    return inputs, outputs


# A spare gate is free while its inputs sit on its own cluster's tie nets and
# its outputs drive nothing. A free flop keeps D on the low tie net and its
# clock, scan pins and QN loads as in the release, where QN feeds the next SI.
def use_of(layout, release, masters, name, cluster, prefix):
    master = release.components[name][0]
    inputs, outputs = pin_sets(masters, master)
    flop = base_of(master).startswith(FLOP_PREFIX)
    ties = {f"{prefix}c{cluster}_low", f"{prefix}c{cluster}_high"}
    reasons = []
    for pin in inputs:
        net = layout.pin_nets.get((name, pin))
        if flop and pin == FLOP_TIED_PIN:
            allowed = {f"{prefix}c{cluster}_low"}
        elif flop:
            allowed = {release.pin_nets.get((name, pin))}
        else:
            allowed = ties
        if net not in allowed:
            reasons.append(f"{pin} on {net or 'no net'}")
    for pin in outputs:
        now = loads(layout, name, pin)
        before = loads(release, name, pin) if flop else frozenset()
        if now != before:
            reasons.append(f"{pin} drives {len(now)} pins, {len(now - before)} new")
    return reasons


def shown_place(layout, place):
    if place is None:
        return "unplaced"
    return f"({place[0] / layout.scale:g}, {place[1] / layout.scale:g}) {place[2]}"


def distance(point, spot):
    return math.hypot(point[0] - spot[0], point[1] - spot[1])


# ---- Checks -----------------------------------------------------------------

def check(options):
    plan = read_plan(options["plan"])
    prefix, mix = plan["prefix"], plan["mix"]
    ties = (plan["tie_low"], plan["tie_high"])
    reach = options["reach"] if options["reach"] is not None else 2 * plan["reach"]
    mapped, rerouted, twice = read_map(options["map"])
    masters, _ = read_lefs(plan["lefs"])
    release = read_def(options["start"])
    layout = read_def(options["eco"])
    problems = []
    say(f"plan: {len(mix)} kinds, {sum(mix.values())} spares a cluster, reach {plan['reach']:g} um, "
        f"judged at {reach:g} um")

    # Spares of the release
    pattern = re.compile(re.escape(prefix) + r"c(\d{2,})_(\w+)_(\d+)$")
    cluster_of = {}
    for name in release.components:
        if name.startswith(prefix):
            match = pattern.match(name)
            if not match:
                raise Unreadable(f"spare name {name} cannot be read")
            cluster_of[name] = match.group(1)
    if not cluster_of:
        raise Unreadable(f"no spare instance ({prefix}c<NN>_...) in {options['start']}")
    clusters = sorted(set(cluster_of.values()), key=int)
    kind_of = {name: base_of(release.components[name][0]) for name in cluster_of}
    spares = sorted((name for name in cluster_of if kind_of[name] not in ties),
                    key=lambda name: (int(cluster_of[name]), name))
    say(f"release: {len(clusters)} clusters, {len(spares)} spares and {len(cluster_of) - len(spares)} tie cells")

    busy = []
    for name in spares:
        reasons = use_of(release, release, masters, name, cluster_of[name], prefix)
        if reasons:
            busy.append(f"{name} ({', '.join(reasons)})")
    if busy:
        problems.append(f"spares already in use in the release layout: {shown_list(busy)}")

    # Same cells in the same places
    removed, changed = [], []
    for name in cluster_of:
        if name not in layout.components:
            removed.append(name)
            continue
        master, place = release.components[name]
        now_master, now_place = layout.components[name]
        if now_master != master:
            changed.append(f"{name} {master} to {now_master}")
        elif now_place != place:
            changed.append(f"{name} {shown_place(release, place)} to {shown_place(layout, now_place)}")
    added = sorted(name for name in layout.components if name.startswith(prefix) and name not in cluster_of)
    say(f"eco: {len(cluster_of) - len(removed) - len(changed)} of {len(cluster_of)} spare and tie cells "
        f"in place, {len(removed)} removed, {len(changed)} moved or resized, {len(added)} added")
    if removed:
        problems.append(f"spare cells removed: {shown_list(sorted(removed))}")
    if changed:
        problems.append(f"spare cells moved or resized: {shown_list(sorted(changed))}")
    if added:
        problems.append(f"cells under the spare prefix that the release lacks: {shown_list(added)}")

    # Used and free
    used = {}
    for name in spares:
        if name in removed:
            continue
        reasons = use_of(layout, release, masters, name, cluster_of[name], prefix)
        if reasons:
            used[name] = reasons
    free = [name for name in spares if name not in used and name not in removed]

    kinds = list(mix) + sorted(set(kind_of[name] for name in spares) - set(mix))
    say(f"\n{'kind':<10} {'spares':>6} {'used':>5} {'free':>5}")
    for kind in kinds:
        total = sum(1 for name in spares if kind_of[name] == kind)
        taken = sum(1 for name in used if kind_of[name] == kind)
        left = sum(1 for name in free if kind_of[name] == kind)
        say(f"{kind:<10} {total:>6} {taken:>5} {left:>5}")
    say(f"{'total':<10} {len(spares):>6} {len(used):>5} {len(free):>5}")
    empty = [kind for kind in mix if not any(kind_of[name] == kind for name in free)]
    if empty:
        problems.append(f"no free spare left of {', '.join(empty)}")

    free_kinds = defaultdict(set)
    for name in free:
        free_kinds[cluster_of[name]].add(kind_of[name])
    complete = [number for number in clusters if set(mix) <= free_kinds[number]]
    say(f"\n{'cluster':<8} {'used':>5} {'free':>5} {'kinds free':>10}  used spares")
    for number in clusters:
        taken = sorted(name[len(f'{prefix}c{number}_'):] for name in used if cluster_of[name] == number)
        left = sum(1 for name in free if cluster_of[name] == number)
        kinds_left = len(set(mix) & free_kinds[number])
        say(f"c{number:<7} {len(taken):>5} {left:>5} {f'{kinds_left}/{len(mix)}':>10}  {' '.join(taken)}")
    say(f"clusters: {len(complete)} of {len(clusters)} hold a free spare of every kind")

    # Map against the layout
    unknown = [name for name in mapped if name not in spares]
    wrong = [f"{name} is {layout.components[name][0]}, not {entry['master']}"
             for name, entry in mapped.items()
             if name in spares and name in layout.components and entry["master"]
             and entry["master"] != layout.components[name][0]]
    unmapped = [f"{name} ({', '.join(used[name])})" for name in spares if name in used and name not in mapped]
    idle = [name for name in spares if name in mapped and name not in used]
    lost = [net for net in rerouted if net not in layout.nets]
    say(f"\nmap: {len(mapped)} spares and {len(rerouted)} nets, {len(used)} spares used in the layout, "
        f"{len(unmapped)} of them not in the map, {len(idle)} mapped spares free")
    if twice:
        problems.append(f"map names a spare twice: {shown_list(twice)}")
    if unknown:
        problems.append(f"map names cells that are no spare of the release layout: {shown_list(sorted(unknown))}")
    if wrong:
        problems.append(f"map gives the wrong master: {shown_list(wrong)}")
    if unmapped:
        problems.append(f"spares used in the layout but not in the map: {shown_list(unmapped)}")
    if idle:
        problems.append(f"spares in the map that are free in the layout: {shown_list(idle)}")
    if lost:
        problems.append(f"map names nets that the layout lacks: {shown_list(lost)}")

    # Register reach
    flops = [(name, centre(layout, masters, name)) for name in free if kind_of[name].startswith(FLOP_PREFIX)]
    flops = [(name, point) for name, point in flops if point]
    centroids = {}
    for number in clusters:
        points = [centre(layout, masters, name) for name in cluster_of
                  if cluster_of[name] == number and name in layout.components]
        points = [point for point in points if point]
        if points:
            centroids[number] = (sum(point[0] for point in points) / len(points),
                                 sum(point[1] for point in points) / len(points))

    to_flop, to_cluster = [], []
    worst_kind = Counter()
    registers = 0
    for name, (master, place) in layout.components.items():
        if name.startswith(prefix) or not base_of(master).startswith(REGISTER_PREFIXES):
            continue
        point = centre(layout, masters, name)
        if point is None:
            problems.append(f"register {name} is not placed")
            continue
        registers += 1
        if flops:
            to_flop.append(min((distance(point, spot), name, flop) for flop, spot in flops))
        nearest = sorted((distance(point, spot), number) for number, spot in centroids.items())
        for kind in mix:
            reached = next((gap for gap, number in nearest if kind in free_kinds[number]), None)
            if reached is not None:
                worst_kind[kind] = max(worst_kind[kind], reached)
        reached = next(((gap, name, number) for gap, number in nearest if number in complete), None)
        if reached:
            to_cluster.append(reached)
    if registers == 0:
        raise Unreadable(f"no placed register in {options['eco']}")

    say(f"\nregisters: {registers}, straight lines from their centres, judged at {reach:g} um")
    say("farthest register from a cluster centre with a free spare of the kind")
    for kind in mix:
        shown = f"{worst_kind[kind]:.2f} um" if kind in worst_kind else "none left"
        say(f"  {kind:<10} {shown:>10}")

    worst = {}
    for label, found, target in (("a free spare flop", to_flop, "flop"),
                                 ("a cluster with every kind free", to_cluster, "cluster")):
        if not found:
            problems.append(f"no register can reach {label}, none is left")
            worst[target] = math.inf
            continue
        found.sort(reverse=True)
        worst[target] = found[0][0]
        mean = sum(entry[0] for entry in found) / len(found)
        say(f"\nto {label}: max {found[0][0]:.2f} um, mean {mean:.2f} um")
        for gap, name, spot in found[:FARTHEST_SHOWN]:
            say(f"  {gap:7.2f} um  {spot if target == 'flop' else 'c' + spot}  {name}")
        beyond = sum(1 for entry in found if entry[0] > reach)
        if beyond:
            problems.append(f"{beyond} registers lie beyond {reach:g} um of {label}, "
                            f"farthest {found[0][0]:.2f} um ({found[0][1]})")

    summary = (f"{len(used)} spares used, {len(free)} free, {len(complete)} clusters with every kind free, "
               f"farthest register {worst['flop']:.2f} um from a free flop and {worst['cluster']:.2f} um "
               f"from such a cluster (reach {reach:g} um)")
    return problems, summary


def write_report(path):
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"spares_eco: FAIL report {path} cannot be written: {error.strerror}")
        sys.exit(1)


def main():
    report = None
    try:
        options = read_options(sys.argv[1:])
        report = options["report"]
        problems, summary = check(options)
    except Unreadable as error:
        say(f"spares_eco: FAIL {error}")
        problems = None
    except Exception as error:
        say(f"spares_eco: FAIL the check stopped: {error!r}")
        problems = None

    if problems is not None:
        say()
        for problem in problems:
            say(f"FAIL {problem}")
        if problems:
            say(f"spares_eco: FAIL {len(problems)} problem{'s' * (len(problems) > 1)}, {summary}")
        else:
            say(f"spares_eco: PASS {summary}")
    if report:
        write_report(report)
    sys.exit(0 if problems == [] else 1)


if __name__ == "__main__":
    main()
