#!/usr/bin/env python3
# ============================================================================
# gate_enables.py : clock gates as enables, paired start states
# ============================================================================

# The proofs run on one clock. Every flip-flop behind an integrated clock
# gate becomes a flip-flop on the gate's own clock with an enable of
# ENA | SE, which is what the latch of the gate samples before the edge.
#
# With --pair A B, every flip-flop under instance A that has a namesake
# under instance B starts with the same value as it (an assumption in the
# first cycle, when the harness holds \first), since a mutant and the
# design start from one power-up state. Pairs that match --equal are also
# claimed equal in every later cycle, and names that match --skip are left
# unpaired.

import argparse
import re
import sys

GATE = "\\ICGx1_ASAP7_75t_L"


def parse_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)cell (\S+) (\S+)$", lines[index])
        if match:
            end = index
            while lines[end].strip() != "end":
                end += 1
            cells.append((match.group(2), match.group(3), index, end))
            index = end
        index += 1
    return cells


def connection(lines, start, end, port):
    for line in lines[start:end]:
        match = re.match(r"^\s*connect \\" + port + r" (.+)$", line)
        if match:
            return match.group(1)
    return None


def pair_cells(text, first, second, equal, skip):
    flops = {}
    for match in re.finditer(r"\n(\s*)cell \$(dff|dffe) (\S+)\n(.*?)\n\s*end", text, re.S):
        body = match.group(4)
        width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
        output = re.search(r"connect \\Q (.+)", body).group(1)
        flops[output] = width
    cells = []
    pairs = 0
    claims = 0
    for output, width in sorted(flops.items()):
        if not output.startswith("\\" + first):
            continue
        partner = output.replace("\\" + first, "\\" + second)
        if partner not in flops:
            continue
        name = output[len(first) + 1:]
        if skip and re.search(skip, name):
            continue
        pairs += 1
        kinds = [("start", "\\first")]
        if equal and re.search(equal, name):
            kinds.append(("claim", "!\\first"))
            claims += 1
            print(f"gate_enables: claimed equal in every cycle: {name}")
        for kind, enable in kinds:
            serial = len(cells)
            compare = f"$pair_equal${serial}"
            cells.append(f"  wire {compare}")
            cells.append(f"  cell $eq $pair_eq${serial}")
            cells.append("    parameter \\A_SIGNED 0")
            cells.append("    parameter \\B_SIGNED 0")
            cells.append(f"    parameter \\A_WIDTH {width}")
            cells.append(f"    parameter \\B_WIDTH {width}")
            cells.append("    parameter \\Y_WIDTH 1")
            cells.append(f"    connect \\A {output}")
            cells.append(f"    connect \\B {partner}")
            cells.append(f"    connect \\Y {compare}")
            cells.append("  end")
            if kind == "start":
                cells.append(f"  cell $assume $pair_start${serial}")
                cells.append(f"    connect \\A {compare}")
                cells.append(f"    connect \\EN {enable}")
            else:
                flag = f"$pair_later${serial}"
                cells.append(f"  wire {flag}")
                cells.append(f"  cell $not $pair_not${serial}")
                cells.append("    parameter \\A_SIGNED 0")
                cells.append("    parameter \\A_WIDTH 1")
                cells.append("    parameter \\Y_WIDTH 1")
                cells.append("    connect \\A \\first")
                cells.append(f"    connect \\Y {flag}")
                cells.append("  end")
                cells.append(f"  attribute \\src \"pair {name}\"")
                cells.append(f"  cell $assert $pair_claim${serial}")
                cells.append(f"    connect \\A {compare}")
                cells.append(f"    connect \\EN {flag}")
            cells.append("  end")
    if pairs == 0:
        sys.exit(f"gate_enables: no flip-flop of {first} has a namesake in {second}")
    print(f"gate_enables: {pairs} flip-flops paired, {claims} claimed equal")
    position = text.index("\nend\n", top_module(text)) + 1
    return text[:position] + "\n".join(cells) + "\n" + text[position:]


def top_module(text):
    for match in re.finditer(r"((?:attribute [^\n]*\n)*)module [^\n]*", text):
        if "\\blackbox" not in match.group(1):
            return match.end()
    sys.exit("gate_enables: no module that is not a box")


def main():
    parser = argparse.ArgumentParser(description="clock gates of a flat RTLIL netlist as enables")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pair", nargs=2, metavar=("FIRST", "SECOND"))
    parser.add_argument("--equal", help="names of paired flip-flops claimed equal in every cycle")
    parser.add_argument("--skip", help="names of flip-flops left unpaired")
    arguments = parser.parse_args()
    source, target = arguments.source, arguments.target
    lines = open(source).read().split("\n")
    cells = parse_cells(lines)

    gates = {}
    for kind, name, start, end in cells:
        if kind == GATE:
            gated = connection(lines, start, end, "GCLK")
            gates[gated] = (name, connection(lines, start, end, "CLK"),
                            connection(lines, start, end, "ENA"), connection(lines, start, end, "SE"))
    if not gates:
        sys.exit("gate_enables: no clock gate found")

    # Every user of a gated clock must be a plain flip-flop
    users = {gated: 0 for gated in gates}
    for kind, name, start, end in cells:
        if kind == GATE:
            continue
        for line in lines[start:end]:
            match = re.match(r"^\s*connect \\(\S+) (.+)$", line)
            if match and match.group(2) in gates:
                if kind != "$dff" or match.group(1) != "CLK":
                    sys.exit(f"gate_enables: {kind} {name} uses gated clock {match.group(2)} on {match.group(1)}")
                users[match.group(2)] += 1

    output = []
    extra = []
    skip = set()
    for kind, name, start, end in cells:
        if kind == GATE:
            while start > 0 and lines[start - 1].lstrip().startswith("attribute "):
                start -= 1
            skip.update(range(start, end + 1))
    serial = 0
    index = 0
    rewrites = {}
    for kind, name, start, end in cells:
        if kind != "$dff":
            continue
        clock = connection(lines, start, end, "CLK")
        if clock in gates:
            rewrites[start] = (end, gates[clock])

    while index < len(lines):
        if index in skip:
            index += 1
            continue
        if index in rewrites:
            end, (gate_name, clock, enable, scan) = rewrites[index]
            serial += 1
            enable_wire = f"$gate_enable${serial}"
            indent = re.match(r"^(\s*)", lines[index]).group(1)
            extra.append(f"{indent}wire {enable_wire}")
            output.append(f"{indent}cell $or $gate_or${serial}")
            output.append(f"{indent}  parameter \\A_SIGNED 0")
            output.append(f"{indent}  parameter \\B_SIGNED 0")
            output.append(f"{indent}  parameter \\A_WIDTH 1")
            output.append(f"{indent}  parameter \\B_WIDTH 1")
            output.append(f"{indent}  parameter \\Y_WIDTH 1")
            output.append(f"{indent}  connect \\A {enable}")
            output.append(f"{indent}  connect \\B {scan}")
            output.append(f"{indent}  connect \\Y {enable_wire}")
            output.append(f"{indent}end")
            output.append(lines[index].replace("cell $dff ", "cell $dffe ", 1))
            output.append(f"{indent}  parameter \\EN_POLARITY 1'1")
            for line in lines[index + 1:end]:
                if re.match(r"^\s*connect \\CLK ", line):
                    output.append(line[:line.index("connect")] + "connect \\CLK " + clock)
                else:
                    output.append(line)
            output.append(f"{indent}  connect \\EN {enable_wire}")
            output.append(lines[end])
            index = end + 1
            continue
        output.append(lines[index])
        index += 1

    # Declare the new wires at the top of the module
    text = "\n".join(output)
    head = text.index("\n", top_module(text))
    text = text[:head + 1] + "\n".join(extra) + "\n" + text[head + 1:]
    print(f"gate_enables: {len(gates)} clock gates, {sum(users.values())} flip-flops given enables")
    if arguments.pair:
        text = pair_cells(text, arguments.pair[0] + ".", arguments.pair[1] + ".", arguments.equal,
                          arguments.skip)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
