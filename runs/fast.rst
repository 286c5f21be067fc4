.. ===========================================================================
.. fast.rst : the 1.2 GHz grade, from trial to sign-off
.. ===========================================================================

=========================================
The 1.2 GHz grade (release 1.5)
=========================================

1. Grade
========

The grade (configuration yangqin_lom_fast) has release 1.4's function, the
release sources with the patches of ECO 1 and ECO 2, plus a patch set of its
own in grades/fast, at clk 833.333 ps and lite_clk 1666.666 ps. It is
synthesized by the release's script with the grade's constraints
(constraints/func_fast.sdc) and laid out anew in the release's outline, pins
and macro rows, with the compact base's spare clusters (flow/fast/config.mk).
Every other limit is the release's, and the port budgets keep their
absolute values, so the time inside the block falls from 860.8 to 749.7 ps
on the AXI4-Lite inputs, to 361.3 ps on m_feat_tready and to 389.7 ps on
rst_n.

2. Trial
========

Run trial_a placed the ECO 2 copy's netlist, synthesized at 833.333 ps
(96,486 cells, 15.3% SLVT after placement), in the release's floorplan with
scan flops, clock gates, OCV and uncertainty in. flow/fast/trial.tcl counts
the failing endpoints by unit and path group and times every port group.
The following table gives the counts at placement (ideal clocks) and after
the clock tree (propagated clocks), both at SS.

==========================  ========  =========================  =========================
Unit                        Group     Placed: below 0, -25, -50  Tree: below 0, -25, -50
==========================  ========  =========================  =========================
u_fit.g_power               reg2reg   318, 144, 30 (-59.6)       294, 169, 155 (-102.8)
u_accumulator               reg2reg   92, 35, 1 (-50.7)          60, 22, 16 (-102.9)
u_fit.u_residual            reg2reg   83, 23, 8 (-69.5)          60, 7, 1 (-61.1)
u_fit.u_edge                reg2reg   28, 10, 6 (-60.0)          23, 7, 3 (-84.1)
u_fit.u_covariance          reg2reg   60, 20, 0 (-45.3)          49, 18, 5 (-83.9)
u_match.g_lane              reg2reg   45, 13, 4 (-65.0)          27, 7, 7 (-89.5)
u_selector                  reg2reg   27, 10, 1 (-62.9)          20, 2, 0 (-44.5)
u_match.u_merge             reg2reg   85, 9, 0 (-43.4)           69, 1, 0 (-25.4)
u_match.u_transform         reg2reg   63, 9, 0 (-40.1)           40, 1, 0 (-26.6)
rst_n to registers          in2reg    175, 4, 2 (-53.5)          811, 277, 267 (-109.3)
all                                   1,112 (-69.5)              1,549 (-109.3)
==========================  ========  =========================  =========================

The port groups after the clock tree read as follows (setup slack at SS
against the absolute budgets): rst_n -109.3 ps, m_feat_tready -23.2 ps,
s_axil_ inputs +72.9 ps, every other group above +50 ps. The AXI4-Lite
inputs, which the plan named as the largest miss, kept +202.3 ps at
placement, because synthesis at the grade's period built the read
multiplexer for it, so the read multiplexer was not changed.

The placement repair reported that the miss was over 4% of the period and
was therefore not closed at higher prices. The worst paths after the tree
were rst_n to the transform's issue counter and rst_n to 271 clock gate
enables (``clockgate$_156`` among them, -101.2 ps), whose synthesized
enables carry the synchronous reset. The datapath misses were logic alone:
the power iteration's row sum took 743 ps of logic from the step register
to ``held``, and the accumulator's multiplier 750 ps.

3. Attempts before an RTL change
================================

Two changes of synthesis alone were tried on the same RTL, both in the
grade's synthesis at 833.333 ps:

- synth_b: high effort, which also builds at medium and keeps the better.
  The medium build stood, the high one rated 7.2% worse, and synthesis
  reported that more effort seldom meets a miss of 10.6%.
- retime_c: register retiming of the fit, accumulator, lanes, merge and
  selector, with registers without a reset free to move. No move paid, so
  the pipeline stages are balanced already and the logic of a stage is
  too deep for the period.

Neither was kept.

4. Reset split and the output buffer
====================================

The first RTL patch of the grade (grades/fast/rtl.patch) answers the rst_n
and m_feat_tready groups of trial_a. rst_n itself keeps the registers that
a port or IRQ_STATUS shows in the first reset edge, and the rest of the core
takes a registered copy (``core_rst_n_q``), which is put beside the rst_n pin
after global placement (flow/fast/place.tcl). m_feat_tready only selects
between prepared outcomes at the output buffer's flops. The patch adds no
pipeline stage, so every locked case keeps its cycles. The interface
specification, section 7, states the split and its one-cycle window.

Run fast_b laid out the copy with this patch through the clock tree. With
the reset off the worst paths, the placement repair went on at higher
prices. The following table compares it with trial_a.

==============================  ==================  ==================
Figure                          trial_a             fast_b
==============================  ==================  ==================
Synthesized cells               96,486              97,509
Placed setup WNS, TNS at SS     -69.5, -20,840.8    -24.0, -111.3
SLVT share at placement         15.3%               18.7%
Tree: endpoints below 0         1,549               39
Tree: worst setup at SS         -109.3 ps (rst_n)   -35.5 ps (power)
Tree: rst_n group               -109.3 ps           +9.5 ps
Tree: m_feat_tready             -23.2 ps            +21.7 ps
Tree: s_axil_ inputs            +72.9 ps            +12.1 ps
==============================  ==================  ==================

After the tree, fast_b leaves 37 endpoints in the power iteration (worst
-35.5 ps), one in the accumulator's ring (-24.6 ps) and one in the
transform (-18.6 ps).

5. Match-side reshaping
=======================

The second RTL patch (grades/fast/stages_match.patch) answers trial_a's
accumulator and transform paths. Its first form (71a568b) split the lane
squares, the merge's point sums, the accumulator's products and its ring.
Run fast_c laid it out and read worse than fast_b: 135 endpoints below 0
at placement and 337 after the tree, with the merge at -154.2 ps and the
ring at -104.4 ps. Synthesis builds each path to the period that the whole
design reaches, which the fit then held some 106 ps beyond the clock, so
each half of a split operation came out as a slow ripple chain. The
patch was cut down (55be912) to two changes that add no cycle:

- the accumulator adds each 42-bit sum of its ring in three 14-bit
  segments, with the carries of the lower two kept beside the sum and
  settled in place in the first idle cycle (datasheet, section 17.3),
- the transform's multipliers take registered operands only.

Run fast_e laid out the grade with both patches: +3.0 ps at placement, then
-50.7 ps after the tree, where the fit's power iteration stood more than 4%
of the period beyond the clock and the repair stopped short again. After
routing and the ECO stage it read -15.4 ps at SS, with 119 of 131 failing
endpoints in the power iteration.

6. Fit stages, taken out
========================

A third patch (a8c7307) registered the power iteration's products apart
from their sum and added a stage to the covariance, edge and residual units,
9 cycles in all behind the lanes (PASS_CYCLES 84 to 89 over the slot sum
against the bench's 96, cycles per feature 7.495). The locked benches passed
on it. Its layout trials through the tree read no better, with the power
iteration at -26.1 ps and the covariance at -28.7 ps, for 6% more cells.
Run fast_f then closed the same paths without it (section 7), so the patch
was taken out again (fd4f36e) and the grade keeps release 1.4's cycles.

7. Repair priced for speed
==========================

In fast_b and fast_e the router reported that the miss was over 4% of the
period, so it was not closed at higher prices, and that 1% of the period
was worth 1.9% of area. The frozen outline leaves as much free area as the
cells take, so the grade's placement hook (tools/fast_place_repair.tcl)
prices speed at 20 times area before the release's repair, and the setting
stays in the design for every later repair. The following table gives the
three layouts after the clock tree, at SS with propagated clocks.

==============================  ============  ============  ============
Figure                          fast_b        fast_e        fast_f
==============================  ============  ============  ============
Patches                         reset split   + match side  + match side
Repair price                    default       default       speed x 20
Placed setup WNS                -24.0 ps      +3.0 ps       +0.4 ps
Tree: endpoints below 0         39            1,610         2
Tree: worst setup               -35.5 ps      -50.7 ps      -30.5 ps
Tree: worst path                power         power         ring
==============================  ============  ============  ============

In fast_f the two endpoints left are bits 41 of the accumulator's ring,
reached through the carry chain of the top segment, which synthesis built
as a ripple of 12 full adders.

8. Sign-off
===========

The grade's layout with the reset split, the match-side changes and the
repair priced for speed was built and signed off in a clean clone at 8
threads (run full_s, commit fd4f36e, the inputs of fast_f). Its placement
repeated fast_f's figures exactly. Global routing ended with 4 gcell edges
over the router's adjusted capacity by 4 tracks, none short of real tracks,
and at -0.2 ps of setup, so detailed routing followed. The ECO stage read
+10.9 ps at its start and +8.9 ps at SS and +11.5 ps at FF after it. The
sign-off run reported:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 469 s
   PASS  clocks       16 of 16 items passed, 1451 s
   PASS  rtl          7 of 7 items passed, 1509 s
   PASS  gatesim      24 of 24 items passed, 1912 s
   PASS  drc          3 of 3 items passed, 2092 s
   PASS  mutants      2 of 2 items passed, 2194 s
   SIGNOFF PASS yangqin_lom_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable in the clone, which has no locked copy beside it,
and record because the run wrote the grade's first figures. Every project
check passed on the layout: floorplan 29 of 29 and spares 7 of 7, scan
shift through 12 chains, the four-state reset, clock tree, SLVT, stall
slack at SS and FF, IR drop with 4.267 and 6.4 mW per SRAM, and the final
netlist proved equivalent to the grade's RTL. The final DEF's digest
(52e690602f0744f8) joins flow/release_digests.sha256. A last
``make signoff`` in the same clone at 2d6c7d4 found every level's run
passed with its inputs and every digest matching.

9. Before and after
===================

The following table compares the grade with release 1.1 (run full_e, at
888.9 ps). Slack is from the sign-off extraction, port groups are the worst
setup slack of each group at SS against its absolute budget.

==============================  ====================  ====================
Figure                          Release 1.1 (full_e)  Grade (full_s)
==============================  ====================  ====================
clk period                      888.9 ps              833.3 ps
Setup WNS at SS                 +8.6 ps               +9.3 ps
Setup TNS at SS                 0                     0
Hold WNS at FF                  +11.7 ps              +11.5 ps
rst_n group                     +11.3 ps              +6.7 ps
m_feat_tready                   +21.8 ps              +8.2 ps
s_axil_ inputs                  +23.6 ps              +12.5 ps
Stall setup at SS               +14.8 ps              +8.2 ps
clk insertion, skew at SS       313.3 ps, 43.0 ps     304.0 ps, 36.6 ps
clk insertion, skew at FF       not read here         202.3 ps, 31.4 ps
Synthesized cells               95,633                98,949
Cell area                       17,089.9 um2          18,216.2 um2
Utilization, final              58.0%                 60.5%
Wire length                     689,679 um            718,278 um
Global route overflow           11 edges by 11        4 edges by 4
DRC violations                  0                     0
SLVT share                      7.4%                  8.4%
IR drop, VDD and VSS            0.87%, 0.76%          0.89%, 0.80%
Power, workload                 89.1 mW               97.3 mW
Cycles per feature              7.486                 7.486
==============================  ====================  ====================

The grade's port groups come from flow/fast/trial.tcl on full_s's final
database and extraction; release 1.1's from its views run. Power rises with
the clock and the larger cells. The SRAM power in the IR drop is the
scaled one.

10. Open and not checked
========================

- A read accepted at the lite_clk edge one clk cycle after the first edge
  that samples rst_n low returns the value that PASS_CYCLES, STALL_CYCLES,
  FEAT_COUNT, USED, SKIPPED and the sums held before the reset, where
  release 1.4 returns 0, because the copy clears them one edge later. The
  locked benches do not see it. The interface specification's section 7
  states it. A mask of about 145 gates beside the read multiplexer would
  close it and was not made, since the read path keeps only +12.5 ps.
- m_feat_tdata can take one more word at that edge while m_feat_tvalid is
  low.
- A core reset of one clk edge is outside the grade's reset rule
  (interface specification, section 7). Of the 65 mutants of the reset
  patch's lines (tests/fast/mutants.py, run mut_d), 33 are killed, 3 are
  argued equivalent and 29 survive: each moves one register between rst_n
  and its copy, which only a reset of one edge shows, and the locked
  testbench holds every reset for eight edges or more. A short-reset probe
  outside the locked testbench (probe_c) showed 9 of them at the ports.
  They stand as a listed miss; the script exits 1.
- The ring's carry settle is not held by the stall. It changes no sum's
  value, so every held value is as the specification requires, but the
  registers change in a stall cycle.
- The match-side changes and the reset split are shown equal to release
  1.4 by the locked benches and the model's results. Only the output buffer
  was proved equivalent alone, with registers free. The final netlist was
  proved equal to the grade's RTL.
- The unit harness of the match subsystem (tests/unit/match) does not
  connect the reset copy port and runs on the release RTL alone.

The grade's views (GDS, LEF, Liberty at SS and FF for both modes at the
grade's periods, netlist, SPEF, SDC) were written from full_s's layout and
read back (run views_s): every port group of the test top within 5 ps of
the flat block in 4 runs, and the flat block at sign-off's +9.3 ps setup at
SS and +11.5 ps hold at FF. For that read-back the clone's flow was built a
second time at 8 threads (run rep_s), and its final DEF matched the recorded
digest byte for byte.

11. Release 1.6: laid out again with ECO 3
==========================================

The grade's sources now take ECO 3's patches (eco/start_refusal) after
those of ECO 1 and ECO 2, so its register block refuses a start taken at
the first lite_clk edge of a core reset (datasheet, section 18). ECO 3's
register samples the readies' own core-in-reset term, rst_n and the copy.
The grade was synthesized and laid out again with unchanged scripts and
settings (run fast_g in the working build, rebuilt byte for byte by the
clean clone's r16_fast), so every cell of the layout is new. The start
refusal cases of the core_reset run pass on the grade's copy (start_b), and
the reset patch's mutants end as before (mut_e).

The following table compares the release 1.6 layout with release 1.5's.

==============================  ====================  ====================
Figure                          Release 1.5 (full_s)  Release 1.6 (r16_fast)
==============================  ====================  ====================
Synthesized cells               98,949                99,212
Setup WNS at SS                 +9.3 ps               +9.0 ps
Hold WNS at FF                  +11.5 ps              +11.6 ps
Stall setup at SS               +8.2 ps               +11.3 ps
clk insertion, skew at SS       304.0 ps, 36.6 ps     308.4 ps, 27.5 ps
clk insertion, skew at FF       202.3 ps, 31.4 ps     205.5 ps, 18.3 ps
Cell area                       18,216.2 um2          18,082.5 um2
Wire length                     718,278 um            719,470 um
SLVT share                      8.4%                  8.6%
IR drop, VDD and VSS            0.89%, 0.80%          0.89%, 0.80%
Power, workload                 97.3 mW               98.5 mW
Cycles per feature              7.486                 7.486
Verdict                         SIGNOFF PASS          SIGNOFF FAIL, rtl
                                                      alone
==============================  ====================  ====================

Every other check of r16_fast passed, and so did every project check, the
final netlist's equivalence to the grade's RTL among them. The rtl check
left its first reading of the files and failed the same 338 registers of
u_fit that ECO 1's 'tool:' row names, with 640 RTL registers of u_fit and
u_match.u_transform unpaired. It failed the same way with seed 2 (run
rtl_fast_seed2, the check alone on the working build's identical layout).
Release 1.5's layout, whose u_fit and u_transform RTL is the same, passed
it. The grade's own 'tool:' row (yangqin_lom_fast:rtl:*) was then added to
tb/pending, with the equivalence proof standing in, and run r16b_fast
ended SIGNOFF OPEN with 26 checks passed and rtl open. The port groups were
not taken apart by flow/fast/trial.tcl on this layout; the sign-off slack
check holds every port budget.

The grade's views of release 1.6 were written from the working build's
identical layout and read back (run views_g): every port group of the test
top within 5 ps of the flat block in 4 runs, the flat block within 3 ps of
sign-off, and at SS m_feat_tready +10.7 ps, the ``s_axil_`` inputs +30.8 ps and
rst_n +38.3 ps with the views' port delays.

