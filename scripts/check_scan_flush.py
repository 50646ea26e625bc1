#!/usr/bin/env python3
# =============================================================================
# check_scan_flush.py
# Scan shift of the stitched netlist, chain by chain
# =============================================================================
"""Usage: check_scan_flush.py [--break RECIPE] [NETLIST [CHAIN_MAP]]

Defaults: SCAN_NETLIST and SCAN_CHAINS from the environment, else the first
of final/kokkola_klt.v and final/kokkola_klt.def, and scan_chains.tsv, in
BUILD_DIR. A DEF is read with the kit's LEFs and written out as a netlist.
A recipe edits a copy of the netlist before the run, one edit a line:
"swap A B" exchanges the scan inputs of the first flops of chains A and B,
and "cut A" ties the scan input of chain A's first flop low.
"""

import glob
import os
import re
import shlex
import subprocess
import sys

# Clock: trace domain, port buses and chain count
CHAINS = {"core_clk": ("core", "scan_in", "scan_out", 16), "fab_clk": ("fab", "fab_scan_in", "fab_scan_out", 4)}
MAP_COLUMNS = ("chain", "clock", "length", "first", "last", "parity", "scan_in", "scan_out")
EXTRA_CYCLES = 64
WORK = "build/checks/scan_flush"
MODELS = "build/checks/models"


def fail(text):
    print(f"FAIL scan_flush: {text}")
    sys.exit(1)


def tool_variable(name):
    if os.environ.get(name):
        return os.environ[name]
    rule = f"show:\n\t@echo $({name})\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "show"],
                            input=rule, capture_output=True, text=True)
    return result.stdout.strip()


# Models of the SRAM masters that the layout settings name (FLOW_GRADE)
def sram_models():
    result = subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs [join $sram_masters]\n",
                            capture_output=True, text=True)
    models = [f"sim/models/{name}.v" for name in result.stdout.split()]
    if result.returncode or not models:
        fail(f"no SRAM masters from flow/settings.tcl: {result.stderr.strip()}")
    missing = [model for model in models if not os.path.isfile(model)]
    if missing:
        fail(f"no SRAM model {' '.join(missing)}")
    return models


# ---- Chain map --------------------------------------------------------------

def read_chain_map(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in MAP_COLUMNS if name not in header]
        if missing:
            fail(f"{path} lacks the columns {' '.join(missing)}")
        chains = []
        for number, line in enumerate(table, 2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            try:
                chain = {name: fields[name] for name in MAP_COLUMNS}
                chain["length"] = int(chain["length"])
                chain["parity"] = int(chain["parity"])
            except (KeyError, ValueError):
                fail(f"{path}:{number} cannot be read: {line.strip()!r}")
            if chain["length"] < 1 or chain["parity"] not in (0, 1) or chain["clock"] not in CHAINS:
                fail(f"{path}:{number} has a bad length, parity or clock: {line.strip()!r}")
            chains.append(chain)

    # Every scan port pair exactly once, on its own clock
    for clock, (_, in_port, out_port, count) in CHAINS.items():
        wanted = {(f"{in_port}[{index}]", f"{out_port}[{index}]") for index in range(count)}
        listed = [(chain["scan_in"], chain["scan_out"]) for chain in chains if chain["clock"] == clock]
        if sorted(listed) != sorted(wanted):
            fail(f"{path} does not list {count} chains from {in_port}[i] to {out_port}[i] on {clock}")
    return chains


# ---- Broken copies ----------------------------------------------------------

# Finds the scan input connection of an instance: (start, end, net) of the
# text inside .SI( ). Netlist writers escape some names that need no escape,
# so both spellings are tried.
def scan_input(text, instance):
    plain = instance.replace("\\", "")
    match = None
    for name in ("\\" + plain + " ", plain):
        match = match or re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    if not match:
        fail(f"instance {instance} not found in the netlist")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)").search(text, match.end(), end)
    if not pin:
        fail(f"instance {instance} has no SI connection")
    return pin.start(1), pin.end(1), pin.group(1)


def apply_recipe(text, recipe, chains):
    first = {chain["chain"]: chain["first"] for chain in chains}
    edits = []
    with open(recipe) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "swap" and len(words) == 3 and all(word in first for word in words[1:]):
                one = scan_input(text, first[words[1]])
                two = scan_input(text, first[words[2]])
                edits += [(one[0], one[1], two[2]), (two[0], two[1], one[2])]
            elif words[0] == "cut" and len(words) == 2 and words[1] in first:
                one = scan_input(text, first[words[1]])
                edits.append((one[0], one[1], "1'b0"))
            else:
                fail(f"{recipe}:{number} cannot be read: {line.strip()!r}")
            print(f"netlist edited: {' '.join(words)}")
    if not edits:
        fail(f"{recipe} holds no edit")
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net.rstrip() + " " + text[end:]
    return text


# ---- Simulation -------------------------------------------------------------

def netlist_of(layout):
    script = os.path.join(WORK, "write_netlist.tcl")
    netlist = os.path.join(WORK, "layout.v")
    with open(script, "w") as commands:
        commands.write("source flow/settings.tcl\n"
                       "foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs] { read_lef $lef }\n"
                       f"read_def {{{layout}}}\n"
                       f"write_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode or not os.path.isfile(netlist):
        fail(f"no netlist could be written from {layout}: {result.stdout.strip().splitlines()[-1:]}")
    print(f"netlist written from {layout}")
    return netlist


# The kit's models are RVT only, so LVT and SLVT copies are made by name.
# Each is written under a temporary name first, since other checks may be
# reading the same folder.
def cell_models():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")) + [os.path.join(kit, "empty.v")]
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        fail(f"no cell models in {kit}")
    os.makedirs(MODELS, exist_ok=True)
    models = []
    for vt in ("R", "L", "SL"):
        for source in sources:
            group = re.sub(r"^asap7sc7p5t_([A-Z]+)_.*", r"\1", os.path.basename(source)).replace(".v", "")
            target = os.path.join(MODELS, f"{group}_{vt}.v")
            with open(source) as original, open(f"{target}.{os.getpid()}", "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", original.read()))
            os.replace(f"{target}.{os.getpid()}", target)
            models += ["-v", target]
    return models


def simulate(netlist, chains):
    command = shlex.split(tool_variable("CHECK_SIMULATE")) + shlex.split(tool_variable("CHECK_GATE_FLAGS"))
    if not command:
        fail("no simulator command (CHECK_SIMULATE)")
    cycles = {clock: max(chain["length"] for chain in chains if chain["clock"] == clock) + EXTRA_CYCLES
              for clock in CHAINS}
    command += [netlist, *sram_models(), *cell_models(), "scripts/check_scan_flush.sv",
                "--top", "check_scan_flush",
                f"+core_cycles={cycles['core_clk']}", f"+fab_cycles={cycles['fab_clk']}"]
    log_path = os.path.join(WORK, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"simulation took over 30 minutes, see {log_path}")

    # Each line: domain, cycle, inputs and outputs, highest bit first
    trace = {"core": ([], []), "fab": ([], [])}
    with open(log_path) as log:
        lines = log.read().splitlines()
    if "DONE" not in lines:
        fail(f"simulation ended early (exit {result.returncode}), see {log_path}")
    for line in lines:
        match = re.fullmatch(r"(core|fab) (\d+) ([01xz]+) ([01xz]+)", line)
        if match:
            inputs, outputs = trace[match.group(1)]
            inputs.append(match.group(3))
            outputs.append(match.group(4))
    for clock, (domain, *_) in CHAINS.items():
        if len(trace[domain][0]) != cycles[clock]:
            fail(f"{domain} trace has {len(trace[domain][0])} of {cycles[clock]} cycles, see {log_path}")
    return trace


# ---- Comparison -------------------------------------------------------------

def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def port_bits(lines, port):
    index = int(re.search(r"\[(\d+)\]$", port).group(1))
    return "".join(line[len(line) - 1 - index] for line in lines)


# A bit set on scan_in before a rising edge shows at scan_out after LENGTH
# rising edges, complemented when the parity is 1.
def judge(chain, trace, streams):
    domain = CHAINS[chain["clock"]][0]
    inputs, outputs = trace[domain]
    sent = port_bits(inputs, chain["scan_in"])
    seen = port_bits(outputs, chain["scan_out"])
    length, parity = chain["length"], chain["parity"]
    expected = sent[:len(sent) - length]
    if parity:
        expected = invert(expected)
    if seen[length:] == expected:
        return None

    # Where the bits came from instead
    tail = seen[length:]
    if "x" in tail or "z" in tail:
        return f"unknown bits at {chain['scan_out']} after {length} cycles"
    for name, stream in streams[domain].items():
        for lag in range(1, len(stream) - 16):
            for flip in (0, 1):
                source = invert(stream[:len(stream) - lag]) if flip else stream[:len(stream) - lag]
                if seen[lag:] == source:
                    return (f"{chain['scan_out']} carries {name} after {lag} cycles, parity {flip} "
                            f"(map: {chain['scan_in']}, {length}, parity {parity})")
    if len(set(tail)) == 1:
        return f"{chain['scan_out']} stuck at {tail[0]}"
    return f"{chain['scan_out']} matches no scan input at any length"


def main():
    arguments = sys.argv[1:]
    recipe = None
    if arguments[:1] == ["--break"]:
        if len(arguments) < 2:
            fail("--break needs a recipe")
        recipe = arguments[1]
        arguments = arguments[2:]
    build_dir = os.environ.get("BUILD_DIR", "build/kokkola_klt")
    netlist = os.environ.get("SCAN_NETLIST")
    if not netlist:
        candidates = [os.path.join(build_dir, "final", "kokkola_klt" + suffix) for suffix in (".v", ".def")]
        netlist = next((path for path in candidates if os.path.isfile(path)), None)
        if not netlist:
            fail(f"no stitched netlist: neither {candidates[0]} nor {candidates[1]}")
    chain_map = os.environ.get("SCAN_CHAINS", os.path.join(build_dir, "scan_chains.tsv"))
    if arguments:
        netlist = arguments[0]
    if len(arguments) > 1:
        chain_map = arguments[1]
    for path in (netlist, chain_map, recipe):
        if path and not os.path.isfile(path):
            fail(f"no file {path}")

    chains = read_chain_map(chain_map)
    os.makedirs(WORK, exist_ok=True)
    shown = netlist + (f" as edited by {recipe}" if recipe else "")
    if netlist.endswith(".def"):
        netlist = netlist_of(netlist)
    if recipe:
        with open(netlist) as original:
            text = apply_recipe(original.read(), recipe, chains)
        netlist = os.path.join(WORK, "broken.v")
        with open(netlist, "w") as copy:
            copy.write(text)

    trace = simulate(netlist, chains)
    streams = {"core": {}, "fab": {}}
    for domain, in_port, _, count in CHAINS.values():
        for index in range(count):
            streams[domain][f"{in_port}[{index}]"] = port_bits(trace[domain][0], f"{in_port}[{index}]")

    faults = []
    for chain in chains:
        fault = judge(chain, trace, streams)
        if fault:
            faults.append(fault)
            print(f"  chain {chain['chain']}: {fault}")

    lengths = {}
    for chain in chains:
        lengths.setdefault(chain["clock"], []).append(chain["length"])
    spans = ", ".join(f"{clock} {len(values)} of {min(values)} to {max(values)} flops"
                      for clock, values in lengths.items())
    summary = f"{len(chains) - len(faults)} of {len(chains)} chains shift as mapped ({spans}) in {shown}"
    if faults:
        fail(summary)
    print(f"PASS scan_flush: {summary}")


if __name__ == "__main__":
    main()
