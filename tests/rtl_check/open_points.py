#!/usr/bin/env python3
# ============================================================================
# open_points.py : proof steps of an rtl check, from its snapshots
# ============================================================================

# A step's points are its miter's outputs. An output that the step reduced
# to constant 0 is proved, one with a counterexample is disproved, and any
# other is left open. The miters carry no names, so points are only counted.

import os
import re
import sys


def aig_header(path):
    with open(path, "rb") as handle:
        fields = handle.readline().split()
    if len(fields) < 6 or fields[0] not in (b"aig", b"aag"):
        raise ValueError(f"{path} is not an AIGER file")
    return [int(field) for field in fields[1:6]]


def output_literals(path):
    with open(path, "rb") as handle:
        data = handle.read()
    lines = data.split(b"\n")
    _, _, latches, outputs, _ = [int(field) for field in lines[0].split()[1:6]]
    return [int(line) for line in lines[1 + latches:1 + latches + outputs]]


def reading_of(listing, files, stamp):
    # The reading whose script was written last before the miter, of those
    # whose read did not end in an error
    latest = None
    for line in listing.splitlines():
        match = re.match(r"(\S+)\s+\d+\s+\./(read_[^/]+)/read\.ys$", line)
        if not match or match.group(1) > stamp:
            continue
        log = os.path.join(files, match.group(2), "read.log")
        if os.path.exists(log) and "ERROR" in open(log, errors="replace").read():
            continue
        if latest is None or match.group(1) > latest[0]:
            latest = (match.group(1), match.group(2))
    return latest[1] if latest else "not read"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: open_points.py SNAPSHOTS")
    root = sys.argv[1]
    snapshots = sorted(name for name in os.listdir(root) if re.match(r"\d{4}_\d{6}$", name))
    if not snapshots:
        sys.exit(f"open_points: no snapshot in {root}")

    steps = []
    seen = set()
    for name in snapshots:
        files = os.path.join(root, name, "files")
        listing = open(os.path.join(root, name, "listing.txt")).read()
        if "points.txt" in listing:
            points_line = [line for line in listing.splitlines() if line.endswith("/points.txt")][0]
            key = ("points", points_line)
            if key not in seen:
                seen.add(key)
                steps.append((name, f"points.txt written ({points_line.split()[1]} bytes)"))
        command = os.path.join(files, "abc.log.cmd")
        cases = os.path.join(files, "abc.cases")
        miter = os.path.join(files, "abc.aig")
        if not (os.path.exists(command) and os.path.exists(miter)):
            continue
        case_text = open(cases).read() if os.path.exists(cases) else ""
        if "# DONE" not in case_text:
            continue
        stamp = [line.split()[0] for line in listing.splitlines() if line.endswith(" ./abc.aig")][0]
        if stamp in seen:
            continue
        seen.add(stamp)
        limit = re.search(r"-C (\d+)", open(command).read())
        _, inputs, _, outputs, ands = aig_header(miter)
        disproved = case_text.count("CEX for output")
        rest = os.path.join(files, "abc.rest.aig")
        if os.path.exists(rest) and aig_header(rest)[3] == outputs:
            proved = sum(1 for literal in output_literals(rest) if literal == 0)
            open_count = str(outputs - proved - disproved)
            proved = str(proved)
        else:
            proved = open_count = "not read"
        steps.append((name, f"{reading_of(listing, files, stamp)} miter written {stamp[:8]}, conflicts {limit.group(1) if limit else 'not read'}: "
                            f"{inputs} inputs, {ands} ANDs, {outputs} points: {proved} proved, "
                            f"{disproved} disproved, {open_count} open"))

    if not steps:
        sys.exit(f"open_points: no finished proof step in {root}")
    first_optimised = next((name for name in snapshots
                            if "-optimised/" in open(os.path.join(root, name, "listing.txt")).read()), None)
    for name, text in steps:
        print(f"{name}  {text}")
    print(f"optimised reading first seen: {first_optimised or 'never'}")


if __name__ == "__main__":
    main()
