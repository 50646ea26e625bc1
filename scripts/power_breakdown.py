#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Power by macro, cell group and unit
# =============================================================================
"""Usage: power_breakdown.py SIGNOFF_FOLDER [--fixed NAME=MW ...] [--report FILE]

SIGNOFF_FOLDER is the output folder of one sign-off run with its power and
activity checks. The figures are that run's: power/instances.tsv for each
instance, activity/activity.tcl for the macro pins' toggle rates and duty,
and report.json for the totals. Each --fixed entry names a macro master and
the power (mW) that sign-off adds to each of its instances.
"""

import argparse
import json
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clknet|clkload|clkbuf_sram)")
ZERO_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(text):
    print(f"FAIL power_breakdown: {text}")
    sys.exit(1)


def read_instances(path):
    if not path.is_file():
        fail(f"no {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            try:
                values = [float(value) * 1000.0 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} holds a value that is not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(path):
    if not path.is_file():
        fail(f"no {path}")
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as script:
        for line in script:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity line read from {path}")
    return activity


def group_of(name, cell):
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_NAME.match(name):
        return "clock tree"
    if re.match(r"^(rebuffer|split|wire|max_cap|max_length|repair)", name):
        return "repair buffers"
    if re.match(r"^(input|output)\d", name):
        return "port buffers"
    if SEQUENTIAL.match(cell):
        return "registers"
    return "logic"


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    return "top (port registers)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--fixed", action="append", default=[])
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    fixed = {}
    for entry in args.fixed:
        master, _, value = entry.partition("=")
        try:
            fixed[master] = float(value)
        except ValueError:
            fail(f"--fixed {entry} is not NAME=MW")

    report_path = args.folder / "report.json"
    if not report_path.is_file():
        fail(f"no {report_path}")
    figures = json.load(open(report_path)).get("figures")
    if not isinstance(figures, dict):
        fail(f"{report_path} holds no figures")
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    totals = {}
    for name in names:
        if name not in figures:
            fail(f"{report_path} has no figure {name}")
        totals[name] = float(figures[name])

    rows = read_instances(args.folder / "power" / "instances.tsv")
    activity = read_activity(args.folder / "activity" / "activity.tcl")
    clock = activity.get("core_clk")
    if clock is None:
        fail("no activity for core_clk")
    clock_rate = clock[0] / 2.0

    lines = []
    out = lines.append
    out(f"power breakdown of {args.folder}")
    out("")
    out("sign-off figures (mW)")
    for name in names:
        out(f"  {name:<24} {totals[name]:8.3f}")

    macros = [row for row in rows if row[1].startswith("fakeram")]
    if not macros:
        fail("no macro instance in the power table")
    out("")
    out("macros: power (mW), clock pin cycles, ce and we high, as a share of core_clk cycles")
    out(f"  {'instance':<34} {'cell':<16} {'internal':>8} {'switch':>7} {'leak':>6} {'fixed':>6} {'total':>7}"
        f" {'clocked':>8} {'ce':>7} {'we':>7} {'read':>7}")
    macro_sum = 0.0
    for name, cell, internal, switching, leakage, total in sorted(macros):
        pins = {}
        for pin in ("clk", "ce_in", "we_in"):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            pins[pin] = activity[key]
        if cell not in fixed:
            fail(f"no --fixed power for {cell}")
        clocked = pins["clk"][0] / 2.0 / clock_rate
        enable = pins["ce_in"][1]
        write = pins["we_in"][1]
        whole = total + fixed[cell]
        macro_sum += whole
        out(f"  {name:<34} {cell:<16} {internal:8.3f} {switching:7.4f} {leakage:6.3f} {fixed[cell]:6.1f} {whole:7.3f}"
            f" {clocked:8.4f} {enable:7.4f} {write:7.4f} {max(enable - write, 0.0):7.4f}")
    out(f"  {'sum':<34} {'':<16} {'':>8} {'':>7} {'':>6} {sum(fixed[row[1]] for row in macros):6.1f} {macro_sum:7.3f}")

    groups = {}
    units = {}
    for name, cell, internal, switching, leakage, total in rows:
        if cell.startswith("fakeram") or ZERO_CELLS.match(cell):
            continue
        group = group_of(name, cell)
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if group in ("registers", "logic"):
            kind = units.setdefault(unit_of(name), {"registers": [0, 0.0], "logic": [0, 0.0]})
            kind[group][0] += 1
            kind[group][1] += total

    out("")
    out("standard cells by group (mW)")
    out(f"  {'group':<16} {'cells':>7} {'internal':>9} {'switch':>8} {'leak':>7} {'total':>8}")
    cell_sum = 0.0
    for group in ("clock tree", "registers", "logic", "repair buffers", "port buffers", "hold cells", "spare cells"):
        count, internal, switching, leakage, total = groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        cell_sum += total
        out(f"  {group:<16} {count:7d} {internal:9.3f} {switching:8.3f} {leakage:7.3f} {total:8.3f}")
    out(f"  {'sum':<16} {sum(entry[0] for entry in groups.values()):7d} {'':>9} {'':>8}"
        f" {sum(entry[3] for entry in groups.values()):7.3f} {cell_sum:8.3f}")

    out("")
    out("registers and logic by unit (mW)")
    out(f"  {'unit':<22} {'registers':>9} {'mW':>8} {'logic':>7} {'mW':>8}")
    for unit in sorted(units, key=lambda key: -(units[key]["registers"][1] + units[key]["logic"][1])):
        registers = units[unit]["registers"]
        logic = units[unit]["logic"]
        out(f"  {unit:<22} {registers[0]:9d} {registers[1]:8.3f} {logic[0]:7d} {logic[1]:8.3f}")

    whole = macro_sum + cell_sum
    out("")
    out(f"sum of the table: {whole:.3f} mW, sign-off power_mw {totals['power_mw']:.3f} mW")
    if abs(whole - totals["power_mw"]) > 0.01 * totals["power_mw"]:
        out("FAIL power_breakdown: the table's sum is more than 1% off the sign-off figure")
        status = 1
    else:
        status = 0

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
