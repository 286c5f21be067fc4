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
eqcheck of the final netlist against the patched RTL stands behind it.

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
an empty build/, made in two calls of the same clone. The first, ``make
signoff-release`` at commit 0c0e9a3 (run full_f, 110 minutes), rebuilt
release 1.1 from its frozen sources and ran its whole sign-off and the
project's checks. Its final DEF is byte-identical to run full_e's:

.. code-block:: text

   eb7b6769db06bacc3fc6db9c0594ebb3b43c12d166c937e8030db3b873b800f4  build/flow/results/asap7/yangqin_lom/eco/6_final.def
   SIGNOFF PASS yangqin_lom: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second, ``make signoff ECO1_SIGNOFF_FLAGS=--record`` at commit a127a20
(run full_g), found the release's run passed with the same inputs (its stamp
is keyed on them), then built and judged ECO 1. Its ECO database is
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

The stage now takes the size nearest the release's mean arrival among those
within 75 ps of slew at SS (commit 9347554), BUFx4f. That layout (run eco1_i,
working build) was judged by a partial sign-off run (dev_c) and the
project's checks; its figures stand in the README's table.

The rtl miss lies outside the ECO's logic. The registers without a partner
are those of the fit's covariance and unit-vector stages and of the
transform's products, whose names and register records are identical in the
release's synthesis and in the copy's. Release 1.1's rtl check passed on the
same registers (full_f). The cause was not found. The project's own
equivalence run of the ECO's final netlist against the patched RTL (make
eco1-eqcheck, registers free, scan_en held at 0) is a whole proof.

5. Before and after
===================

The following table compares release 1.1 (run full_e, commit 9fafbad) with
ECO 1 (run full_g, commit a127a20, and the project's checks on its layout).

=================================  ======================  ======================
Figure                             Release 1.1 (full_e)    ECO 1 (full_g)
=================================  ======================  ======================
setup slack, functional, SS        +8.6 ps                 +9.4 ps
setup slack, functional, TT, FF    +107.5 ps, +155.5 ps    +107.2 ps, +155.5 ps
hold slack, FF and SS              +11.7 ps, +29.1 ps      +7.8 ps, +21.6 ps
clk insertion and skew, SS         313.3 ps, 43.0 ps       314.9 ps, 45.2 ps
clk insertion and skew, FF         205.5 ps, 28.4 ps       206.4 ps, 29.7 ps
stall slack, SS (setup, hold)      +14.8 ps, +123.8 ps     +17.7 ps, +120.7 ps
cells after synthesis              95,633                  96,632
cells placed (no taps, no fill)    113,460                 113,892
cell area                          17,089.9 um²            17,145.5 um²
wire length                        689,679 um              695,037 um
SLVT share                         7.4%                    8.1%
power on the workload (estimate)   89.06 mW                89.12 mW
sign-off static drop               0.26%                   0.26%
=================================  ======================  ======================

The hold slack at FF fell by 3.9 ps, on release paths whose neighbours the
ECO's routing moved. The ECO repairs hold only below 5 ps (section 2).

6. Not checked, and open
========================

- The whole sign-off run of commit 9347554 (the BUFx4f leaf buffer) was not
  made. Its layout (run eco1_i) passed a partial run (dev_c: frozen,
  structure, parasitics, electrical, slack, clocks; its goals item could not
  judge the locked goals, which need the bench and placement checks) and
  every project check: clk 314.8 ps and 54.8 ps at SS, 206.4 ps and 34.9 ps
  at FF; setup +6.7 ps at SS, hold +7.6 ps at FF; 1,259 cells added, 797
  resized, 5,671 nets routed again, none moved.
- The sign-off rtl check fails on full_g (section 4), cause not found.
- The ECO's mutant check passed with survivors 9, 18, 22, 91 and 109; 109
  lies in the transform's late stage, where the release's 108 did, and the
  two were not compared.
- The patched bench does not catch a gate enable without its busy term
  (tb/pending), and the copy's tests/cases/README.rst does not describe the
  added case stall_ends or the stalls.hex files.
- No layer could be held under [frozen]: the ECO's nets and the neighbours
  that the router moved take wires on every signal layer from M1 (pin
  access) to M7. The supply grid was not changed.
- 776 release cells were swapped to SLVT by the repair (section 2), which
  the frozen check counts as resized; none moved.
