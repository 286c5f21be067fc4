# ============================================================================
# top_constraints.py : port budgets of the specification for the test top
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

# Each port of the block is driven or loaded by the top's port of the same
# name. The SoC's registers at the far end are virtual clocks whose latency
# is the arrival at the block's reference pin, since the budgets count from
# it: the late arrival on setup paths and the early one on hold paths, as
# the block's own timing takes a reference pin. A capturing clock takes its
# -min latency for setup, so the output clocks carry the two swapped.
DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(.+)\}\]$")
REFERENCE = re.compile(r"^reference\s+(\S+)\s+early (\S+)\s+late (\S+)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def merged(base, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merged(base[key], value)
        elif isinstance(value, list) and isinstance(base.get(key), list):
            base[key] = base[key] + value
        else:
            base[key] = value
    return base


# A limits file may include others, as the sign-off command reads it: their
# tables come first, and the file's own entries are added to them.
def load_limits(path):
    own = tomllib.load(open(path, "rb"))
    includes = own.pop("include", [])
    limits = {}
    for name in [includes] if isinstance(includes, str) else includes:
        merged(limits, load_limits(name))
    return merged(limits, own)


def first_match(entries, port, mode, key):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and mode in entry.get("modes", [mode]) and any(fnmatch.fnmatch(port, name) for name in names):
            return entry[key]
    return None


def main():
    parser = argparse.ArgumentParser(description="constraints of the test top")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", required=True, help="the block's hand-off SDC of the mode")
    parser.add_argument("--flat", required=True, help="output of the flat read-back of the mode and corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limits = load_limits(args.limits)
    clocks = limits["timing"]["clock"]
    ports = limits["timing"]["port"]

    references = {}
    for line in open(args.flat):
        match = REFERENCE.match(line)
        if match:
            references[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    delays = {}
    for line in open(args.sdc):
        match = DELAY.match(line.strip())
        if match:
            kind, value, clock, side, port = match.groups()
            delays.setdefault((kind, port), {})[side] = (clock, float(value))
    if not delays or set(references) != {"clk", "lite_clk"}:
        fail(f"{len(delays)} port delays in {args.sdc}, references for {sorted(references)}")

    lines = []
    periods = {}
    for name in ("clk", "lite_clk"):
        period = first_match(clocks, name, args.mode, "period_ns")
        setup_hold = first_match(clocks, name, args.mode, "uncertainty_ns")
        if period is None or setup_hold is None:
            fail(f"no period or uncertainty for {name} in mode {args.mode}")
        periods[name] = period * 1000
        early, late = references[name]
        lines += [f"create_clock -name {name} -period {periods[name]:.3f} [get_ports {name}]",
                  f"set_propagated_clock [get_clocks {name}]",
                  f"create_clock -name soc_{name}_input -period {periods[name]:.3f}",
                  f"set_clock_latency -min {early:.3f} [get_clocks soc_{name}_input]",
                  f"set_clock_latency -max {late:.3f} [get_clocks soc_{name}_input]",
                  f"create_clock -name soc_{name}_output -period {periods[name]:.3f}",
                  f"set_clock_latency -min {late:.3f} [get_clocks soc_{name}_output]",
                  f"set_clock_latency -max {early:.3f} [get_clocks soc_{name}_output]"]
    hold, setup = setup_hold
    lines += [f"set_clock_uncertainty -setup {setup * 1000:.3f} [all_clocks]",
              f"set_clock_uncertainty -hold {hold * 1000:.3f} [all_clocks]"]

    # The model's setup and hold arcs carry the block's 5% OCV, its delay
    # arcs do not, so the top derates delays as the SoC does.
    lines += ["set_timing_derate -early -cell_delay 0.95",
              "set_timing_derate -late  -cell_delay 1.05",
              "set_timing_derate -early -net_delay  0.95",
              "set_timing_derate -late  -net_delay  1.05"]

    driver = first_match(ports, "*", args.mode, "driver")
    load = first_match(ports, "*", args.mode, "load_ff")
    lines += [f"set_driving_cell -lib_cell {driver} -pin Y [all_inputs]",
              f"set_load {load} [all_outputs]"]
    if args.mode == "func":
        lines.append("set_case_analysis 0 [get_ports scan_en]")

    # Budgets from the limits, each checked against the block's own SDC
    mismatches = []
    for (kind, port), sides in sorted(delays.items()):
        clock = sides["max"][0]
        absolute = first_match(ports, port, args.mode, f"{kind}_ns")
        share = first_match(ports, port, args.mode, f"{kind}_pct")
        if absolute is not None:
            low, high = absolute[0] * 1000, absolute[1] * 1000
        elif share is not None:
            low, high = share[0] / 100 * periods[clock], share[1] / 100 * periods[clock]
        else:
            fail(f"no budget for {kind} {port} in mode {args.mode}")
        if abs(sides["max"][1] - high) > 0.01 or abs(sides["min"][1] - low) > 0.01:
            mismatches.append(f"{port} {sides['min'][1]}/{sides['max'][1]} against {low:.3f}/{high:.3f}")
        lines += [f"set_{kind}_delay -clock soc_{clock}_{kind} -max {high:.3f} [get_ports {{{port}}}]",
                  f"set_{kind}_delay -clock soc_{clock}_{kind} -min {low:.3f} [get_ports {{{port}}}]"]
    if mismatches:
        fail(f"{len(mismatches)} port delays of {args.sdc} differ from the limits: {'; '.join(mismatches[:3])}")

    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"top constraints: {len(delays)} port delays, each equal to its budget in the limits")


if __name__ == "__main__":
    main()
