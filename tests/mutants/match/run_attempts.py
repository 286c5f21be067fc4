#!/usr/bin/env python3
# ============================================================================
# run_attempts.py : induction proofs of mutants 91 and 108
# ============================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl")

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# Design files of each unit
LANE = ["lom_pkg.sv", "lom_clock_gate.sv", "lom_lane.sv"]
PASS_CONTROL = ["lom_pkg.sv", "lom_clock_gate.sv", "lom_control.sv", "lom_match_control.sv"]
FLOW = PASS_CONTROL + ["lom_list_merge.sv", "lom_merge.sv"]
CORE = PASS_CONTROL + ["lom_transform.sv", "lom_list_merge.sv", "lom_merge.sv"]
MERGE = PASS_CONTROL + ["lom_transform.sv", "lom_lane.sv", "lom_list_merge.sv", "lom_merge.sv"]
TYPE = MERGE

# Registers that the late token registers of the mutated transform may reach
LATE_FANOUT = (["w:late_valid", "w:late_end", "w:late_type"],
               r"^\$driver\$(issue_valid|issue_end|issue_type|issue_count\[\d\]|"
               r"g_lane\[\d\]\.(type_copy|count_copy\[0\]))$")

# Pairing of two sides: instance names, registers claimed equal in every
# cycle, registers left unpaired
FLOW_PAIR = ("original", "stale", "^(meta_|fit_valid|pass_flushed)", None)
CORE_PAIR = ("original", "mutant", "^(?!.*(late_|issue_type|type_copy|meta_type))",
             r"(g_running|fit_points|fit_enough|fit_far_distance|fit_q|fit_h|meta_q|meta_h|product_q|g_row|"
             r"moved_q|rotated_late|offset_q|pose_r|pose_t|\.shift|issue_q|issue_h|issue_low|issue_bucket|"
             r"bucket_copy|low_copy|q_copy|mask_copy)")

# Each job: harness top, design files, mutated module (number, file, module),
# defines, cut points, design checks taken as assumptions, pairing, mode,
# engine, depth and the outcome that passes. A job that must fail passes only
# with a counterexample from reset.
JOBS = {
    "lane91": dict(
        top="lane91", files=LANE, mutant=(91, "lom_lane.sv", "lom_lane"), defines=[],
        cut="w:original.distance w:mutant.distance", assume_checks=None, pair=None,
        mode="prove", engine="smtbmc yices", depth=6, expect="PASS"),
    "lane91_wrong": dict(
        top="lane91", files=LANE, mutant=(91, "lom_lane.sv", "lom_lane"), defines=["WRONG_WINDOW"],
        cut="w:original.distance w:mutant.distance", assume_checks=None, pair=None,
        mode="bmc", engine="smtbmc yices", depth=16, expect="FAIL"),
    "stale91": dict(
        top="stale91", files=MERGE, mutant=None, defines=[], cut="t:$mul",
        assume_checks="lom_match_control.sv", pair=None,
        mode="prove", engine="smtbmc yices", depth=16, expect="PASS"),
    "stale91_wrong": dict(
        top="stale91", files=MERGE, mutant=None, defines=["WRONG_INVARIANT"], cut="t:$mul",
        assume_checks="lom_match_control.sv", pair=None,
        mode="bmc", engine="smtbmc yices", depth=24, expect="FAIL"),
    "flow91": dict(
        top="flow91", files=FLOW, mutant=None, defines=[], cut="t:$mul",
        assume_checks="lom_match_control.sv", pair=FLOW_PAIR,
        mode="prove", engine="smtbmc yices", depth=8, expect="PASS"),
    "flow91_wrong": dict(
        top="flow91", files=FLOW, mutant=None, defines=["WRONG_WINDOW"], cut="t:$mul",
        assume_checks="lom_match_control.sv", pair=FLOW_PAIR,
        mode="bmc", engine="smtbmc yices", depth=24, expect="FAIL"),
    "type108": dict(
        top="type108", files=TYPE, mutant=None, defines=[], cut="t:$mul w:transform.bucket",
        assume_checks="lom_match_control.sv", pair=None,
        mode="prove", engine="smtbmc yices", depth=18, expect="PASS"),
    "type108_wrong": dict(
        top="type108", files=TYPE, mutant=None, defines=["WRONG_CLAIM"], cut="t:$mul w:transform.bucket",
        assume_checks="lom_match_control.sv", pair=None,
        mode="bmc", engine="smtbmc yices", depth=24, expect="FAIL"),
    "core108": dict(
        top="core108", files=CORE, mutant=(108, "lom_transform.sv", "lom_transform"), defines=[],
        fanout=LATE_FANOUT,
        cut="w:*.transform.bucket", assume_checks="lom_match_control.sv", pair=CORE_PAIR,
        mode="prove", engine="smtbmc yices", depth=12, expect="PASS"),
    "core108_wrong": dict(
        top="core108", files=CORE, mutant=(108, "lom_transform.sv", "lom_transform"),
        defines=["WRONG_CLAIM"], cut="w:*.transform.bucket", assume_checks="lom_match_control.sv",
        pair=CORE_PAIR, mode="bmc", engine="smtbmc yices", depth=40, expect="FAIL"),
}


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A solver left running by a time-out would go on after the script, so each
# command runs in a session of its own, which the time-out ends whole.
def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise


def mutated_module(work, number, file_name, module):
    copy = os.path.join(work, "mutant")
    subprocess.run([sys.executable, os.path.join(ROOT, "tests/mutants/survivors.py"), str(number), copy],
                   check=True, stdout=subprocess.DEVNULL)
    text = open(os.path.join(copy, "rtl", file_name)).read()
    renamed, count = re.subn(r"^module " + module + r" #\(", f"module {module}_m{number} #(", text, flags=re.M)
    if count != 1:
        sys.exit(f"run_attempts: module {module} not found once in the copy of mutant {number}")
    target = os.path.join(work, f"{module}_m{number}.sv")
    open(target, "w").write(renamed)
    return target


def fanout(job, work, allowed=None):
    # Every register in the fan-out of the changed registers must be one
    # that the proof compares
    wires, pattern = job["fanout"]
    number, file_name, module = job["mutant"]
    top = f"{module}_m{number}"
    sources = [os.path.join(RTL, name) for name in ("lom_pkg.sv", "lom_clock_gate.sv")]
    sources += [os.path.join(work, top + ".sv"), os.path.join(HERE, "icg_box.sv")]
    steps = [f"read_slang {' '.join(sources)} --top {top}", f"hierarchy -top {top}", "proc", "flatten",
             "opt_clean", f"select -set changed {' '.join(wires)}",
             "tee -o fanout.txt select -list @changed %co* t:$dff %i"]
    if run(["yosys", "-p", "; ".join(steps)], os.path.join(work, "fanout.log"), work):
        return "could not list the fan-out (fanout.log)"
    reached = [line.split("/", 1)[1] for line in open(os.path.join(work, "fanout.txt")).read().split()]
    outside = [name for name in reached if not re.match(allowed or pattern, name)]
    if not reached or outside:
        return f"fan-out of the changed registers: {len(reached)} registers, outside the proof: {outside[:4]}"
    return None


def build(name, job, work):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    sources = [os.path.join(RTL, name) for name in job["files"]]
    if job["mutant"]:
        sources.append(mutated_module(work, *job["mutant"]))
    sources += [os.path.join(HERE, "icg_box.sv"), os.path.join(HERE, job["top"] + ".sv")]
    defines = " ".join("-D" + define for define in job["defines"])
    steps = [f"read_slang {defines} {' '.join(sources)} --top {job['top']}",
             f"hierarchy -top {job['top']}", "proc", "flatten"]
    if job["assume_checks"]:
        steps.append(f"chformal -assert2assume a:src=*{job['assume_checks']}* t:$check %i")
    steps += ["opt_clean", f"cutpoint {job['cut']}", "opt_clean", "write_rtlil pre.il"]
    if run(["yosys", "-q", "-l", "read.log", "-p", "; ".join(steps)], os.path.join(work, "yosys.out"), work):
        return "could not read the design (read.log)"

    command = [sys.executable, os.path.join(HERE, "gate_enables.py"), "pre.il", "design.il"]
    if job["pair"]:
        first, second, equal, skip = job["pair"]
        command += ["--pair", first, second, "--equal", equal]
        if skip:
            command += ["--skip", skip]
    if run(command, os.path.join(work, "gates.log"), work):
        return "could not turn the clock gates into enables (gates.log)"

    if job.get("fanout"):
        problem = fanout(job, work)
        if problem:
            return problem

    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write(f"[options]\nmode {job['mode']}\ndepth {job['depth']}\n\n"
                     f"[engines]\n{job['engine']}\n\n"
                     f"[script]\nread_rtlil design.il\nprep -top {job['top']}\n\n"
                     f"[files]\ndesign.il\n")
    return None


def verdict(work):
    log = os.path.join(work, "proof.log")
    text = open(log).read() if os.path.exists(log) else ""
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    result = done[-1] if done else "NONE"
    step = re.findall(r"failed assertion .* step (\d+)", text)
    detail = []
    if "successful proof by k-induction" in text:
        detail.append("k-induction")
    if step:
        detail.append(f"counterexample from reset at step {step[0]}")
    if "returned FAIL for induction" in text:
        detail.append("induction step failed")
    return result, ", ".join(detail)


def main():
    parser = argparse.ArgumentParser(description="induction proofs of mutants 91 and 108")
    parser.add_argument("--build", required=True)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("jobs", nargs="*", default=list(JOBS))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.jobs if name not in JOBS]
    if unknown:
        parser.error(f"no such job: {' '.join(unknown)}")

    passed = failed = 0
    for name in arguments.jobs:
        job = JOBS[name]
        work = os.path.join(os.path.abspath(arguments.build), name)
        begin = time.time()
        problem = build(name, job, work)
        result, detail = "NONE", ""
        if problem is None:
            try:
                run(["sby", "-f", "proof.sby"], os.path.join(work, "proof.log"), work, arguments.wall)
                result, detail = verdict(work)
            except subprocess.TimeoutExpired:
                result, detail = "TIMEOUT", f"no answer in {arguments.wall} s"
        else:
            detail = problem
        seconds = time.time() - begin
        good = result == job["expect"]
        if job["expect"] == "FAIL" and "counterexample from reset" not in detail:
            good = False
        passed += good
        failed += not good
        print(f"{'ok  ' if good else 'MISS'} {name:14s} expected {job['expect']:4s} got {result:7s} "
              f"{seconds:7.1f} s  {job['engine']}, depth {job['depth']}  {detail}", flush=True)

    print(f"mutant attempts: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
