#!/usr/bin/env python3
# ============================================================================
# splice.py : routed wiring of ECO 2's nets into the patched DEF
# ============================================================================

import argparse
import re
import sys


def net_entries(path):
    """The text of each regular net's entry, by name, and the file's lines."""
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice: {path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        found = re.match(r"\s*- (\S+)", line)
        if found:
            current = found.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"splice: unread line in the NETS section of {path}: {line}")
        entries[current].append(line)
    return lines, start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the new connections, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session, touched nets routed")
    parser.add_argument("--touched", required=True, help="names of the touched nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.split()[0] for line in open(args.touched) if line.strip()]
    lines, start, end, entries, order = net_entries(args.patched)
    _, _, _, routed, _ = net_entries(args.routed)

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]") if name not in entries else name

    spliced = 0
    for name in touched:
        key = name if name in entries else escaped(name)
        if key not in entries:
            sys.exit(f"splice: net {name} is not in {args.patched}")
        if key not in routed:
            sys.exit(f"splice: net {name} is not routed in {args.routed}")
        old_pins = sorted(re.findall(r"\( (\S+ \S+) \)", " ".join(entries[key]).split("+")[0]))
        new_pins = sorted(re.findall(r"\( (\S+ \S+) \)", " ".join(routed[key]).split("+")[0]))
        if old_pins != new_pins:
            sys.exit(f"splice: net {name} connects other pins in the two DEFs")
        # A net left with its driver alone has nothing to route
        if len(new_pins) > 1 and not any(re.search(r"\+ ROUTED|\+ FIXED", line) for line in routed[key]):
            sys.exit(f"splice: net {name} has no wiring in {args.routed}")
        entries[key] = routed[key]
        spliced += 1

    body = [line for name in order for line in entries[name]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"splice: wiring of {spliced} nets put into {args.out}")


if __name__ == "__main__":
    main()
