#!/usr/bin/env python3
# ============================================================================
# survivors.py : mutated RTL copies of the mutant check's survivors
# ============================================================================

import argparse
import json
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))

# Number in the mutant draw: edits of (file, original text, mutated text).
# A mutant of one instance takes a parameter that only that instance sets.
MUTANTS = {
    9: [
        ("rtl/lom_fit_delay.sv",
         "  parameter int HOPS  = 1\n",
         "  parameter int HOPS  = 1,\n  parameter int FREE_HOP = -1\n"),
        ("rtl/lom_fit_delay.sv",
         "      .enable    (advance & hop[k]),",
         "      .enable    ((advance | (k == FREE_HOP)) & hop[k]),"),
        ("rtl/lom_fit.sv",
         "    .WIDTH (2),\n    .HOPS  (FLAGS_HOPS)\n  ) u_flags (",
         "    .WIDTH (2),\n    .HOPS  (FLAGS_HOPS),\n    .FREE_HOP (2)\n  ) u_flags ("),
    ],
    18: [
        ("rtl/lom_fit_norm11.sv",
         "  parameter bit TWICE = 0\n",
         "  parameter bit TWICE = 0,\n  parameter bit SET_BIT = 0\n"),
        ("rtl/lom_fit_norm11.sv",
         "        length = LENGTH_WIDTH'(k + 1);\n      end\n",
         "        length = LENGTH_WIDTH'(k + 1);\n      end\n"
         "      if (SET_BIT && k == 14) begin\n        length[1] = 1'b1;\n      end\n"),
        ("rtl/lom_fit_power.sv",
         "  parameter bit COMPLEMENT = 0\n",
         "  parameter bit COMPLEMENT = 0,\n  parameter bit SET_BIT = 0\n"),
        ("rtl/lom_fit_power.sv",
         "    .TWICE (!PASS_ON)\n",
         "    .TWICE (!PASS_ON),\n    .SET_BIT (SET_BIT)\n"),
        ("rtl/lom_fit.sv",
         "      .COMPLEMENT (k % 2 == 1)\n",
         "      .COMPLEMENT (k % 2 == 1),\n      .SET_BIT (k == 1)\n"),
    ],
    22: [
        ("rtl/lom_fit_scale.sv",
         "  parameter int LENGTH_WIDTH = 5\n",
         "  parameter int LENGTH_WIDTH = 5,\n  parameter bit CLEAR_BIT = 0\n"),
        ("rtl/lom_fit_scale.sv",
         "  assign result = negative ? -rounded : rounded;",
         "  assign result = negative ? -rounded : (rounded & ~(13'(CLEAR_BIT) << 11));"),
        ("rtl/lom_fit_matrix.sv",
         "      .LENGTH_WIDTH (5)\n",
         "      .LENGTH_WIDTH (5),\n      .CLEAR_BIT (e == 3)\n"),
    ],
    91: [
        ("rtl/lom_lane.sv",
         "  parameter int LANES = 8\n",
         "  parameter int LANES = 8,\n  parameter bit KEEP_READING = 0\n"),
        ("rtl/lom_lane.sv",
         "      first_cycle <= 1'b0;\n      reading     <= 1'b0;\n",
         "      first_cycle <= 1'b0;\n"
         "      reading     <= KEEP_READING && current_read && (!last_in_bank || next_bank_found);\n"),
        ("rtl/lom_match.sv",
         "    lom_lane #(\n      .LANES (LANES)\n    ) u_lane (",
         "    lom_lane #(\n      .LANES (LANES),\n      .KEEP_READING (lane == 2)\n    ) u_lane ("),
    ],
    108: [
        ("rtl/lom_transform.sv",
         "    .enable    ((run & at_step(phase, 5)) | flush),",
         "    .enable    (1'b1),"),
    ],
    # Caught by every run, to show that the proof fails on a real difference
    107: [
        ("rtl/lom_regs.sv",
         "      s_axil_awready <= ~aw_full_next & core_rst_n;",
         "      s_axil_awready <= 1'b0;"),
    ],
}

# The change as the mutant check names it
CHANGES = {
    9:   "u_fit.u_flags.g_hop[2].u_gate.enable without advance",
    18:  "u_fit.g_power[1].u_power.u_norm11.length, bit 1 set after the step of bit 14",
    22:  "u_fit.u_matrix.g_scale[3].u_scale.result, bit 11 of the non-negative value cleared",
    91:  "u_match.g_lane[2].u_lane.reading kept through rst_n and clear",
    108: "u_match.u_transform.u_late_gate.enable tied high",
    107: "u_regs.s_axil_awready stuck at 0",
}


def write_copy(number, folder):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    for path, original, mutated in MUTANTS[number]:
        target = os.path.join(folder, path)
        text = open(target).read()
        if text.count(original) != 1:
            sys.exit(f"mutant {number}: the original text is not found once in {path}")
        open(target, "w").write(text.replace(original, mutated))
    with open(os.path.join(folder, "rtl.f"), "w") as handle:
        for path in design["files"]:
            handle.write(os.path.join(os.path.abspath(folder), path) + "\n")


def main():
    parser = argparse.ArgumentParser(description="writes the mutated RTL of one surviving mutant")
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("folder")
    arguments = parser.parse_args()
    write_copy(arguments.number, arguments.folder)
    print(f"mutant {arguments.number}: {CHANGES[arguments.number]} in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
