# ============================================================================
# lef_pins.py : LEF abstract against the final DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SUPPLY_LAYER = "M7"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FREE_LAYERS = ["M8", "M9"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, top):
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_macro = False
    in_obs = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        key = words[0]
        if key == "MACRO":
            in_macro = words[1] == top
        elif not in_macro:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
            pins[words[1]] = pin
        elif key == "OBS":
            in_obs = True
            pin = None
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if in_obs:
                obstructions[layer].append(box)
            elif pin:
                pin["shapes"].add((layer, box))
            else:
                fail(f"{path}:{number}: RECT outside a pin or the obstructions")
        elif key == "END" and len(words) > 1 and words[1] == top:
            in_macro = False
            in_obs = False
        elif key == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif key in ("PORT", "END", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE"):
            continue
        else:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
    if size is None or not pins:
        fail(f"{path}: no macro {top} with a size and pins")
    return size, pins, obstructions


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    die = None
    pins = {}
    in_pins = False
    pin = None
    shapes = []
    for number, line in enumerate(open(path), 1):
        if not in_pins:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(values)
            elif line.startswith("PINS"):
                in_pins = True
            continue
        if line.startswith("END PINS"):
            break
        text = line.strip()
        match = re.match(r"- (\S+) \+ NET \S+(.*)", text)
        if match:
            pin = {"name": match.group(1), "shapes": set(), "direction": None, "use": None}
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            pin["direction"] = direction.group(1) if direction else None
            pin["use"] = use.group(1) if use else None
            pins[pin["name"]] = pin
            shapes = []
            continue
        match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match and pin:
            shapes.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
            continue
        match = re.match(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match and pin:
            x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
            if orient != "N":
                fail(f"{path}:{number}: pin {pin['name']} has orientation {orient}, which this check does not turn")
            for layer, (x1, y1, x2, y2) in shapes:
                pin["shapes"].add((layer, (x + x1, y + y1, x + x2, y + y2)))
            continue
        if text.startswith("+ PORT") or text == "":
            continue
        fail(f"{path}:{number}: line not understood: {text}")
    if die is None or not pins:
        fail(f"{path}: no die area or no pins")
    return die, pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if x1 == 0:
        edges.append("west")
    if x2 == width:
        edges.append("east")
    if y1 == 0:
        edges.append("south")
    if y2 == height:
        edges.append("north")
    return "/".join(edges) if edges else "inside"


def group_of(name):
    base = name.split("[")[0]
    for prefix in ("s_pt_", "s_map_", "m_feat_", "s_axil_", "scan_"):
        if base.startswith(prefix):
            return prefix
    return base


def write_top(path, top, pins):
    buses = defaultdict(list)
    for name in pins:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    ports = sorted(buses)
    lines = [f"module {top}_top ({', '.join(ports)});"]
    for port in ports:
        bits = buses[port]
        first = f"{port}[{bits[0]}]" if bits else port
        direction = pins[first]["direction"].lower()
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    lines.append(f"  {top} u_block (\n{connections});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="LEF abstract against the final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-verilog", help="writes a top that instantiates the block")
    args = parser.parse_args()

    size, lef_pins, obstructions = read_lef(args.lef, args.top)
    die, def_pins = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []

    if die[:2] != (0, 0) or (round(size[0] * 1000), round(size[1] * 1000)) != (width, height):
        faults.append(f"size {size[0]} x {size[1]} um, DEF die {die}")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        faults.append(f"{len(missing)} DEF pins not in the LEF: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} LEF pins not in the DEF: {', '.join(extra[:5])}")

    differing = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, defined = lef_pins[name], def_pins[name]
        if lef["direction"] != defined["direction"] or lef["use"] != defined["use"] or lef["shapes"] != defined["shapes"]:
            differing.append(name)
    if differing:
        faults.append(f"{len(differing)} pins differ in direction, use, layer or rectangle: {', '.join(differing[:5])}")

    # Supply pins and layers
    for name, pin in lef_pins.items():
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND") and layers != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
        if layers & set(FREE_LAYERS):
            faults.append(f"pin {name} has shapes on {sorted(layers & set(FREE_LAYERS))}")
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
    full = (0, 0, width, height)
    for layer in BLOCKED_LAYERS:
        if full not in obstructions.get(layer, []):
            faults.append(f"no obstruction over the whole die on {layer}")
    for layer in FREE_LAYERS:
        if obstructions.get(layer):
            faults.append(f"obstruction on {layer}, which the SoC grid takes")

    # Pin map by group, edge and layer
    pin_map = Counter()
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            pin_map[(group_of(name), edge_of(box, width, height), layer)] += 1
    for (group, edge, layer), count in sorted(pin_map.items()):
        print(f"pin map  {group:<12} {edge:<6} {layer}  {count}")
    for name in ("VDD", "VSS"):
        if name in lef_pins:
            print(f"supply   {name:<12} {SUPPLY_LAYER}  {len(lef_pins[name]['shapes'])} straps")
    print(f"obstructions on {', '.join(sorted(obstructions))}")

    if args.top_verilog:
        signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        write_top(args.top_verilog, args.top, signal_pins)

    shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(1)
    print(f"PASS  LEF pins: {len(lef_pins)} pins with {shapes} shapes equal the final DEF's by name, direction, "
          f"layer and rectangle; size {size[0]} x {size[1]} um")


if __name__ == "__main__":
    main()
