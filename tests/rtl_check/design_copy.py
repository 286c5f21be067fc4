#!/usr/bin/env python3
# ============================================================================
# design_copy.py : design file of a patched RTL copy
# ============================================================================

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_copy.py COPY")
    copy = sys.argv[1]
    path = os.path.join(copy, "design.json")
    design = json.load(open(path))

    # The RTL is the copy's, from the project's root. The bench and model
    # stay the release's, which the rtl check does not read.
    design["files"] = [os.path.join(copy, name) for name in design["files"]]
    design["inc"] = [os.path.join(copy, name) for name in design["inc"]]
    missing = [name for name in design["files"] + design["inc"] if not os.path.exists(name)]
    if missing:
        sys.exit(f"design_copy: {missing[0]} is named by the copy's design file and is missing")

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_copy: {len(design['files'])} RTL files in {copy}")


if __name__ == "__main__":
    main()
