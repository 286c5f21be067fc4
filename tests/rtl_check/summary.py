#!/usr/bin/env python3
# ============================================================================
# summary.py : verdict and figures of one rtl check run
# ============================================================================

import argparse
import json
import os
import re
import sys


def fail(run, message):
    print(f"{run}: {message}")
    sys.exit(1)


def number(text):
    return int(text.replace(",", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, help="the run's out folder")
    parser.add_argument("--log", required=True, help="the run's log, ending in a 'seconds N' line")
    parser.add_argument("--table", required=True, help="file for the summary line")
    args = parser.parse_args()

    path = os.path.join(args.out, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(args.run, f"no readable report ({error})")
    check = report.get("checks", {}).get("rtl")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(args.run, f"the rtl check has no verdict in {path}")

    wall = None
    for line in open(args.log):
        if line.startswith("seconds "):
            wall = int(line.split()[1])
    if wall is None:
        fail(args.run, f"{args.log} has no 'seconds' line")

    # Figures from the items' and notes' text; a figure that no line gives
    # stays 'not read'.
    figures = {key: "not read" for key in
               ("proved", "registers", "differ", "random_points", "differences", "rtl_unpaired", "netlist_unpaired")}
    patterns = [
        (r"^(\d+) of (\d+) registers' next states proved", ("proved", "registers")),
        (r"^(\d+) of (\d+) registers' next states differ", ("differ", "registers")),
        (r"^(\d+) differences from the RTL in", ("differences",)),
        (r"^not a full proof: (\d+) of \d+ compare points rest on", ("random_points",)),
        (r"^(\d+) registers of the RTL have no partner", ("rtl_unpaired",)),
        (r"^(\d+) registers of the final netlist have no partner", ("netlist_unpaired",)),
    ]
    texts = [item["text"] for item in check.get("items", [])] + check.get("notes", [])
    for text in texts:
        for pattern, keys in patterns:
            match = re.match(pattern, text)
            if match:
                for key, value in zip(keys, match.groups()):
                    figures[key] = str(number(value))

    # points.txt lists every point that is not proved, by kind
    points = {"undecided": 0, "unmatched": 0, "only": 0}
    points_path = os.path.join(args.out, "rtl", "points.txt")
    if not os.path.exists(points_path):
        fail(args.run, f"{points_path} is missing")
    for line in open(points_path):
        kind = line.split(" ", 1)[0]
        if kind not in points:
            fail(args.run, f"unread line in {points_path}: {line.strip()}")
        points[kind] += 1

    readings = sorted(name for name in os.listdir(os.path.join(args.out, "rtl"))
                      if os.path.isdir(os.path.join(args.out, "rtl", name)))
    optimised = "yes" if any(name.endswith("-optimised") for name in readings) else "no"

    line = (f"{args.run} {check['status'].upper()} check_s={check.get('seconds')} wall_s={wall} "
            f"registers={figures['registers']} proved={figures['proved']} differ={figures['differ']} "
            f"random_points={figures['random_points']} differences={figures['differences']} "
            f"unpaired_rtl={figures['rtl_unpaired']} unpaired_netlist={figures['netlist_unpaired']} "
            f"points_undecided={points['undecided']} points_unmatched={points['unmatched']} "
            f"points_only={points['only']} optimised_reading={optimised}")
    with open(args.table, "w") as handle:
        handle.write(line + "\n")
    print(line)


if __name__ == "__main__":
    main()
