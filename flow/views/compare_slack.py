# ============================================================================
# compare_slack.py : slack of the test top against the flat block
# ============================================================================

import argparse
import csv
import re
import sys

GROUP = re.compile(r"^slack\s+(\S+)\s+(in|out)\s+(\d+) ports\s+setup (\S+)\s+hold (\S+)")
WORST = re.compile(r"^worst\s+setup (\S+)\s+hold (\S+)")
PERIOD = re.compile(r"^period\s+slack (\S+)")


def read(path):
    groups, worst, period = {}, None, None
    for line in open(path):
        match = GROUP.match(line)
        if match:
            groups[(match.group(1), match.group(2))] = (int(match.group(3)), match.group(4), match.group(5))
        match = WORST.match(line)
        if match:
            worst = (float(match.group(1)), float(match.group(2)))
        match = PERIOD.match(line)
        if match:
            period = match.group(1)
    return groups, worst, period


def number(value):
    return None if value == "none" else float(value)


def main():
    parser = argparse.ArgumentParser(description="slack of the test top against the flat block")
    parser.add_argument("--dir", required=True, help="folder of the read-back logs")
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--tolerance", type=float, required=True, help="ps, top against flat")
    parser.add_argument("--signoff-csv", required=True, help="figures of the last whole sign-off run")
    parser.add_argument("--name", required=True, help="configuration whose rows of the figures are read")
    parser.add_argument("--signoff-tolerance", type=float, required=True, help="ps, flat against sign-off")
    args = parser.parse_args()

    faults = []
    flat_worst = {}
    for run in args.runs:
        flat_groups, worst, _ = read(f"{args.dir}/flat_{run}.log")
        top_groups, _, period = read(f"{args.dir}/top_{run}.log")
        if not flat_groups or worst is None or not top_groups or period is None:
            faults.append(f"{run}: a log lacks its figures")
            continue
        flat_worst[run] = worst
        print(f"{run}")
        print(f"  {'group':<11} {'dir':<4} {'ports':>5}  {'setup flat':>10} {'top':>8}  {'hold flat':>10} {'top':>8}")
        for key in sorted(set(flat_groups) | set(top_groups)):
            if key not in flat_groups or key not in top_groups:
                faults.append(f"{run}: group {key[0]} {key[1]} is missing in one of the two")
                continue
            count, flat_setup, flat_hold = flat_groups[key]
            top_count, top_setup, top_hold = top_groups[key]
            marks = ""
            for side, flat, top in (("setup", flat_setup, top_setup), ("hold", flat_hold, top_hold)):
                if (flat == "none") != (top == "none"):
                    faults.append(f"{run}: {key[0]} {key[1]} {side} flat {flat}, top {top}")
                    marks += " *"
                elif flat != "none" and abs(number(flat) - number(top)) > args.tolerance:
                    faults.append(f"{run}: {key[0]} {key[1]} {side} flat {flat}, top {top}")
                    marks += " *"
            if count != top_count:
                faults.append(f"{run}: {key[0]} {key[1]} has {count} ports flat, {top_count} in the top")
            print(f"  {key[0]:<11} {key[1]:<4} {count:>5}  {flat_setup:>10} {top_setup:>8}  {flat_hold:>10} {top_hold:>8}{marks}")

        # The model holds the block's own paths only as a minimum period.
        setups = [number(value[1]) for value in top_groups.values() if value[1] != "none"]
        if period != "none":
            setups.append(float(period))
        top_worst = min(setups)
        print(f"  worst setup: flat {worst[0]:.1f}, top {top_worst:.1f} (minimum period slack {period})")
        if abs(worst[0] - top_worst) > args.tolerance:
            faults.append(f"{run}: worst setup flat {worst[0]:.1f}, top {top_worst:.1f}")

    # The flat figures of the functional mode against the last sign-off
    # The file holds the rows of every configuration; only this one's count.
    figures = {row["figure"]: float(row["value"]) for row in csv.DictReader(open(args.signoff_csv))
               if row["name"] == args.name}
    for label, run, index, figure in (("setup at SS", "func_ss", 0, "setup_slack_ns"),
                                      ("hold at FF", "func_ff", 1, "hold_slack_ns")):
        if run not in flat_worst or figure not in figures:
            faults.append(f"sign-off {label}: {run} or {figure} is missing")
            continue
        signoff = figures[figure] * 1000
        flat = flat_worst[run][index]
        verdict = "within" if abs(flat - signoff) <= args.signoff_tolerance else "outside"
        print(f"sign-off {label}: flat {flat:.1f} ps, sign-off {signoff:.1f} ps, {verdict} {args.signoff_tolerance:g} ps")
        if verdict == "outside":
            faults.append(f"sign-off {label}: flat {flat:.1f}, sign-off {signoff:.1f}")

    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        sys.exit(1)
    print(f"PASS  slack: every port group of the top within {args.tolerance:g} ps of the flat block in "
          f"{len(args.runs)} runs, the flat block within {args.signoff_tolerance:g} ps of sign-off")


if __name__ == "__main__":
    main()
