#!/usr/bin/env python3
# ============================================================================
# outline.py : outline of the compact derivative from its SoC slot
# ============================================================================

# The slot holds a die of at most SLOT_UM2 near ASPECT:1. The core stands
# MARGIN inside the die. Its width is a whole number of WIDTH_STEP (four
# sites), and its height a whole number of HEIGHT_STEP (the step that the
# rows and the M4 tracks share) plus HEIGHT_OFFSET, so that both bank rows
# sit flush with the core edges with their pins on track, as in the release.
# For each height on that grid the widest core that fits the slot is taken,
# and of those the one whose core aspect is nearest ASPECT, which is how the
# release's outline rule and the floorplan check measure the aspect.
#
# Prints the outline and the candidates next to it; with --config it holds
# DIE_AREA and CORE_AREA of a flow configuration against the derivation and
# fails on a difference.

import argparse
import math
import re
import sys

SLOT_UM2 = 38800.0
ASPECT = 1.3
MARGIN = 2.16
WIDTH_STEP = 0.216
HEIGHT_STEP = 2.16
HEIGHT_OFFSET = 1.08


def candidates(slot, margin):
    found = []
    rows = 1
    while True:
        core_height = rows * HEIGHT_STEP + HEIGHT_OFFSET
        die_height = core_height + 2 * margin
        steps = math.floor((slot / die_height - 2 * margin) / WIDTH_STEP + 1e-9)
        if steps <= 0:
            break
        core_width = steps * WIDTH_STEP
        found.append((core_width, core_height))
        rows += 1
    return found


def derive(slot=SLOT_UM2, aspect=ASPECT, margin=MARGIN):
    found = candidates(slot, margin)
    best = min(found, key=lambda size: (abs(size[0] / size[1] - aspect), -size[0] * size[1]))
    return best, found


def outline_strings(core_width, core_height, margin=MARGIN):
    die = f"0 0 {core_width + 2 * margin:.3f} {core_height + 2 * margin:.3f}"
    core = f"{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}"
    return die, core


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Derives the compact derivative's outline from its SoC slot.")
    parser.add_argument("--config", help="flow configuration whose DIE_AREA and CORE_AREA are held against it")
    args = parser.parse_args()

    (core_width, core_height), found = derive()
    die, core = outline_strings(core_width, core_height)
    die_width, die_height = core_width + 2 * MARGIN, core_height + 2 * MARGIN
    print(f"outline: slot {SLOT_UM2:.0f} um2 near {ASPECT}:1, core {MARGIN} um inside the die")
    for width, height in found:
        ratio = width / height
        if abs(ratio - ASPECT) > 0.1:
            continue
        mark = "*" if (width, height) == (core_width, core_height) else " "
        print(f"outline: {mark} core {width:8.3f} x {height:8.3f} um ({ratio:.4f}:1, {width * height:9.1f} um2), "
              f"die {width + 2 * MARGIN:8.3f} x {height + 2 * MARGIN:8.3f} um "
              f"({(width + 2 * MARGIN) / (height + 2 * MARGIN):.4f}:1, {(width + 2 * MARGIN) * (height + 2 * MARGIN):9.1f} um2)")
    print(f"outline: DIE_AREA = {die}, CORE_AREA = {core} "
          f"(die {die_width * die_height:.1f} um2, core {core_width * core_height:.1f} um2)")

    if args.config:
        settings = read_config(args.config)
        wanted = {"DIE_AREA": die, "CORE_AREA": core}
        wrong = []
        for name, value in wanted.items():
            given = settings.get(name)
            if given is None:
                wrong.append(f"{name} is not set")
                continue
            numbers = [float(item) for item in given.split()]
            expected = [float(item) for item in value.split()]
            if len(numbers) != 4 or any(abs(a - b) > 0.0005 for a, b in zip(numbers, expected)):
                wrong.append(f"{name} is {given}, the derivation gives {value}")
        if wrong:
            for line in wrong:
                print(f"FAIL outline: {args.config}: {line}")
            return 1
        print(f"PASS outline: {args.config} holds the derived outline, {die_width * die_height:.1f} um2 within the slot's {SLOT_UM2:.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
