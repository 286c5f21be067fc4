#!/usr/bin/env python3
# ============================================================================
# plan.py : ECO 2 logic on spare cells, planned from the base layout
# ============================================================================

"""Finds the nets that ECO 2 taps in the base's final netlist, by function,
and writes the gates to build on spares as a Tcl patch for the ECO stage.

Nets are found by their logic function, from a bit-parallel simulation of
the netlist with the Liberty functions of its cells, and each one found must
be wired on M1 to M4 alone in the base's DEF. The equivalence check of the
final netlist against the patched RTL proves what the simulation suggests.
"""

import argparse
import gzip
import random
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4"}

# A product term of one net in a read data bit's gate takes a new term where
# that net's slack exceeds the register's by this much, in ps.
EARLY_MARGIN = 30
SEQUENTIAL = ("SDF", "DFF", "ICG", "fakeram", "TAPCELL", "FILLER", "DECAP")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                found = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin.group(2))
                if found and re.search(r"direction\s*:\s*output", pin.group(2)):
                    functions.setdefault(match.group(1), {})[pin.group(1)] = found.group(1)
    return functions


def read_slack(path):
    slack = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"plan: unread line in {path}: {line.strip()}")
        try:
            slack[fields[0]] = float(fields[1])
        except ValueError:
            # no path through the net
            slack[fields[0]] = float("inf")
    return slack


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body) if net.strip()}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_def(path):
    """Each net's routed layers (vias counted by the metals they join) and
    each component's master and place."""
    layers = {}
    places = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith(("END COMPONENTS", "END NETS")):
                section = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS" and stripped.startswith("- "):
                found = re.match(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", stripped)
                if found:
                    places[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)), int(found.group(4)))
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    layers[current] = set()
                if current is None:
                    continue
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", stripped):
                    layers[current].add(layer)
                for via in re.findall(r"\)\s+(V\d)\w*", stripped):
                    lower = int(via[1])
                    layers[current].update({f"M{lower}", f"M{lower + 1}"})
    return layers, places


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Netlist:
    OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

    def __init__(self, cells, functions, width):
        self.cells = cells
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in self.OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.value = {}

    def flop(self, pattern):
        found = [name for name, (master, _) in self.cells.items()
                 if master.startswith("SDF") and re.search(pattern, name)]
        if len(found) != 1:
            sys.exit(f"plan: {len(found)} registers match {pattern}")
        return found[0]

    def output_net(self, name):
        return self.cells[name][1]["QN"]

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current == "1'b0":
                self.value[current] = 0
            elif current == "1'b1":
                self.value[current] = self.mask
            elif current not in self.driver:
                self.value[current] = random.getrandbits(self.width)
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if master.startswith("TIEHI"):
                    self.value[current] = self.mask
                elif master.startswith("TIELO"):
                    self.value[current] = 0
                elif master.startswith(SEQUENTIAL) or pin not in self.functions.get(master, {}):
                    self.value[current] = random.getrandbits(self.width)
                else:
                    missing = [n for p, n in pins.items() if p != pin and p not in self.OUTPUTS
                               and n not in self.value]
                    if missing:
                        stack.extend(missing)
                        continue
                    inputs = {p: self.value[n] for p, n in pins.items() if p != pin and p not in self.OUTPUTS}
                    expression = self.functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
                    self.value[current] = eval(expression, {}, {"v": inputs}) & self.mask
            stack.pop()
        return self.value[net]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    """Gates on spares, each a master function with its pins' nets."""

    PINS = {
        "inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"],
        "nand3": ["A", "B", "C"], "nor3": ["A", "B", "C"],
        "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"], "ao22": ["A1", "A2", "B1", "B2"],
    }

    def __init__(self):
        self.gates = []
        self.flops = []
        self.moves = []
        self.registers = {}
        self.count = 0

    def gate(self, function, inputs, label, near=None, first=False):
        """A gate on a spare; those marked first take their spares before
        the others, since they lie on a late path."""
        self.count += 1
        net = f"eco2_net_{self.count}_{label}"
        self.gates.append((f"g{self.count}_{label}", function, dict(zip(self.PINS[function], inputs)), net, near, first))
        return net

    def flop(self, label, clock, anchor, register):
        """A spare flip-flop that holds the RTL's register of that name."""
        self.flops.append((label, clock, anchor))
        self.registers[label] = register
        return f"@{label}.QN"

    def move(self, cell, pin, net):
        """Moves a pin of a base cell onto a net of the patch."""
        self.moves.append((cell, pin, net))

    def assign(self, netlist, places, layers, masters, report):
        """Takes the nearest free spare of each master for each gate and flop,
        in the order written, and returns the connection changes and the
        nets that they touch."""
        cells = netlist.cells
        # Repair may have changed a spare flip-flop's threshold flavour
        function_of = {master.rsplit("_", 1)[0]: function for function, master in masters.items()}
        free = {}
        for name, (master, pins) in cells.items():
            if not name.startswith("spare_c") or master.rsplit("_", 1)[0] not in function_of or name not in places:
                continue
            function = function_of[master.rsplit("_", 1)[0]]
            inputs = [net for pin, net in pins.items() if pin not in netlist.OUTPUTS and pin not in ("CLK", "SE", "SI")]
            tied = all(re.fullmatch(r"spare_c\d+_(hi|lo)", net) for net in inputs)
            opened = function == "dff" or not any(pin in netlist.OUTPUTS for pin in pins)
            if tied and opened:
                free.setdefault(function, []).append(name)

        def place(name):
            _, x, y = places[name]
            return (x, y)

        chosen = {}
        location = {}

        def net_place(net):
            if net.startswith("cell:"):
                return place(net[5:])
            if net.startswith("@"):
                return location[net[1:].split(".")[0]]
            if net in location:
                return location[net]
            if net in netlist.driver:
                cell = netlist.driver[net][0]
                if cell in places:
                    return place(cell)
            points = [place(cell) for cell, _ in netlist.loads.get(net, []) if cell in places]
            if not points:
                sys.exit(f"plan: net {net} has no placed cell")
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        def take(function, anchor, label, eligible=lambda name: True):
            # An inverter may also be a two-input NAND or NOR with both
            # inputs on one net, whichever spare is nearest.
            kinds = ["inv", "nand2", "nor2"] if function == "inv" else [function]
            candidates = [(name, kind) for kind in kinds for name in free.get(kind, []) if eligible(name)]
            if not candidates:
                sys.exit(f"plan: no free spare {function} for {label}")
            name, kind = min(candidates, key=lambda c: (abs(place(c[0])[0] - anchor[0]) + abs(place(c[0])[1] - anchor[1]),
                                                        c[1] != function, c[0]))
            free[kind].remove(name)
            distance = (abs(place(name)[0] - anchor[0]) + abs(place(name)[1] - anchor[1])) / 1000.0
            report.append(f"{label:24s} {kind:6s} {name:24s} {distance:7.2f} um from its cone")
            return name, kind

        def clock_port(net):
            while net in netlist.driver:
                cell, _ = netlist.driver[net]
                master, pins = cells[cell]
                if not re.match(r"(BUF|HB|INV|CKINV)", master):
                    return None
                net = pins["A"]
            return net

        changes = []
        touched = set()
        for label, clock, anchor in self.flops:
            def eligible(name, clock=clock):
                pins = cells[name][1]
                return clock_port(pins["CLK"]) == clock and layers.get(pins["QN"]) and layers[pins["QN"]] <= LOW_LAYERS
            name, _ = take("dff", net_place(anchor), label, eligible)
            chosen[label] = name
            location[label] = place(name)

        def resolve(net):
            if net.startswith("@"):
                label, pin = net[1:].split(".")
                return cells[chosen[label]][1][pin]
            return net

        # Late gates first, each placed by its own inputs or by the cell it
        # serves, so the spares of those that follow may be assigned later
        order = sorted(range(len(self.gates)), key=lambda index: (not self.gates[index][5], index))
        for index in order:
            name, function, pins, net, near, _ = self.gates[index]
            points = [net_place(near)] if near else [net_place(n) for n in pins.values()
                                                     if not n.startswith("eco2_net_") or n in location]
            if not points:
                points = [net_place(n) for n in pins.values()]
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            spare, kind = take(function, anchor, name)
            location[net] = place(spare)
            spare_pins = cells[spare][1]
            if kind != function:
                pins = {"A": pins["A"], "B": pins["A"]}
            for pin, value in pins.items():
                touched.add(spare_pins[pin])
                touched.add(resolve(value))
                changes.append((spare, pin, resolve(value)))
            changes.append((spare, "Y", net))
            touched.add(net)
        for cell, pin, net in self.moves:
            if cell.startswith("@"):
                cell = chosen[cell[1:]]
            touched.add(cells[cell][1][pin])
            touched.add(resolve(net))
            changes.append((cell, pin, resolve(net)))
        return changes, sorted(touched), chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--id-old", type=lambda x: int(x, 0), required=True)
    parser.add_argument("--id-new", type=lambda x: int(x, 0), required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--masters", required=True, help="function and master pairs of the spares")
    parser.add_argument("--slack", required=True, help="setup slack of each net of the base, in ps")
    parser.add_argument("--slack-min", type=float, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--touched", required=True, help="list of the touched nets, written")
    parser.add_argument("--registers", required=True, help="spare flip-flop and RTL register of each new register, written")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(2)
    functions = read_functions(args.lib)
    cells = read_netlist(args.netlist)
    layers, places = read_def(args.def_path)
    netlist = Netlist(cells, functions, args.vectors)
    mask = netlist.mask
    report = []
    slack = read_slack(args.slack)

    def low(net):
        return net in layers and layers[net] and layers[net] <= LOW_LAYERS

    def register_net(pattern):
        return netlist.output_net(netlist.flop(pattern))

    def bits(probability):
        value = 0
        for k in range(args.vectors):
            if random.random() < probability:
                value |= 1 << k
        return value

    # Sources with a bias where a decode would otherwise read all zeros
    words = [0, 1, 2, 3, 4, 5, 8, 0x10, 0x20, 0x22, 0x40]
    read_words = [random.choice(words) if random.random() < 0.85 else random.getrandbits(10)
                  for _ in range(args.vectors)]
    write_words = [random.choice(words) if random.random() < 0.85 else random.getrandbits(10)
                   for _ in range(args.vectors)]

    def word_bit(values, bit):
        result = 0
        for k, word in enumerate(values):
            result |= ((word >> bit) & 1) << k
        return result

    for bit in range(10):
        netlist.value[f"s_axil_araddr[{bit + 2}]"] = word_bit(read_words, bit)
        netlist.value[register_net(rf"u_regs\.aw_word\[{bit + 2}\]\$")] = mask & ~word_bit(write_words, bit)
    for flop, probability in (("aw_full", 0.85), ("w_full", 0.85), ("s_axil_bvalid", 0.15)):
        netlist.value[register_net(rf"u_regs\.{flop}\$")] = mask & ~bits(probability)
    netlist.value["lite_rst_n"] = bits(0.85)
    netlist.value["rst_n"] = bits(0.85)

    def register(pattern):
        return mask & ~netlist.evaluate(register_net(pattern))

    def word_equal(values_of_bit, word):
        result = mask
        for bit in range(10):
            result &= values_of_bit[bit] if (word >> bit) & 1 else mask & ~values_of_bit[bit]
        return result

    read_bits = [netlist.evaluate(f"s_axil_araddr[{bit + 2}]") for bit in range(10)]
    write_bits = [register(rf"u_regs\.aw_word\[{bit + 2}\]\$") for bit in range(10)]
    write_go = register(r"u_regs\.aw_full\$") & register(r"u_regs\.w_full\$") & (mask & ~register(r"u_regs\.s_axil_bvalid\$"))
    strobe = register(r"u_regs\.w_strb\[0\]\$")

    for net in list(netlist.driver) + list(netlist.loads):
        netlist.evaluate(net)
    by_value = {}
    for net, value in netlist.value.items():
        if net in netlist.driver or net in netlist.loads:
            by_value.setdefault(value, []).append(net)

    def find(name, value, need_low=True, among=None):
        """A net of the value or of its complement, the one with fewest loads."""
        for inverted in (False, True):
            wanted = mask & ~value if inverted else value
            candidates = [net for net in by_value.get(wanted, []) if (not need_low or low(net))
                          and (among is None or net in among)]
            candidates = [net for net in candidates if not net.startswith("spare_")]
            if candidates:
                enough = [n for n in candidates if slack.get(n, 0) >= args.slack_min]
                if enough:
                    net = min(enough, key=lambda n: (len(netlist.loads.get(n, [])), n))
                else:
                    net = max(candidates, key=lambda n: (slack.get(n, 0), n))
                report.append(f"{name:12s} {'~' if inverted else ' '}{net:24s} {' '.join(sorted(layers.get(net, []))):12s}"
                              f" slack {slack.get(net, float('nan')):.0f} ps")
                return net, inverted
        sys.exit(f"plan: no net on M1 to M4 carries {name} or its complement")

    # ------------------------------------------------------------------------
    # Functions tapped
    # ------------------------------------------------------------------------

    hash_valid = register(r"u_map_store\.hash_valid\$")
    bank = [register(rf"u_map_store\.hash_bank\[{b}\]\$") for b in range(3)]
    bucket = [register(rf"u_map_store\.hash_bucket\[{b}\]\$") for b in range(5)]
    counts = {}
    for name, (master, pins) in cells.items():
        found = re.search(r"u_map_store\.bucket_count\[(\d+)\]\$", name)
        if found:
            counts[int(found.group(1))] = mask & ~netlist.evaluate(pins["QN"])
    bucket_full = 0
    for k in range(args.vectors):
        index = sum(((bank[b] >> k) & 1) << (5 + b) for b in range(3)) + sum(((bucket[b] >> k) & 1) << b for b in range(5))
        bucket_full |= ((counts[index * 4 + 3] >> k) & 1) << k
    drop = hash_valid & bucket_full
    clear = (mask & ~netlist.evaluate("rst_n")) | register(r"u_control\.map_start\$")
    done = register(r"u_control\.done_toggle\[1\]\$")
    seen = register(r"u_regs\.event_seen\[1\]\$")
    write_status = write_go & word_equal(write_bits, 3) & strobe
    write_enable = write_go & word_equal(write_bits, 4) & strobe
    lite_reset = mask & ~netlist.evaluate("lite_rst_n")

    nets = {}
    nets["drop"] = find("drop", drop)
    nets["clear"] = find("clear", clear)
    nets["event"] = find("map_event", done ^ seen)
    nets["write_status"] = find("write_status", write_status)
    nets["write_enable"] = find("write_enable", write_enable)
    # The reset is taken only from the buffer and inverter tree of its
    # port, since a clock gate's enable that ORs it with a rare write
    # decode reads the same in every vector.
    copies = port_copies(netlist, "lite_rst_n")
    nets["reset"] = find("lite_reset", lite_reset, among=copies)

    # Write data bit 4 as the new bits see it: a net that equals it in
    # every write of IRQ_STATUS or IRQ_ENABLE, from the cone of w_data[4]
    data = register(r"u_regs\.w_data\[4\]\$")
    writes = write_status | write_enable
    data_net = None
    for candidate in sorted(cone(netlist, [register_net(r"u_regs\.w_data\[4\]\$")], 2)):
        value = netlist.value[candidate]
        if low(candidate) and not ((value ^ data) & writes):
            if data_net is None or value == data:
                data_net = (candidate, False)
    if data_net is None:
        sys.exit("plan: no net on M1 to M4 carries w_data[4] in the writes of IRQ_STATUS and IRQ_ENABLE")
    nets["data"] = data_net
    report.append(f"{'w_data[4]':12s}  {data_net[0]:24s} {' '.join(sorted(layers.get(data_net[0], [])))}"
                  " (equals w_data[4] in writes of IRQ_STATUS and IRQ_ENABLE)")

    # Read decodes of word addresses, as products of nets that depend on
    # the read address alone, from an exhaustive run over its ten bits
    def driver_place(net):
        cell = netlist.driver.get(net, (None,))[0]
        if cell not in places:
            return None
        return places[cell][1:]

    def register_place(bit):
        return places[netlist.flop(rf"u_regs\.s_axil_rdata\[{bit}\]\$")][1:]

    # Each word's decode is taken from nets near the read data registers
    # that use it, since every net is routed on M2 to M4
    flipped = [bit for bit in range(32) if ((args.id_old ^ args.id_new) >> bit) & 1]
    destinations = {0: [register_place(bit) for bit in flipped], 3: [register_place(4)], 4: [register_place(4)]}
    # A tap loads its net with the wire to a spare, so decodes come from
    # nets whose driver is not of the weakest sizes and lies near a cluster
    centres = {}
    for name, (master, x, y) in places.items():
        found = re.match(r"spare_c(\d+)_", name)
        if found:
            centres.setdefault(found.group(1), []).append((x, y))
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in centres.values()]

    def strength(cell):
        found = re.search(r"x(p?)(\d+)f?_ASAP7", cells[cell][0])
        if not found:
            return 1.0
        return float("0." + found.group(2)) if found.group(1) else float(found.group(2))

    def tap_cost(net):
        cell = netlist.driver.get(net, (None,))[0]
        if cell not in places:
            return float("inf")
        x, y = places[cell][1:]
        # The wire to a spare weighs by the driver's strength (x1 = 1)
        if strength(cell) < 1.0:
            return float("inf")
        return (min(abs(x - cx) + abs(y - cy) for cx, cy in centres) + 5000) / strength(cell)

    decodes = address_decodes(netlist, cells, functions, layers, low, destinations, slack, args.slack_min,
                              tap_cost)
    for word, literals in decodes.items():
        report.append(f"{'read word ' + str(word):12s}  " + " & ".join(("~" if inv else "") + net for net, inv in literals)
                      + "  slack " + " ".join(f"{slack[net]:.0f}" for net, _ in literals) + " ps")

    # ------------------------------------------------------------------------
    # Gates
    # ------------------------------------------------------------------------

    patch = Patch()

    def true_of(name):
        net, inverted = nets[name]
        return patch.gate("inv", [net], name) if inverted else net

    def inverse_of(name):
        net, inverted = nets[name]
        return net if inverted else patch.gate("inv", [net], "not_" + name)

    def not_decode(word, near, label):
        """The complement of a read word decode. Its first gates sit by the
        nets they read, so that the wires that they add lie on the patch's
        own nets, and the last beside the register."""
        literals = decodes[word]
        negatives = [net for net, inv in literals if inv]
        positives = [net for net, inv in literals if not inv]
        if len(literals) == 1:
            net, inv = literals[0]
            return net if inv else patch.gate("inv", [net], f"not_word{word}_{label}")
        inputs = list(positives)
        for start in range(0, len(negatives), 3):
            group = negatives[start:start + 3]
            if len(group) == 1:
                inputs.append(patch.gate("inv", group, f"word{word}_low_{label}"))
            else:
                inputs.append(patch.gate(f"nor{len(group)}", group, f"word{word}_low_{label}"))
        if len(inputs) == 1:
            return patch.gate("inv", inputs, f"not_word{word}_{label}", near)
        if len(inputs) <= 3:
            return patch.gate(f"nand{len(inputs)}", inputs, f"not_word{word}_{label}", near)
        parts = [patch.gate(f"nand{len(inputs[start:start + 3])}" if len(inputs[start:start + 3]) > 1 else "inv",
                            inputs[start:start + 3], f"word{word}_part_{label}")
                 for start in range(0, len(inputs), 3)]
        return patch.gate("inv", [patch.gate(f"nor{len(parts)}", parts, f"word{word}_{label}", near)],
                          f"not_word{word}_{label}", near)

    # Drop flag beside the map store, clk: set by a drop, cleared with the
    # counter
    flag = patch.flop("flag", "clk", nets["drop"][0], "u_match.u_map_store.map_drop_flag")
    no_drop = inverse_of("drop")
    clear_net = true_of("clear")
    patch.move("@flag", "D", patch.gate("aoi22", [flag, no_drop, clear_net, clear_net], "flag_next"))
    flag_far = patch.gate("buf", [flag], "flag_far")

    # IRQ_STATUS bit 4 and IRQ_ENABLE bit 4, lite_clk
    status = patch.flop("status4", "lite_clk", nets["write_status"][0], "u_regs.irq_status[4]")
    enable = patch.flop("enable4", "lite_clk", nets["write_status"][0], "u_regs.irq_enable[4]")
    reset = true_of("reset")
    data_true = nets["data"][0]

    flag_set = patch.gate("inv", [flag_far], "flag", near=nets["write_status"][0])
    event = true_of("event")
    status_true = patch.gate("inv", [status], "status4")
    keep = patch.gate("nand2", [true_of("write_status"), data_true], "no_clear4")
    status_next = patch.gate("aoi22", [event, flag_set, status_true, keep], "status4_hold")
    status_d = patch.gate("nor2", [reset, status_next], "status4_next")
    patch.move("@status4", "D", status_d)

    enable_true = patch.gate("inv", [enable], "enable4")
    enable_next = patch.gate("aoi22", [true_of("write_enable"), data_true, inverse_of("write_enable"), enable_true],
                             "enable4_hold")
    enable_d = patch.gate("nor2", [reset, enable_next], "enable4_next")
    patch.move("@enable4", "D", enable_d)

    # irq: the new product joins an all-true product term of the irq
    # register's next-state gate, on each of that term's pins
    irq_flop = netlist.flop(r"u_regs\.irq\$")
    irq_driver, _ = netlist.driver[cells[irq_flop][1]["D"]]
    master, pins = cells[irq_driver]
    terms = [term.strip().strip("()").split("*") for term in functions[master]["Y"].split("+")]
    terms = [[pin.strip() for pin in term] for term in terms]
    usable = [term for term in terms if all(not pin.startswith("!") for pin in term)
              and all(low(pins[pin]) for pin in term)]
    if not usable:
        sys.exit(f"plan: the irq register's gate {irq_driver} ({master}) has no product term on M1 to M4")
    term = min(usable, key=len)
    report.append(f"{'irq term':12s}  {irq_driver} ({master}) pins {' '.join(term)}")
    for pin in term:
        patch.move(irq_driver, pin, patch.gate("ao22", [status_d, enable_d, pins[pin], pins[pin]], f"irq_{pin}"))

    # Read data: bit 4 of IRQ_STATUS and IRQ_ENABLE, and the ID's revision
    def read_flop(bit):
        name = netlist.flop(rf"u_regs\.s_axil_rdata\[{bit}\]\$")
        net = cells[name][1]["D"]
        if not low(net):
            sys.exit(f"plan: the D net of {name} runs above M4")
        return name, net

    def or_into(bit, term, label):
        """ORs a term into a read data bit's next state. Where the gate that
        drives it has a product term of one net with slack to spare, the
        term joins that net, so the late path keeps its length. Where the
        old value comes from an inverter, the gate takes the inverter's
        input. Otherwise two gates join it at the register."""
        name, old = read_flop(bit)
        near = "cell:" + name
        driver, _ = netlist.driver[old]
        master, pins = cells[driver]
        best = None
        for product in functions.get(master, {}).get("Y", "").split("+"):
            literals = [literal.strip() for literal in product.strip().strip("()").split("*")]
            if not all(re.fullmatch(r"\w+", literal) and literal in pins for literal in literals):
                continue
            nets_of = {pins[literal] for literal in literals}
            if len(nets_of) != 1:
                continue
            net = nets_of.pop()
            if low(net) and slack.get(net, 0) >= slack.get(old, 0) + EARLY_MARGIN \
                    and (best is None or slack[net] > slack[best[1]]):
                best = (literals, net)
        if best:
            literals, net = best
            joined = patch.gate("inv", [patch.gate("nor2", [net, term], f"{label}_low", "cell:" + driver)],
                                label, "cell:" + driver)
            for literal in literals:
                patch.move(driver, literal, joined)
            report.append(f"{label:12s}  into pins {' '.join(literals)} of {driver} ({master}), slack"
                          f" {slack[net]:.0f} ps against {slack[old]:.0f} ps at the register")
            return
        if re.match(r"INVx", master) and low(pins["A"]):
            not_term = patch.gate("inv", [term], f"not_{label}", near)
            value = patch.gate("nand2", [pins["A"], not_term], label, near, first=True)
            report.append(f"{label:12s}  at {name}/D from the input of {driver} ({master}),"
                          f" slack {slack.get(old, float('nan')):.0f} ps")
        else:
            value = patch.gate("inv", [patch.gate("nor2", [old, term], f"{label}_low", near, first=True)],
                               label, near, first=True)
            report.append(f"{label:12s}  at {name}/D, slack {slack.get(old, float('nan')):.0f} ps")
        patch.move(name, "D", value)

    def and_not_into(bit, not_term, label):
        """Clears a read data bit's next state where the term holds, given
        the term's complement."""
        name, old = read_flop(bit)
        near = "cell:" + name
        driver, _ = netlist.driver[old]
        master, pins = cells[driver]
        if re.match(r"INVx", master) and low(pins["A"]):
            term = patch.gate("inv", [not_term], f"{label}_term", near)
            value = patch.gate("nor2", [pins["A"], term], label, near, first=True)
            report.append(f"{label:12s}  at {name}/D from the input of {driver} ({master}),"
                          f" slack {slack.get(old, float('nan')):.0f} ps")
        else:
            value = patch.gate("inv", [patch.gate("nand2", [old, not_term], f"{label}_low", near, first=True)],
                               label, near, first=True)
            report.append(f"{label:12s}  at {name}/D, slack {slack.get(old, float('nan')):.0f} ps")
        patch.move(name, "D", value)

    read4 = "cell:" + read_flop(4)[0]
    # (word 3 & IRQ_STATUS[4]) | (word 4 & IRQ_ENABLE[4]) from the
    # complements, in one gate
    reads = patch.gate("oai22", [not_decode(3, read4, "read4"), status, not_decode(4, read4, "read4"), enable],
                       "read_bits4", read4)
    or_into(4, reads, "read4")

    for bit in range(32):
        old_bit = (args.id_old >> bit) & 1
        new_bit = (args.id_new >> bit) & 1
        if old_bit == new_bit:
            continue
        near = "cell:" + read_flop(bit)[0]
        not_id = not_decode(0, near, f"read{bit}")
        if old_bit:
            and_not_into(bit, not_id, f"read{bit}")
        else:
            or_into(bit, patch.gate("inv", [not_id], f"word0_read{bit}", near), f"read{bit}")

    masters = dict(zip(args.masters.split()[0::2], args.masters.split()[1::2]))
    assignment = []
    changes, touched, chosen = patch.assign(netlist, places, layers, masters, assignment)

    # Every net that the patch touches is wired on M1 to M4 in the base, or
    # is new
    listing = []
    high = []
    for net in touched:
        if net.startswith("eco2_net_"):
            listing.append(f"{net:40s} new")
            continue
        if net not in layers:
            sys.exit(f"plan: net {net} is not in the base DEF")
        wired = sorted(layers[net])
        listing.append(f"{net:40s} {' '.join(wired) if wired else 'unrouted'}")
        if not set(wired) <= LOW_LAYERS:
            high.append(net)

    with open(args.tcl, "w") as handle:
        handle.write("# ECO 2 connections on spares, written by flow/eco2/plan.py from the base layout\n")
        handle.write("set patch_changes {\n")
        for cell, pin, net in changes:
            handle.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        handle.write("}\nset patch_touched {\n")
        for net in touched:
            handle.write(f"  {{{net}}}\n")
        handle.write("}\n")
    with open(args.registers, "w") as handle:
        for label, register in patch.registers.items():
            handle.write(f"{chosen[label]} {register}\n")
    with open(args.touched, "w") as handle:
        handle.write("\n".join(touched) + "\n")
    with open(args.report, "w") as handle:
        handle.write("Nets tapped (function, net, base layers)\n")
        handle.write("\n".join(report) + "\n\nSpares used (gate, master function, spare, Manhattan distance)\n")
        handle.write("\n".join(assignment) + "\n\nNets touched, with their base wiring\n")
        handle.write("\n".join(listing) + "\n")
        handle.write(f"\n{len(patch.gates)} gates and {len(patch.flops)} flip-flops on spares, "
                     f"{len(changes)} pin connections changed, {len(touched)} nets touched, "
                     f"{len(high)} of them above M4 in the base\n")
    print("\n".join(report))
    print(f"plan: {len(patch.gates)} gates and {len(patch.flops)} flip-flops on spares, {len(changes)} pin connections, "
          f"{len(touched)} nets touched, {len(high)} above M4")
    if high:
        sys.exit("plan: nets wired above M4 in the base would be touched: " + " ".join(high))


def port_copies(netlist, port):
    """Nets that a port reaches through buffers and inverters alone."""
    copies = {port}
    front = [port]
    while front:
        following = []
        for net in front:
            for name, pin in netlist.loads.get(net, []):
                master, pins = netlist.cells[name]
                if re.match(r"(BUF|INV|HB)", master) and pin == "A" and pins.get("Y") not in copies:
                    copies.add(pins["Y"])
                    following.append(pins["Y"])
        front = following
    return copies


def cone(netlist, starts, depth):
    seen = set(starts)
    front = list(starts)
    for _ in range(depth):
        following = []
        for net in front:
            for name, pin in netlist.loads.get(net, []):
                master, pins = netlist.cells[name]
                if master.startswith(SEQUENTIAL):
                    continue
                out = pins.get("Y")
                if out and out not in seen:
                    seen.add(out)
                    following.append(out)
        front = following
    return seen


def smallest_cover(target, mask, covers, distance):
    """The product of the fewest covers, up to four, that equals the target,
    of those the one whose nets lie nearest to the registers that use it."""
    import itertools
    for size in (1, 2, 3, 4):
        best = None
        for group in itertools.combinations(covers, size):
            value = mask
            for _, _, cover in group:
                value &= cover
            if value == target:
                length = sum(distance(net) for net, _, _ in group)
                names = tuple(net for net, _, _ in group)
                if best is None or (length, names) < (best[0], best[1]):
                    best = (length, names, [(net, inverted) for net, inverted, _ in group])
        if best:
            return best[2]
    return None


def address_decodes(base, cells, functions, layers, low, destinations, slack, slack_min, tap_cost):
    """Products of at most seven nets, each a function of the read address
    alone and wired on M1 to M4, equal to each word's decode."""
    width = 1024
    results = []
    for seed in (5, 6, 7):
        random.seed(seed)
        netlist = Netlist(cells, functions, width)
        for bit in range(10):
            value = 0
            for k in range(width):
                value |= ((k >> bit) & 1) << k
            netlist.value[f"s_axil_araddr[{bit + 2}]"] = value
        nets = cone(netlist, [f"s_axil_araddr[{bit + 2}]" for bit in range(10)], 10)
        # In name order, so that the random sources come out the same in
        # every run
        results.append({net: netlist.evaluate(net) for net in sorted(nets)})
    mask = (1 << width) - 1
    pure = [net for net in results[0] if results[0][net] == results[1][net] == results[2][net] and low(net)
            and not net.startswith("s_axil_araddr") and slack.get(net, 0) >= slack_min
            and tap_cost(net) < float("inf")]
    decodes = {}
    for word, points in destinations.items():
        target = 1 << word

        def distance(net):
            return tap_cost(net)

        # The 40 nets nearest to a cluster keep the search short
        near = sorted(pure, key=lambda net: (distance(net), net))[:40]
        covers = []
        for net in near:
            for inverted in (False, True):
                value = mask & ~results[0][net] if inverted else results[0][net]
                if not (target & ~value):
                    covers.append((net, inverted, value))
        chosen = smallest_cover(target, mask, covers, distance)
        if chosen is None:
            # Greedy over every net, fewest uncovered addresses first
            covers = []
            for net in pure:
                for inverted in (False, True):
                    value = mask & ~results[0][net] if inverted else results[0][net]
                    if not (target & ~value):
                        covers.append((net, inverted, value))
            remaining = mask & ~target
            chosen = []
            while remaining and len(chosen) < 7 and covers:
                net, inverted, value = max(covers, key=lambda c: (bin(remaining & ~c[2]).count("1"), -distance(c[0]), c[0]))
                if not remaining & ~value:
                    break
                chosen.append((net, inverted))
                remaining &= value
            if remaining:
                sys.exit(f"plan: read word {word} is no product of seven nets on M1 to M4 with {slack_min} ps of slack")
        decodes[word] = chosen
    return decodes


if __name__ == "__main__":
    main()
