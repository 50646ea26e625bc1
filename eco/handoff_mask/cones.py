#!/usr/bin/env python3
# =============================================================================
# cones.py
# Register cones that an ECO copies into the database
# =============================================================================
"""Usage: cones.py OLD_NETLIST NEW_NETLIST LEF... --out CONES.tcl --report REPORT.txt

Compares the D-input cones of every register in two synthesized netlists of
the same top, and writes the cones of the added and changed registers of the
new netlist as Tcl data for the ECO stage. A cone runs back from a
register's D pin through combinational cells to register and macro outputs,
clock gate outputs and ports. Tie cells belong to the cone. Registers are
matched by instance name, since synthesis keeps their RTL names.
"""

import argparse
import hashlib
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")


def fail(text):
    print(f"FAIL cones: {text}")
    sys.exit(1)


# ---- Pin directions from the LEF views ----------------------------------------

def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


# ---- Netlist ------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        text = open(path).read()
        body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in (item.strip() for item in names.split(",")):
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)

        cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in cell.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                fail(f"{path}: no LEF view of {master}")
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", pins):
                if value.startswith("{"):
                    bits = [plain(item.strip()) for item in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net
                else:
                    connections[pin] = plain(value.strip())
            name = plain(name)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin.split("[")[0] if pin not in directions[master] else pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        if not self.instances:
            fail(f"{path}: no cells")
        self.directions = directions

    def kind(self, name):
        master = self.instances[name][0]
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if MACRO.match(master):
            return "macro"
        return "logic"

    def registers(self):
        return sorted(name for name in self.instances if self.kind(name) == "register")

    def input_nets(self, name):
        master, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.directions[master].get(pin) == "INPUT")

    def boundary(self, net):
        """The cone edge that drives net, or None inside the cone."""
        if net in self.inputs:
            return ("port", net, "")
        if net not in self.driver:
            fail(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        if self.kind(name) == "logic":
            return None
        return (self.kind(name), name, pin)


# ---- Cone signatures ----------------------------------------------------------

# Drive strength and threshold voltage leave the logic as it is
def function_of(master):
    return re.sub(r"(x\d*(p\d+)?[a-z]*)?_ASAP7_75t_[A-Z]+$", "", master)


def signatures(netlist):
    """A hash of each register's D cone, named by its edge registers and ports."""
    memo = {}

    def net_signature(net):
        if net in memo:
            return memo[net]
        edge = netlist.boundary(net)
        if edge:
            text = ":".join(edge)
        else:
            name, pin = netlist.driver[net]
            master = function_of(netlist.instances[name][0])
            parts = [master, pin] + [f"{input_pin}={net_signature(input_net)}"
                                     for input_pin, input_net in netlist.input_nets(name)]
            text = "(" + " ".join(parts) + ")"
        memo[net] = hashlib.sha1(text.encode()).hexdigest()
        return memo[net]

    sys.setrecursionlimit(100000)
    result = {}
    for name in netlist.registers():
        connections = netlist.instances[name][1]
        result[name] = net_signature(connections["D"]) if "D" in connections else ""
    for net in netlist.driver:
        net_signature(net)
    return result, memo


# ---- Cone extraction ----------------------------------------------------------

def cone(netlist, register, reuse):
    """Logic cells of a register's D cone, inputs first, and its edges. A net
    whose logic the database already holds (reuse) ends the cone too."""
    cells = []
    edges = set()
    seen = set()

    def visit(net):
        edge = netlist.boundary(net)
        if not edge and net in reuse:
            edge = ("existing", reuse[net], "")
        if edge:
            edges.add(edge)
            return
        name = netlist.driver[net][0]
        if name in seen:
            return
        seen.add(name)
        for _, input_net in netlist.input_nets(name):
            visit(input_net)
        cells.append(name)

    visit(netlist.instances[register][1]["D"])
    return cells, edges


def read_def_nets(path):
    names = set()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.startswith("    - "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        fail(f"{path}: no nets")
    return names


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_handoff")
    parser.add_argument("--database", help="DEF of the start database, whose nets the cones may reuse")
    parser.add_argument("--changed", action="append", default=[],
                        help="a register whose next-state function the RTL change alters")
    options = parser.parse_args()

    directions = read_directions(options.lefs)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    old_signatures, old_nets = signatures(old)
    new_signatures, new_net_signatures = signatures(new)

    # A new net with the same logic as an old net that is still in the
    # database is taken from there, so only the changed logic is copied.
    reuse = {}
    if options.database:
        database_nets = read_def_nets(options.database)
        by_signature = {}
        for net, signature in sorted(old_nets.items()):
            if net in database_nets and old.boundary(net) is None:
                by_signature.setdefault(signature, net)
        for net, signature in new_net_signatures.items():
            if signature in by_signature and new.boundary(net) is None:
                reuse[net] = by_signature[signature]

    # Synthesis restructures logic far from the change, so a register whose
    # cone differs in structure need not differ in function. The changed
    # registers are therefore named by the RTL change, and the sign-off
    # equivalence checks prove that no other register changed.
    added = sorted(set(new_signatures) - set(old_signatures))
    removed = sorted(set(old_signatures) - set(new_signatures))
    differing = sorted(name for name in set(new_signatures) & set(old_signatures)
                       if new_signatures[name] != old_signatures[name])
    changed = []
    for name in options.changed:
        if name not in new_signatures or name not in old_signatures:
            fail(f"changed register {name} is not in both netlists")
        changed.append(name)
    if removed:
        fail(f"registers removed by the change, which this ECO does not handle: {' '.join(removed[:8])}")
    if not added and not changed:
        fail("no added or changed registers")

    # Copies of the cones, one cell and one net each, shared between cones
    copied = {}
    new_nets = {}
    order = []
    edges = set()
    targets = []
    for register in added + changed:
        cells, register_edges = cone(new, register, reuse)
        edges |= register_edges
        for name in cells:
            if name not in copied:
                copied[name] = f"{options.prefix}_{len(copied)}"
                order.append(name)
        targets.append(register)

    def net_key(net):
        edge = new.boundary(net)
        if not edge and net in reuse:
            return f"existing {tcl_word(reuse[net])}"
        if edge:
            kind, name, pin = edge
            if kind == "port":
                return f"port {tcl_word(name)}"
            if name in added:
                return f"added {tcl_word(name)} {pin}"
            return f"{kind} {tcl_word(name)} {pin}"
        if net not in new_nets:
            new_nets[net] = f"{options.prefix}_net_{len(new_nets)}"
        return f"net {new_nets[net]}"

    lines = ["# Written by eco/handoff_mask/cones.py from the two synthesized netlists",
             f"# old: {options.old}", f"# new: {options.new}", ""]
    lines.append("set eco_cells {")
    for name in order:
        master, connections = new.instances[name]
        pins = " ".join(f"{pin} {tcl_list([net_key(net)])}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{copied[name]} {master} {tcl_word(name)} {{{pins}}}}}")
    lines.append("}")

    lines.append("set eco_added {")
    for name in added:
        master, connections = new.instances[name]
        clock = new.boundary(connections["CLK"])
        if not clock:
            fail(f"added register {name} is clocked through logic")
        clock_edge = f"{clock[0]} {tcl_word(clock[1])} {clock[2]}"
        lines.append(f"    {{{tcl_word(name)} {master} {{{clock_edge}}} {tcl_list([net_key(connections['D'])])}}}")
    lines.append("}")

    lines.append("set eco_changed {")
    for name in changed:
        connections = new.instances[name][1]
        lines.append(f"    {{{tcl_word(name)} {tcl_list([net_key(connections['D'])])}}}")
    lines.append("}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(options.report, "w") as report:
        report.write(f"registers: {len(old_signatures)} old, {len(new_signatures)} new\n")
        report.write(f"added: {len(added)}\n")
        for name in added:
            report.write(f"  {name}\n")
        report.write(f"changed: {len(changed)}\n")
        for name in changed:
            report.write(f"  {name}\n")
        report.write(f"registers whose cone differs in structure: {len(differing)}\n")
        report.write(f"nets taken from the database: {len(set(reuse.values()) & {edge[1] for edge in edges})}\n")
        report.write(f"cone cells: {len(copied)}\n")
        report.write(f"cone nets: {len(new_nets)}\n")
        report.write(f"cone edges: {len(edges)}\n")
        for edge in sorted(edges):
            report.write(f"  {' '.join(edge)}\n")
    print(f"cones: {len(added)} added and {len(changed)} changed registers, {len(copied)} cells, {len(edges)} edges")


if __name__ == "__main__":
    main()
