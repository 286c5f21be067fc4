.. ===========================================================================
.. eco1.rst : ECO 1, STALL_CYCLES, on the routed release database
.. ===========================================================================

==================================
ECO 1: STALL_CYCLES (release 1.2)
==================================

1. Change
=========

ECO 1 adds the STALL_CYCLES register at 0x098 (datasheet, sections 6.5 and
14.1) to release 1.1 as a functional ECO on its routed and ECO-repaired
database. The RTL, testbench and model changes are the patches in
eco/stall_cycles/, which make applies to a copy of the release sources under
build/eco1/src. The copy is synthesized with the release's own script and
settings (make eco1-synth), and the ECO stage (flow/eco1.mk, flow/eco1/)
copies the cones of the added and changed registers into the release's
final database, sweeps the cells that the change leaves dead, places the new
cells among locked release cells, clocks and stitches them, routes the
touched nets, and repairs on the extracted layout.

Make found the patch's registers by comparing the two synthesized netlists:
registers that the new one adds, and release registers whose data input now
reads an added one. The stage's patch summary (patch.txt of the ECO's
reports) gave:

.. code-block:: text

   added_registers  33
   added_gates      1
   changed_registers 32
   cone_cells       1125
   boundaries       1656
   added    u_control.u_stall_gate.u_icg  ICGx1_ASAP7_75t_L
   changed  u_regs.s_axil_rdata[0]

Comparing support sets alone had also marked event_pending[2] and two
issue_low_even bits, whose synthesized cones differ only by redundant
inputs, so the comparison keeps to fan-in of added or removed registers, and
the equivalence checker's run of the final netlist against the patched RTL
stands behind it.

2. Runs of the stage
====================

Each run below is ``make eco1 THREADS=8`` on the release database of run
full_e, with the patches of commit 08f9b88. The figures are the stage's own
report on OpenROAD's extraction of the final DEF (6_eco_report.log), setup
at SS and hold at FF.

==========  ===================================================  ================================================
Run         Change from the run before                           Result
==========  ===================================================  ================================================
eco1_a      first run: each new cell at the mean place of what   872 router violations left, all at x 80 to 100,
            it connects to, legalized among locked cells         y 30 to 50 um, where the read multiplexer's
                                                                 1,125 cells heaped
eco1_b      the placer spreads the new cells among the locked    0 violations; setup -4.79 ps (u_selector.
            release cells (global placement, incremental, at     edge_thr[2] to part_edge[30]), hold +8.14 ps
            the release's density)
eco1_c      repair with the release's extraction kept for        setup -26.49 ps (scan_en paths), 2,120 hold
            release nets                                         buffers
eco1_d      the new scan enables behind one buffer; setup and    stopped: fill put back over a resized cell
            hold repaired after routing, on the extracted               
            layout, in a stage of its own
eco1_e      fill put back only where no new, resized or moved    setup -8.60 ps (accumulator ring paths of the
            cell stands                                          release), 2,121 hold buffers for one endpoint
                                                                 at 9.36 ps
eco1_f      hold repaired below 5 ps; release paths mended by    setup +2.98 ps before routing, -3.29 ps after
            same-footprint SLVT swaps                            it (read multiplexer from s_axil_araddr)
eco1_g      setup repaired and swapped to a 10 ps margin         setup +8.94 ps, hold +6.97 ps; sign-off's
                                                                 structure check: 13 combinational loops
eco1_h      a moved load never goes behind the ECO's own         setup +9.05 ps, hold +7.60 ps; structure and
            buffers                                              frozen pass
==========  ===================================================  ================================================

In run eco1_a the mean places put the read multiplexer's cone, which reads
registers all over the die, into one spot near the register block, and the
router could not close it. Spreading the new cells with the placer, with
every release cell locked, routed clean at the first try (eco1_b).

Runs eco1_b and eco1_c showed that release nets which take new loads lose
setup slack: u_selector.edge_thr[2] gained loads of the new read
multiplexer and its selector path lost 14 ps. The stage now gives every
release net with under 60 ps of setup slack its new loads through one
buffer at its driver (59 nets in eco1_h), and the new scan enables hang on
one buffer of their own.

Repair on the placement estimate (eco1_c) misread the routed clock tree
(worst setup -725.8 ps before repair) and inserted 2,120 hold buffers.
Setup and hold are therefore repaired after routing, on OpenROAD's
extraction of the ECO's DEF (flow/eco1/repair.tcl). There, hold repair at
the release's 10 ps margin put 2,121 hold buffers into release logic for
one lane scan input at 9.36 ps (eco1_e), so the ECO repairs hold only below
5 ps. With release cells held, setup repair left release paths a few ps
short, which the stage mends by swapping their cells to SLVT, with the same
footprint and pins (eco1_f). Routing the repaired nets again took 6.3 ps of
the slack in eco1_f, so setup is repaired to a margin of 10 ps.

In eco1_g a new buffer of the read multiplexer's cone was among the nets of
its own source's buffer tree, so a load was moved behind the buffer that
drives it, and sign-off's structure check found 13 combinational loops.
Moves now consider release buffers alone.

One check run on the way rebuilt the release's layout: the ECO's checks had
been called with the copy's RTL, on which the release's stage keys depend,
and check-floorplan's prerequisite then restarted the release flow in the
working build. The release database was restored from its own build, and
the copy's RTL now goes only to checks that build nothing (check-reset) and
to the ECO's own equivalence run.

3. The stage of run eco1_h
==========================

The stage's log gives the choices that it made by query:

.. code-block:: text

   eco1: anchor 32 cells of u_control.pass_cycles* at 131898 50827
   eco1: 827 dead cells removed
   eco1: release gates on clk tapped at depth 6 (95 of 224)
   eco1: register u_match.u_control.stall_count_source$_SDFF_PP0_ on leaf clknet_leaf_132_clk_trunk_036068
   eco1: gate u_control.u_stall_gate.u_icg tapped on clknet_leaf_21_clk_trunk_036068 at depth 6
   eco1: chain 11 is on lite_clk, not joined
   eco1: 33 flops stitched into chain 4 behind u_selector.lines_left\[7\]$_SDFFE_PP0P_
   eco1: 59 release nets with under 60 ps of setup slack take their new loads through a buffer
   eco1: release clk arrivals 286.9 to 316.1 ps, mean 296.9 ps
   eco1: leaf buffer BUFx2_ASAP7_75t_SL       gated flops 298.8 to 301.8 ps
   eco1: leaf buffer BUFx3_ASAP7_75t_SL       gated flops 281.2 to 284.2 ps, outside
   eco1: 2886 nets routed again
   eco1: 135677 release fill cells, 134157 kept, 1520 under new cells
   eco1: before repair  setup  -320.65 ps  hold     8.58 ps  slew misses 0  load misses 0
   eco1: 796 cells swapped to SLVT on failing paths, setup now 8.38 ps
   eco1: 2758 nets at changed cells routed again

The arrivals here are the router's timer with the release's extraction and
estimates for the nets that the ECO made, before routing. The leaf buffer's
size is the one whose gated flops fall inside the release's spread nearest
its mean. The read multiplexer's new cone from s_axil_araddr, unrepaired as
synthesis gave it, was 320.65 ps short of setup before repair.

4. Release 1.2 run
==================

The run of release 1.2 is ``make signoff THREADS=8`` in a clean clone with
an empty build/, made in calls of the same clone. The first, ``make
signoff-release`` at commit 0c0e9a3 (run full_f, 110 minutes), rebuilt
release 1.1 from its frozen sources and ran its whole sign-off and the
project's checks. Its final DEF is byte-identical to run full_e's:

.. code-block:: text

   eb7b6769db06bacc3fc6db9c0594ebb3b43c12d166c937e8030db3b873b800f4  build/flow/results/asap7/yangqin_lom/eco/6_final.def
   SIGNOFF PASS yangqin_lom: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second, ``make signoff ECO1_SIGNOFF_FLAGS=--record`` at commit a127a20
(run full_g), found the release's run passed with the same inputs (its stamp
is keyed on them), then built and judged ECO 1. Every later call did the
same. Its ECO database is
byte-identical to that of run eco1_h in the working build, apart from the
escaped names of the new flops. The sign-off command ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 378 s
           note: placement: frozen.except allows 827 changes
           note: clock_tree: frozen.except allows 35 changes
   PASS  slack        36 of 36 items passed, 512 s
   FAIL  clocks       14 of 16 items passed, 2273 s
           fail slew/func/TT: 91.916 ps (at most 60), u_control.stall_cycles[3]$_SDFF_PP0_/CLK; 32 of 19747 pins over
   FAIL  rtl          5 of 6 items passed, 3505 s
           fail registers: 338 of 19123 registers' next states differ from the RTL: u_fit.u_covariance.g_entry[0].held[0], ...
           note: 640 registers of the RTL have no partner: u_fit.u_unit.product[28], ...
           note: 624 registers of the final netlist have no partner: u_fit.u_covariance.difference[0][0][0], ...
   SIGNOFF FAIL yangqin_lom_eco1 (not signed off): 27 passed; failed: rtl, clocks; not applicable: antenna, rebuilt, levels, faults, record

An earlier attempt of the second call, at commit 4ff92a1, was stopped
after sign-off's parasitics check failed: 67 nets of the new flops had no
parasitics, because the flops had been created with unescaped bus brackets
in their names, which the DEF, the netlist and the SPEF then wrote apart.

The clock slew miss comes from the leaf buffer's sizing, which chose BUFx2
for arrival alone. On the same layout the 32 counter flops read as follows
in the router's timer with the extracted parasitics:

===============  ==============  =================  =================
Leaf buffer      Arrival at SS   Clock slew at SS   Clock slew at TT
===============  ==============  =================  =================
BUFx2            301.4 ps        126.7 ps           91.8 ps
BUFx3            284.6 ps        89.1 ps            66.2 ps
BUFx4f           278.9 ps        70.4 ps            53.5 ps
BUFx6f           271.4 ps        52.7 ps            41.9 ps
===============  ==============  =================  =================

The stage then took the size nearest the release's mean arrival among those
within 75 ps of slew at SS (commit 9347554), BUFx4f. The second call was
made again in the same clone at commit a2a151e (run full_h, 101 minutes).
Its ECO DEF is byte-identical to that of run eco1_i in the working build
(sha256 adf93e1c2a96e56e...), and sign-off ended:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 3020 s
           fail pending/*: nothing fails under the pending row yangqin_lom_eco1:clocks:*: remove the row
   OPEN  rtl          5 of 6 items passed, 4353 s
   SIGNOFF FAIL yangqin_lom_eco1 (not signed off): 27 passed; failed: clocks; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Every clock item passed, and only the open row of the slew miss failed,
since nothing failed under it any more. The row was removed. The project's
checks passed, but the clock tree check read a clk skew of 54.8 ps at SS
against release 1.1's 43.0 ps. The stage's own estimate showed why: the
counter flops arrived at 275 to 278 ps, 12 ps ahead of the release's
earliest clk pin, where the review (R13) asks for them inside the release's
spread. No single size is both sharp and inside it:

.. code-block:: text

   eco1: release clk arrivals 286.9 to 316.1 ps, mean 296.9 ps
   eco1: leaf buffer BUFx3_ASAP7_75t_SL     gated flops 281.2 to 284.2 ps, slew 88.3 ps, too slow
   eco1: leaf buffer BUFx4f_ASAP7_75t_SL    gated flops 275.1 to 278.1 ps, slew 67.9 ps, outside the spread
   eco1: leaf buffer BUFx4f_ASAP7_75t_SL    behind BUFx2_ASAP7_75t_L gated flops 292.1 to 295.1 ps, slew 67.9 ps

The stage now takes a size only if it is both, and where none is, it puts
an LVT BUFx2 driver between the gate and the leaf buffer and tries the
sizes again (commit ff683ad). BUFx4f behind the driver puts the flops at
292 to 295 ps, and the clock tree check read 45.0 ps of skew at SS on that
layout in the working build. The except list of the frozen check names the
driver as the 36th added clock tree cell.

The last call, at commit ff683ad in the same clone (run full_j), rebuilt
the ECO stage with the driver and judged it, with the bench of section 7
and the open list of section 8. Its ECO DEF is byte-identical to the
working build's (sha256 58c380c3891572a7...). Sign-off ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 789 s
           note: placement: frozen.except allows 827 changes
           note: clock_tree: frozen.except allows 36 changes
   PASS  bench        16 of 16 items passed, 1218 s
   PASS  slack        36 of 36 items passed, 1375 s
   PASS  clocks       16 of 16 items passed, 3486 s
   OPEN  rtl          5 of 6 items passed, 4766 s
           fail registers: 338 of 19123 registers' next states differ from the RTL: u_fit.u_covariance.g_entry[0].held[0], ...
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN yangqin_lom_eco1 (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Every check but rtl passed, and rtl is open under its 'tool:' row (section
5). The worst clock slew was 52.9 ps against sign-off's 60 ps, and the
project's checks on the layout all passed (section 6).

5. The rtl check
================

In runs full_g and full_h the sign-off rtl check failed on 338 registers of
u_fit.u_covariance, u_fit.u_unit, u_fit.u_edge_unit and
u_match.u_transform, which ECO 1 does not change. Its notes read that 640
registers of the RTL and 624 of the final netlist have no partner, the
registers of the multi-dimensional arrays difference, factor, product and
product_q. These are the same names and the same failure as in release
1.0's work (runs/rtl_check.rst): the check left its reading of the RTL as
written for an optimised reading, which names such registers by a flat
index, while the netlist keeps the RTL's indices. Release 1.1's check
passes on the same registers (full_f), with no optimised reading.

Three attempts were made, each the check alone (``--only rtl``) on the
layout of eco1_i, byte-identical to full_h's:

==========  =================================================  ===================================================
Run         Change                                             Result
==========  =================================================  ===================================================
rtl_a       every time-out doubled (patience = 2), since       fail, as full_h: the optimised reading began 22
            full_g's optimised reading began 42 minutes into   minutes in, so the first reading had not run out
            the check, about as long as full_f's first         of time
            reading took
rtl_synth   the copy's synthesized netlist as the final        fail, as full_h: neither the ECO's placement,
            netlist, with no layout                            routing nor repair brings the open points
rtl_seed2   another draw (--seed 2), same files                pass: 18,069 registers proved, 1,686 points on
                                                               20,000 random cycles, no optimised reading
rtl_seed3   --seed 3                                           fail, as full_h
rtl_seed4   --seed 4                                           fail, as full_h
==========  =================================================  ===================================================

The doubled time-outs were taken out again. On the same final netlist and
RTL the check passes with one draw and fails with three others, and the
registers that it fails lie in logic that ECO 1 does not change. The
optimised reading cannot pair the registers of multi-dimensional arrays, so
once the check takes it, it reports differences that come from its own
names. What in the patched design leads the first reading to leave points
open with most draws was not found: the only logic that differs from
release 1.1 is the ECO's counter, read multiplexer and stall copy, and the
check's files do not name the points that made it change reading. The item
stands in the open list as a 'tool:' row. The equivalence checker's run of
the final netlist against the patched RTL (make eco1-equivalence, part of make
signoff) stands in for it. It found the two equivalent in runs full_g,
full_h and full_j, with registers free rather than paired one to one and
scan_en held at 0.

6. Before and after
===================

The following table compares release 1.1 (run full_e, commit 9fafbad) with
ECO 1 (run full_j, commit ff683ad, and the project's checks on its layout).

=================================  ======================  ======================
Figure                             Release 1.1 (full_e)    ECO 1 (full_j)
=================================  ======================  ======================
setup slack, functional, SS        +8.6 ps                 +6.6 ps
setup slack, functional, TT, FF    +107.5 ps, +155.5 ps    +105.5 ps, +154.7 ps
hold slack, FF and SS              +11.7 ps, +29.1 ps      +6.6 ps, +18.4 ps
clk insertion and skew, SS         313.3 ps, 43.0 ps       314.8 ps, 45.0 ps
clk insertion and skew, FF         205.5 ps, 28.4 ps       206.4 ps, 29.6 ps
stall slack, SS (setup, hold)      +14.8 ps, +123.8 ps     +16.4 ps, +120.7 ps
cells after synthesis              95,633                  96,632
cells placed (no taps, no fill)    113,460                 113,893
cell area                          17,089.9 um²            17,145.1 um²
wire length                        689,679 um              694,984 um
SLVT share                         7.4%                    8.2%
power on the workload (estimate)   89.06 mW                89.12 mW
sign-off static drop               0.26%                   0.26%
=================================  ======================  ======================

The hold slack at FF fell by 5.1 ps, on release paths whose neighbours the
ECO's routing moved, and lies under the 10 ps that release 1.1 keeps for
flat timing at the SoC. The ECO repairs hold only below 5 ps (section 2).
Setup at SS fell by 2.0 ps. The frozen figures of full_j are 0 cells moved,
1,260 added, 827 removed, 773 resized and 5,626 nets routed again, within
the ECO's goals.

The views of the ECO layout were read back by ``make eco1-views-readback``
in the clone of full_j (run views_j):

.. code-block:: text

   sign-off setup at SS: flat 6.6 ps, sign-off 6.6 ps, within 3 ps
   sign-off hold at FF: flat 6.3 ps, sign-off 6.6 ps, within 3 ps
   PASS  slack: every port group of the top within 5 ps of the flat block in 4 runs, the flat block within 3 ps of sign-off

The read-back's timing runs were made while full_j ran, before it had
recorded its figures, so its first comparison was against full_g's. The
comparison step (flow/views/compare_slack.py, as make calls it) was run
again after full_j had recorded, and its lines are those above. The LEF and
GDS checks of the views passed.

7. The lite reset cancel
========================

The bench of full_g and full_h did not catch a counter gate enable without
its busy term, which counts one cycle more when lite_rst_n cancels a pass
during a stall. The lite reset run now cancels a dense pass twice by
lite_rst_n, once 40 cycles in and once aimed at the middle of a stall, and
checks STALL_CYCLES exactly against the stall cycles of the datasheet's slot
schedule (section 6.5, slot lengths written by the model into slots.hex)
that lie inside the PASS_CYCLES read back. In the simulator the aimed
cancel read PASS_CYCLES 69 and STALL_CYCLES 29, as the schedule gives. With
the busy term removed from the patched RTL, the run failed:

.. code-block:: text

   STALL_CYCLES 16 of dense cancelled with PASS_CYCLES 39, expected 15 from the slot schedule
   STALL_CYCLES 30 of dense cancelled with PASS_CYCLES 69, expected 29 from the slot schedule

and the sign-off bench on that copy read 15 of 16. The unchanged patch
passed 16 of 16 (make eco1-bench, CI at commit 6b335f8, and run full_j).
The check assumes that PASS_CYCLES of a cancelled pass counts the pass's
cycles up to the cancel, which the interface specification implies
(STALL_CYCLES counts only in cycles that PASS_CYCLES counts) but does not
state. A design whose two counters ran on for the same extra cycles would
pass it. The patched test plan lists this.

8. Not checked, and open
========================

- The sign-off rtl check stays open as a 'tool:' row (section 5), so
  release 1.2 is not signed off. Its verdict is SIGNOFF OPEN at best. The
  diagnosis of release 1.3 found release 1.1's own layout failing in the
  same way under seeds 3 and 4 (runs/rtl_check.rst, section 5).
- The ECO's mutant check passed with survivors 9, 18, 22, 91 and 109. 109
  is the release's 108, the same line and mutation, renumbered by one new
  mutant in the counter's logic (runs/rtl_check.rst, section 5.6).
- The project's gate simulation with the kit's SRAM models (make
  gatesim-dense) runs only the dense test. Those models OR a new write into
  the old word, so the lite reset run, which fills the map again without a
  core reset, fails on them. Sign-off's gate simulation ran every run and
  passed.
- The copy's tests/cases/README.rst does not describe the added case
  stall_ends or the stalls.hex and slots.hex files.
- No layer could be held under [frozen]: the ECO's nets and the neighbours
  that the router moved take wires on every signal layer from M1 (pin
  access) to M7. The supply grid was not changed.
- The frozen check counts as resized the release cells that the repair
  swapped to SLVT with the same footprint (section 2); none moved.
