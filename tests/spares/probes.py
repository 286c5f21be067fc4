#!/usr/bin/env python3
# ============================================================================
# probes.py : bad spare layouts that the floorplan check must fail
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow")
CHECK = os.path.join(FLOW_DIR, "check_floorplan.py")
sys.path.insert(0, FLOW_DIR)
import check_floorplan  # noqa: E402

ITEMS = {"spare cells", "spare clusters", "spare grid", "spare reach", "spare register group", "driven inputs",
         "spare clocks"}


def rewrite(source, target, keep_component, edit_net):
    """Copy of a DEF with some components left out and the net statements edited."""
    with open(source) as lines, open(target, "w") as out:
        section, statement, kept = None, [], []
        for line in lines:
            words = line.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "NETS"):
                    section, kept = words[0], []
                else:
                    out.write(line)
                continue
            if words[:2] == ["END", section]:
                out.write(f"{section} {len(kept)} ;\n")
                out.writelines(kept)
                out.write(line)
                section = None
                continue
            statement.append(line)
            if words and words[-1] == ";":
                text = "".join(statement)
                statement = []
                name = text.split()[1]
                if section == "COMPONENTS":
                    if keep_component(name):
                        kept.append(text)
                else:
                    text = edit_net(name, text)
                    if text:
                        kept.append(text)


def run_check(def_file, arguments, report):
    command = [sys.executable, CHECK, "--spares-only", "--def", def_file, "--config", arguments.config,
               *[f"--setting={setting}" for setting in arguments.setting],
               "--report", report] + [word for lef in arguments.lef for word in ("--lef", lef)]
    return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def main():
    parser = argparse.ArgumentParser(description="Runs the spare items on the placed DEF and on two bad copies of it.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF with spare clusters")
    parser.add_argument("--config", required=True, help="flow settings with the spare settings")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell sizes, repeated")
    parser.add_argument("--out", required=True, help="folder for the bad DEFs and the reports")
    parser.add_argument("--cluster", type=int, default=40, help="number of the cluster to remove")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a check limit that the flow settings do not hold, repeated")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()

    # Clock gate and spare flop of the gated copy
    library = check_floorplan.read_lefs(arguments.lef)
    design = check_floorplan.read_def(arguments.def_file)
    settings = check_floorplan.read_config(arguments.config)
    components = design["components"]
    pin_net, drivers = check_floorplan.connectivity(design, library["outputs"])
    clock = settings.get("SPARE_CLOCK")
    first_base = int(settings.get("SPARE_REGISTER_CLUSTERS", "0"))
    flops = sorted(name for name, component in components.items()
                   if name.startswith(f"spare_c{first_base:02d}_") and component["master"].startswith("SDF"))
    gates = sorted(name for name, component in components.items() if component["master"].startswith("ICG")
                   and check_floorplan.clock_source(pin_net.get((name, "CLK")), pin_net, drivers, components,
                                                    False)[0] == clock and pin_net.get((name, "GCLK")))
    removed = f"spare_c{arguments.cluster:02d}_"
    if not clock or not flops or not gates or not any(name.startswith(removed) for name in components):
        print(f"spare probes: the DEF lacks a {removed}* cluster, a spare flop of c{first_base:02d} "
              f"or a clock gate on {clock}")
        print("spare probes: 0 passed, 3 failed")
        return 1
    flop, gate = flops[0], gates[0]
    gated_net = pin_net[(gate, "GCLK")]
    # Each of the three runs below reads the DEF into memory of its own.
    del design, pin_net, drivers

    # One cluster removed, with its own nets and its pins on other nets
    pin_pattern = re.compile(r"\( " + re.escape(removed) + r"\S+ \S+ \)\s*")
    missing_def = os.path.join(arguments.out, "missing_cluster.def")
    rewrite(arguments.def_file, missing_def, lambda name: not name.startswith(removed),
            lambda name, text: None if name.startswith(removed) else pin_pattern.sub("", text))

    # One spare flop clocked from a clock gate's output
    flop_pattern = re.compile(r"\( " + re.escape(flop) + r" CLK \)\s*")
    gated_def = os.path.join(arguments.out, "gated_clock.def")
    moves = []

    def move_clock(name, text):
        text = flop_pattern.sub("", text)
        if name == gated_net:
            text = text.replace(f"- {name} ", f"- {name} ( {flop} CLK ) ", 1)
            moves.append(name)
        return text

    rewrite(arguments.def_file, gated_def, lambda name: True, move_clock)
    if moves != [gated_net]:
        print(f"spare probes: {gated_net} was not found in the NETS section")
        print("spare probes: 0 passed, 3 failed")
        return 1

    # Runs, side by side
    probes = [
        ("placed", arguments.def_file, set(), "the placed DEF as it is"),
        ("missing cluster", missing_def, {"spare clusters", "spare grid"}, f"{removed}* and its nets removed"),
        ("gated clock", gated_def, {"spare clocks"}, f"{flop} CLK on {gated_net}, the GCLK of {gate}"),
    ]
    runs = [run_check(def_file, arguments, os.path.join(arguments.out, name.replace(" ", "_") + ".txt"))
            for name, def_file, _, _ in probes]
    passed = failed = 0
    for (name, _, wanted, change), run in zip(probes, runs):
        output, _ = run.communicate()
        results = {}
        for line in output.splitlines():
            match = re.match(r"(PASS|FAIL)  (.{22}) (.*)", line)
            if match:
                results[match.group(2).strip()] = (match.group(1), match.group(3))
        closed = re.search(r"^check_floorplan: \d+ passed, \d+ failed$", output, re.MULTILINE) is not None
        failing = {item for item, (verdict, _) in results.items() if verdict == "FAIL"}
        if wanted:
            good = closed and run.returncode == 1 and wanted <= failing
        else:
            good = closed and run.returncode == 0 and not failing and ITEMS <= set(results)
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:<16} {change}; "
              + (f"failed {', '.join(sorted(failing))}" if failing else f"{len(results)} items passed")
              + ("" if closed else "; the check did not finish"))
        for item in sorted(failing):
            print(f"      {item}: {results[item][1][:300]}")
    print(f"spare probes: {time.time() - start:.0f} s")
    print(f"spare probes: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
