#!/usr/bin/env python3
# ============================================================================
# plan.py : ECO 3 logic on spare cells, planned from ECO 2's layout
# ============================================================================

"""Finds the nets that ECO 3 taps in ECO 2's final netlist, by function, and
writes the gates to build on free spares as a Tcl patch for the ECO stage.

The netlist readers, the bit-parallel simulation and the spare assignment
are ECO 2's (flow/eco2/plan.py). The equivalence check of the final netlist
against the patched RTL proves what the simulation suggests.
"""

import argparse
import importlib.util
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("eco2_plan", os.path.join(HERE, "..", "eco2", "plan.py"))
eco2 = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(eco2)

LOW_LAYERS = eco2.LOW_LAYERS
PREFIX = "eco3_net_"


class Patch(eco2.Patch):
    """ECO 2's patch with nets of its own name, so that they can't meet ECO
    2's nets in the database."""

    PINS = dict(eco2.Patch.PINS, xor2=["A", "B"])

    def rename(self, changes, touched):
        new = {gate[3]: PREFIX + gate[3][len("eco2_net_"):] for gate in self.gates}
        changes = [(cell, pin, new.get(net, net)) for cell, pin, net in changes]
        touched = sorted(new.get(net, net) for net in touched)
        return changes, touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--id-old", type=lambda x: int(x, 0), required=True)
    parser.add_argument("--id-new", type=lambda x: int(x, 0), required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--masters", required=True, help="function and master pairs of the spares")
    parser.add_argument("--slack", required=True, help="setup slack of each net of the layout, in ps")
    parser.add_argument("--slack-min", type=float, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--touched", required=True, help="list of the touched nets, written")
    parser.add_argument("--registers", required=True, help="spare flip-flop and RTL register of each new register, written")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(3)
    functions = eco2.read_functions(args.lib)
    cells = eco2.read_netlist(args.netlist)
    layers, places = eco2.read_def(args.def_path)
    netlist = eco2.Netlist(cells, functions, args.vectors)
    mask = netlist.mask
    report = []
    slack = eco2.read_slack(args.slack)

    def low(net):
        return net in layers and layers[net] and layers[net] <= LOW_LAYERS

    def register_cell(pattern):
        return netlist.flop(pattern)

    def register_net(pattern):
        return netlist.output_net(netlist.flop(pattern))

    def bits(probability):
        value = 0
        for k in range(args.vectors):
            if random.random() < probability:
                value |= 1 << k
        return value

    # Sources: resets mostly released, channels mostly idle
    netlist.value["lite_rst_n"] = bits(0.85)
    netlist.value["rst_n"] = bits(0.7)
    for flop, probability in (("aw_full", 0.5), ("w_full", 0.5), ("s_axil_bvalid", 0.3),
                              ("s_axil_awready", 0.5), ("s_axil_wready", 0.5), (r"w_strb\[0\]", 0.7)):
        netlist.value[register_net(rf"u_regs\.{flop}\$")] = mask & ~bits(probability)

    # Write word addresses with a bias to CTRL and its neighbours, so that
    # the decode of CTRL is not all zeros
    words = [random.choice([0, 1, 1, 1, 2, 3, 5, 0x41]) if random.random() < 0.85 else random.getrandbits(10)
             for _ in range(args.vectors)]
    for bit in range(10):
        value = 0
        for k, word in enumerate(words):
            value |= ((word >> bit) & 1) << k
        netlist.value[register_net(rf"u_regs\.aw_word\[{bit + 2}\]\$")] = mask & ~value
    ctrl_word = 0
    for k, word in enumerate(words):
        ctrl_word |= (word == 1) << k

    # Read word addresses with a bias to ID
    read_words = [random.choice([0, 0, 0, 1, 2, 3, 0x10, 0x40]) if random.random() < 0.85 else random.getrandbits(10)
                  for _ in range(args.vectors)]
    id_word = 0
    for k, word in enumerate(read_words):
        id_word |= (word == 0) << k
    for bit in range(10):
        value = 0
        for k, word in enumerate(read_words):
            value |= ((word >> bit) & 1) << k
        netlist.value[f"s_axil_araddr[{bit + 2}]"] = value

    def register(pattern):
        return mask & ~netlist.evaluate(register_net(pattern))

    for net in list(netlist.driver) + list(netlist.loads):
        netlist.evaluate(net)
    by_value = {}
    for net, value in netlist.value.items():
        if net in netlist.driver or net in netlist.loads:
            by_value.setdefault(value, []).append(net)

    def strength(net):
        """Drive of a net's driver, x1 = 1; a port counts as strong."""
        if net not in netlist.driver:
            return 1.0
        found = re.search(r"x(p?)(\d+)f?_ASAP7", cells[netlist.driver[net][0]][0])
        if not found:
            return 1.0
        return float("0." + found.group(2)) if found.group(1) else float(found.group(2))

    def find(name, value, among=None):
        """A net on M1 to M4 of the value or of its complement. A tap adds a
        spare's input and some 20 um of wire, so a net whose driver is
        below x1 is taken only where no other carries the function, and of
        the rest the one with most setup slack."""
        candidates = []
        for inverted in (False, True):
            wanted = mask & ~value if inverted else value
            candidates += [(net, inverted) for net in by_value.get(wanted, []) if low(net)
                           and (among is None or net in among) and not net.startswith("spare_")]
        if not candidates:
            sys.exit(f"plan: no net on M1 to M4 carries {name} or its complement")
        net, inverted = max(candidates, key=lambda c: (strength(c[0]) >= 1.0, slack.get(c[0], 0) >= args.slack_min,
                                                       slack.get(c[0], 0), not c[1], c[0]))
        report.append(f"{name:16s} {'~' if inverted else ' '}{net:28s} {' '.join(sorted(layers.get(net, []))):12s}"
                      f" slack {slack.get(net, float('nan')):.0f} ps, driver x{strength(net):g}")
        return net, inverted

    def d_net(pattern, label):
        name = register_cell(pattern)
        net = cells[name][1]["D"]
        if not low(net):
            sys.exit(f"plan: the D net of {name} runs above M4")
        report.append(f"{label:16s}  {net:28s} {' '.join(sorted(layers.get(net, []))):12s}"
                      f" slack {slack.get(net, float('nan')):.0f} ps (D of {name})")
        return name, net

    # ------------------------------------------------------------------------
    # Functions tapped
    # ------------------------------------------------------------------------

    rst_n = netlist.evaluate("rst_n")
    lite_rst_n = netlist.evaluate("lite_rst_n")
    aw_take = netlist.evaluate("s_axil_awvalid") & register(r"u_regs\.s_axil_awready\$")
    w_take = netlist.evaluate("s_axil_wvalid") & register(r"u_regs\.s_axil_wready\$")

    nets = {}
    nets["awvalid"] = find("awvalid", netlist.evaluate("s_axil_awvalid"), among=eco2.port_copies(netlist, "s_axil_awvalid"))
    nets["wvalid"] = find("wvalid", netlist.evaluate("s_axil_wvalid"), among=eco2.port_copies(netlist, "s_axil_wvalid"))
    nets["awready"] = find("awready", register(r"u_regs\.s_axil_awready\$"))
    nets["wready"] = find("wready", register(r"u_regs\.s_axil_wready\$"))
    # The resets are taken only from the buffer and inverter trees of their
    # ports, since a gate that ORs one with a rare term reads the same in
    # most vectors.
    nets["rst_n"] = find("rst_n", rst_n, among=eco2.port_copies(netlist, "rst_n"))
    nets["lite_rst_n"] = find("lite_rst_n", lite_rst_n, among=eco2.port_copies(netlist, "lite_rst_n"))
    nets["aw_full"] = find("aw_full", register(r"u_regs\.aw_full\$"))
    nets["w_full"] = find("w_full", register(r"u_regs\.w_full\$"))
    nets["bvalid"] = find("bvalid", register(r"u_regs\.s_axil_bvalid\$"))
    for bit in range(3):
        nets[f"toggle{bit}"] = find(f"toggle{bit}", register(rf"u_regs\.command_toggle\[{bit}\]\$"))
    if not (aw_take | w_take) & ~rst_n & lite_rst_n:
        sys.exit("plan: the simulation never takes a transfer in a core reset")

    for bit in range(3):
        nets[f"data{bit}"] = find(f"w_data[{bit}]", register(rf"u_regs\.w_data\[{bit}\]\$"))
    toggles = [d_net(rf"u_regs\.command_toggle\[{bit}\]\$", f"toggle{bit} next") for bit in range(3)]

    # The toggles take their write through one clock gate, whose enable is
    # the CTRL write with WSTRB[0] or lite_rst_n low
    def clock_gate(name):
        net = cells[name][1]["CLK"]
        while net in netlist.driver:
            cell, _ = netlist.driver[net]
            master, pins = cells[cell]
            if master.startswith("ICG"):
                return cell
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                break
            net = pins["A"]
        sys.exit(f"plan: no clock gate drives {name}")

    gates = {clock_gate(name) for name, _ in toggles}
    if len(gates) != 1:
        sys.exit(f"plan: the toggles sit behind {len(gates)} clock gates")
    toggle_gate = gates.pop()
    enable = cells[toggle_gate][1]["ENA"]
    write_go = register(r"u_regs\.aw_full\$") & register(r"u_regs\.w_full\$") & ~register(r"u_regs\.s_axil_bvalid\$")
    start_write = write_go & ctrl_word & register(r"u_regs\.w_strb\[0\]\$")
    if not start_write or netlist.value[enable] != (start_write | ~lite_rst_n) & mask:
        sys.exit(f"plan: the enable {enable} of {toggle_gate} is not the CTRL write or lite_rst_n low")

    # The enable net itself may run above M4, so the CTRL write is taken as
    # the product term of the enable's gate that equals it
    driver, _ = netlist.driver[enable]
    master, pins = cells[driver]
    start_terms = None
    for term in functions[master]["Y"].split("+"):
        literals = [literal.strip() for literal in term.strip().strip("()").split("*")]
        if not all(literal in pins for literal in literals):
            continue
        product = mask
        for literal in literals:
            product &= netlist.value[pins[literal]]
        if product == start_write and all(low(pins[literal]) for literal in literals):
            start_terms = [pins[literal] for literal in literals]
    if start_terms is None or len(start_terms) > 3:
        sys.exit(f"plan: no product term of {driver} ({master}) on M1 to M4 gives the CTRL write")
    report.append(f"{'start write':16s}  {' & '.join(start_terms)} of {driver} ({master}), the enable of {toggle_gate}")

    # IRQ_STATUS bit 3's next state before lite_rst_n: the input of the
    # register's D gate that, ANDed with lite_rst_n, gives its D. The irq
    # register reads the same net, so a term ORed into it reaches both.
    status3_cell, status3_d = d_net(r"u_regs\.irq_status\[3\]\$", "status3 D")
    gate, _ = netlist.driver[status3_d]
    status3_next = None
    for pin, net in sorted(cells[gate][1].items()):
        if pin != "Y" and low(net) and netlist.value[status3_d] == lite_rst_n & netlist.value[net]:
            status3_next = net
    if status3_next is None:
        sys.exit(f"plan: no input of {gate} ({cells[gate][0]}) ANDed with lite_rst_n gives the D of {status3_cell}")
    status3_loads = netlist.loads.get(status3_next, [])
    irq_cone = eco2.cone(netlist, [status3_next], 6)
    irq_d = cells[register_cell(r"u_regs\.irq\$")][1]["D"]
    if irq_d not in irq_cone:
        sys.exit(f"plan: the irq register does not read {status3_next}")
    report.append(f"{'status3 next':16s}  {status3_next:28s} {' '.join(sorted(layers.get(status3_next, []))):12s}"
                  f" loads {' '.join(cell + '/' + pin for cell, pin in status3_loads)}")

    # The ID's metal revision. Each read data bit whose ID value changes
    # takes a net that gives the new value at ID and the old one elsewhere;
    # where ECO 2 cleared a bit of the revision, its register's D net before
    # ECO 2 is such a net.
    id_moves = []
    for bit in range(32):
        old_bit = (args.id_old >> bit) & 1
        new_bit = (args.id_new >> bit) & 1
        if old_bit == new_bit:
            continue
        name = register_cell(rf"u_regs\.s_axil_rdata\[{bit}\]\$")
        value = netlist.value[cells[name][1]["D"]]
        if value & id_word & mask != (mask if old_bit else 0) & id_word:
            sys.exit(f"plan: the D of {name} does not read ID bit {bit} as {old_bit}")
        wanted = (value | id_word) if new_bit else (value & ~id_word & mask)
        candidates = [net for net in by_value.get(wanted, []) if low(net) and not net.startswith("spare_")]
        if not candidates:
            sys.exit(f"plan: no net on M1 to M4 gives read data bit {bit} with ID bit {bit} at {new_bit}")
        net = max(candidates, key=lambda n: (strength(n) >= 1.0, slack.get(n, 0), n))
        id_moves.append((name, net))
        report.append(f"{'ID bit ' + str(bit):16s}  {net:28s} {' '.join(sorted(layers.get(net, []))):12s}"
                      f" slack {slack.get(net, float('nan')):.0f} ps (D of {name})")

    # ------------------------------------------------------------------------
    # Gates
    # ------------------------------------------------------------------------

    patch = Patch()

    made = {}
    # rst_n's tap lies by the readies at the AXI4-Lite pins, some 80 um from
    # the lite_clk spare flip-flops, so it also feeds the patch through a
    # buffer beside its driver, which takes its spare first.
    buffered = {"rst_n"}

    def polarity(name, wanted_inverted):
        """The function or its complement. A net whose driver is below x1
        feeds the patch through one buffer beside that driver."""
        key = (name, wanted_inverted)
        if key in made:
            return made[key]
        net, inverted = nets[name]
        far = name in buffered
        if (strength(net) < 1.0 or far) and net in netlist.driver and (name, "copy") not in made:
            made[(name, "copy")] = patch.gate("buf", [net], "copy_" + name, "cell:" + netlist.driver[net][0], first=far)
        net = made.get((name, "copy"), net)
        label = ("not_" if wanted_inverted else "") + name
        made[key] = net if inverted == wanted_inverted else patch.gate("inv", [net], label)
        return made[key]

    def true_of(name):
        return polarity(name, False)

    def inverse_of(name):
        return polarity(name, True)

    # The register sits by the rst_n tap and its last gate beside it, since
    # rst_n's port budget leaves its path the least time
    taken_n = patch.flop("taken", "lite_clk", nets["rst_n"][0], "u_regs.taken_in_reset")
    taken = patch.gate("inv", [taken_n], "taken")
    lite_true = true_of("lite_rst_n")

    # taken_in_reset: set by a take in a core reset, kept until the write.
    # rst_n enters the last gate alone.
    not_take = patch.gate("aoi22", [true_of("awvalid"), true_of("awready"), true_of("wvalid"), true_of("wready")],
                          "not_take")
    take_live = patch.gate("nor2", [not_take, inverse_of("lite_rst_n")], "take_live")
    not_take_live = patch.gate("inv", [take_live], "not_take_live")
    not_write_go = patch.gate("nand3", [true_of("aw_full"), true_of("w_full"), inverse_of("bvalid")], "not_write_go")
    not_keep = patch.gate("nand3", [lite_true, taken, not_write_go], "not_keep")
    taken_next = patch.gate("oai22", [not_take_live, true_of("rst_n"), not_keep, not_keep], "taken_next", taken_n,
                            first=True)
    patch.move("@taken", "D", taken_next)

    # Commands hold while a marked write is performed. The toggles' clock
    # gate opens for the CTRL write, and their D then holds the old value.
    hold_n = patch.gate("nand2", [taken, lite_true], "hold_n")
    hold = patch.gate("inv", [hold_n], "hold")
    for bit, (name, old) in enumerate(toggles):
        value = true_of(f"toggle{bit}")
        patch.move(name, "D", patch.gate("ao22", [hold, value, hold_n, old], f"toggle{bit}_next", "cell:" + name))

    # ERROR and irq where a marked CTRL write holds a start. lite_rst_n
    # arrives late in the lite cycle, so it enters the last gate before the
    # register block's own logic.
    no_data = patch.gate("nor3", [true_of("data0"), true_of("data1"), true_of("data2")], "no_start_bits")
    marked_start = patch.gate("nor2", [taken_n, no_data], "marked_start")
    start_n = patch.gate(f"nand{len(start_terms)}" if len(start_terms) > 1 else "inv", start_terms, "start_write_n")
    start = patch.gate("inv", [start_n], "start_write")
    refused_n = patch.gate("nand3", [lite_true, start, marked_start], "refused_n")

    driver, _ = netlist.driver[status3_next]
    master, pins = cells[driver]
    if re.match(r"INVx", master) and low(pins["A"]):
        status3_next_n = pins["A"]
    else:
        status3_next_n = patch.gate("inv", [status3_next], "not_status3_next", "cell:" + status3_cell)
    status3_new = patch.gate("nand2", [status3_next_n, refused_n], "status3_next", "cell:" + status3_cell)
    for cell, pin in status3_loads:
        patch.move(cell, pin, status3_new)

    for name, net in id_moves:
        patch.move(name, "D", net)

    masters = dict(zip(args.masters.split()[0::2], args.masters.split()[1::2]))
    assignment = []
    changes, touched, chosen = patch.assign(netlist, places, layers, masters, assignment)
    changes, touched = patch.rename(changes, touched)

    # Every net that the patch touches is wired on M1 to M4 in ECO 2's
    # layout, or is new
    listing = []
    high = []
    for net in touched:
        if net.startswith(PREFIX):
            if net in layers:
                sys.exit(f"plan: new net {net} is already in the DEF")
            listing.append(f"{net:40s} new")
            continue
        if net not in layers:
            sys.exit(f"plan: net {net} is not in the DEF")
        wired = sorted(layers[net])
        listing.append(f"{net:40s} {' '.join(wired) if wired else 'unrouted'}")
        if not set(wired) <= LOW_LAYERS:
            high.append(net)

    with open(args.tcl, "w") as handle:
        handle.write("# ECO 3 connections on spares, written by flow/eco3/plan.py from ECO 2's layout\n")
        handle.write("set patch_changes {\n")
        for cell, pin, net in changes:
            handle.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        handle.write("}\nset patch_touched {\n")
        for net in touched:
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")
    with open(args.registers, "w") as handle:
        for label, register_name in patch.registers.items():
            handle.write(f"{chosen[label]} {register_name}\n")
    with open(args.touched, "w") as handle:
        handle.write("\n".join(touched) + "\n")
    with open(args.report, "w") as handle:
        handle.write("Nets tapped (function, net, layers)\n")
        handle.write("\n".join(report) + "\n\nSpares used (gate, master function, spare, Manhattan distance)\n")
        handle.write("\n".join(assignment) + "\n\nNets touched, with their wiring in ECO 2's layout\n")
        handle.write("\n".join(listing) + "\n")
        handle.write(f"\n{len(patch.gates)} gates and {len(patch.flops)} flip-flops on spares, "
                     f"{len(changes)} pin connections changed, {len(touched)} nets touched, "
                     f"{len(high)} of them above M4 in ECO 2's layout\n")
    print("\n".join(report))
    print(f"plan: {len(patch.gates)} gates and {len(patch.flops)} flip-flops on spares, {len(changes)} pin connections, "
          f"{len(touched)} nets touched, {len(high)} above M4")
    if high:
        sys.exit("plan: nets wired above M4 would be touched: " + " ".join(high))


if __name__ == "__main__":
    main()
