#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of the placed design
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Targets
# Starting utilization: the flow settings' FLOORPLAN_UTILIZATION, else the
# release's 54%.
UTILIZATION_START = 54.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.05
CHANNEL_MIN_UM = 14.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M7"
STORE_MACRO = "fakeram_256x128"
BANK_MACRO = "fakeram_256x64"
PIN_EDGES = [
    (r"s_pt_", "west"),
    (r"s_map_", "north"),
    (r"m_feat_", "north"),
    (r"s_axil_", "south"),
    (r"irq$", "south"),
    (r"scan_", "south"),
]
CORNER_PORTS = ["clk", "lite_clk", "rst_n", "lite_rst_n"]
CORNER_SHARE = 0.05
CLOCK_PORTS = ["clk", "lite_clk"]
SCAN_ENABLE = "scan_en"


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def result(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Cell sizes and output pins of every LEF macro."""
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs


def def_sections(path):
    """Statements of each DEF section, and the header lines."""
    sections, header = {}, []
    current, statement = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                current = words[0]
                sections[current] = []
            else:
                header.append(words)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        statement.extend(words)
        if words[-1] == ";":
            sections[current].append(statement)
            statement = []
    return header, sections


def read_def(path):
    header, sections = def_sections(path)
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    for words in header:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        if words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in sections:
            raise SystemExit(f"check_floorplan: the DEF has no {section} section")

    for words in sections["COMPONENTS"]:
        name, master = words[1], words[2]
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"], component["y"] = float(words[index + 2]), float(words[index + 3])
                component["orient"] = words[index + 5]
            if word == "HALO":
                component["halo"] = [float(value) for value in words[index + 1:index + 5]]
        design["components"][name] = component

    for words in sections["PINS"]:
        pin = {"net": None, "layers": [], "x": None, "y": None, "use": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["x"], pin["y"] = float(words[index + 2]), float(words[index + 3])
        design["pins"][words[1]] = pin

    for words in sections["NETS"]:
        terminals = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][words[1]] = [(owner, pin) for owner, pin in terminals if not re.fullmatch(r"-?\d+|\*", pin)]

    for words in sections["SPECIALNETS"]:
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    return design


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(checks, design, settings, sizes, floorplan):
    units = design["units"]
    die = [value / units for value in design["die"]]
    frozen_die = settings.get("DIE_AREA")
    frozen_core = settings.get("CORE_AREA")
    if not frozen_die or not frozen_core:
        checks.result("outline frozen", False, "DIE_AREA and CORE_AREA are not set in the flow settings")
        core = None
    else:
        frozen = [float(value) for value in frozen_die.split()]
        core = [float(value) for value in frozen_core.split()]
        same = all(abs(a - b) < 0.001 for a, b in zip(frozen, die))
        checks.result("outline frozen", same, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                      f"frozen {frozen[2] - frozen[0]:.3f} x {frozen[3] - frozen[1]:.3f} um")
    if core is None:
        margin = float(settings.get("FLOORPLAN_MARGIN", "0"))
        core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    checks.result("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                  f"core {width:.3f} x {height:.3f} um, {aspect:.3f}:1 (target {ASPECT} +- {ASPECT_TOLERANCE})")

    def utilization(components):
        area = 0.0
        missing = set()
        for component in components.values():
            master = component["master"]
            if master.startswith("TAPCELL"):
                continue
            if master not in sizes:
                missing.add(master)
                continue
            area += sizes[master][0] * sizes[master][1]
        return 100.0 * area / (width * height), missing

    target = float(settings.get("FLOORPLAN_UTILIZATION", UTILIZATION_START))
    start, missing = utilization(floorplan["components"])
    checks.result("utilization start", not missing and abs(start - target) <= UTILIZATION_TOLERANCE,
                  f"{start:.1f}% after the scan swap (target {target:g} +- {UTILIZATION_TOLERANCE})"
                  + (f", no size for {sorted(missing)[:3]}" if missing else ""))
    placed, missing = utilization(design["components"])
    checks.result("utilization placed", not missing, f"{placed:.1f}% with the flow's buffers"
                  + (f", no size for {sorted(missing)[:3]}" if missing else ""))
    return core


def check_macros(checks, design, settings, sizes, core):
    units = design["units"]
    halo_min = float(settings.get("MACRO_HALO", "0"))
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (STORE_MACRO, BANK_MACRO)}
    stores = sorted((c["x"] / units, name) for name, c in macros.items() if c["master"] == STORE_MACRO)
    banks = sorted((c["x"] / units, c["y"] / units, name) for name, c in macros.items() if c["master"] == BANK_MACRO)
    checks.result("macro count", len(stores) == 2 and len(banks) == 8,
                  f"{len(stores)} {STORE_MACRO}, {len(banks)} {BANK_MACRO}")
    if len(stores) != 2 or len(banks) != 8:
        return []

    boxes = {}
    for name, component in macros.items():
        width, height = sizes[component["master"]]
        x, y = component["x"] / units, component["y"] / units
        boxes[name] = (x, y, x + width, y + height)

    # Fixed, with a halo
    loose = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM", "COVER")]
    checks.result("macros fixed", not loose, f"{len(macros) - len(loose)} of {len(macros)} fixed")
    thin = [name for name, c in macros.items() if not c["halo"] or min(c["halo"]) / units < halo_min - 1e-6]
    checks.result("macro halos", not thin, f"every halo at least {halo_min} um" if not thin
                  else f"{len(thin)} below {halo_min} um, such as {thin[0]}")

    # Cells clear of macros and halos
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["x"] is None or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] / units, component["y"] / units
        for macro, box in boxes.items():
            halo = [value / units for value in macros[macro]["halo"] or [0, 0, 0, 0]]
            if x < box[2] + halo[2] - 1e-6 and x + width > box[0] - halo[0] + 1e-6 and \
               y < box[3] + halo[3] - 1e-6 and y + height > box[1] - halo[1] + 1e-6:
                intruders.append(f"{name} in {macro}")
                break
    checks.result("keep-outs", not intruders, "no cell inside a macro or its halo" if not intruders
                  else f"{len(intruders)} cells, such as {intruders[0]}")

    # Pin edges face each other across each channel (pins on the west edge in R0).
    pin_east = {name: c["orient"] in ("FN", "S") for name, c in macros.items()}
    legal = [name for name, c in macros.items() if c["orient"] in ("N", "FN")]
    checks.result("macro orientation", len(legal) == len(macros),
                  f"{len(legal)} of {len(macros)} in R0 or MY")

    channels = []
    west_store, east_store = stores[0][1], stores[1][1]
    store_faces = pin_east[west_store] and not pin_east[east_store]
    channels.append(("feature store", boxes[east_store][0] - boxes[west_store][2]))
    store_centre = (boxes[west_store][1] + boxes[west_store][3]) / 2
    core_centre = (core[1] + core[3]) / 2
    centred = abs(store_centre - core_centre) <= 2.16 and abs(boxes[east_store][1] - boxes[west_store][1]) < 1e-6
    west_of_banks = max(boxes[west_store][2], boxes[east_store][2]) <= min(box[0] for box in
                                                                        (boxes[b[2]] for b in banks)) + 1e-6
    checks.result("feature store", store_faces and centred and west_of_banks,
                  f"pins face {'one channel' if store_faces else 'away from each other'}, centre {store_centre:.2f} "
                  f"against core {core_centre:.2f} um, {'west of' if west_of_banks else 'not west of'} the banks")

    rows_ok = True
    details = []
    for row, flush in (("north", core[3]), ("south", core[1])):
        members = [b for b in banks if (row == "north") == (b[1] > core_centre)]
        members.sort()
        edge_ok = len(members) == 4 and all(
            abs((boxes[m[2]][3] if row == "north" else boxes[m[2]][1]) - flush) <= 1.08 for m in members)
        pairs_ok = len(members) == 4
        for pair in range(0, len(members) - 1, 2):
            left, right = members[pair][2], members[pair + 1][2]
            pairs_ok &= pin_east[left] and not pin_east[right]
            channels.append((f"{row} pair {pair // 2}", boxes[right][0] - boxes[left][2]))
        rows_ok &= edge_ok and pairs_ok
        details.append(f"{row} {len(members)} banks{'' if edge_ok else ' off the edge'}"
                       f"{'' if pairs_ok else ', pairs not facing'}")
    checks.result("map bank rows", rows_ok, ", ".join(details))

    narrow = [(name, width) for name, width in channels if width < CHANNEL_MIN_UM - 1e-6]
    checks.result("channels", not narrow, ", ".join(f"{name} {width:.2f}" for name, width in channels)
                  + f" um (at least {CHANNEL_MIN_UM})")
    return boxes


def check_pins(checks, design, settings):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    def edge_of(pin):
        x, y = pin["x"] / units, pin["y"] / units
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get), x, y

    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    checks.result("pins placed", not unplaced, f"{len(signal) - len(unplaced)} of {len(signal)} signal pins")
    if unplaced:
        return

    wrong, unmatched = [], []
    for name, pin in signal.items():
        base = name.split("[")[0]
        if base in CORNER_PORTS:
            edge, x, y = edge_of(pin)
            if not ((edge == "south" and x - x0 <= CORNER_SHARE * (x1 - x0)) or
                    (edge == "west" and y - y0 <= CORNER_SHARE * (y1 - y0))):
                wrong.append(f"{name} at {x:.2f} {y:.2f}")
            continue
        wanted = [edge for pattern, edge in PIN_EDGES if re.match(pattern, base)]
        if not wanted:
            unmatched.append(name)
            continue
        edge, x, y = edge_of(pin)
        if edge != wanted[0]:
            wrong.append(f"{name} on {edge}, not {wanted[0]}")
    checks.result("pin sides", not wrong and not unmatched,
                  "every interface on its edge, clocks and resets at the southwest corner" if not wrong and not unmatched
                  else "; ".join(wrong[:3] + [f"{name} has no edge" for name in unmatched[:3]]))

    top = layer_number(TOP_SIGNAL_LAYER)
    high = [name for name, pin in signal.items() if any((layer_number(layer) or 99) > top for layer in pin["layers"])]
    checks.result("pin layers", not high, f"signal pins on {sorted({l for p in signal.values() for l in p['layers']})}")

    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_ok = len(supplies) >= 2 and all(pin["layers"] and set(pin["layers"]) == {SUPPLY_PIN_LAYER}
                                           for pin in supplies.values())
    checks.result("supply pins", supply_ok, ", ".join(f"{name} on {sorted(set(pin['layers']))}"
                                                      for name, pin in supplies.items()) or "none")


def check_layers(checks, design, settings, pdn_text):
    top = layer_number(TOP_SIGNAL_LAYER)
    maximum = settings.get("MAX_ROUTING_LAYER")
    minimum = settings.get("MIN_ROUTING_LAYER")
    clock_minimum = settings.get("MIN_CLK_ROUTING_LAYER")
    settings_ok = maximum == TOP_SIGNAL_LAYER and minimum is not None and layer_number(minimum) is not None \
        and (clock_minimum is None or layer_number(clock_minimum) <= top)
    checks.result("routing layers", settings_ok,
                  f"signals {minimum} to {maximum}, clocks from {clock_minimum} (top {TOP_SIGNAL_LAYER})")
    grid_layers = sorted(design["special_layers"], key=lambda name: layer_number(name) or 99)
    high = [layer for layer in grid_layers if (layer_number(layer) or 99) > top]
    pins_ok = re.search(r"define_pdn_grid\s+-name\s+\{?core\}?.*-pins\s+\{?" + SUPPLY_PIN_LAYER, pdn_text) is not None
    checks.result("grid layers", not high and pins_ok and bool(grid_layers),
                  f"grid on {grid_layers}, supply pins on {SUPPLY_PIN_LAYER if pins_ok else 'no M7 pins'}")


def check_scan(checks, design, settings, outputs):
    components = design["components"]
    nets = design["nets"]
    chain_count = int(settings.get("SCAN_CHAINS", "0"))

    pin_net = {}
    drivers = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif pin in outputs.get(components.get(owner, {}).get("master"), ()):
                drivers[net] = (owner, pin)

    def master(name):
        return components[name]["master"] if name in components else ""

    def is_buffer(name):
        return re.match(r"BUF|HB", master(name)) is not None

    def is_inverter(name):
        return re.match(r"INV|CKINV", master(name)) is not None

    # Gives the port behind a net through buffers, inverters and, for
    # clocks, clock gates, or None where the port arrives inverted.
    def source_port(net, through_gates):
        inversions = 0
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin if inversions % 2 == 0 else None
            if is_buffer(owner) or is_inverter(owner):
                inversions += is_inverter(owner)
                net = pin_net.get((owner, "A"))
            elif through_gates and master(owner).startswith("ICG"):
                net = pin_net.get((owner, "CLK"))
            else:
                return None
        return None

    flops = sorted(name for name, component in components.items() if component["master"].startswith("SDF"))
    plain = sorted(name for name, component in components.items()
                   if re.match(r"(DFF|DHL|DLL|ASYNC)", component["master"]))
    checks.result("scan flops", bool(flops) and not plain,
                  f"{len(flops)} scan flops, {len(plain)} flops without scan")

    enable_off = [name for name in flops if source_port(pin_net.get((name, "SE")), False) != SCAN_ENABLE]
    gates = sorted(name for name, component in components.items() if component["master"].startswith("ICG"))
    gates_off = [name for name in gates if source_port(pin_net.get((name, "SE")), False) != SCAN_ENABLE]
    checks.result("scan enable", not enable_off and not gates_off,
                  f"{len(flops) - len(enable_off)} flops and {len(gates) - len(gates_off)} of {len(gates)} clock gates "
                  f"on {SCAN_ENABLE}" + (f", such as {(enable_off + gates_off)[0]} off it" if enable_off or gates_off else ""))

    # Each chain is walked from its scan_in through buffers to exactly one
    # SI pin or to its scan_out.
    def next_stops(net):
        stops, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in nets.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    stops.append(("PORT", pin))
                elif owner != "PIN" and pin == "SI" and master(owner).startswith("SDF"):
                    stops.append((owner, pin))
                elif owner != "PIN" and pin == "A" and (is_buffer(owner) or is_inverter(owner)):
                    queue.append(pin_net.get((owner, "Y")))
        return stops

    chained = {}
    chain_faults = []
    lengths = []
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        net = pin_net.get(("PIN", port))
        members = []
        end = None
        while net is not None:
            stops = next_stops(net)
            if len(stops) != 1:
                chain_faults.append(f"chain {index} splits or stops after {members[-1] if members else port} "
                                    f"({len(stops)} next stops)")
                break
            owner, pin = stops[0]
            if owner == "PORT":
                end = pin
                break
            if owner in chained:
                chain_faults.append(f"{owner} is on chains {chained[owner]} and {index}")
                break
            chained[owner] = index
            members.append(owner)
            net = pin_net.get((owner, "QN"))
        if end != f"scan_out[{index}]":
            chain_faults.append(f"chain {index} ends at {end}")
            continue
        lengths.append(len(members))
        clocks = {source_port(pin_net.get((flop, "CLK")), True) for flop in members}
        if len(clocks) != 1 or None in clocks:
            chain_faults.append(f"chain {index} has the clocks {sorted(str(c) for c in clocks)}")
        if members and re.search(r"sync", members[-1], re.IGNORECASE):
            chain_faults.append(f"chain {index} ends on the synchronizer {members[-1]}")
    extra = [f"scan_in[{index}]" for index in range(chain_count, 64) if ("PIN", f"scan_in[{index}]") in pin_net]
    checks.result("scan chains", not chain_faults and not extra and len(lengths) == chain_count,
                  f"{len(lengths)} of {chain_count} chains, {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                  if not chain_faults and not extra else "; ".join((chain_faults + extra)[:4]))
    loose = [flop for flop in flops if flop not in chained]
    checks.result("flops on chains", not loose, f"{len(flops) - len(loose)} of {len(flops)} on a chain"
                  + (f", such as {loose[0]} off them" if loose else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written after the floorplan")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--pdn", required=True, help="power grid script")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell sizes, repeated")
    parser.add_argument("--report", help="copy of the result lines")
    arguments = parser.parse_args()

    sizes, outputs = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    floorplan = read_def(arguments.floorplan_def)
    settings = read_config(arguments.config)
    pdn_text = open(arguments.pdn).read()
    if design["units"] is None or design["die"] is None:
        raise SystemExit("check_floorplan: the DEF has no UNITS or DIEAREA line")

    checks = Checks()
    core = check_outline(checks, design, settings, sizes, floorplan)
    check_macros(checks, design, settings, sizes, core)
    check_pins(checks, design, settings)
    check_layers(checks, design, settings, pdn_text)
    check_scan(checks, design, settings, outputs)

    checks.lines.append(f"check_floorplan: {len(checks.lines) - checks.failed} passed, {checks.failed} failed")
    text = "\n".join(checks.lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
