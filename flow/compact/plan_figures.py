#!/usr/bin/env python3
# ============================================================================
# plan_figures.py : floorplan regions, their cells and pins per edge
# ============================================================================

# Reads a placed DEF and prints the macro columns and rows, the regions
# between them with their free area and the standard-cell area that the
# placer put there by unit, and the signal pins of each die edge against its
# length. The datasheet's floorplan figures of the compact derivative come
# from this report.

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import BANK_MACRO, STORE_MACRO, read_def, read_lefs  # noqa: E402

# Units shown by name; other cells count under their top-level instance
UNIT_DEPTH = {"u_match": 2, "u_fit": 1}


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    depth = UNIT_DEPTH.get(parts[0], 1)
    if len(parts) <= depth:
        return "(top)"
    unit = ".".join(parts[:depth])
    if unit.startswith("u_match.g_lane"):
        return "u_match.g_lane[*]"
    return unit


def main():
    parser = argparse.ArgumentParser(description="Prints floorplan regions, their cells and the pins per edge.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell sizes, repeated")
    parser.add_argument("--core", required=True, help="core area as x0 y0 x1 y1 in um")
    parser.add_argument("--halo", type=float, default=1.0, help="macro halo in um")
    args = parser.parse_args()

    sizes, _ = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    core = [float(value) for value in args.core.split()]

    macros = []
    for name, component in design["components"].items():
        if component["master"] in (STORE_MACRO, BANK_MACRO):
            width, height = sizes[component["master"]]
            x, y = component["x"] / units, component["y"] / units
            macros.append((component["master"], x, y, x + width, y + height, name))
    stores = sorted(m for m in macros if m[0] == STORE_MACRO)
    banks = sorted(m for m in macros if m[0] == BANK_MACRO)
    if len(stores) != 2 or len(banks) != 8:
        raise SystemExit(f"plan_figures: expected 2 {STORE_MACRO} and 8 {BANK_MACRO}")
    centre_y = (core[1] + core[3]) / 2
    south = sorted((m for m in banks if m[2] < centre_y), key=lambda m: m[1])
    north = sorted((m for m in banks if m[2] > centre_y), key=lambda m: m[1])
    south_top = max(m[4] for m in south)
    north_bottom = min(m[2] for m in north)
    banks_x0, banks_x1 = min(m[1] for m in banks), max(m[3] for m in banks)

    # Regions as boxes; a cell counts in the first box that holds its centre
    regions = [("west column", [(core[0], core[1], stores[0][1], core[3])])]
    regions.append(("feature store", [(stores[0][1], core[1], stores[1][3], core[3])]))
    for label, row, y0, y1 in (("north", north, north_bottom, core[3]), ("south", south, core[1], south_top)):
        for pair in range(2):
            left, right = row[2 * pair], row[2 * pair + 1]
            regions.append((f"{label} channel {pair}", [(left[3], y0, right[1], y1)]))
        gaps = [(row[index][3], y0, row[index + 1][1], y1) for index in (1,) if row[2][1] - row[1][3] > 0.01]
        if gaps:
            regions.append((f"{label} gap", gaps))
    regions.append(("centre", [(banks_x0, south_top, banks_x1, north_bottom)]))
    regions.append(("east column", [(banks_x1, core[1], core[2], core[3])]))

    def overlap(box, other):
        width = min(box[2], other[2]) - max(box[0], other[0])
        height = min(box[3], other[3]) - max(box[1], other[1])
        return max(0.0, width) * max(0.0, height)

    def free_area(boxes):
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        for macro in macros:
            haloed = (macro[1] - args.halo, macro[2] - args.halo, macro[3] + args.halo, macro[4] + args.halo)
            area -= sum(overlap(box, haloed) for box in boxes)
        return area

    cell_area = defaultdict(lambda: defaultdict(float))
    unplaced = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master in (STORE_MACRO, BANK_MACRO) or master not in sizes or component["x"] is None:
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        x = component["x"] / units + width / 2
        y = component["y"] / units + height / 2
        for label, boxes in regions:
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
                cell_area[label][unit_of(name)] += width * height
                break
        else:
            unplaced += width * height

    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {(core[2] - core[0]) * (core[3] - core[1]):.1f} um2")
    print(f"feature store column x {stores[0][1]:.3f} to {stores[1][3]:.3f} um, y {stores[0][2]:.3f} to {stores[0][4]:.3f} um,"
          f" channel {stores[1][1] - stores[0][3]:.3f} um")
    print(f"bank rows x {banks_x0:.3f} to {banks_x1:.3f} um, south y to {south_top:.3f} um, north y from {north_bottom:.3f} um,"
          f" centre height {north_bottom - south_top:.3f} um")
    print(f"macros span x {stores[0][1]:.3f} to {banks_x1:.3f} um ({banks_x1 - stores[0][1]:.3f} of {core[2] - core[0]:.3f} um)")
    print()
    print(f"{'region':<18} {'free um2':>9} {'cells um2':>9} {'density':>8}  largest units (um2)")
    total_free = total_cells = 0.0
    for label, boxes in regions:
        free = free_area(boxes)
        cells = sum(cell_area[label].values())
        total_free += free
        total_cells += cells
        top = sorted(cell_area[label].items(), key=lambda item: -item[1])[:4]
        names = ", ".join(f"{unit} {area:.0f}" for unit, area in top)
        print(f"{label:<18} {free:9.1f} {cells:9.1f} {100 * cells / free if free else 0:7.1f}%  {names}")
    print(f"{'total':<18} {total_free:9.1f} {total_cells:9.1f} {100 * total_cells / total_free:7.1f}%")
    if unplaced:
        print(f"outside every region: {unplaced:.1f} um2")
    print()

    die = design["die"]
    die = [value / units for value in die]
    edges = {"west": die[3] - die[1], "east": die[3] - die[1], "south": die[2] - die[0], "north": die[2] - die[0]}
    counts = defaultdict(int)
    spans = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        x, y = pin["x"] / units, pin["y"] / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        counts[edge] += 1
        spans[edge].append(y if edge in ("west", "east") else x)
    print(f"{'edge':<6} {'length um':>9} {'pins':>5} {'um per pin':>10} {'span um':>16}")
    for edge in ("west", "north", "south", "east"):
        count = counts[edge]
        span = f"{min(spans[edge]):.2f}-{max(spans[edge]):.2f}" if count else "-"
        per_pin = f"{edges[edge] / count:.3f}" if count else "-"
        print(f"{edge:<6} {edges[edge]:9.3f} {count:5d} {per_pin:>10} {span:>16}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
