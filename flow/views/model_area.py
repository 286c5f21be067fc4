#!/usr/bin/env python3
# ============================================================================
# model_area.py : block area of the timing models from the LEF outline
# ============================================================================

# The model writer gives the cell less than the outline as its area.
# SoC area accounting reads the model, so the cell's area is set to the
# outline of the LEF abstract. No other line of a model is changed.

import argparse
import re
import sys


def outline_area(lef_path, cell):
    text = open(lef_path).read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(cell), re.escape(cell)), text, re.S | re.M)
    if not macro:
        sys.exit(f"model_area: no MACRO {cell} in {lef_path}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
    if not size:
        sys.exit(f"model_area: no SIZE in MACRO {cell} of {lef_path}")
    return float(size.group(1)) * float(size.group(2))


def set_area(lib_path, cell, area):
    lines = open(lib_path).read().split("\n")
    header = re.compile(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell))
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        sys.exit(f"model_area: {len(starts)} cell groups named {cell} in {lib_path}, expected 1")

    # The cell's own area line is its first attribute line of that name
    # before any nested group opens.
    for index in range(starts[0] + 1, len(lines)):
        line = lines[index]
        if "{" in line:
            break
        match = re.match(r"^(\s*area\s*:\s*)([0-9.eE+-]+)(\s*;\s*)$", line)
        if match:
            old = float(match.group(2))
            lines[index] = f"{match.group(1)}{area:.3f}{match.group(3)}"
            open(lib_path, "w").write("\n".join(lines))
            return old
    sys.exit(f"model_area: no area attribute in cell {cell} of {lib_path}")


def main():
    parser = argparse.ArgumentParser(description="sets each model's cell area to the LEF outline")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    area = outline_area(arguments.lef, arguments.cell)
    for lib in arguments.libs:
        old = set_area(lib, arguments.cell, area)
        print(f"model area: {lib}: {old:.3f} um2 as written, set to the outline's {area:.3f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
