#!/usr/bin/env python3
# ============================================================================
# mutants.py : mutants of the 1.2 GHz grade's RTL patch
# ============================================================================

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant changes one line that the grade's RTL patch adds. The line is
# given by its number in the patched file and by its text, and the script
# stops when either no longer matches the patch.
COPY = "reset copy to rst_n"
REVERSE = "rst_n to reset copy"
DROPPED = "reset term dropped"
INVERTED = "condition inverted"
STUCK0 = "operand stuck at 0"
STUCK1 = "operand stuck at 1"
AND_OR = "& to |"
OR_AND = "| to &"

MUTANTS = [
    # number, file, line, text of the line, old, new, kind
    (1, "lom_control.sv", 145, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),
    (2, "lom_control.sv", 164, "assign stall_restart = match_start | ~core_rst_n;", "~core_rst_n", "~rst_n", COPY),

    (3, "lom_feature_outbuf.sv", 101, "assign load_empty        = releasable & ~m_feat_tvalid;",
     "releasable & ~m_feat_tvalid", "releasable | ~m_feat_tvalid", AND_OR),
    (4, "lom_feature_outbuf.sv", 102, "assign load              = load_empty | (releasable & m_feat_tready);",
     "releasable & m_feat_tready", "releasable & 1'b1", STUCK1),
    (5, "lom_feature_outbuf.sv", 105, "assign stored_ready      = releasable ? stored_sent : stored_kept;",
     "releasable ?", "!releasable ?", INVERTED),
    (6, "lom_feature_outbuf.sv", 106, "assign stored_waiting    = load_empty ? stored_sent : stored_kept;",
     "load_empty ?", "1'b0 ?", STUCK0),
    (7, "lom_feature_outbuf.sv", 108, "assign read_slot_ready   = releasable ? read_slot_next : read_slot;",
     "releasable ?", "1'b1 ?", STUCK1),
    (8, "lom_feature_outbuf.sv", 109, "assign read_slot_waiting = load_empty ? read_slot_next : read_slot;",
     "load_empty ?", "!load_empty ?", INVERTED),
    (9, "lom_feature_outbuf.sv", 112, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),
    (10, "lom_feature_outbuf.sv", 121, "read_slot <= m_feat_tready ? read_slot_ready : read_slot_waiting;",
     "m_feat_tready ?", "!m_feat_tready ?", INVERTED),
    (11, "lom_feature_outbuf.sv", 122, "stored    <= m_feat_tready ? stored_ready : stored_waiting;",
     "m_feat_tready ?", "1'b0 ?", STUCK0),
    (12, "lom_feature_outbuf.sv", 165, "assign offer         = releasable & core_rst_n;",
     "releasable & core_rst_n", "releasable", DROPPED),
    (13, "lom_feature_outbuf.sv", 166, "assign offer_empty   = offer & ~m_feat_tvalid;",
     "~m_feat_tvalid", "1'b1", STUCK1),
    (14, "lom_feature_outbuf.sv", 167, "assign last_ready    = offer ? read_last[read_slot] : m_feat_tlast;",
     "offer ?", "!offer ?", INVERTED),
    (15, "lom_feature_outbuf.sv", 168, "assign last_waiting  = offer_empty ? read_last[read_slot] : m_feat_tlast;",
     "offer_empty ?", "1'b0 ?", STUCK0),
    (16, "lom_feature_outbuf.sv", 169, "assign valid_ready   = offer;", "offer", "releasable", DROPPED),
    (17, "lom_feature_outbuf.sv", 170, "assign valid_waiting = m_feat_tvalid | offer;",
     "m_feat_tvalid | offer", "m_feat_tvalid & offer", OR_AND),
    (18, "lom_feature_outbuf.sv", 177, "m_feat_tlast <= m_feat_tready ? last_ready : last_waiting;",
     "m_feat_tready ?", "!m_feat_tready ?", INVERTED),
    (19, "lom_feature_outbuf.sv", 185, "m_feat_tvalid <= m_feat_tready ? valid_ready : valid_waiting;",
     "m_feat_tready ?", "1'b1 ?", STUCK1),
    (20, "lom_feature_outbuf.sv", 209, "assign level_ready = m_feat_tvalid ? level_sent : level_kept;",
     "m_feat_tvalid ?", "1'b1 ?", STUCK1),
    (21, "lom_feature_outbuf.sv", 212, "assign over_ready  = m_feat_tvalid ? over_sent : over_kept;",
     "m_feat_tvalid ?", "!m_feat_tvalid ?", INVERTED),
    (22, "lom_feature_outbuf.sv", 214, "assign over_threshold = m_feat_tready ? over_ready : over_kept;",
     "m_feat_tready ?", "1'b0 ?", STUCK0),
    (23, "lom_feature_outbuf.sv", 217, "if (!core_rst_n) begin", "!core_rst_n", "1'b0", DROPPED),
    (24, "lom_feature_outbuf.sv", 222, "fill_level <= m_feat_tready ? level_ready : level_kept;",
     "m_feat_tready ?", "!m_feat_tready ?", INVERTED),
    (25, "lom_feature_outbuf.sv", 230, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),

    (26, "lom_map_store.sv", 90, "if (!core_rst_n) begin", "!core_rst_n", "1'b0", DROPPED),
    (27, "lom_map_store.sv", 136, "if (!core_rst_n || map_start) begin", "!core_rst_n", "!rst_n", COPY),
    (28, "lom_map_store.sv", 165, "assign counted      = hash_valid & core_rst_n;",
     "hash_valid & core_rst_n", "hash_valid", DROPPED),
    (29, "lom_map_store.sv", 168, "if (!core_rst_n || map_start) begin", "!core_rst_n || ", "", DROPPED),
    (30, "lom_map_store.sv", 179, "end else if (counted) begin", "(counted)", "(hash_valid)", DROPPED),
    (31, "lom_map_store.sv", 193, "end else if (counted && bucket_full) begin",
     "counted && bucket_full", "counted || bucket_full", AND_OR),
    (32, "lom_map_store.sv", 220, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),
    (33, "lom_map_store.sv", 230, "if (!rst_n) begin", "!rst_n", "!core_rst_n", REVERSE),
    (34, "lom_map_store.sv", 231, "map_done <= 1'b0;", "1'b0", "1'b1", STUCK1),
    (35, "lom_map_store.sv", 233, "map_done <= hash_last & core_rst_n;",
     "hash_last & core_rst_n", "hash_last", DROPPED),

    (36, "lom_match.sv", 118, ".core_rst_n      (core_rst_n),", "(core_rst_n)", "(rst_n)", COPY),
    (37, "lom_match.sv", 145, ".rst_n           (core_rst_n),", "(core_rst_n)", "(rst_n)", COPY),
    (38, "lom_match.sv", 177, ".rst_n           (core_rst_n),", "(core_rst_n)", "(rst_n)", COPY),
    (39, "lom_match.sv", 223, ".rst_n        (core_rst_n),", "(core_rst_n)", "(rst_n)", COPY),
    (40, "lom_match.sv", 254, ".rst_n            (core_rst_n),", "(core_rst_n)", "(rst_n)", COPY),

    (41, "lom_selector.sv", 116, "end else if (sel_start) begin", "(sel_start)", "(1'b0)", STUCK0),
    (42, "lom_selector.sv", 117, "accepting <= 1'b1;", "1'b1", "1'b0", STUCK0),
    (43, "lom_selector.sv", 118, "end else if (take & s_pt_tlast) begin", "take & s_pt_tlast", "take | s_pt_tlast",
     AND_OR),
    (44, "lom_selector.sv", 119, "accepting <= ~last_line;", "~last_line", "last_line", INVERTED),
    (45, "lom_selector.sv", 124, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),
    (46, "lom_selector.sv", 142, "if (!core_rst_n) begin", "!core_rst_n", "1'b0", DROPPED),
    (47, "lom_selector.sv", 175, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),
    (48, "lom_selector.sv", 192, "if (!core_rst_n) begin", "!core_rst_n", "1'b0", DROPPED),
    (49, "lom_selector.sv", 235, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),
    (50, "lom_selector.sv", 283, "if (!core_rst_n) begin", "!core_rst_n", "1'b0", DROPPED),
    (51, "lom_selector.sv", 318, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),
    (52, "lom_selector.sv", 370, "if (!core_rst_n) begin", "!core_rst_n", "1'b0", DROPPED),
    (53, "lom_selector.sv", 405, "if (!core_rst_n) begin", "!core_rst_n", "!rst_n", COPY),
    (54, "lom_selector.sv", 436, "if (!core_rst_n) begin", "!core_rst_n", "1'b0", DROPPED),
    (55, "lom_selector.sv", 459, "sel_done <= advance & sweep_end & core_rst_n;", " & core_rst_n", "", DROPPED),

    (56, "yangqin_lom.sv", 148, "core_rst_n_q <= rst_n;", "<= rst_n", "<= 1'b1", STUCK1),
    (57, "yangqin_lom.sv", 152, "assign core_running = rst_n & core_rst_n_q;", "rst_n & core_rst_n_q", "rst_n", DROPPED),
    (58, "yangqin_lom.sv", 174, ".core_rst_n          (core_running),", "(core_running)", "(rst_n)", DROPPED),
    (59, "yangqin_lom.sv", 223, ".core_rst_n      (core_rst_n_q),", "(core_rst_n_q)", "(rst_n)", COPY),
    (60, "yangqin_lom.sv", 250, ".core_rst_n          (core_rst_n_q),", "(core_rst_n_q)", "(rst_n)", COPY),
    (61, "yangqin_lom.sv", 274, ".rst_n            (core_rst_n_q),", "(core_rst_n_q)", "(rst_n)", COPY),
    (62, "yangqin_lom.sv", 290, ".core_rst_n       (core_rst_n_q),", "(core_rst_n_q)", "(rst_n)", COPY),
    (63, "yangqin_lom.sv", 313, ".core_rst_n       (core_rst_n_q),", "(core_rst_n_q)", "(rst_n)", COPY),
    (64, "yangqin_lom.sv", 356, ".rst_n            (core_rst_n_q),", "(core_rst_n_q)", "(rst_n)", COPY),
    (65, "yangqin_lom.sv", 380, ".rst_n            (core_rst_n_q),", "(core_rst_n_q)", "(rst_n)", COPY),
]

# Survivors. The equivalent ones are argued from the RTL, not proved.
SHORT = ("open: no port difference is expected after a core reset of two or more clk edges (not proved), "
         "and the bench applies no shorter reset")
SEEN = SHORT + "; a copy of the bench with a reset of one clk edge showed a port difference"

EQUIVALENT = {
    26: "input_valid and input_last load the transfer term, which is 0 from the first reset edge on "
        "because s_map_tready is reset by rst_n itself, so both equal their reset values at every edge",
    33: "map_done differs only after the first low edge, while phase_busy[MAP] is cleared by rst_n, "
        "so no map-done event is sent and the busy bit loads the same value",
    34: "map_done is 1 only after edges that sample rst_n low, which also clear phase_busy[MAP], "
        "and the edge that ends the reset loads hash_last & core_rst_n in both",
}

# Survivors that no check of the grade's own was found to reach. Each stays
# a miss until the bench applies a core reset of one clk edge.
OPEN = {number: SHORT for number in (1, 25, 27, 32, 35, 36, 37, 38, 39, 40, 45, 47, 49, 51, 55,
                                     60, 61, 63, 64, 65)}
OPEN.update({number: SEEN for number in (2, 9, 12, 16, 28, 30, 53, 59, 62)})

# Runs of the bench that reach the patch's logic. map_full is the run
# whose resets end at either phase of lite_clk.
TESTS = [
    ["+test=core_reset"],
    ["+test=lite_reset"],
    ["+test=backpressure", "+seed=1"],
    ["+test=backpressure", "+seed=2"],
    ["+test=dense"],
    ["+test=regs"],
    ["+test=workload"],
    ["+test=map_full"],
]

MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv", "tb/models/icg_cell.sv"]
RUN_SECONDS = 600
RUNNER = Path(__file__).resolve().parents[2] / "tools" / "check_sim.sh"

# ----------------------------------------------------------------------------
# Patch lines
# ----------------------------------------------------------------------------


def added_lines(patch):
    """Line numbers of the '+' lines of each file, on the patched side."""
    added = {}
    name = None
    number = 0
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = Path(line[4:].split("\t")[0]).name
            added.setdefault(name, set())
        elif line.startswith("@@"):
            match = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", line)
            if not match:
                sys.exit(f"mutants: hunk header not read: {line}")
            number = int(match.group(1))
        elif name is None or line.startswith("--- "):
            continue
        elif line.startswith("+"):
            added[name].add(number)
            number += 1
        elif line.startswith(" ") or line == "":
            number += 1
    return added


def mutate(source, mutant, added):
    number, name, line, text, old, new, kind = mutant
    lines = (source / "rtl" / name).read_text().splitlines(keepends=True)
    if line not in added.get(name, set()):
        sys.exit(f"mutants: mutant {number}: {name}:{line} is not a line that the patch adds")
    if line > len(lines) or lines[line - 1].strip() != text:
        sys.exit(f"mutants: mutant {number}: {name}:{line} does not read '{text}'")
    if lines[line - 1].count(old) != 1:
        sys.exit(f"mutants: mutant {number}: '{old}' is not found once in {name}:{line}")
    lines[line - 1] = lines[line - 1].replace(old, new)
    return "".join(lines)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def file_list(source, rtl, folder):
    design = json.loads((source / "design.json").read_text())
    rtl_files = [rtl / Path(name).name for name in design["files"]]
    bench_files = [source / "tb" / Path(name).name for name in design["bench"]["files"]]
    lines = ["--timescale 1ns/1ps", f"-I{rtl}", f"-I{source / 'tb'}"]
    lines += [str(source / name) for name in MODELS]
    lines += [str(name) for name in rtl_files + bench_files]
    for name in rtl_files + bench_files:
        if not name.is_file():
            sys.exit(f"mutants: {name} is missing")
    listing = folder / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing, design["clocks"][0]["period_ns"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs)


def simulate(listing, folder, plusargs, period):
    """One run through the project's simulator runner: pass, fail or none."""
    name = run_name(plusargs)
    run = folder / name
    environment = dict(os.environ, SIM_THREADS="1", SIM_SEED="1", SIM_TIMEOUT=str(RUN_SECONDS))
    command = [str(RUNNER), "BENCH", str(run), "yangqin_lom_tb", str(listing)] + plusargs + [f"+period_ns={period}"]
    start = time.time()
    status = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment).returncode
    seconds = time.time() - start
    shutil.rmtree(run / "cache", ignore_errors=True)
    log = run / "BENCH.log"
    text = log.read_text(errors="replace").splitlines() if log.exists() else []
    if status == 0:
        return name, "pass", "", seconds
    errors = [line.strip() for line in text if line.startswith("ERROR")]
    if not any(line.startswith(("RESULT ", "BENCH ")) for line in text) and not errors:
        return name, "none", f"no bench output, log {log}", seconds
    return name, "fail", (errors[0] if errors else text[-1].strip())[:200], seconds

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Runs the mutants of the grade's RTL patch in the bench.")
    parser.add_argument("--src", default="build/fast/src", help="patched sources of the grade")
    parser.add_argument("--patch", default="grades/fast/rtl.patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="mutant numbers, separated by commas")
    options = parser.parse_args()

    if not RUNNER.is_file():
        sys.exit(f"mutants: no simulator runner {RUNNER}")
    if not 1 <= options.jobs <= 4:
        sys.exit("mutants: --jobs must lie in 1 to 4")
    source = Path(options.src).resolve()
    out = Path(options.out).resolve()
    added = added_lines(Path(options.patch))
    picked = MUTANTS
    if options.only:
        wanted = {int(word) for word in options.only.split(",")}
        picked = [mutant for mutant in MUTANTS if mutant[0] in wanted]

    # Mutated copies
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    copies = {}
    for mutant in picked:
        text = mutate(source, mutant, added)
        rtl = out / f"mutant_{mutant[0]:02d}" / "rtl"
        shutil.copytree(source / "rtl", rtl)
        (rtl / mutant[1]).write_text(text)
        copies[mutant[0]] = rtl

    # Unmutated baseline
    folder = out / "baseline"
    folder.mkdir()
    listing, period = file_list(source, source / "rtl", folder)
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        baseline = list(pool.map(lambda plusargs: simulate(listing, folder, plusargs, period), TESTS))
    for name, verdict, first, seconds in baseline:
        print(f"baseline  {name:24s} {verdict:8s} {seconds:6.1f} s  {first}")
    if any(verdict != "pass" for _, verdict, _, _ in baseline):
        sys.exit("mutants: the unmutated sources fail a run, so no mutant is judged")

    # Mutants
    def judge(mutant):
        folder = copies[mutant[0]].parent
        listing, period = file_list(source, copies[mutant[0]], folder)
        runs = [simulate(listing, folder, plusargs, period) for plusargs in TESTS]
        if all(verdict == "none" for _, verdict, _, _ in runs):
            return mutant, "not compiled", runs
        if any(verdict != "pass" for _, verdict, _, _ in runs):
            return mutant, "killed", runs
        return mutant, "survived", runs

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(judge, picked))

    # Results
    failed = False
    rows = []
    for mutant, verdict, runs in results:
        number, name, line, text, old, new, kind = mutant
        killers = [f"{run}: {first}" for run, state, first, _ in runs if state != "pass"]
        note = EQUIVALENT.get(number, OPEN.get(number, ""))
        if verdict == "survived" and number in EQUIVALENT:
            verdict = "equivalent (argued)"
        elif verdict == "survived":
            failed = True
            note = note or "open: not listed"
        elif verdict == "killed" and note:
            failed = True
            note = "listed as a survivor but killed"
        rows.append([number, name, line, kind, f"{old} -> {new}", verdict,
                     " | ".join(run for run, state, _, _ in runs if state != "pass"), note])
        print(f"mutant {number:2d}  {name}:{line}  {kind:20s} {verdict}  {note}")
        for killer in killers:
            print(f"          {killer}")
    with open(out / "results.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "file", "line", "kind", "change", "verdict", "failing runs", "note"])
        writer.writerows(rows)

    killed = sum(1 for row in rows if row[5] == "killed")
    equivalent = sum(1 for row in rows if row[5].startswith("equivalent"))
    survived = sum(1 for row in rows if row[5] == "survived")
    broken = sum(1 for row in rows if row[5] == "not compiled")
    summary = (f"{len(rows)} mutants: {killed} killed, {equivalent} equivalent, {survived} survived, "
               f"{broken} not compiled")
    (out / "summary.txt").write_text(summary + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
