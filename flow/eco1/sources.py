#!/usr/bin/env python3
# ============================================================================
# sources.py : design file of the patched copy, and its cases
# ============================================================================

import argparse
import filecmp
import json
import os
import sys


def fail(message):
    print(f"eco1-sources: {message}")
    sys.exit(1)


def prefixed(copy, path):
    return os.path.join(copy, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--release-cases", required=True)
    args = parser.parse_args()

    # Paths of the copy's design file count from the project's root, where
    # the sign-off command and the bench run.
    path = os.path.join(args.copy, "design.json")
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read ({error})")
    design["files"] = [prefixed(args.copy, name) for name in design["files"]]
    design["inc"] = [prefixed(args.copy, name) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(args.copy, name) for name in bench[key]]
    design["model"] = prefixed(args.copy, design["model"])
    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(name):
            fail(f"{name} is named by the copy's design file and is missing")
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # The copy's model writes every release case again: each release file
    # must come out unchanged, and only new files may be added.
    copy_cases = os.path.join(args.copy, "tests", "cases")
    changed, added = [], []
    for folder, _, names in os.walk(args.release_cases):
        for name in names:
            release = os.path.join(folder, name)
            mine = os.path.join(copy_cases, os.path.relpath(release, args.release_cases))
            if not os.path.exists(mine) or not filecmp.cmp(release, mine, shallow=False):
                changed.append(os.path.relpath(release, args.release_cases))
    for folder, _, names in os.walk(copy_cases):
        for name in names:
            mine = os.path.join(folder, name)
            if not os.path.exists(os.path.join(args.release_cases, os.path.relpath(mine, copy_cases))):
                added.append(os.path.relpath(mine, copy_cases))
    if changed:
        fail(f"the patched model changes {len(changed)} release case files, for example {changed[0]}")
    print(f"eco1-sources: {len(design['files'])} RTL files, release cases unchanged, {len(added)} case files added")


if __name__ == "__main__":
    main()
