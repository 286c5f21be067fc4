.. ===========================================================================
.. views_readback.rst : hand-off views and their read-back
.. ===========================================================================

=============================
Hand-off views read-back
=============================

1. Run
======

Run views_a is ``make views`` and ``make views-readback`` at commit 48bd3bf,
8 threads, on the final ECO database of run route_c. The flow's stage keys
were those of route_c (stamp eco.87e1179bc07cfe23), so the database is that
layout. Writing the views took about 2 minutes in seven sessions, and the
read-back 9 minutes. The following table gives the views.

==========================  ===========  ======================================
File                        Size         Written by
==========================  ===========  ======================================
yangqin_lom.gds             158.0 MB     the flow's GDS merge, copied
yangqin_lom.lef             66 kB        write_abstract_lef, one session
yangqin_lom.v               14.7 MB      the flow's final netlist, copied
yangqin_lom_func_ss.lib     857 kB       write_timing_model, func at SS
yangqin_lom_func_ff.lib     866 kB       write_timing_model, func at FF
yangqin_lom_shift_ss.lib    862 kB       write_timing_model, shift at SS
yangqin_lom_shift_ff.lib    871 kB       write_timing_model, shift at FF
yangqin_lom_ss.spef         118.9 MB     extraction in the func session at SS
yangqin_lom_ff.spef         118.9 MB     extraction in the func session at FF
yangqin_lom_func.sdc        158 kB       write_sdc, both corners loaded
yangqin_lom_shift.sdc       158 kB       write_sdc, both corners loaded
==========================  ===========  ======================================

The two SPEF files are extractions with the same rules, which hold one
model. They differ in 398 of their lines, in the fifth or sixth digit of
some resistances and capacitances. Before this run, the flow was rebuilt once
with 4 threads by mistake, and again with 8. The netlist, SPEF and LEF of
both builds were byte for byte the same.

2. Read-back
============

The LEF check read the abstract and the PINS section of the final DEF:

.. code-block:: text

   supply   VDD          M7  89 straps
   supply   VSS          M7  178 straps
   obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP
   PASS  LEF pins: 339 pins with 604 shapes equal the final DEF's by name, direction, layer and rectangle; size 244.296 x 189.0 um

The GDS check read the GDS in KLayout and counted the instances of each cell
in the top cell against the netlist and the DEF's COMPONENTS:

.. code-block:: text

   netlist  311 masters, 113458 instances
   DEF      333 masters, 255764 instances, 22 physical-only masters with 142306 instances
   GDS      352 cells placed in yangqin_lom, 1608961 instances, 19 of them via cells
   no layout: fakeram_256x128, fakeram_256x64
   PASS  GDS cells: every master of the netlist and the DEF is placed in the GDS as often as the DEF places it, and only fakeram_256x64, fakeram_256x128 have no layout

The timing read-back ran two sessions for each mode and corner. sta read the
netlist, the SPEF of the corner and the SDC of the mode, flat, and reported
the worst slack of each port group and the early and late arrivals at the
SDC's reference pins. OpenROAD then read the technology LEF, the block's LEF
and Liberty and a top that instantiates the block, placed the block FIRM in
a die 40 um larger, and checked that every LEF pin is a pin of the Liberty
cell. The top's constraints take the budgets, clocks, drivers and loads of
the specification's limits, and the launching and capturing SoC registers
are virtual clocks at the reference pin's arrival. The script also checks
that every port delay of the SDC view equals its budget in the limits (335
of 335). The following table gives the functional mode.

==========  ===  =====  ================  ================  ================  ================
Group       Dir  Ports  SS setup flat     SS setup top      FF hold flat      FF hold top
==========  ===  =====  ================  ================  ================  ================
s_pt_*      in   66     +104.0            +103.2            +19.9             +21.6
s_pt_*      out  1      +146.1            +145.9            +102.6            +102.6
s_map_*     in   66     +197.0            +196.9            +21.8             +21.8
s_map_*     out  1      +227.7            +227.4            +80.1             +80.0
m_feat_*    in   1      +50.3             +47.5             +33.9             +33.8
m_feat_*    out  66     +153.0            +152.8            +71.3             +71.2
s_axil_*    in   65     +110.6            +109.9            +11.2             +11.5
s_axil_*    out  41     +611.2            +610.7            +73.0             +72.7
irq         out  1      +671.5            +670.9            +72.5             +72.4
rst_n       in   1      +19.9             +19.6             +47.7             +47.8
lite_rst_n  in   1      +268.9            +267.4            +63.5             +64.8
scan_*      in   13     +180.8            +180.1            +12.7             +15.8
scan_*      out  12     +131.4            +130.8            +62.8             +62.9
==========  ===  =====  ================  ================  ================  ================

Hold at SS and setup at FF, and the shift mode at both corners, agree in the
same way. The largest of the 104 differences is 3.9 ps, the hold of the
scan inputs. The worst setup of the functional mode at SS is +2.4 ps
flat and +1.0 ps in the top, where it is the minimum period of the clk pin
(887.9 ps). The following lines close the comparison:

.. code-block:: text

   sign-off setup at SS: flat 2.4 ps, sign-off 12.3 ps, within 15 ps
   sign-off hold at FF: flat 9.8 ps, sign-off 9.6 ps, within 15 ps
   PASS  slack: every port group of the top within 5 ps of the flat block in 4 runs, the flat block within 15 ps of sign-off

3. Tolerances
=============

The top must agree with the flat block within 5 ps. Both read the same
extraction, so what is left is the model's table lookup in slew and load,
and the ports' wires, which the model lumps into its pin capacitance.

The flat block must agree with the last whole sign-off run (full_c,
runs/signoff.csv) within 15 ps. Sign-off extracts the layout afresh with its
own settings, and the flow's extraction already read +1.0 ps of setup in the
ECO stage where full_c read +12.3 ps. The views take the flow's extraction,
so they are about 10 ps more pessimistic on the worst setup path than
sign-off. The record holds no port-group figures of sign-off, so port groups
are compared with the flat block only.

The router's own timer read the same SPEF as +1.0 ps of setup at SS and
+3.8 ps of hold at FF (the views logs), where sta read +2.4 ps and +9.8 ps.

4. Cause and fix in the top
===========================

The first top read the output groups 12 to 25 ps worse than the flat block,
in setup and in hold, while the inputs agreed. Two causes were found.

- The router's write_timing_model derates the setup and hold arcs but not
  the clock-to-output arcs. A model written after ``unset_timing_derate``
  had the same clock-to-output tables as the derated one. From the clk pin
  to m_feat_tvalid it gave 513.1 ps, where the flat block gave 538.1 ps. The
  top now derates delays by 5% early and late, as the SoC does, and leaves
  the checks as the model gives them.
- An output delay with a reference pin takes the pin's late arrival when
  the path is late, also on the capturing side (305.3 ps at SS). The first
  top captured at the early arrival of a plain virtual clock. The SoC's
  capturing registers are now a virtual clock with the late latency on
  setup and the early one on hold.

The following table gives the output groups at SS before and after.

==========  ====================  ====================  ====================
Group       Flat (setup, hold)    First top             Top now
==========  ====================  ====================  ====================
s_pt_*      +146.1, +200.2        +130.9, +178.3        +145.9, +200.1
s_map_*     +227.7, +178.5        +206.7, +155.2        +227.4, +178.2
m_feat_*    +153.0, +150.2        +133.5, +125.6        +152.8, +150.0
s_axil_*    +611.2, +148.4        +598.7, +131.9        +610.7, +148.0
irq         +671.5, +148.9        +656.1, +132.8        +670.9, +148.9
==========  ====================  ====================  ====================

Note that a SoC that reads the Liberty models must derate their delay arcs,
or its output paths come out about 5% optimistic at both ends.

5. Broken views
===============

A copy of the views with the clk pin of the LEF moved 0.048 um east and the
minimum period of the SS functional model raised by 20 ps was read back
with ``VIEWS_DIR`` on the copy and ``READBACK_RUNS=func_ss``. The target
failed with exit 2:

.. code-block:: text

   FAIL  1 pins differ in direction, use, layer or rectangle: clk
     worst setup: flat 2.4, top -19.0 (minimum period slack -19.0)
   FAIL  func_ss: worst setup flat 2.4, top -19.0
   FAIL  sign-off hold at FF: func_ff or hold_slack_ns is missing
   make: *** [flow/views.mk:95: views-readback] Error 1

The third line comes from leaving out the FF run, which the comparison with
sign-off needs.

6. Not checked
==============

- The SPEF views carry the nominal RC at both corners, not maximum RC at SS
  and minimum RC at FF. The platform's rules hold one model, and the
  router's extraction has no scaling (adjust_rc is not implemented in it).
  This requirement of the hand-off is not met.
- The GDS check compares cell lists and instance counts, not shapes. The
  sign-off drc and lvs checks of run full_c judged the same GDS, drc on 95
  of the die's 475 windows.
- The block's internal hold paths are not in a timing model, so hold inside
  the block is read from the flat views only (+9.8 ps at FF).
- The top has no wires between its ports and the block's pins, and its
  placement checks only the block's size, class and pins, not routing
  access from the SoC.
- The SDC views were read by sta alone.
- The Liberty area of the block (25,416.9 um²) is not the outline's
  (46,172 um²).

7. Release 1.0 (run views_b)
============================

Run views_b is ``make views`` and ``make views-readback`` at commit 7304fca
(with the read-back's tolerance to sign-off set to 3 ps and runs/signoff.csv
of run full_d), 8 threads, in the second clean clone of the release (run
rep2), whose final DEF equals that of full_d byte for byte. The SPEF views
are now the final layout's sign-off extraction (flow/rcx.tcl), not the
router's own, so the flat block reads within 0.2 ps of sign-off's setup at
SS (+1.4 against +1.6 ps) and 0.1 ps of its hold at FF (+10.6 against
+10.7 ps), and the tolerance to sign-off is 3 ps.

The LEF (339 pins, 604 shapes) and the GDS (only the two fakeram cells
without layout) read back clean. The black-box top fails:

.. code-block:: text

   FAIL  func_ss: scan_ in setup flat 170.1, top 161.2
   FAIL  func_ss: worst setup flat 1.4, top -23.8
   FAIL  func_ff: scan_ in setup flat 290.4, top 284.6

The port groups, flat block against the top (ps):

.. code-block:: text

   func_ss
     group       dir  ports  setup flat      top   hold flat      top
     irq         out      1       675.1    674.8       144.6    144.4
     lite_rst_n  in       1       279.0    276.5       154.4    156.7
     m_feat_     in       1        18.9     16.1        90.7     90.5
     m_feat_     out     66       152.7    152.6       147.0    146.8
     rst_n       in       1         1.4      0.6        82.8     83.0
     s_axil_     in      65        11.8     11.4        44.4     44.7
     s_axil_     out     41       608.9    608.4       141.1    140.7
     s_map_      in      66       222.2    222.3        65.2     65.3
     s_map_      out      1       230.8    230.5       176.1    175.8
     s_pt_       in      66       117.0    116.2        43.4     44.3
     s_pt_       out      1       174.3    174.0       192.9    192.7
     scan_       in      13       170.1    161.2        55.0     59.2 *
     scan_       out     12       105.6    105.0       123.6    123.6
     worst setup: flat 1.4, top -23.8 (minimum period slack -23.8)
   func_ff
     group       dir  ports  setup flat      top   hold flat      top
     irq         out      1       771.3    771.1        70.5     70.3
     lite_rst_n  in       1       576.6    574.3        65.0     66.9
     m_feat_     in       1       194.1    192.2        45.4     45.3
     m_feat_     out     66       291.7    291.9        70.5     70.2
     rst_n       in       1       146.6    146.1        54.2     54.4
     s_axil_     in      65       398.0    397.7        10.6     10.8
     s_axil_     out     41       741.5    741.2        73.0     72.8
     s_map_      in      66       332.4    332.4        20.0     20.0
     s_map_      out      1       361.4    361.2        79.3     79.2
     s_pt_       in      66       291.1    290.1        18.5     19.2
     s_pt_       out      1       340.3    340.1        97.1     97.0
     scan_       in      13       290.4    284.6        19.0     20.8 *
     scan_       out     12       263.0    262.6        63.2     63.2
     worst setup: flat 146.6, top 146.1 (minimum period slack 364.4)
   shift_ss
     group       dir  ports  setup flat      top   hold flat      top
     irq         out      1      5786.2   5785.9       144.6    144.4
     lite_rst_n  in       1      5390.1   5387.7       154.4    156.7
     m_feat_     in       1      5575.0   5572.2        90.7     90.5
     m_feat_     out     66      5708.8   5708.7       147.0    146.8
     rst_n       in       1      5556.9   5556.6        82.8     83.0
     s_axil_     in      65      5124.1   5123.6        44.4     44.7
     s_axil_     out     41      5721.2   5720.6       141.1    140.7
     s_map_      in      66      5733.3   5733.4        65.2     65.3
     s_map_      out      1      5741.9   5741.6       176.1    175.8
     s_pt_       in      66      5588.1   5587.3        43.4     44.3
     s_pt_       out      1      5645.5   5645.1       192.9    192.7
     scan_       in      13      5564.6   5564.1        55.0     59.2
     scan_       out     12      5661.2   5660.6       123.6    123.6
     worst setup: flat 5124.1, top 5123.6 (minimum period slack 9114.1)
   shift_ff
     group       dir  ports  setup flat      top   hold flat      top
     irq         out      1      5882.4   5882.2        70.5     70.3
     lite_rst_n  in       1      5687.8   5685.4        65.0     66.9
     m_feat_     in       1      5750.2   5748.3        45.4     45.3
     m_feat_     out     66      5847.8   5848.0        70.5     70.2
     rst_n       in       1      5702.2   5701.9        54.2     54.4
     s_axil_     in      65      5510.3   5509.9        10.6     10.8
     s_axil_     out     41      5853.7   5853.5        73.0     72.8
     s_map_      in      66      5843.5   5843.5        20.0     20.0
     s_map_      out      1      5872.6   5872.3        79.3     79.2
     s_pt_       in      66      5762.2   5761.2        18.5     19.2
     s_pt_       out      1      5811.5   5811.2        97.1     97.0
     scan_       in      13      5721.9   5720.5        19.0     20.8
     scan_       out     12      5818.5   5818.2        63.2     63.2
     worst setup: flat 5510.3, top 5509.9 (minimum period slack 9475.5)

- The SS functional model states a minimum period of 912.7 ps for clk, so
  the top's worst setup reads -23.8 ps. The router's timer, which writes the
  models, times a path of the accumulator's ring (ring[0] to ring[125] of
  multiplier 6) at 1,143.6 ps of arrival with scan_en held at 0 by case
  analysis, and at 1,106.8 ps with scan_en free: three MAJx2 cells on it take
  about 12 ps more each. Sign-off's timer reads the functional mode at SS,
  with scan_en held at 0, at +1.6 ps (run full_d), so the model's arc is
  not the block's. The SoC should take the block's internal timing from its
  sign-off.
- The scan inputs' setup in the functional models at SS and FF reads 8.9 and
  5.8 ps under the flat block's, over the 5 ps tolerance.
- Models written by OpenROAD's timer from the final DEF (run views_c, not
  kept) have no minimum period arc, but their port groups missed the flat
  block by up to 95 ps (hold of the ``s_pt_*`` outputs at SS), so the router's models
  stand, and the miss is listed in tb/pending.

Release 1.1 removes both misses and states the outline's area in the
models (run views_e, record Timing models of release 1.1).
