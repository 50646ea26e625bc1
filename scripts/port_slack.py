#!/usr/bin/env python3
# =============================================================================
# port_slack.py
# Slack by clock and port group from sign-off timing
# =============================================================================
"""Usage: port_slack.py [SIGNOFF_DIR [MODE [CORNER...]]]

Reads the endpoint slack tables that a sign-off run leaves under
timing/MODE/CORNER/sta.tsv (default build/signoff/kokkola_klt, func, SS and
FF) and prints the worst setup and hold slack of each clock and of each port
group. The port budgets are the constraints' input and output delays, so the
slack of a group is its margin against the budget.
"""

import os
import sys

PORT_GROUPS = [
    ("request",   ("req_",)),
    ("fill",      ("fill_",)),
    ("result",    ("res_",)),
    ("pixel in",  ("pxw_s_",)),
    ("pixel out", ("pxw_n_",)),
    ("scan",      ("scan_in", "scan_out", "fab_scan_", "scan_en", "test_mode")),
    ("reset",     ("core_rst_n", "fab_rst_n")),
]


def fail(text):
    print(f"FAIL port_slack: {text}")
    sys.exit(1)


def port_group(name):
    base = name.split("[")[0]
    for group, prefixes in PORT_GROUPS:
        if any(base.startswith(prefix) for prefix in prefixes):
            return group
    return None


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    clocks = {}
    sinks = {}
    ports = set()
    slacks = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock" and len(fields) >= 2:
                clocks[fields[1]] = fields[1]
            elif kind == "sink" and len(fields) >= 4:
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "port" and len(fields) >= 3:
                ports.add(fields[1])
            elif kind == "slack":
                if len(fields) != 7:
                    fail(f"{path}: slack row with {len(fields)} fields: {line.strip()[:80]!r}")
                try:
                    value = float(fields[4])
                except ValueError:
                    fail(f"{path}: slack row cannot be read: {line.strip()[:80]!r}")
                side = "setup" if fields[1] == "max" else "hold"
                slacks.append((side, value, fields[5], fields[6]))
    if not clocks or not sinks or not slacks:
        fail(f"{path} has no clock, sink or slack rows")
    return clocks, sinks, ports, slacks


def clock_of(pin, sinks, ports):
    if pin in ports:
        return None
    instance = pin.rsplit("/", 1)[0]
    return sinks.get(instance)


def main():
    signoff_dir = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/kokkola_klt"
    mode = sys.argv[2] if len(sys.argv) > 2 else "func"
    corners = sys.argv[3:] or ["SS", "FF"]

    for corner in corners:
        path = os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv")
        clocks, sinks, ports, slacks = read_table(path)
        worst = {}

        def note(key, side, value, endpoint, startpoint):
            entry = worst.get((key, side))
            if entry is None or value < entry[0]:
                worst[(key, side)] = (value, endpoint, startpoint)

        # ---- Endpoints by clock and port group ------------------------------

        macro_clock = "core_clk"
        unknown = 0
        for side, value, endpoint, startpoint in slacks:
            if endpoint in ports:
                note(port_group(endpoint) or "other port", side, value, endpoint, startpoint)
                continue
            # Clock gate enables and the reset bounds end on no register, so
            # they count under the clock of their start
            clock = clock_of(endpoint, sinks, ports)
            if clock is None and "u_macro/" in endpoint:
                clock = macro_clock
            if clock is None:
                clock = clock_of(startpoint, sinks, ports)
            if clock is None and startpoint in ports:
                clock = "fab_clk" if startpoint.startswith(("fab_", "pxw_")) else "core_clk"
            if clock is None:
                unknown += 1
                continue
            note(clock, side, value, endpoint, startpoint)
            group = port_group(startpoint) if startpoint in ports else None
            if group:
                note(group, side, value, endpoint, startpoint)
        if unknown:
            fail(f"{path}: {unknown} endpoints with no clock")

        # ---- Table ----------------------------------------------------------

        print(f"{mode} {corner} ({path})")
        print(f"  {'group':<12} {'setup ps':>9} {'hold ps':>9}  worst setup path")
        keys = list(clocks) + [group for group, _ in PORT_GROUPS] + ["other port"]
        for key in keys:
            setup = worst.get((key, "setup"))
            hold = worst.get((key, "hold"))
            if setup is None and hold is None:
                continue
            shown_setup = f"{setup[0] * 1000:9.1f}" if setup else f"{'-':>9}"
            shown_hold = f"{hold[0] * 1000:9.1f}" if hold else f"{'-':>9}"
            path_text = f"{setup[2]} to {setup[1]}" if setup else ""
            print(f"  {key:<12} {shown_setup} {shown_hold}  {path_text}")


if __name__ == "__main__":
    main()
