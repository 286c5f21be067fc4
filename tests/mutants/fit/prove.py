#!/usr/bin/env python3
# ============================================================================
# prove.py : formal jobs on the fit survivors
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.dirname(HERE))

import survivors  # noqa: E402

ICG = "tb/models/icg_cell.sv"

FIT_FILES = [
    "rtl/lom_pkg.sv", "rtl/lom_clock_gate.sv", "rtl/lom_round.sv", "rtl/lom_rsqrt_table.sv",
    "rtl/lom_fit_scale.sv", "rtl/lom_fit_norm11.sv", "rtl/lom_fit_delay.sv",
    "rtl/lom_fit_covariance.sv", "rtl/lom_fit_matrix.sv", "rtl/lom_fit_power.sv",
    "rtl/lom_fit_unit.sv", "rtl/lom_fit_edge.sv", "rtl/lom_fit_residual.sv", "rtl/lom_fit.sv",
]

PASS_FILES = [
    "rtl/lom_control.sv", "rtl/lom_feature_outbuf.sv", "rtl/lom_match_control.sv",
    "rtl/lom_transform.sv", "rtl/lom_list_merge.sv", "rtl/lom_merge.sv",
]

MUTANT_9 = (9, [("rtl/lom_fit_delay.sv", "lom_fit_delay", "lom_fit_delay_mutant")])
MUTANT_22 = (22, [("rtl/lom_fit_scale.sv", "lom_fit_scale", "lom_fit_scale_mutant"),
                  ("rtl/lom_fit_matrix.sv", "lom_fit_matrix", "lom_fit_matrix_mutant")])
MUTANT_18 = (18, [("rtl/lom_fit_norm11.sv", "lom_fit_norm11", "lom_fit_norm11_mutant")])
MATRIX_FILES = ["rtl/lom_pkg.sv", "rtl/lom_clock_gate.sv", "rtl/lom_fit_scale.sv",
                "rtl/lom_fit_norm11.sv", "rtl/lom_fit_matrix.sv"]

# Each job: harness top, design files, the mutant whose changed file is read
# as a renamed copy, parameters, engine, clocking and the outcome that it
# must have. A job expected to fail is a bad input that the harness must
# catch.
JOBS = {
    "m9_selector": dict(top="selector_end", files=["rtl/lom_pkg.sv", "rtl/lom_clock_gate.sv",
                                                   "rtl/lom_control.sv", "rtl/lom_selector.sv"],
                        harness="selector_end.sv", engine="abc pdr", multiclock=True, expect="PASS"),
    "m9_selector_bad": dict(top="selector_end", files=["rtl/lom_pkg.sv", "rtl/lom_clock_gate.sv",
                                                       "rtl/lom_control.sv", "rtl/lom_selector.sv"],
                            harness="selector_end.sv", params={"WRONG": 1}, engine="abc pdr",
                            multiclock=True, expect="FAIL"),
    "m9_phase": dict(top="flags_phase", files=PASS_FILES + FIT_FILES, harness="flags_phase.sv",
                     mutant=MUTANT_9, engine="abc pdr", multiclock=True, timeout=1200,
                     expect="PASS"),
    "m9_phase_match": dict(top="flags_phase", files=PASS_FILES + FIT_FILES, harness="flags_phase.sv",
                           mutant=MUTANT_9, params={"NO_OUTBUF_STALL": 1}, engine="abc pdr",
                           multiclock=True, expect="PASS"),
    "m9_core": dict(top="flags_core", files=["rtl/lom_match_control.sv", "rtl/lom_list_merge.sv",
                                             "rtl/lom_merge.sv"] + FIT_FILES,
                    harness="flags_core.sv", mutant=MUTANT_9, engine="abc pdr", multiclock=True,
                    expect="PASS"),
    "m9_core_bad": dict(top="flags_core", files=["rtl/lom_match_control.sv", "rtl/lom_list_merge.sv",
                                                 "rtl/lom_merge.sv"] + FIT_FILES,
                        harness="flags_core.sv", mutant=MUTANT_9, params={"CHECK_STAGE": 11},
                        engine="abc pdr", multiclock=True, expect="FAIL"),
    "m9_phase_bad": dict(top="flags_phase", files=PASS_FILES + FIT_FILES, harness="flags_phase.sv",
                         mutant=MUTANT_9,
                         params={"CHECK_STAGE": 11}, engine="abc pdr", multiclock=True,
                         expect="FAIL"),
    "m22_matrix": dict(top="matrix_bound", files=MATRIX_FILES, harness="matrix_bound.sv",
                       mutant=MUTANT_22, engine="abc pdr", multiclock=True, expect="PASS"),
    "m22_matrix_bad": dict(top="matrix_bound", files=MATRIX_FILES, harness="matrix_bound.sv",
                           mutant=MUTANT_22, params={"WRONG": 1}, engine="abc pdr",
                           multiclock=True, expect="FAIL"),
    "m18_norm11": dict(top="norm11_window", files=["rtl/lom_fit_norm11.sv"],
                       harness="norm11_window.sv", mutant=MUTANT_18, engine="smtbmc yices",
                       expect="PASS"),
    "m18_norm11_bad": dict(top="norm11_window", files=["rtl/lom_fit_norm11.sv"],
                           harness="norm11_window.sv", mutant=MUTANT_18, params={"WRONG": 1},
                           engine="smtbmc yices", expect="FAIL"),
    "m22_covariance": dict(top="fit_data", files=FIT_FILES, harness="fit_data.sv",
                           params={"CHECK": 22}, mode="bmc", depth=24, engine="smtbmc yices",
                           multiclock=True, expect="PASS"),
    "m22_covariance_bad": dict(top="fit_data", files=FIT_FILES, harness="fit_data.sv",
                               params={"CHECK": 22, "WRONG": 1}, mode="bmc", depth=24,
                               engine="smtbmc yices", multiclock=True, expect="FAIL"),
    "m18_power": dict(top="fit_data", files=FIT_FILES, harness="fit_data.sv",
                      params={"CHECK": 18}, mode="bmc", depth=46, engine="smtbmc yices",
                      multiclock=True, expect="PASS"),
    "m18_power_bad": dict(top="fit_data", files=FIT_FILES, harness="fit_data.sv",
                          params={"CHECK": 18, "WRONG": 1}, mode="bmc", depth=46,
                          engine="smtbmc yices", multiclock=True, expect="FAIL"),
}


def write_mutant(job, work):
    number, renames = job["mutant"]
    folder = os.path.join(work, f"mutant{number}")
    survivors.write_copy(number, folder)
    targets = []
    for path, module, renamed in renames:
        text = open(os.path.join(folder, path)).read()
        text, count = re.subn(rf"\bmodule\s+{module}\b", f"module {renamed}", text)
        if count != 1:
            sys.exit(f"prove: module {module} not found once in the mutated {path}")
        for other_module, other_renamed in [(m, r) for _, m, r in renames if m != module]:
            text = re.sub(rf"\b{other_module}\b", other_renamed, text)
        target = os.path.join(work, f"{renamed}.sv")
        open(target, "w").write(text)
        targets.append(target)
    return targets


def write_sby(name, job, work, timeout):
    files = [os.path.join(ROOT, ICG)] + [os.path.join(ROOT, path) for path in job["files"]]
    if "mutant" in job:
        files += write_mutant(job, work)
    files.append(os.path.join(HERE, job["harness"]))
    params = " ".join(f"-G {key}={value}" for key, value in job.get("params", {}).items())
    lines = [
        "[options]",
        f"mode {job.get('mode', 'prove')}",
        f"depth {job['depth']}" if "depth" in job else "",
        f"timeout {timeout}",
        "multiclock on" if job.get("multiclock") else "multiclock off",
        "",
        "[engines]",
        job["engine"],
        "",
        "[script]",
        f"read_slang --top {job['top']} {params} " + " ".join(files),
        # The RTL's own assertions are checked by the bench; here only the
        # harness's properties are proof targets
        "chformal -remove t:$check a:src=*/rtl/* %i",
        f"prep -top {job['top']}",
        "",
    ]
    path = os.path.join(work, f"{name}.sby")
    open(path, "w").write("\n".join(lines))
    return path


def run(name, build, timeout):
    job = JOBS[name]
    work = os.path.join(os.path.abspath(build), name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    sby = write_sby(name, job, work, job.get("timeout", timeout))
    began = time.time()
    with open(os.path.join(work, "sby.log"), "w") as log:
        code = subprocess.call(["sby", "-f", sby], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - began
    text = open(os.path.join(work, "sby.log")).read()
    found = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    status = found.group(1) if found else f"ERROR (sby exit {code})"
    failed = re.findall(r"failed assertion .*", text)
    return status, elapsed, failed


def main():
    parser = argparse.ArgumentParser(description="runs formal jobs on the fit survivors")
    parser.add_argument("jobs", nargs="*", default=sorted(JOBS))
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--parallel", type=int, default=1)
    arguments = parser.parse_args()
    unknown = [name for name in arguments.jobs if name not in JOBS]
    if unknown:
        sys.exit(f"prove: no job {' '.join(unknown)}")
    bad = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = {name: pool.submit(run, name, arguments.build, arguments.timeout)
                   for name in arguments.jobs}
        for name in arguments.jobs:
            status, elapsed, failed = futures[name].result()
            expect = JOBS[name]["expect"]
            verdict = "as expected" if status == expect else f"EXPECTED {expect}"
            print(f"{name}: {status} in {elapsed:.0f} s, {verdict}", flush=True)
            for line in failed[:3]:
                print(f"  {line}")
            bad += status != expect
    print(f"{len(arguments.jobs) - bad} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
