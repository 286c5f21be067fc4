#!/usr/bin/env python3
# ============================================================================
# trace_path.py : one setup path compared between two layouts
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

POINT = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
TOTAL = re.compile(r"^\s+(?:([-\d.]+)\s+)?([-\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time"
                   r"|slack|data arrival time|data required time)\b")


# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------

def read_report(path):
    """Points of a full_clock_expanded report's first path (launch clock, data, capture clock) and its totals."""
    parts = {"launch": [], "data": [], "capture": []}
    totals = {}
    text = open(path).read()
    found = re.search(r"^Startpoint: (\S+)", text, re.M)
    if not found:
        sys.exit(f"trace_path: {path} holds no path")
    following = text.find("\nStartpoint: ", found.end())
    if following >= 0:
        text = text[:following]
    start = found.group(1)
    part = "launch"
    net = None
    for line in text.split("\n"):
        found = NET.match(line)
        if found:
            net = found.group(1)
            continue
        found = TOTAL.match(line)
        if found:
            step, value, label = found.groups()
            totals.setdefault(label, float(step if step is not None else value))
            if label == "data arrival time":
                part = "capture"
            net = None
            continue
        found = POINT.match(line)
        if not found:
            if re.search(r"\s[\^v]\s", line):
                sys.exit(f"trace_path: unread line in {path}: {line}")
            continue
        fanout, cap, slew, delay, time, edge, pin, cell = found.groups()
        output = fanout is not None
        parts[part].append({"pin": pin, "cell": cell, "edge": "rise" if edge == "^" else "fall",
                            "cap": float(cap) if cap else None, "slew": float(slew), "delay": float(delay),
                            "time": float(time), "net": None if output else net, "output": output})
        if not output:
            net = None
        # The launching register's clock pin ends the clock path
        if part == "launch" and pin.rsplit("/", 1)[0] == start:
            part = "data"
    for label in ("data arrival time", "data required time", "slack"):
        if label not in totals:
            sys.exit(f"trace_path: {path} has no line '{label}'")
    return parts, totals


def write_pins(report, out):
    parts, _ = read_report(report)
    data = parts["launch"][-1:] + parts["data"]
    with open(out, "w") as handle:
        for point in data:
            handle.write(f"{point['pin']} {point['edge']}\n")
    print(f"trace_path: {len(data)} pins of the path written to {out}")


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Total, ground and coupling capacitance (fF) and resistance (ohm) of the wanted nets."""
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                keyword = line.split(None, 1)[0]
                if keyword == "*C_UNIT":
                    units["C"] = float(line.split()[1]) * scale[line.split()[2]]
                elif keyword == "*R_UNIT":
                    units["R"] = float(line.split()[1]) * scale[line.split()[2]]
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                elif keyword == "*D_NET":
                    _, index, total = line.split()
                    name = plain(names.get(index[1:], index))
                    current = None
                    section = None
                    if name in wanted:
                        current = {"index": index, "pins": set(), "total": float(total) * units["C"],
                                   "ground": 0.0, "coupling": defaultdict(float), "res": 0.0}
                        nets[name] = current
                elif keyword in ("*CAP", "*RES", "*CONN"):
                    section = keyword
                elif keyword == "*END":
                    current = None
                    section = None
                elif section == "*NAME_MAP":
                    names[keyword[1:]] = line.split(None, 1)[1].strip()
                continue
            if current is None:
                continue
            fields = line.split()
            if section == "*CONN" and len(fields) >= 2:
                current["pins"].add(fields[1])
            elif section == "*CAP" and len(fields) == 3:
                current["ground"] += float(fields[2]) * units["C"]
            elif section == "*CAP" and len(fields) == 4:
                # Either node may be the other net's
                own = fields[1].split(":")[0] == current["index"] or fields[1] in current["pins"]
                current["coupling"][fields[2] if own else fields[1]] += float(fields[3]) * units["C"]
            elif section == "*RES" and len(fields) == 4:
                current["res"] += float(fields[3]) * units["R"]

    # A coupling node is a net's inner node (*net:N) or an instance pin (*inst:PIN)
    def partner(node):
        index, _, sub = node.lstrip("*").partition(":")
        name = plain(names.get(index, index))
        return name if sub.isdigit() or not sub else f"{name}/{sub}"

    for net in nets.values():
        coupling = defaultdict(float)
        for node, value in net["coupling"].items():
            coupling[partner(node)] += value
        net["coupling"] = dict(coupling)
    missing = sorted(wanted - set(nets))
    if missing:
        print(f"trace_path: {len(missing)} nets not in {path}: {' '.join(missing[:10])}")
    return nets


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

def read_def_nets(path):
    """Each regular net's entry text, by plain name, and the DEF's distance unit."""
    entries = {}
    unit = 1000.0
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    current = plain(found.group(1))
                    entries[current] = []
                entries[current].append(line.rstrip("\n"))
    return entries, unit


def segments(entry, unit):
    """Wire segments (layer, x1, y1, x2, y2 in um) and via count of a net's entry."""
    wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", " ".join(entry), maxsplit=1)
    result = []
    vias = 0
    if len(wiring) < 2:
        return result, vias
    for statement in re.split(r"\bNEW\b", re.split(r"\s\+ ", wiring[1])[0]):
        tokens = statement.replace(";", " ").split()
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                points.append((points[-1][0] if x == "*" else float(x) / unit,
                               points[-1][1] if y == "*" else float(y) / unit))
                index = close + 1
            elif token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
            elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 2
            elif token == "TAPER":
                index += 1
            else:
                vias += 1
                index += 1
        for first, second in zip(points, points[1:]):
            result.append((tokens[0], first[0], first[1], second[0], second[1]))
    return result, vias


def lengths(entry, unit):
    wires, vias = segments(entry, unit)
    by_layer = defaultdict(float)
    for layer, x1, y1, x2, y2 in wires:
        by_layer[layer] += abs(x2 - x1) + abs(y2 - y1)
    return by_layer, vias


def distance(first, second):
    """Gap in um between two axis-parallel segments."""
    _, ax1, ay1, ax2, ay2 = first
    _, bx1, by1, bx2, by2 = second
    dx = max(0.0, max(min(ax1, ax2), min(bx1, bx2)) - min(max(ax1, ax2), max(bx1, bx2)))
    dy = max(0.0, max(min(ay1, ay2), min(by1, by2)) - min(max(ay1, ay2), max(by1, by2)))
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(args):
    base_parts, base_totals = read_report(args.base_report)
    eco_parts, eco_totals = read_report(args.eco_report)
    touched = {plain(line.split()[0]) for line in open(args.touched) if line.strip()}

    print(f"base  {args.base_report}\neco   {args.eco_report}\n")
    print(f"{'':34s}{'base':>10s}{'eco':>10s}{'change':>10s}")
    for label in ("data arrival time", "data required time", "clock uncertainty",
                  "clock reconvergence pessimism", "library setup time", "slack"):
        base = base_totals.get(label)
        eco = eco_totals.get(label)
        if base is None or eco is None:
            print(f"{label:34s}{'not read':>10s}")
            continue
        print(f"{label:34s}{base:10.3f}{eco:10.3f}{eco - base:+10.3f}")

    nets = []
    for part in ("launch", "data", "capture"):
        base_points = base_parts[part]
        eco_points = eco_parts[part]
        base_pins = [(point["pin"], point["edge"]) for point in base_points]
        eco_pins = [(point["pin"], point["edge"]) for point in eco_points]
        print(f"\n{part} ({len(base_points)} and {len(eco_points)} points)")
        if base_pins != eco_pins:
            print("  the two paths run through other pins or edges: stages are not compared")
            for point in base_points:
                print(f"  base {point['pin']} {point['edge']} {point['delay']:.3f}")
            for point in eco_points:
                print(f"  eco  {point['pin']} {point['edge']} {point['delay']:.3f}")
            continue
        print(f"  {'pin':58s}{'edge':>5s}{'load b':>8s}{'load e':>8s}{'slew b':>8s}{'slew e':>8s}"
              f"{'delay b':>9s}{'delay e':>9s}{'change':>8s}  net")
        for base, eco in zip(base_points, eco_points):
            load_base = f"{base['cap']:8.3f}" if base["cap"] is not None else f"{'':8s}"
            load_eco = f"{eco['cap']:8.3f}" if eco["cap"] is not None else f"{'':8s}"
            change = eco["delay"] - base["delay"]
            net = eco["net"] or ""
            if net and net not in nets:
                nets.append(net)
            print(f"  {base['pin']:58s}{base['edge']:>5s}{load_base}{load_eco}{base['slew']:8.3f}{eco['slew']:8.3f}"
                  f"{base['delay']:9.3f}{eco['delay']:9.3f}{change:+8.3f}  {net}")
        print(f"  {'sum':58s}{'':37s}{sum(p['delay'] for p in base_points):9.3f}"
              f"{sum(p['delay'] for p in eco_points):9.3f}"
              f"{sum(p['delay'] for p in eco_points) - sum(p['delay'] for p in base_points):+8.3f}")

    # Parasitics of each net, both layouts
    wanted = set(nets)
    base_spef = read_spef(args.base_spef, wanted)
    eco_spef = read_spef(args.eco_spef, wanted)
    base_def, base_unit = read_def_nets(args.base_def)
    eco_def, eco_unit = read_def_nets(args.eco_def)

    print("\nnet parasitics (fF, ohm) and wiring (um) in base and eco")
    print(f"  {'net':34s}{'total b':>9s}{'total e':>9s}{'cc b':>8s}{'cc e':>8s}{'res b':>9s}{'res e':>9s}"
          f"  wiring")
    for net in nets:
        base = base_spef.get(net)
        eco = eco_spef.get(net)
        if base is None or eco is None:
            print(f"  {net:34s} not in both SPEF")
            continue
        same = "same wiring" if base_def.get(net) == eco_def.get(net) else "WIRING DIFFERS"
        layers, vias = lengths(eco_def.get(net, []), eco_unit)
        layout = " ".join(f"{layer} {length:.2f}" for layer, length in sorted(layers.items()))
        print(f"  {net:34s}{base['total']:9.3f}{eco['total']:9.3f}{sum(base['coupling'].values()):8.3f}"
              f"{sum(eco['coupling'].values()):8.3f}{base['res']:9.1f}{eco['res']:9.1f}  {same}; {layout}; {vias} vias")

    # Coupling partners that changed
    print(f"\ncoupling that changed by more than {args.coupling_min} fF (partner, base, eco; * touched)")
    for net in nets:
        base = base_spef.get(net)
        eco = eco_spef.get(net)
        if base is None or eco is None:
            continue
        partners = sorted(set(base["coupling"]) | set(eco["coupling"]))
        rows = []
        for partner in partners:
            before = base["coupling"].get(partner, 0.0)
            after = eco["coupling"].get(partner, 0.0)
            if abs(after - before) > args.coupling_min:
                mark = "*" if partner in touched else " "
                rows.append(f"    {mark} {partner:40s}{before:8.3f}{after:8.3f}{after - before:+8.3f}")
        if rows:
            print(f"  {net}  (ground {base['ground']:.3f} -> {eco['ground']:.3f})")
            print("\n".join(rows))

    # Touched nets near each path net, on the same layer, and the same pair's gap in the base
    print(f"\ntouched nets within {args.near} um of a path net on the same layer in eco's DEF"
          f" (gap in eco, least gap on that layer in the base)")

    def gap(first, second, layer):
        gaps = [distance(wire, other) for wire in first for other in second if wire[0] == other[0] == layer]
        return min(gaps) if gaps else None

    found_any = False
    for net in nets:
        wires = segments(eco_def.get(net, []), eco_unit)[0]
        base_wires = segments(base_def.get(net, []), base_unit)[0]
        for name in sorted(touched & set(eco_def)):
            others = segments(eco_def[name], eco_unit)[0]
            layers = {wire[0] for wire in wires} & {other[0] for other in others}
            for layer in sorted(layers):
                after = gap(wires, others, layer)
                if after is None or after > args.near:
                    continue
                before = gap(base_wires, segments(base_def.get(name, []), base_unit)[0], layer)
                before_text = f"{before:7.3f} um" if before is not None else "   none   "
                found_any = True
                print(f"  {net:34s}{name:34s}{layer:4s}{after:7.3f} um {before_text}")
    if not found_any:
        print("  none")

    # Untouched nets whose wiring changed
    changed = sorted(name for name in eco_def if base_def.get(name) != eco_def[name])
    untouched = [name for name in changed if name not in touched]
    print(f"\nnets whose DEF entry differs: {len(changed)}, of them not touched: {len(untouched)}"
          f"{' (' + ', '.join(untouched[:20]) + ')' if untouched else ''}")
    missing = sorted(name for name in base_def if name not in eco_def)
    if missing:
        print(f"nets of the base missing in eco: {len(missing)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="pin file of a report's data path")
    pins.add_argument("report")
    pins.add_argument("out")
    both = commands.add_parser("compare", help="one path's stages and nets in two layouts")
    for name in ("base-report", "eco-report", "base-spef", "eco-spef", "base-def", "eco-def", "touched"):
        both.add_argument(f"--{name}", required=True)
    both.add_argument("--near", type=float, default=2.0, help="um")
    both.add_argument("--coupling-min", type=float, default=0.02, help="fF")
    args = parser.parse_args()
    if args.command == "pins":
        write_pins(args.report, args.out)
    else:
        compare(args)


if __name__ == "__main__":
    main()
