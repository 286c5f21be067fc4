#!/usr/bin/env python3
# ============================================================================
# mutants.py : seeded faults against the match unit testbench
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# Name: (file, original text, faulty text)
MUTANTS = {
    "lane_tie": (
        "rtl/lom_lane.sv",
        "nearer[rank] = distance_valid & (distance_q < list[rank][58:36]);",
        "nearer[rank] = distance_valid & (distance_q <= list[rank][58:36]);"),
    "merge_tie": (
        "rtl/lom_list_merge.sv",
        "ahead[j][k] = first[j][58:36] <= second[k][58:36];",
        "ahead[j][k] = first[j][58:36] < second[k][58:36];"),
    "finished_late": (
        "rtl/lom_lane.sv",
        "    finished <= inserted;",
        "    finished <= list;"),
    "last_in_bank": (
        "rtl/lom_lane.sv",
        "4'(current_slot) + 4'd1 == count[local_bank(current_bank)];",
        "4'(current_slot) + 4'd2 == count[local_bank(current_bank)];"),
    "voxel_mask": (
        "rtl/lom_lane.sv",
        "& voxel_mask) == 15'd0;",
        ") == 15'd0;"),
    "round_down": (
        "rtl/lom_transform.sv",
        "assign row_down     = row_negative & (row_sum[13:0] == 14'd0);",
        "assign row_down     = 1'b0;"),
    "saturate_low": (
        "rtl/lom_transform.sv",
        "offset[axis] = 17'h18000 - half_voxel;",
        "offset[axis] = 17'h18000;"),
    "saturate_high": (
        "rtl/lom_transform.sv",
        "offset[axis] = 17'h07FFF - half_voxel;",
        "offset[axis] = 17'h07FFF;"),
    "stall_late": (
        "rtl/lom_match_control.sv",
        "stall_next  = cycle_plus >= 5'(ISSUE);",
        "stall_next  = cycle_plus > 5'(ISSUE);"),
    "slot_short": (
        "rtl/lom_match_control.sv",
        "slot_last  <= issue_length - 5'd1;",
        "slot_last  <= issue_length - 5'd2;"),
    "start_clears_word": (
        "rtl/lom_map_store.sv",
        "    if (!rst_n) begin\n      input_valid <= 1'b0;",
        "    if (!rst_n || map_start) begin\n      input_valid <= 1'b0;"),
    "bucket_full": (
        "rtl/lom_map_store.sv",
        "assign bucket_full  = bucket_fill[3];",
        "assign bucket_full  = bucket_fill == 4'd7;"),
}

# A fault that no input can show, with the reason
EQUIVALENT = {
    "saturate_high": "32767 - 2^(S-1) differs from 32767 in bit S-1 only, "
                     "which neither the voxel mask nor the shift keeps",
}


def main():
    parser = argparse.ArgumentParser(description="seeded faults against the match unit")
    parser.add_argument("names", nargs="*", default=sorted(MUTANTS))
    parser.add_argument("--lanes", default="8")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "h_match", "mutants"))
    arguments = parser.parse_args()

    unexpected = 0
    for name in arguments.names:
        path, original, faulty = MUTANTS[name]
        tree = os.path.join(arguments.build, name)
        shutil.rmtree(tree, ignore_errors=True)
        for folder in ("rtl", "model", "tests/cases", "tests/unit/match", "tb/models"):
            shutil.copytree(os.path.join(ROOT, folder), os.path.join(tree, folder))
        target = os.path.join(tree, path)
        with open(target) as handle:
            text = handle.read()
        if text.count(original) != 1:
            print(f"{name:14s} FAIL  the original text is not found once in {path}")
            unexpected += 1
            continue
        with open(target, "w") as handle:
            handle.write(text.replace(original, faulty))
        done = subprocess.run([sys.executable, os.path.join(tree, "tests/unit/match/run_match.py"),
                               "--lanes", arguments.lanes, "--build", os.path.join(tree, "build")],
                              capture_output=True, text=True, timeout=3600)
        failed = sorted({" ".join(line.split()[:1] + line.split()[3:4])
                         for line in done.stdout.splitlines()
                         if " FAIL " in line and not line.startswith("MATCH UNIT")})
        killed = done.returncode != 0
        if killed:
            verdict = "killed"
            if name in EQUIVALENT:
                unexpected += 1
                verdict = "killed, though listed as equivalent"
        elif name in EQUIVALENT:
            verdict = f"survived, equivalent: {EQUIVALENT[name]}"
        else:
            verdict = "SURVIVED"
            unexpected += 1
        shown = ", ".join(failed[:4]) + (" ..." if len(failed) > 4 else "")
        print(f"{name:14s} {verdict}" + (f"  ({shown})" if killed else ""))
    print("MUTANTS PASS" if unexpected == 0 else f"MUTANTS FAIL ({unexpected})")
    return 0 if unexpected == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
