# ============================================================================
# gds_cells.py : GDS cell list against the netlist and the DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# Cells that the DEF places and the netlist leaves out, because they have no
# logic: taps, fillers and decaps.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def netlist_masters(path):
    counts = Counter()
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def def_masters(path):
    counts = Counter()
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="GDS cell list against the netlist and the DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--no-layout", nargs="*", default=[],
                        help="masters that the platform ships without layout")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL  GDS top cells {tops}, expected {args.top} alone")
        sys.exit(1)
    top = layout.cell(args.top)

    placed = Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}

    logic = netlist_masters(args.netlist)
    components = def_masters(args.def_file)
    if not logic or not components:
        print(f"FAIL  no instances read: {sum(logic.values())} in the netlist, {sum(components.values())} in the DEF")
        sys.exit(1)

    faults = []
    for master, count in sorted(logic.items()):
        if components.get(master) != count:
            faults.append(f"{master}: {count} in the netlist, {components.get(master, 0)} in the DEF")
    for master, count in sorted(components.items()):
        if master not in logic and not PHYSICAL_ONLY.match(master):
            faults.append(f"{master}: {count} in the DEF, none in the netlist, and not a physical-only cell")
        if placed.get(master) != count:
            faults.append(f"{master}: {count} in the DEF, {placed.get(master, 0)} in the GDS")
    others = sorted(name for name in placed if name not in components and not name.startswith("VIA_"))
    if others:
        faults.append(f"GDS places cells that the DEF does not: {', '.join(others[:5])}")

    without_layout = sorted(master for master in components if master in empty)
    if set(without_layout) != set(args.no_layout):
        faults.append(f"masters without layout {without_layout}, expected {sorted(args.no_layout)}")

    physical = sorted(master for master in components if master not in logic)
    print(f"netlist  {len(logic)} masters, {sum(logic.values())} instances")
    print(f"DEF      {len(components)} masters, {sum(components.values())} instances, "
          f"{len(physical)} physical-only masters with {sum(components[m] for m in physical)} instances")
    print(f"GDS      {len(placed)} cells placed in {args.top}, {sum(placed.values())} instances, "
          f"{sum(1 for name in placed if name.startswith('VIA_'))} of them via cells")
    print(f"no layout: {', '.join(without_layout) if without_layout else 'none'}")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL  {fault}")
        print(f"FAIL  GDS cells: {len(faults)} differences")
        sys.exit(1)
    print(f"PASS  GDS cells: every master of the netlist and the DEF is placed in the GDS as often as the DEF places it, "
          f"and only {', '.join(args.no_layout)} have no layout")


if __name__ == "__main__":
    main()
