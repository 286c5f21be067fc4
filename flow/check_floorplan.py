#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, scan and spare targets of the placed design
# ============================================================================

import argparse
import math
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
    """Sizes, classes and signal pins of every LEF macro, and the site sizes."""
    library = {"sizes": {}, "classes": {}, "outputs": defaultdict(set), "inputs": defaultdict(set), "sites": {}}
    for path in paths:
        macro = pin = site = None
        direction = use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and (macro or site):
                size = (float(words[1]), float(words[3]))
                if macro:
                    library["sizes"][macro] = size
                else:
                    library["sites"][site] = size
            elif words[0] == "CLASS" and macro and pin is None and macro not in library["classes"]:
                library["classes"][macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and macro:
                pin, direction, use = words[1], None, None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
                if direction == "OUTPUT":
                    library["outputs"][macro].add(pin)
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if direction == "INPUT" and use not in ("POWER", "GROUND"):
                    library["inputs"][macro].add(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = pin = site = None
    return library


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
    design = {"units": None, "die": None, "rows": [], "blockages": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set()}
    for words in header:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        if words[0] == "ROW":
            design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                   "count": int(words[words.index("DO") + 1]) if "DO" in words else 1,
                                   "step": int(words[words.index("STEP") + 1]) if "STEP" in words else 0})
        if words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in sections:
            raise SystemExit(f"check_floorplan: the DEF has no {section} section")

    # Placement blockages only, each as its bounding box, as the spare insertion reads them
    for words in sections.get("BLOCKAGES", []):
        if words[1] != "PLACEMENT":
            continue
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                corners = []
                for value in words[index + 1:]:
                    if re.fullmatch(r"-?\d+(\.\d+)?", value):
                        corners.append(int(float(value)))
                    elif value not in ("(", ")"):
                        break
                design["blockages"].append((min(corners[0::2]), min(corners[1::2]),
                                            max(corners[0::2]), max(corners[1::2])))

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
    statement = ""
    for line in open(path):
        statement += line.rstrip("\n")
        if statement.endswith("\\"):
            statement = statement[:-1] + " "
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", statement)
        if match:
            settings[match.group(1)] = match.group(2)
        statement = ""
    return settings


def connectivity(design, outputs):
    """Net of every pin, and the driver of every net: an input port or a cell output."""
    pin_net, drivers = {}, {}
    components = design["components"]
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif pin in outputs.get(components.get(owner, {}).get("master"), ()):
                drivers[net] = (owner, pin)
    return pin_net, drivers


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

    pin_net, drivers = connectivity(design, outputs)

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


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SPARE_NAME = re.compile(r"spare_c(\d+)_(\w+)$")
CLOCK_CELLS = re.compile(r"(BUF|INV|HB|CKINV)")
INVERTERS = re.compile(r"(INV|CKINV)")
REGISTERS = re.compile(r"(SDF|DFF)")
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC|ICG)")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE TIEHIGH", "CORE TIELOW")


def tcl_round(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# Cell function without drive strength or threshold flavour (SDFHx3_ASAP7_75t_R is SDFH)
def cell_function(master):
    match = re.match(r"[A-Z0-9]+?(?=x(p|\d))", master)
    return match.group(0) if match else master


def cell_box(component, sizes, units):
    width, height = (round(value * units) for value in sizes[component["master"]])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def box_centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


class Nearest:
    """Nearest of a set of points, by buckets of a fixed size."""

    def __init__(self, points, bucket):
        self.bucket = bucket
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // bucket), int(point[1] // bucket))].append(point)
        self.span = max((max(abs(i), abs(j)) for i, j in self.buckets), default=0) * 2 + 2

    def find(self, x, y):
        column, row = int(x // self.bucket), int(y // self.bucket)
        best, best_point = math.inf, None
        for ring in range(self.span + 1):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for point in self.buckets.get((i, j), ()):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if distance < best:
                            best, best_point = distance, point
            if best <= ring * self.bucket:
                break
        return best, best_point


def clock_source(net, pin_net, drivers, components, through_gates):
    """Port behind a clock pin's net, the inversions and cells on the way, and what stopped the trace."""
    inversions = depth = 0
    for depth in range(256):
        if net is None:
            return None, inversions, depth, "an unconnected pin"
        driver = drivers.get(net)
        if driver is None:
            return None, inversions, depth, f"the undriven net {net}"
        owner, pin = driver
        if owner == "PIN":
            return pin, inversions, depth, None
        master = components[owner]["master"]
        if CLOCK_CELLS.match(master):
            inversions += INVERTERS.match(master) is not None
            net = pin_net.get((owner, "A"))
        elif through_gates and master.startswith("ICG"):
            net = pin_net.get((owner, "CLK"))
        else:
            return None, inversions, depth, f"{owner} ({master})"
    return None, inversions, depth, "more than 256 cells"


def spare_settings(settings):
    """Mix, masters and limits of the spare settings, or the settings that are wrong."""
    faults = []
    names = ("SPARE_PITCH", "SPARE_ROWS", "SPARE_REGISTER_CLUSTERS", "SPARE_REGISTER_CLOCK", "SPARE_CLOCK",
             "SPARE_MIX", "SPARE_MASTERS", "SPARE_TIE_HI", "SPARE_TIE_LO", "SPARE_REACH", "SPARE_REGISTER_REACH")
    missing = [name for name in names if not settings.get(name)]
    if missing:
        return None, [f"{', '.join(missing)} not set"]
    words = settings["SPARE_MIX"].split()
    pairs = settings["SPARE_MASTERS"].split()
    masters = dict(zip(pairs[0::2], pairs[1::2]))
    if len(words) % 3 or len(pairs) % 2:
        faults.append("SPARE_MIX or SPARE_MASTERS not in triples and pairs")
    mix = []
    for function, count, tie in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or tie not in ("lo", "hi") or function not in masters:
            faults.append(f"SPARE_MIX entry {function} {count} {tie}")
        else:
            mix.append((function, int(count), tie))
    spare = {"mix": mix, "masters": masters, "tie_hi": settings["SPARE_TIE_HI"], "tie_lo": settings["SPARE_TIE_LO"],
             "register_clock": settings["SPARE_REGISTER_CLOCK"], "clock": settings["SPARE_CLOCK"]}
    try:
        for name in ("SPARE_PITCH", "SPARE_REACH", "SPARE_REGISTER_REACH"):
            spare[name[6:].lower()] = float(settings[name])
        spare["rows"] = int(settings["SPARE_ROWS"])
        spare["register_clusters"] = int(settings["SPARE_REGISTER_CLUSTERS"])
    except ValueError as error:
        faults.append(str(error))
    return (None if faults else spare), faults


def spare_grid(design, library, spare, group_centre):
    """Grid points of the spare insertion, each with its free cluster position or None.

    Follows flow/spares.tcl in database units: the cluster's rows and width,
    the free test against rows, macro halos and placement blockages, and the
    search within half a pitch on a step of four rows, nearest first.
    """
    units = design["units"]
    sizes = library["sizes"]

    def width_of(master):
        return round(sizes[master][0] * units)

    # Cluster size
    cells = [(f"{function}{k}", width_of(spare["masters"][function]))
             for function, count, _ in spare["mix"] for k in range(count)]
    cells += [("tiehi", width_of(spare["tie_hi"])), ("tielo", width_of(spare["tie_lo"]))]
    cells.sort(key=lambda cell: -cell[1])
    row_widths = [0] * spare["rows"]
    for _, width in cells:
        least = row_widths.index(min(row_widths))
        row_widths[least] += width
    cluster_width = max(row_widths)

    # Rows, halos and blockages
    rows = design["rows"]
    site_width, row_height = (round(value * units) for value in library["sites"][rows[-1]["site"]])
    rows_at = defaultdict(list)
    for row in rows:
        rows_at[row["y"]].append((row["x"], row["x"] + (row["count"] - 1) * row["step"] + site_width))
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + (row["count"] - 1) * row["step"] + site_width for row in rows),
            max(row["y"] for row in rows) + row_height)
    keepouts = list(design["blockages"])
    for component in design["components"].values():
        if library["classes"].get(component["master"]) == "BLOCK":
            box = cell_box(component, sizes, units)
            left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))

    cluster_height = spare["rows"] * row_height

    def free(x0, y0):
        x1, y1 = x0 + cluster_width, y0 + cluster_height
        for kx0, ky0, kx1, ky1 in keepouts:
            if x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1:
                return False
        return all(any(left <= x0 and right >= x1 for left, right in rows_at.get(y0 + r * row_height, ()))
                   for r in range(spare["rows"]))

    def snapped(x, y):
        x0 = x - cluster_width // 2
        y0 = y - cluster_height // 2
        return (core[0] + tcl_round((x0 - core[0]) / site_width) * site_width,
                core[1] + tcl_round((y0 - core[1]) / row_height) * row_height)

    search_step = 4 * row_height
    reach = tcl_round(spare["pitch"] * units) // 2
    span = int(math.ceil(reach / search_step))
    offsets = sorted(((math.hypot(i, j) * search_step, i * search_step, j * search_step)
                      for i in range(-span, span + 1) for j in range(-span, span + 1)
                      if math.hypot(i, j) * search_step <= reach), key=lambda offset: offset[0])

    def free_near(x, y):
        for _, dx, dy in offsets:
            spot = snapped(x + dx, y + dy)
            if free(*spot):
                return spot
        return None

    # Grid over the core
    pitch = tcl_round(spare["pitch"] * units)
    nx = max(1, tcl_round((core[2] - core[0]) / pitch))
    ny = max(1, tcl_round((core[3] - core[1]) / pitch))
    step_x, step_y = (core[2] - core[0]) / nx, (core[3] - core[1]) / ny
    points = []
    for j in range(ny):
        for i in range(nx):
            x, y = core[0] + (i + 0.5) * step_x, core[1] + (j + 0.5) * step_y
            if math.hypot(x - group_centre[0], y - group_centre[1]) < pitch:
                points.append((x, y, "group", None))
                continue
            spot = free_near(x, y)
            points.append((x, y, "room" if spot else "no room", spot))
    grid = {"nx": nx, "ny": ny, "step_x": step_x, "step_y": step_y, "core": core, "reach": reach,
            "cluster": (cluster_width, cluster_height)}
    return points, grid


def check_spares(checks, design, settings, library):
    units = design["units"]
    components = design["components"]
    sizes, classes = library["sizes"], library["classes"]

    spare, faults = spare_settings(settings)
    if spare is None:
        checks.result("spare settings", False, "; ".join(faults))
        return
    unsized = sorted({component["master"] for component in components.values()
                      if component["master"] not in sizes or component["master"] not in classes})
    if unsized:
        checks.result("spare settings", False, f"no LEF macro for {unsized[:3]}")
        return
    if not design["rows"] or design["rows"][-1]["site"] not in library["sites"]:
        checks.result("spare settings", False, "the DEF has no rows, or no LEF site for them")
        return

    # Clusters by number
    suffixes = {f"{function}{k}": function for function, count, _ in spare["mix"] for k in range(count)}
    suffixes.update(tiehi="tiehi", tielo="tielo")
    wanted_master = dict(spare["masters"], tiehi=spare["tie_hi"], tielo=spare["tie_lo"])
    clusters = defaultdict(dict)
    for name in components:
        match = SPARE_NAME.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = name
    if not clusters:
        checks.result("spare cells", False, "no spare_cNN_ cell in the DEF")
        return
    numbers = sorted(clusters)
    spare_cells = [name for cluster in clusters.values() for name in cluster.values()]
    centres = {}
    for number, cluster in clusters.items():
        boxes = [cell_box(components[name], sizes, units) for name in cluster.values()
                 if components[name]["x"] is not None]
        if boxes:
            centres[number] = box_centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                          max(b[2] for b in boxes), max(b[3] for b in boxes)))

    # Count and area
    counts = defaultdict(int)
    for cluster in clusters.values():
        for suffix in cluster:
            counts[suffixes.get(suffix, "other")] += 1
    wanted_counts = {function: count * len(clusters) for function, count, _ in spare["mix"]}
    wanted_counts.update(tiehi=len(clusters), tielo=len(clusters))
    off = [f"{function} {counts[function]} against {wanted}" for function, wanted in wanted_counts.items()
           if counts[function] != wanted] + ([f"{counts['other']} cells outside the mix"] if counts["other"] else [])

    def area_of(masters):
        return sum(sizes[master][0] * sizes[master][1] for master in masters)

    area = area_of(components[name]["master"] for name in spare_cells)
    standard = [component["master"] for component in components.values() if component["x"] is not None
                and classes[component["master"]].startswith("CORE") and classes[component["master"]] != "CORE SPACER"]
    cell_share = 100.0 * len(spare_cells) / max(1, len(standard))
    area_share = 100.0 * area / max(1e-9, area_of(standard))
    mix_counts = ", ".join(f"{function} {counts[function]}" for function in wanted_counts)
    checks.result("spare cells", not off,
                  (f"{len(clusters)} clusters of the mix ({mix_counts})" if not off else "; ".join(off[:4]))
                  + f"; {len(spare_cells)} cells, {area:.1f} um2, {cell_share:.1f}% of the placed standard cells "
                  f"without fill and {area_share:.1f}% of their area; "
                  "dont_touch not readable from DEF, set by the insertion script")

    # Completeness, numbering and the grid. Clock gates count toward the
    # register group's centroid, as in the insertion, whose query of
    # sequential masters takes them.
    pin_net, drivers = connectivity(design, library["outputs"])
    spare_names = set(spare_cells)
    registers, sequential = [], []
    for name, component in components.items():
        if name in spare_names or not SEQUENTIAL.match(component["master"]) or component["x"] is None:
            continue
        port, inversions, _, _ = clock_source(pin_net.get((name, "CLK")), pin_net, drivers, components, True)
        if port == spare["register_clock"]:
            sequential.append(box_centre(cell_box(component, sizes, units)))
            if REGISTERS.match(component["master"]) and inversions % 2 == 0:
                registers.append(sequential[-1])
    if not sequential:
        checks.result("spare clusters", False, f"no register on {spare['register_clock']}")
        return
    group_centre = (sum(point[0] for point in sequential) / len(sequential),
                    sum(point[1] for point in sequential) / len(sequential))
    points, grid = spare_grid(design, library, spare, group_centre)
    on_grid = [point for point in points if point[2] == "room"]

    incomplete = []
    for number in numbers:
        cluster = clusters[number]
        missing = sorted(set(suffixes) - set(cluster))
        extra = sorted(set(cluster) - set(suffixes))
        wrong = sorted(suffix for suffix in set(cluster) & set(suffixes)
                       if cell_function(components[cluster[suffix]]["master"])
                       != cell_function(wanted_master[suffixes[suffix]]))
        if missing or extra or wrong:
            incomplete.append(f"c{number:02d} lacks {missing[:2]}" if missing else
                              f"c{number:02d} has {extra[:2]} beyond the mix" if extra else
                              f"c{number:02d} has {wrong[:2]} of another function")
    gaps = [number for number in range(len(numbers)) if number not in clusters]
    derived = spare["register_clusters"] + len(on_grid)
    detail = [f"{len(numbers)} clusters c00 to c{numbers[-1]:02d}" if not gaps else
              f"{len(numbers)} clusters up to c{numbers[-1]:02d}, numbers {['c%02d' % n for n in gaps[:3]]} missing"]
    detail.append("each with the whole mix and both ties" if not incomplete else "; ".join(incomplete[:3]))
    detail.append(f"{derived} derived ({spare['register_clusters']} in the register group, {len(on_grid)} on the grid)")
    checks.result("spare clusters", not incomplete and not gaps and len(numbers) == derived, ", ".join(detail))

    # Every grid point with room holds a cluster of its own, near the position
    # that the insertion derives for it.
    limit = grid["reach"] / 2
    width, height = grid["cluster"]
    pairs = sorted((math.hypot(centre[0] - spot[0] - width / 2, centre[1] - spot[1] - height / 2), index, number)
                   for index, (_, _, _, spot) in enumerate(on_grid) for number, centre in centres.items())
    held, used = {}, set()
    for distance, index, number in pairs:
        if distance <= limit and index not in held and number not in used:
            held[index] = number
            used.add(number)
    empty = [f"({x / units:.2f}, {y / units:.2f})" for index, (x, y, _, _) in enumerate(on_grid) if index not in held]
    dropped_group = sum(point[2] == "group" for point in points)
    dropped_room = sum(point[2] == "no room" for point in points)
    checks.result("spare grid", not empty,
                  f"{len(held)} of {len(on_grid)} grid points with room within half a pitch hold a cluster of their "
                  f"own, at most {limit / units:.1f} um (a quarter pitch) from the position the insertion derives; "
                  f"grid {grid['nx']} x {grid['ny']} of {grid['step_x'] / units:.2f} x {grid['step_y'] / units:.2f}"
                  " um, "
                  f"{dropped_group} points within a pitch of the {spare['register_clock']} registers' centroid, "
                  f"{dropped_room} without room"
                  + (f"; none at the points {', '.join(empty[:3])}" if empty else ""))

    # Reach of every logic cell
    nearest_cluster = Nearest(list(centres.values()), grid["reach"])
    worst, worst_cell, worst_point = 0.0, None, None
    unplaced = 0
    for name, component in components.items():
        cell_class = classes[component["master"]]
        if not cell_class.startswith("CORE") or cell_class in PHYSICAL_CLASSES:
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        x, y = box_centre(cell_box(component, sizes, units))
        distance, _ = nearest_cluster.find(x, y)
        if distance > worst:
            worst, worst_cell, worst_point = distance, name, (x, y)
    if worst_cell is None:
        checks.result("spare reach", False, "no placed logic cell")
    else:
        cluster_of = {centre: number for number, centre in centres.items()}
        checks.result("spare reach", worst / units <= spare["reach"] and not unplaced,
                      f"largest {worst / units:.2f} um (limit {spare['reach']:g} um), from {worst_cell} at "
                      f"({worst_point[0] / units:.2f}, {worst_point[1] / units:.2f}) to the centre of spare_c"
                      f"{cluster_of[nearest_cluster.find(*worst_point)[1]]:02d}"
                      + (f", {unplaced} cells unplaced" if unplaced else ""))

    flops = {number: sorted(name for name in cluster.values() if REGISTERS.match(components[name]["master"]))
             for number, cluster in clusters.items()}

    # Register group
    group = []
    for number in numbers:
        sources = [clock_source(pin_net.get((flop, "CLK")), pin_net, drivers, components, True)
                   for flop in flops[number]]
        if sources and all(source[0] == spare["register_clock"] and source[1] % 2 == 0 for source in sources):
            group.append(number)
    nearest_register = Nearest(registers, grid["reach"])
    far = []
    farthest = 0.0
    for number in group:
        distance, _ = nearest_register.find(*centres[number])
        farthest = max(farthest, distance)
        if distance / units > spare["register_reach"]:
            far.append(f"c{number:02d} {distance / units:.2f} um")
    checks.result("spare register group", len(group) >= spare["register_clusters"] and not far and bool(registers),
                  f"{len(group)} clusters on {spare['register_clock']} ({', '.join('c%02d' % n for n in group[:6])}; "
                  f"at least {spare['register_clusters']}), each within {farthest / units:.2f} um of one of the "
                  f"{len(registers)} {spare['register_clock']} registers (limit {spare['register_reach']:g} um)"
                  + (f"; beyond it {', '.join(far[:3])}" if far else ""))

    # Driven inputs
    floating = []
    pins = 0
    for name, component in components.items():
        for pin in library["inputs"].get(component["master"], ()):
            pins += 1
            net = pin_net.get((name, pin))
            if net is None or net not in drivers:
                floating.append(f"{name} {pin}" + ("" if net else " unconnected"))
    spare_floating = [entry for entry in floating if entry.split()[0] in spare_names]
    spare_pins = sum(len(library["inputs"].get(components[name]["master"], ())) for name in spare_cells)
    checks.result("driven inputs", not floating,
                  f"{pins - len(floating)} of {pins} cell inputs on a driven net, "
                  f"{spare_pins - len(spare_floating)} of {spare_pins} on spare cells"
                  + (f"; floating {', '.join(floating[:3])}" if floating else ""))

    # Spare flop clocks, through buffers and inverters alone
    wrong = []
    by_clock = defaultdict(int)
    deepest = 0
    for number in numbers:
        wanted = spare["register_clock"] if number < spare["register_clusters"] else spare["clock"]
        for flop in flops[number]:
            net = pin_net.get((flop, "CLK"))
            port, inversions, depth, stop = clock_source(net, pin_net, drivers, components, False)
            if stop:
                wrong.append(f"{flop} CLK behind {stop}")
            elif port != wanted:
                wrong.append(f"{flop} CLK on {port}, not {wanted}")
            elif inversions % 2:
                wrong.append(f"{flop} CLK inverted from {port}")
            else:
                by_clock[port] += 1
                deepest = max(deepest, depth)
    total = sum(len(names) for names in flops.values())
    checks.result("spare clocks", not wrong and total > 0,
                  f"{total - len(wrong)} of {total} spare flops on their clock port through buffers and inverters "
                  f"alone, up to {deepest} deep: "
                  + ", ".join(f"{count} on {port}" for port, count in sorted(by_clock.items()))
                  + f"; c00 to c{spare['register_clusters'] - 1:02d} must be on {spare['register_clock']}, "
                  f"the rest on {spare['clock']}"
                  + (f"; {', '.join(wrong[:3])}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan, scan and spare targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, or a routed one with --spares-only")
    parser.add_argument("--floorplan-def", help="DEF written after the floorplan")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--pdn", help="power grid script")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell sizes, repeated")
    parser.add_argument("--spares-only", action="store_true", help="spare cell items alone")
    parser.add_argument("--report", help="copy of the result lines")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a check limit that the flow settings do not hold, repeated")
    arguments = parser.parse_args()
    if not arguments.spares_only and not (arguments.floorplan_def and arguments.pdn):
        parser.error("--floorplan-def and --pdn are needed unless --spares-only is given")

    library = read_lefs(arguments.lef)
    sizes, outputs = library["sizes"], library["outputs"]
    design = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    for setting in arguments.setting:
        name, _, value = setting.partition("=")
        settings[name] = value
    if design["units"] is None or design["die"] is None:
        raise SystemExit("check_floorplan: the DEF has no UNITS or DIEAREA line")

    checks = Checks()
    if not arguments.spares_only:
        floorplan = read_def(arguments.floorplan_def)
        pdn_text = open(arguments.pdn).read()
        core = check_outline(checks, design, settings, sizes, floorplan)
        check_macros(checks, design, settings, sizes, core)
        check_pins(checks, design, settings)
        check_layers(checks, design, settings, pdn_text)
        check_scan(checks, design, settings, outputs)

    # Spare items only where the flow settings insert spares
    if arguments.spares_only and not settings.get("SPARE_PITCH"):
        checks.result("spare settings", False, f"SPARE_PITCH not set in {arguments.config}")
    elif settings.get("SPARE_PITCH"):
        check_spares(checks, design, settings, library)

    checks.lines.append(f"check_floorplan: {len(checks.lines) - checks.failed} passed, {checks.failed} failed")
    text = "\n".join(checks.lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
