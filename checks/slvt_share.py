#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a placed or final DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter

SHARE_LIMIT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Taps, fill and decap carry a flavour suffix but no logic, and a final
# layout holds thousands of RVT fill cells, so they are left out of both
# counts.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"check-slvt: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.def_file).read().splitlines()
    except OSError as error:
        fail(f"the DEF cannot be read ({error})")

    # Components
    flavours = Counter()
    physical = 0
    other = 0
    declared = None
    inside = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            declared = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if inside and words[0] == "-" and len(words) >= 3:
            master = words[2]
            if PHYSICAL.match(master):
                physical += 1
                continue
            match = FLAVOUR.search(master)
            if match:
                flavours[match.group(1)] += 1
            else:
                other += 1
    if declared is None:
        fail(f"{args.def_file} has no COMPONENTS section")
    counted = sum(flavours.values()) + physical + other
    if counted != declared:
        fail(f"{counted} components read of the {declared} that the DEF declares")

    cells = sum(flavours.values())
    if cells == 0:
        fail("no standard cell with a threshold flavour was found")
    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= SHARE_LIMIT else "FAIL"
    print(f"{verdict}  SLVT {flavours['SL']} of {cells} cells ({share:.1f}%), limit {SHARE_LIMIT:.0f}%")
    print(f"      LVT {flavours['L']}, RVT {flavours['R']}, "
          f"{physical} physical-only cells and {other} macros left out")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
