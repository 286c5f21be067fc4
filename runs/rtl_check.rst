.. ===========================================================================
.. rtl_check.rst : the sign-off rtl check on the routed block
.. ===========================================================================

================================
Sign-off rtl check of the layout
================================

1. The failure
==============

In runs full_b, full_c and rtl_retry the sign-off rtl check failed on 338
registers: u_fit.u_covariance.g_entry[*].held, u_fit.u_unit.unit_vector and
energy, u_fit.u_edge_unit.unit_vector and energy, and
u_match.u_transform.g_row[*].rounded_q. Its notes read that 640 registers of
the RTL and 624 of the final netlist have no partner, and that every
difference comes through those registers. Run rtl_diag repeated the check
alone on the same layout (route_c) and failed the same way in 1,335 s.

2. What the check's folder shows
================================

The check's folder (build/signoff/NAME/rtl) holds one reading of the RTL for
each way it reads it: read_verilog-written, read_slang-written and, in the
failing runs only, read_slang-optimised. The first fails on the RTL's
SystemVerilog at lom_accumulator.sv line 43 (its read.log) and is not used.
The second reads the RTL as written. Snapshots of the folder taken every 20 s
during run rtl_diag show its proofs on that reading running from 20:44 to
20:57, then the third, optimised reading (``synth -run coarse:fine; opt
-full``), whose proof gives the final points.txt. A passing run has no third
reading.

points.txt of the failing run holds 1,289 undecided registers (the
multipliers' products and the power iteration's sums, which also rest on
random runs in a passing run), 338 unmatched registers and 1,264 lines 'only
in': registers that the optimised reading names as flat bit vectors
(u_fit.u_covariance.difference[27], u_fit.u_unit.product[28],
u_match.u_transform.product_q[27]) and the final netlist names by their RTL
array indices (u_fit.u_covariance.difference[0][0][0]), plus 22 bits that
synthesis had removed as unused (u_selector.part_edge, the rounders'
doubled bits). The 338 failing registers are exactly those fed by the
multi-dimensional arrays difference, factor, product and product_q. The
final netlist holds all of those under their RTL names: the failure comes
from the third reading's names, and that reading is taken only when the
second leaves points open.

3. Where the open points come from
==================================

The same check was run on the stage databases of the route_c build:

===============  ==============================================  =============
Database         Result                                          Run
===============  ==============================================  =============
2_floorplan.def  pass, 1,685 points on random runs               rtl_2_floorplan
3_place.def      pass, 1,684 points on random runs               rtl_3_place
4_cts.def        fail, as the final layout                       rtl_4_cts
5_1_grt.def      fail, as the final layout                       rtl_5_1_grt
final (route_c)  fail                                            rtl_diag
final, patience  fail, as without (patience = 3)                 rtl_patience3
release 1.0      pass, 7 of 7 items                              full_d
===============  ==============================================  =============

The synthesized logic and the placed logic pass; the logic after the clock
tree step's timing repair fails. That repair rebuilt 471 cones of logic in
the route_c build (by its log, whose message tools/README.rst quotes), and
the repair on the global routes rebuilt more. The final netlist of route_c
holds 5,368 cells of such rebuilt cones against 3,842 in the placed netlist;
in the cones of the 48 registers of u_fit.u_unit.unit_vector there are 801,
against 27 after placement. A run with three times the time-outs (patience =
3, whose stated condition, a large design, holds) failed the same way, so
the points are not left open by time. Synthesis removed the same 232 unused
register bits in a passing and a failing build (its register record), and
neither synthesis nor the ECO stage merged, moved or renamed a register of
the fit: the final netlist holds every register of the synthesized one under
the same name.

4. Fix
======

No timing repair after placement rebuilds a cone of logic: the clock tree
step and the repair on the global routes run with the flow's SKIP_PIN_SWAP,
and the ECO stage's repair with the same option. Run rtl_c, the check on a
layout built so (run flow_c), passed (7 of 7 items, 1,685 points on
random runs), and so did the rtl check of the release run full_d (commit
7304fca), built the same way. That flow_c layout missed setup by 14 ps before its ECO stage, which
then repaired on an estimate of the wires and did not see the miss; the ECO
stage now repairs on the sign-off extraction (runs/correlation.rst), which
makes it up. The 'tool:' row is taken off the pending list. [[retimed]] does
not apply, since no register was moved.

What lies in the command: its optimised reading names the registers of a
multi-dimensional array by a flat index, so it can't pair them with a
netlist that keeps the RTL's names; that is why the check fails instead of
leaving those points to its random runs. The design no longer reaches that
reading.

5. ECO 1
========

ECO 1 (release 1.2) failed the rtl check with the default draw and with
seeds 3 and 4, and passed with seed 2 (runs/eco1.rst, section 5). The runs
below look for the cause. Each is the check alone (``--only rtl``) at two
jobs, with its own out folder under build/rtl_check, and each is rebuilt
by a target of tests/rtl_check/rtl_check.mk (make rtl-check-runs for
all). make rtl-release-draws needs release 1.1's layout in build/, from the
flow or copied, and stops unless its final DEF has full_e's sha256. A
release sign-off at eight jobs and the ECO's sign-off shared the machine
throughout, so the times are not comparable with those of earlier runs.

5.1 Runs
--------

The runs, their files and their results are given in the following table.
Release 1.1's files are those of run full_e (final DEF sha256
eb7b6769db06bacc...). An unplaced DEF is a DEF written from a synthesized
netlist without placement, as in run rtl_synth. Times are the check's own,
from its report. The scripts that the targets use were each seen to fail on
a bad input: summary.py on a folder without report.json, open_points.py on
snapshots without a finished step, design_copy.py on a design file naming a
missing file, and make rtl-release-draws on a DEF with one line added.

=================  ==========================  =======  =======  ======  =============  =======  ===========
Run                RTL and netlist             Draw     Verdict  Time s  Registers      Random   Unpaired
=================  ==========================  =======  =======  ======  =============  =======  ===========
rtl_rel_default    release 1.1, final layout   default  pass     808     18,038 proved  1,685    none
rtl_rel_seed2      release 1.1, final layout   2        pass     806     18,037 proved  1,686    none
rtl_rel_seed3      release 1.1, final layout   3        fail     952     338 differ     no item  640 and 624
rtl_rel_seed4      release 1.1, final layout   4        fail     946     338 differ     no item  640 and 624
rtl_snap           ECO 1 copy, unplaced DEF    default  fail     634     338 differ     no item  640 and 624
rtl_snap_fine      ECO 1 copy, unplaced DEF    default  fail     616     338 differ     no item  640 and 624
rtl_part_counter   part counter, unplaced DEF  default  pass     912     18,037 proved  1,686    none
rtl_part_mux       part mux, unplaced DEF      default  fail     912     338 differ     no item  640 and 624
rtl_part_copy      part copy, unplaced DEF     default  fail     763     338 differ     no item  640 and 624
rtl_release_synth  release 1.1, unplaced DEF   default  pass     768     18,044 proved  1,679    none
=================  ==========================  =======  =======  ======  =============  =======  ===========

In a passing run, Registers counts the registers whose next states were
proved, of 19,723, and Random the points that rest on 64 random runs of
20,000 cycles, of 60,157 compare points. Every passing run found 0
differences in them. In a failing run the registers item names 338
differing registers, of 19,090 for the release RTL and of 19,123 for ECO
1's, and Unpaired gives the RTL's and the netlist's registers without a
partner. A failing run has no random runs item.

Every failing run fails in the same way. Its 338 differing registers, its
1,264 lines 'only in' of points.txt, and so its 640 and 624 unpaired
registers, are the same lists, line for line, in all six. They are the registers of section 2:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 952 s
           fail registers: 338 of 19090 registers' next states differ from the RTL: u_fit.u_covariance.g_entry[0].held[0], ...
           note: 640 registers of the RTL have no partner: u_fit.u_unit.product[28], ...
           note: 624 registers of the final netlist have no partner: u_fit.u_covariance.difference[0][0][0], ...

5.2 Release draws
-----------------

Release 1.1's own final layout fails with seeds 3 and 4 and passes with
seed 2 and with the default draw. That is the pattern of ECO 1 with seeds
2, 3 and 4 (runs rtl_seed2 to rtl_seed4, runs/eco1.rst, section 5). The two differ
only in the default draw, which passes for the release and fails for the
ECO. The release's sign-off runs full_e and full_f used the default draw,
so release 1.1 was signed off on a draw that passes.

5.3 Snapshots of the check's folder
-----------------------------------

Run rtl_snap copied the check's rtl folder every 20 s, as in run rtl_diag,
and run rtl_snap_fine repeated it every second. The two runs gave the same
steps wherever both caught them, and the same verdict and lists.
tests/rtl_check/open_points.py reads the snapshots. Each step of the check
writes a miter of the register pairs' next states (abc.aig) and
proves it with ABC. An output reduced to constant 0 is proved, one with a
counterexample in abc.cases is disproved, and any other is left open. The
steps of the first reading caught in rtl_snap_fine are listed below:

.. code-block:: text

   0096_220031  read_slang-written miter written 22:00:26, conflicts 100: 1205 inputs, 98544 ANDs, 633 points: 389 proved, 0 disproved, 244 open
   0322_220433  read_slang-written miter written 22:04:32, conflicts 5000: 1141 inputs, 13488 ANDs, 181 points: 72 proved, 109 disproved, 0 open
   0381_220536  read_slang-written miter written 22:05:09, conflicts 100: 17145 inputs, 682737 ANDs, 13845 points: 12556 proved, 0 disproved, 1289 open
   0382_220537  read_slang-written miter written 22:05:36, conflicts 100: 1129 inputs, 92785 ANDs, 338 points: 338 proved, 0 disproved, 0 open
   optimised reading first seen: 0383_220538

The optimised reading's script was written at 22:05:37.3, half a second
after the 338-point step had proved every point. Just before the change,
the first reading therefore leaves 1,289 points open. It has left no point
unmatched, since the unpaired registers come only from the optimised
reading. rtl_rel_seed3 shows the same two last steps (1,289 open of 18,879
points, then 338 of 338 proved), and rtl_rel_seed4, rtl_part_mux and
rtl_part_copy show the 338-point step last. No such 338-point step was caught in the
passing runs, whose snapshots at 2 s or 20 s may have missed short steps.

The check's folder names no point of the first reading. Its miters carry
no names, and no points.txt or other list appears before the change, even
at one-second snapshots. The reading's rtl.json (172 MB) is written by its
read script from the RTL alone, and was too large to be copied. The final points.txt lists 1,289 undecided registers, the
same number as the first reading leaves open, and they are taken here to
be those points, by count alone. They fall into these groups in run
rtl_snap:

=============================================  ======
Registers                                      Points
=============================================  ======
u_accumulator.g_multiplier[*].product             192
u_fit.g_power[*].u_power.g_sum[*].held            421
u_fit.u_covariance.sum                             36
u_fit.u_edge products and dot                     146
u_fit.u_residual products, dot and scaled         187
u_match.g_lane[*].u_lane.distance_q               152
u_match.u_transform.offset_q                        5
u_selector products, sums and class_candidate     150
Total                                           1,289
=============================================  ======

None of ECO 1's 33 registers (u_control.stall_cycles and
u_match.u_control.stall_count_source) is among them, nor any register of
u_control or u_regs. The release's failing draws leave 1,289 undecided
registers of the same groups, of which eleven bits differ on each side.
The 338 points of the last step match in number the 338 registers that the
optimised reading later fails, and the 109 points disproved in the
181-point step were not named. Disproved points of that kind also occur in passing runs (222 of
223 in a step of rtl_release_synth), so they alone do not make the change.

5.4 Parts of the patch
----------------------

The patch of ECO 1 was split into three parts, each applied alone to its
own copy of the release's RTL, synthesized with the release's script and
settings and checked with the default draw on an unplaced DEF. The parts
and their glue are given in the following table.

=======  ============================================  ===============================  ======================================
Part     Content                                       Glue                             Netlist
=======  ============================================  ===============================  ======================================
counter  The scan_en and stall_count_src inputs, the   stall_count_src tied to 0 at     The counter's 32 flops removed as
         stall_cycles output, the stall counter and    the top level, stall_cycles      unused and the clock gate kept (19,714
         its clock gate in lom_control, and the        left unread                      registers, 96,469 cells)
         u_control connections at the top level
mux      ADDR_STALL_CYCLES in lom_pkg, the             stall_cycles tied to 0 at the    Byte-identical to the release's
         stall_cycles input and its case item in       top level                        synthesized netlist (19,714 registers,
         lom_regs, and the u_regs connection at the                                     95,643 cells)
         top level
copy     stall_count_source and its port in            stall_count_src left unread      stall_count_source kept (19,715
         lom_match_control, the port in lom_match,                                      registers, 96,270 cells)
         and the u_match connection at the top level
=======  ============================================  ===============================  ======================================

The mux part and the copy part each bring the change of reading alone, and
the counter part does not. The mux part's result settles the question.
Its netlist and unplaced DEF are byte-identical to those of the control
run rtl_release_synth, which passes, and its RTL differs from the
release's only by a case item that reads 0 at an address that read 0
before, a localparam and an input tied to 0. On one netlist, the check
passes against the release RTL and fails against a copy that behaves the
same.

5.5 Cause
---------

The cause lies in the command, not in the design or the patch. The
evidence is the following:

- Release 1.1's final layout, which ECO 1 does not enter, fails with seeds
  3 and 4 and with the same lists of registers as every failing run of
  ECO 1 (section 5.2).
- With one netlist and two RTL texts of the same behaviour, the check
  passes once and fails once (section 5.4). The outcome follows the RTL's
  form and not its behaviour, so any edit can move it.
- Synthesis merged, renamed and dropped no register of ECO 1. Its
  register record holds the release's 19,714 registers and the 33 new
  ones, all kept under their RTL names, and the 232 removed bits are the
  release's own.
- No register of the patch is among the points that the first reading
  leaves open, and the failing registers lie in u_fit and
  u_match.u_transform, which the patch does not change.

Whether the check leaves its first reading depends on its draw. Once it
leaves it, its optimised reading names the registers of multi-dimensional
arrays by a flat index, and the 338 registers that they feed fail, as
section 4 found for release 1.0. No fix of the patch is proposed, since no
register or structure of the patch brings the failure. The ECO's 'tool:'
row stands. Its text can add that release 1.1's layout fails the same way
with seeds 3 and 4.

5.6 Surviving mutants 108 and 109
---------------------------------

The two mutants were compared in the mutants.csv files of the mutants
check of make signoff at commit 36af924, whose RTL, benches, patches and
sign-off configurations are the same as here: the release's run and
ECO 1's run, read and not repeated. Both checks passed, with 27 of 30
caught in the whole draw and 18 of 20 in control logic. The two mutants are
given in the following table.

=======  ===========  ========  ========================================================
Mutant   Design       Verdict   Place and change
=======  ===========  ========  ========================================================
108      release 1.1  survived  rtl/lom_transform.sv:355: u_match.u_transform.flush stuck
                                at 1 in '(run & at_step(phase, 5)) | flush', in the logic
                                of u_match.u_transform.u_late_gate.enable
109      ECO 1        survived  the same line of the copy's lom_transform.sv, and the same
                                text
=======  ===========  ========  ========================================================

Mutant 109 is the same mutation as 108. The patch does not change
lom_transform.sv, which is byte-identical in the copy, so its line did not
move. Only its number moved. ECO 1's control draw holds a new mutant 97
in the patch's counter (lom_control.sv:163, u_match.g_lane[0].u_lane.rst_n
stuck at 0 in '~rst_n', in the logic of u_control.stall_restart, caught by
test=collide) ahead of the release's mutants 97 to 108, which become 98 to
109 with the same changes, and the release's 109 (lom_match_control.sv:186,
start_copy inverted, caught) falls out of the draw of 20. Every other
mutant of both draws is the same mutation, at lines that the patch's added
lines shift (lom_regs.sv 311 to 312 for ar_take, for example). The proofs
of run mut_attempt_108 were made on the release RTL and were not repeated
on the copy.

5.7 Not run, and not checked
----------------------------

- rtl_rel_seed2's folder was not copied, and rtl_rel_seed3's copies began
  9 min 44 s into the run. The release draws and the two snapshot runs
  were started by hand with the targets' commands. The two snapshot runs
  carry the configuration names rtl_check-snap and rtl_check-snap_fine,
  where the target gives rtl_check-rtl_snap and rtl_check-rtl_snap_fine,
  and rtl_snap ran with an earlier snapshot.sh that copied every file in
  full instead of linking unchanged ones.
- The parts and the control were checked on unplaced DEFs, not on
  layouts, and pairs of parts were not run.
- The names of the first reading's open points are inferred from the
  final points.txt by count, and the 109 disproved points and the 338
  points of the last step were not named.
- Why the check takes the 338-point step and then leaves its first
  reading was not found. Its own files do not say, and its source was not
  read.
