#!/usr/bin/env python3
# ============================================================================
# names.py : ECO 2's final netlist with the reference's register names
# ============================================================================

"""Writes a copy of the final netlist for the equivalence check, in which
the spare flip-flops that ECO 2 uses carry the names of the registers they
hold, and each clock gate the name of the reference's gate of the same
registers. Only instance names change."""

import argparse
import re
import sys


def instances(text):
    cells = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body) if net.strip()}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def gated_registers(cells):
    """The registers behind each clock gate, through clock buffers."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "GCLK", "QN", "Q"):
                loads.setdefault(net, []).append((name, pin))
    gates = {}
    for name, (master, pins) in cells.items():
        if not master.startswith("ICG"):
            continue
        registers = set()
        stack = [pins["GCLK"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in loads.get(net, []):
                if re.match(r"(BUF|INV|HB|CKINV)", cells[cell][0]):
                    stack.append(cells[cell][1]["Y"])
                elif pin == "CLK":
                    registers.add(cell)
        gates[name] = frozenset(registers)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--registers", required=True, help="spare flip-flop and RTL register, a line each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    reference_text = open(args.reference).read()
    final = instances(text)
    reference = instances(reference_text)

    renames = {}
    for line in open(args.registers):
        if not line.strip():
            continue
        spare, register = line.split()
        found = [name for name, (master, _) in reference.items()
                 if master.startswith(("DFF", "SDF")) and name.startswith(register + "$")]
        if len(found) != 1:
            sys.exit(f"names: {len(found)} registers of the reference are named {register}")
        renames[spare] = found[0]

    # Clock gates by the registers they gate, the new registers aside
    new_registers = set(renames.values())
    final_gates = gated_registers(final)
    by_set = {registers - new_registers: name for name, registers in gated_registers(reference).items()}
    unmatched = []
    for name, registers in final_gates.items():
        partner = by_set.get(registers - new_registers)
        if partner is None:
            unmatched.append(name)
        elif partner != name:
            renames[name] = partner
    taken = set(renames.values())
    clashes = [name for name in final if name in taken and name not in renames]
    if clashes:
        # A name taken by a renamed gate is moved out of the way
        for name in clashes:
            renames[name] = name.rstrip() + "_base"

    def swap(match):
        name = match.group(2).lstrip("\\")
        if name not in renames:
            return match.group(0)
        return match.group(1) + "\\" + renames[name] + " " + match.group(3).lstrip()

    text = re.sub(r"(\n\s*\w+\s+)(\\\S+|[\w$]+)(\s*\()", swap, text)
    open(args.out, "w").write(text)
    print(f"names: {len(renames)} instances renamed, {len(unmatched)} clock gates without a partner"
          + (": " + " ".join(unmatched) if unmatched else ""))


if __name__ == "__main__":
    main()
