#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a placed netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

# Clock-to-output delay given to every flop of the simulation copy. The
# kit's models are zero-delay, so a flop behind a clock gate could
# otherwise take its neighbour's new value, depending on the order in
# which the simulator evaluates the two.
FLOP_DELAY = "#0.01"


def fail(message):
    print(f"check-scan: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Cells with their pin nets, and the nets joined by assign statements."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"the netlist cannot be read ({error})")
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        fail(f"{path} holds no module")
    cells = {}
    aliases = {}
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict((pin, net_name(net)) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)))
        cells[net_name(match.group(2))] = (match.group(1), pins)
    return cells, aliases


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace(cells, aliases, chain_count):
    sinks = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks[net].append((name, pin))
    port_of = defaultdict(list)
    for port, net in aliases.items():
        port_of[net].append(port)

    def next_stage(net):
        """Scan inputs and scan_out ports reached through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of.get(current, []):
                pending.append((port, inversions))
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for name, pin in sinks.get(current, []):
                master, pins = cells[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif BUFFER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif INVERTER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return found

    chains = []
    on_chain = set()
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        net = start
        flops = []
        inversions = 0
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                where = flops[-1] if flops else start
                names = ", ".join(stage[1] for stage in stages[:4]) or "nothing"
                fail(f"chain {index} forks or stops after {where}: it reaches {names}")
            kind, name, count = stages[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {name}")
                break
            if name in on_chain:
                fail(f"chain {index} runs into {name} a second time")
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            net = cells[name][1].get("QN")
            if net is None:
                fail(f"{name} has no QN connection")
        chains.append({"index": index, "length": len(flops), "invert": inversions % 2,
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})

    scan_flops = [name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        fail(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
    if any(chain["length"] == 0 for chain in chains):
        fail("a chain holds no flop")
    return chains, len(scan_flops)


# ----------------------------------------------------------------------------
# Flow record
# ----------------------------------------------------------------------------

def read_record(path):
    record = {}
    pattern = re.compile(r"scan_stitch: chain +(\d+) on (\S+) +(\d+) flops, from (\S+) to (\S+)")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"the flow record cannot be read ({error})")
    for line in lines:
        match = pattern.search(line)
        if match:
            index = int(match.group(1))
            record[index] = {"clock": match.group(2), "length": int(match.group(3)),
                             "first": match.group(4).replace("\\", ""), "last": match.group(5).replace("\\", "")}
    if not record:
        fail(f"{path} holds no chain lines of the stitch step")
    return record


# ----------------------------------------------------------------------------
# Simulation copy
# ----------------------------------------------------------------------------

def write_copy(source, target):
    """Netlist with every flavour mapped to RVT, no physical-only cells and a
    delay on each flop output."""
    text = open(source).read()
    text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+[^;]*;\n", "", text, flags=re.M)
    counter = [0]
    delayed = []

    def retime(match):
        counter[0] += 1
        raw = f"scan_check_qn_{counter[0]}"
        delayed.append((match.group(2), raw))
        return f"{match.group(1)}.QN({raw})"

    text = re.sub(r"(SDFH\w+\s+(?:\\\S+|\w+)\s*\((?:[^;]*?))\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                  lambda match: retime(match), text)
    lines = [f"  wire {raw};\n  assign {FLOP_DELAY} {net.strip()} = {raw};\n" for net, raw in delayed]
    text = re.sub(r"\bendmodule\b", lambda match: "".join(lines) + "endmodule", text, count=1)
    open(target, "w").write(text)
    return counter[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="flow log that holds the stitch lines")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, aliases = read_netlist(args.netlist)
    chains, flop_count = trace(cells, aliases, args.chains)
    record = read_record(args.record)

    # Netlist against record
    mismatches = 0
    for chain in chains:
        expected = record.get(chain["index"])
        if expected is None:
            print(f"check-scan: chain {chain['index']} is not in the flow record")
            mismatches += 1
            continue
        chain["clock"] = expected["clock"]
        for key in ("length", "first", "last"):
            if chain[key] != expected[key]:
                print(f"check-scan: chain {chain['index']} {key} is {chain[key]} in the netlist, "
                      f"{expected[key]} in the flow record")
                mismatches += 1
    if len(record) != len(chains):
        print(f"check-scan: the flow record has {len(record)} chains, the netlist {len(chains)}")
        mismatches += 1
    if mismatches:
        fail(f"{mismatches} differences between the netlist and the flow record")

    # Outputs
    json.dump(chains, open(f"{args.out}/chains.json", "w"), indent=1)
    with open(f"{args.out}/chains.svh", "w") as handle:
        handle.write("// Generated by checks/scan_chains.py from the traced netlist\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};\n")
    delayed = write_copy(args.netlist, f"{args.out}/netlist_sim.v")
    if delayed != flop_count:
        fail(f"the simulation copy delays {delayed} flop outputs of {flop_count}")

    for chain in chains:
        print(f"chain {chain['index']:2d}  {chain['clock']:<8}  {chain['length']:5d} flops  "
              f"{'inverting' if chain['invert'] else 'true'}")
    print(f"check-scan: {flop_count} scan flops on {len(chains)} chains, all as in the flow record")


if __name__ == "__main__":
    main()
