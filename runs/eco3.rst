.. ===========================================================================
.. eco3.rst : ECO 3, start refusal, metal only on ECO 2's layout
.. ===========================================================================

==========================================
ECO 3, start refusal (release 1.6)
==========================================

1. Change
=========

ECO 3 refuses with ERROR a start whose AW or W the register block accepts
at the first lite_clk edge that samples rst_n low, and sets ID to
0x4C4F4D03 (datasheet, section 18; interface specification, section 8). In
releases 1.1 to 1.5 the core saw such a start one clk cycle after its write
and refused it only when rst_n was still low there, so a core reset of one
to four clk edges let it run. The RTL and testbench patches are
eco/start_refusal/, on top of ECO 2's copy. The patched copy (build/eco3/src)
is synthesized by the release's script as the reference netlist.

The change is made in metal on ECO 2's final layout (run eco2_n's stage,
rebuilt in this build), with the compact base's free spares. In the
netlist the command toggles sit behind one clock gate (clockgate$_2) whose
enable is the CTRL write with WSTRB[0] or lite_rst_n low, and whose enable
net runs on M5. The CTRL write is therefore taken as the three nets of that
enable gate's product term. The toggles' D nets, the next-state net of
IRQ_STATUS bit 3 (which the irq register reads too) and read data bit 0 are
wired on M1 to M4.

2. Stage
========

make eco3 runs the stage on ECO 2's final database in a flow variant of its
own (build/compact/flow/results/asap7/yangqin_lom/eco3). flow/eco3/plan.py
finds the nets by their function in ECO 2's netlist, with ECO 2's readers,
simulation and spare assignment (flow/eco2/plan.py), and ECO 2's scripts
then rewire the spares, route the touched nets on M2 to M4 with every other
net held, and splice and merge the wiring (runs/eco2.rst, section 2). The
plan

1. builds ``taken_in_reset`` on a lite_clk spare flip-flop, with rst_n
   entering its last gate alone, beside the register;
2. puts a hold in front of each command toggle's D, which keeps the toggle
   when the register is set and the clock gate opens for the write;
3. ORs the refused start (the register, the CTRL write's product term, a
   start bit in w_data and lite_rst_n, the late input in the last gate)
   into IRQ_STATUS bit 3's next-state net and moves that net's two loads
   (bit 3's reset gate and the irq gate) onto the result;
4. moves read data bit 0's D back to its net from before ECO 2, which reads
   1 at ID and the old value elsewhere (ECO 2 had cleared that bit at ID);
5. takes a net whose driver is below x1, and the rst_n tap, which lies by
   the readies some 80 um from the lite_clk spare flip-flops, through one
   spare buffer beside its driver.

3. Runs
=======

Every run is make eco3 in the working build at 8 threads, on ECO 2's
layout of this build, whose compact base matches the recorded digest.

=======  ==================================================================================
Run      What it decided
=======  ==================================================================================
eco3_a   Stopped in the plan: the irq register's D net runs on M5 and M6. The refused
         start is taken into IRQ_STATUS bit 3's next-state net instead, which the irq
         gate reads.
eco3_b   Whole stage: setup +2.41 ps at SS and 23 slew misses. The tap of command_toggle[1]
         was a net from an INVxp33, which took 265 ps to drive the wires to the spares,
         on a lite_clk to clk path into the control unit.
eco3_c   Weak taps and the rst_n tap through a buffer beside their driver: setup -11.21 ps
         on lite_rst_n to irq. The plan had detected a start by comparing each toggle's D
         with its value, and the D nets carry lite_rst_n, which arrives half a lite
         period late. Reading the netlist showed a worse fault: the toggles are
         clock-gated, so their D differs from their value whenever a w_data bit is set,
         and that logic would have set ERROR for a marked write to any register.
eco3_d   The CTRL write from the clock gate enable's product term, w_data[2:0] for the
         start bits, lite_rst_n into the last gate: setup +5.77 ps, hold +10.73 ps, no slew
         or load miss. The equivalence check of the final netlist against ECO 3's RTL
         (eco3_eq_a) failed at s_axil_rdata[0]: the plan left the ID at 0x4C4F4D02.
eco3_e   Read data bit 0 moved back to its pre-ECO 2 net: setup +5.77 ps at SS (ECO 2's
         worst path, unchanged), hold +10.73 ps at FF, no slew or load miss, 0 router
         violations; the final netlist is equivalent to ECO 3's RTL (eco3_eq_b).
=======  ==================================================================================

The equivalence check is what proves the plan's nets, as in ECO 2: eco3_d
met every timing figure and still had the wrong ID. eco3_c's start
detection was not run through the check, since its fault was found in the
netlist first.

4. Nets and spares
==================

The stage's report (build/compact/flow/reports/asap7/yangqin_lom/eco3/plan.txt)
of run eco3_e gives the nets that the change taps, with their layers and
setup slack in ECO 2's layout:

.. code-block:: text

   awvalid           net987                       M1 M2 M3     slack 626 ps, driver x0.67
   wvalid            net1017                      M1 M2 M3     slack 565 ps, driver x0.67
   awready           net1219                      M1 M2 M3 M4  slack 678 ps, driver x1
   wready            net1254                      M1 M2 M3     slack 625 ps, driver x1
   rst_n             net33460                     M1 M2 M3 M4  slack 136 ps, driver x1
   lite_rst_n       ~net12494                     M1 M2 M3     slack 489 ps, driver x1
   toggle1          ~_030351_                     M1 M2        slack 270 ps, driver x0.33
   start write       _030318_ & _046420_ & _030319_ of _128509_ (AO32x1_ASAP7_75t_R), the enable of clockgate$_2
   status3 next      _046539_                     M1 M2 M3     loads _128627_/B _129144_/B2
   ID bit 0          _092417_                     M1 M2 M3 M4  slack 101 ps (D of u_regs.s_axil_rdata[0]$_DFFE_PP_)

The change takes 33 gates and one flip-flop (spare_c01_dff0, a lite_clk
spare of the register region, 89 um from the rst_n tap, whose buffer sits
11.5 um from it). It touches 73 nets, all wired on M1 to M4 in ECO 2's
layout or new, and leaves two nets with their driver alone (bit 3's old
next-state net and ECO 2's read data bit 0 net). Of the base's 1,463 spare
logic cells, 1,429 were free after ECO 2 and 1,395 are free after ECO 3;
of the eight lite_clk spare flip-flops of the register region, ECO 2 took
two and ECO 3 one, and one of the rest has its output on M5 and M6.

5. Against ECO 2
================

The following table compares ECO 3's sign-off run in the clean clone
(r16_eco3, final DEF byte-identical to eco3_e's) with ECO 2's release run
(full_w).

================================  ====================  ====================
Figure                            ECO 2 (full_w)        ECO 3 (r16_eco3)
================================  ====================  ====================
Cells added, removed, resized,    0, 0, 0, 0 from the   0, 0, 0, 0 from ECO 2
moved                             base
Nets rerouted                     63                    73
Synthesized cells (reference)     96,817                97,128
Placed cells                      114,381               114,381
Wire length                       650,055.2 um          651,202.1 um
Wire on M5, M6, M7                109,010.5, 82,545.5,  the same
                                  25,098.4 um
Vias                              1,119,074             1,119,866
Setup slack at SS                 +6.1 ps               +6.1 ps
Hold slack at FF                  +10.1 ps              +10.1 ps
Power                             89.58 mW              89.58 mW
Static IR drop, workload          0.52% and 0.78%       0.52% and 0.78%
SLVT share                        5.8%                  5.8%
DRC, router violations            0, 0                  0, 0
================================  ====================  ====================

The frozen and goals checks of r16_eco3:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 317 s
   goals nets_rerouted pass 73 (at most 500)

r16_eco3 ended SIGNOFF FAIL on the rtl check alone. The check left its
first reading of the files, as in ECO 1's 'tool:' row (runs/rtl_check.rst,
section 5.5): 644 RTL registers got no partner, the 640 of u_fit and
u_match.u_transform and the four that ECO 2 and ECO 3 hold on spare
flip-flops (map_drop_flag, IRQ_STATUS bit 4, IRQ_ENABLE bit 4 and
taken_in_reset), and 343 registers failed: ECO 1's 338, command_toggle[1]
and [2], irq, IRQ_STATUS bit 3 and read data bit 4. With seed 2 it failed
the same way (rtl_eco3_seed2). The equivalence checker proves the final
netlist equal to ECO 3's RTL (eco3_eq_b, and again in r16_eco3's project
checks). With the 'tool:' row yangqin_lom_compact_eco3:rtl:* in tb/pending,
run r16b_eco3 ended SIGNOFF OPEN with 27 checks passed and rtl open.

6. Open and not checked
=======================

- The rtl check's 'tool:' row, above. ECO 2's layout passed that check
  (full_w), so a metal change on this base can move it.
- ECO 3's views were written by its sign-off chain and not read back.
- The plan takes nets by their function over sampled vectors; only the
  equivalence check proves the result, as eco3_d showed.
- Of the eight lite_clk spare flip-flops of the register region, four stay
  free with their output on M1 to M4 for a later change.
