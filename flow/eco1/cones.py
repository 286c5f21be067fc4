#!/usr/bin/env python3
# ============================================================================
# cones.py : fan-in cones of the ECO's changed and added registers
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"cones: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path} cannot be read ({error})")
        header = re.search(r"^\s*module\s+(\w+)\s*\(", text, re.M)
        if not header:
            fail(f"{path} holds no module")
        self.inputs = set()
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.add(name)
        if re.search(r"^\s*assign\s", text, re.M):
            fail(f"{path} has assign statements, which this reader does not follow")
        self.cells = {}
        self.driver = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
                if value.startswith("{"):
                    nets = [clean(net) for net in value[1:-1].split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                else:
                    pins[pin] = clean(value)
            name = clean(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin) and net:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        if not self.cells:
            fail(f"{path} holds no cell")

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def registers(self):
        return [name for name, (master, _) in self.cells.items()
                if SEQUENTIAL.match(master) and not GATE.match(master) and not master.startswith("fakeram")]

    def gates(self):
        return [name for name, (master, _) in self.cells.items() if GATE.match(master)]

    def boundary(self, net):
        """A boundary of a cone: a port, a sequential output or a constant."""
        if net in self.inputs:
            return ("port", net)
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("constant", net)
        if net not in self.driver:
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.sequential(name):
            return ("cell", f"{name}/{pin}")
        return None


# ----------------------------------------------------------------------------
# Supports
# ----------------------------------------------------------------------------

def supports(netlist, index):
    """Boundary set of every net, as a bit set over the named boundaries."""
    memo = {}

    def support(net):
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            edge = netlist.boundary(current)
            if edge is not None:
                if edge[0] == "cell":
                    cell, pin = edge[1].split("/")
                    edge = ("cell", register_key(cell), pin)
                memo[current] = 1 << index.setdefault(edge, len(index))
                continue
            name, _ = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = [n for p, n in pins.items() if not netlist.is_output(master, p) and n]
            if expanded:
                bits = 0
                for n in inputs:
                    bits |= memo[n]
                memo[current] = bits
            else:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in memo)
        return memo[net]

    return support


def register_key(name):
    """Register name without the suffix that synthesis gives its cell type."""
    return re.sub(r"\$_\w+_$", "", name)


def gate_loads(netlist):
    loads = defaultdict(set)
    for name in netlist.registers():
        master, pins = netlist.cells[name]
        clock = pins.get("CLK")
        if clock in netlist.driver and GATE.match(netlist.cells[netlist.driver[clock][0]][0]):
            loads[netlist.driver[clock][0]].add(register_key(name))
    return loads


# ----------------------------------------------------------------------------
# Changed and added registers
# ----------------------------------------------------------------------------

def changes(old, new):
    """Registers and gates that the new netlist adds, and the release
    registers whose data input now reads an added register or no longer
    reads a removed one. Support sets alone also differ where synthesis
    kept or dropped a redundant input, which is no functional change."""
    index = {}
    old_support = supports(old, index)
    new_support = supports(new, index)

    old_registers = {register_key(name): name for name in old.registers()}
    new_keys = {register_key(name) for name in new.registers()}
    added = [name for name in new.registers() if register_key(name) not in old_registers]
    removed = [name for key, name in old_registers.items() if key not in new_keys]

    # A gate is matched by the registers that it clocks, since synthesis
    # numbers its own gates afresh.
    old_by_loads = {frozenset(loads): gate for gate, loads in gate_loads(old).items()}
    added_gates = [gate for gate, loads in gate_loads(new).items() if frozenset(loads) not in old_by_loads]

    added_bits = 0
    for name in added:
        edge = ("cell", register_key(name), "QN")
        added_bits |= 1 << index.setdefault(edge, len(index))
    removed_bits = 0
    for name in removed:
        edge = ("cell", register_key(name), "QN")
        removed_bits |= 1 << index.setdefault(edge, len(index))

    changed = []
    for name in new.registers():
        key = register_key(name)
        if key not in old_registers:
            continue
        if new_support(new.cells[name][1]["D"]) & added_bits or \
           old_support(old.cells[old_registers[key]][1]["D"]) & removed_bits:
            changed.append(name)
    return added, changed, added_gates


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def cone(netlist, roots):
    """Combinational cells behind the given nets, and the boundaries met."""
    cells, boundaries, seen = [], set(), set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        edge = netlist.boundary(net)
        if edge is not None:
            boundaries.add(net)
            continue
        name, _ = netlist.driver[net]
        if name in cells:
            continue
        cells.append(name)
        master, pins = netlist.cells[name]
        stack.extend(n for p, n in pins.items() if not netlist.is_output(master, p) and n)
    return cells, boundaries


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--tcl", required=True, help="patch data for the ECO script")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    added, changed, added_gates = changes(old, new)
    if not added and not changed:
        fail("the two netlists have the same registers and cones")

    # Roots: the data inputs of every added or changed register, and the
    # enable and test pins of every added gate
    roots = []
    for name in added + changed:
        roots.append(new.cells[name][1]["D"])
    for gate in added_gates:
        pins = new.cells[gate][1]
        roots.extend(pins[pin] for pin in ("ENA", "SE") if pin in pins)
    cells, boundaries = cone(new, roots)

    # Every boundary must be a port, a constant, an added register or gate,
    # or a sequential cell that the release has under the same name.
    old_names = {register_key(name): name for name in old.registers()}
    kinds = {}
    for net in sorted(boundaries):
        kind, value = new.boundary(net)
        if kind == "cell":
            cell, pin = value.split("/")
            if cell in added or cell in added_gates:
                kinds[net] = ("added", cell, pin)
            elif register_key(cell) in old_names:
                kinds[net] = ("release", old_names[register_key(cell)], pin)
            elif cell in old.cells:
                kinds[net] = ("release", cell, pin)
            else:
                fail(f"cone boundary {cell} is neither in the release nor added")
        else:
            kinds[net] = (kind, value)

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco1/cones.py from the release and patched netlists\n")
        out.write("set patch_added_registers " + tcl_list(
            f"{{{n}}} {new.cells[n][0]} {' '.join(f'{p} {{{q}}}' for p, q in sorted(new.cells[n][1].items()))}"
            for n in added) + "\n")
        out.write("set patch_added_gates " + tcl_list(
            f"{{{n}}} {new.cells[n][0]} {' '.join(f'{p} {{{q}}}' for p, q in sorted(new.cells[n][1].items()))}"
            for n in added_gates) + "\n")
        out.write("set patch_changed_registers " + tcl_list(
            f"{{{old_names[register_key(n)]}}} {{{new.cells[n][1]['D']}}}" for n in changed) + "\n")
        out.write("set patch_cells " + tcl_list(
            f"{n} {new.cells[n][0]} {' '.join(f'{p} {{{q}}}' for p, q in sorted(new.cells[n][1].items()))}"
            for n in cells) + "\n")
        out.write("set patch_boundaries " + tcl_list(
            f"{{{net}}} {' '.join('{' + str(part) + '}' for part in kinds[net])}" for net in sorted(kinds)) + "\n")

    internal = {net for name in cells for pin, net in new.cells[name][1].items()
                if new.is_output(new.cells[name][0], pin)}
    masters = defaultdict(int)
    for name in cells:
        masters[new.cells[name][0]] += 1
    with open(args.summary, "w") as out:
        out.write(f"added_registers  {len(added)}\n")
        out.write(f"added_gates      {len(added_gates)}\n")
        out.write(f"changed_registers {len(changed)}\n")
        out.write(f"cone_cells       {len(cells)}\n")
        out.write(f"cone_nets        {len(internal)}\n")
        out.write(f"boundaries       {len(kinds)}\n")
        for name in added + added_gates:
            out.write(f"added    {register_key(name)}  {new.cells[name][0]}\n")
        for name in changed:
            out.write(f"changed  {register_key(name)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"master   {master:<28} {count}\n")
    print(f"cones: {len(added)} added registers, {len(added_gates)} added gates, {len(changed)} changed registers, "
          f"{len(cells)} cone cells, {len(kinds)} boundaries")


if __name__ == "__main__":
    main()
