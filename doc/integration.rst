.. ===========================================================================
.. integration.rst : hand-off views and SoC integration notes
.. ===========================================================================

================================
Yangqin-LOM integration notes
================================

1. Block
========

``yangqin_lom`` is one flat ASAP7 hard macro with ten SRAM macros, timed at
1.125 GHz at SS (0.63 V, 100 C) with 5% OCV and checked for hold at FF. Its
function, ports and registers are specified in the Yangqin-LOM lidar
odometry engine datasheet and the Yangqin-LOM interface specification.
Release 1.1 (commit 9fafbad) passed the whole sign-off run full_e (SIGNOFF
PASS), and its views read back within 0.6 ps of the flat block (run
views_e); section 12 lists what is open. Release 1.2 is release 1.1 with ECO 1
(the STALL_CYCLES register, section 9); it is not signed off (its whole run
full_j leaves the rtl check open, see the run record ECO 1), its views are
written by ``make eco1-views`` into build/eco1/views/ and read back within
5 ps of the flat block (run views_j). Its pins, outline and port
budgets are those of release 1.1, and its figures are in the release history
(Yangqin-LOM release history, section 3) and in the run record ECO 1; the
figures of section 11 are release 1.1's. Release 1.3 adds the compact
derivative for the second SoC floorplan's smaller slot, with the same ports
and budgets in a smaller outline (section 13).

``make views`` writes the hand-off views from the final ECO database into
build/views/, and ``make signoff`` builds them before its run. The following
table lists them.

==========================  ===================================================
File                        Content
==========================  ===================================================
yangqin_lom.gds             final layout merged with the standard cells
yangqin_lom.lef             abstract: size, pins, supply pins, obstructions
yangqin_lom.v               final netlist, without taps, fillers and decaps
yangqin_lom_func_ss.lib     timing model, functional mode, SS
yangqin_lom_func_ff.lib     timing model, functional mode, FF
yangqin_lom_shift_ss.lib    timing model, scan shift mode, SS
yangqin_lom_shift_ff.lib    timing model, scan shift mode, FF
yangqin_lom_ss.spef         parasitics for SS
yangqin_lom_ff.spef         parasitics for FF
yangqin_lom_func.sdc        constraints of the functional mode
yangqin_lom_shift.sdc       constraints of the scan shift mode
==========================  ===================================================

Every figure of these notes stands in the table of section 11, with the run
that measured it.

2. Outline and pins
===================

The die is 244.296 x 189.000 um (46,172 um²). The core lies 2.16 um inside
it on every side. The following table gives the signal pins by edge and
layer. Positions are pin centres along the edge, from the die's lower left
corner.

==========================  ======  =====  ======  ======================
Pins                        Edge    Layer  Count   Position (um)
==========================  ======  =====  ======  ======================
s_pt_*                      west    M4     67      y 125.916 to 132.252
m_feat_*                    north   M5     67      x 42.204 to 48.540
s_map_*                     north   M5     67      x 140.316 to 146.652
clk                         south   M5     1       x 6.972
lite_clk                    south   M5     1       x 7.068
rst_n                       south   M5     1       x 7.164
lite_rst_n                  south   M5     1       x 7.260
scan_en, scan_in, scan_out  south   M5     25      x 66.492 to 68.796
s_axil_*                    south   M5     106     x 156.444 to 166.524
irq                         south   M5     1       x 166.620
==========================  ======  =====  ======  ======================

Each signal pin is 0.024 um wide and 0.084 um deep and touches the die
edge. The LEF blocks M1 to M7 and the threshold implant layers over the
whole die and leaves M8 and M9 free for the SoC grid.

Each connected input drives one buffer that stands within 13 um of its pin,
so the inputs' pin capacitance in the models is at most 3.1 fF (scan_en).
Thirteen inputs are unconnected (s_axil_araddr[1:0], s_axil_awaddr[1:0],
s_axil_wdata[31:24] and s_axil_wstrb[3]) and load their pins with nothing.

3. Clocks
=========

Both clocks enter at the southwest corner, where the SoC clock spine ends.
lite_clk is clk divided by two upstream, with rising edges aligned, so every
crossing between the two is synchronous and timed by STA. The block has no
synchronizer. In scan shift both clocks run at 100 MHz with rising edges
aligned.

=========  =============  ===========  ==================================
Port       Functional     Scan shift   Tree
=========  =============  ===========  ==================================
clk        888.888 ps     10 ns        trunk on M6 and M7 to the centre
lite_clk   1777.777 ps    10 ns        delay buffers at the port
=========  =============  ===========  ==================================

The lite_clk tree is balanced to the clk tree at the crossing registers. The
insertion delay and skew of each clock at SS and FF are in section 11. The
SoC tree must deliver both clocks to the pins with their rising edges
aligned. The Liberty models carry each clock pin's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

4. Resets and first transfers
=============================

Both resets are synchronous and active low. rst_n is timed against clk and
lite_rst_n against lite_clk. The following table gives what each reset does
when it is asserted alone (datasheet, section 8.2).

==========  ===============================================  ========================================
Reset       Effect                                           Ports
==========  ===============================================  ========================================
rst_n       pipelines, output buffer, bucket counts,         s_pt_*, s_map_* and m_feat_* idle;
            accumulators, counters and the feature stream    awready, wready and arready low
            cleared; configuration and pose kept; every
            phase ends, ERROR for each busy phase
lite_rst_n  registers to their reset values, IRQ_STATUS      s_axil_* accepts no transfer;
            cleared, irq low; a match pass is cancelled,     irq low
            selection and map fill run to their end
==========  ===============================================  ========================================

The ready outputs are registers, so a transfer can still be accepted at the
first edge that samples a reset low. A stream word taken there is discarded.
An AXI4-Lite transfer taken at the first edge of lite_rst_n is discarded,
and a response still owed is not given, so the SoC must reset the AXI4-Lite
master with lite_rst_n. An AXI4-Lite transfer taken at the first edge of a
core reset completes, but a start taken there is refused with ERROR in
release 1.6 and the 1.2 GHz grade (section 14.3). After a core reset,
awready, wready and arready rise at the first lite_clk edge that samples
rst_n high, and in the 1.2 GHz grade at the first that also samples its
reset copy high (section 15.2). s_pt_tready rises only once SEL_START has
been taken, and s_map_tready from the cycle after MAP_START (interface
specification, sections 2 and 3).

5. Port budgets
===============

The SoC must meet the following budgets. An input budget is the latest
arrival at the pin, an output budget the time that the SoC needs after the
pin. Both count from the mean clock arrival at the block's registers, and
the minimum input and output delays are 0. Every input is driven by a
BUFx4_ASAP7_75t_L and every output carries 10 fF.

==========================  ==========  ====================  ====================
Ports                       Clock       Functional            Scan shift
==========================  ==========  ====================  ====================
s_pt_*                      clk         360 ps                4,000 ps
s_map_*                     clk         400 ps                4,000 ps
m_feat_*                    clk         445 ps                4,000 ps
rst_n                       clk         444.444 ps (50%)      4,000 ps
scan_en, scan_in, scan_out  clk         444.444 ps (50%)      4,000 ps
s_axil_*                    lite_clk    890 ps                4,000 ps
lite_rst_n, irq             lite_clk    888.889 ps (50%)      4,000 ps
==========================  ==========  ====================  ====================

scan_en is held at 0 in the functional mode. The SDC views express each
budget with ``-reference_pin`` at a register clock pin near the mean
arrival, chosen with both corners loaded. A top that times the block by its
Liberty model must place the SoC's launching and capturing registers at that
pin's arrival, the late one for setup and the early one for hold. Those
arrivals are in section 11.

6. Supply
=========

The block's supply pins are its M7 straps, 0.544 um wide at a pitch of
2.7 um, running the height of the core. VSS takes two of every three straps
(89 VDD and 178 VSS straps). The SoC grid joins them from M8.

The IR figures rest on an assumed SoC grid, since the real one is not yet
known: horizontal M8 straps of each rail at a pitch of 43.2 um, VDD at
y = 23.76 um and every 43.2 um above, VSS at y = 45.36 um and every 43.2 um
above. The block is fed where these cross its M7 straps of the same net.
The drop in M8 and M9 is the SoC's share. The block's share is 2% of the
supply on each rail, with 4 mW for each 256x64 macro and 6 mW for each
256x128 macro.

The block has one rail pair. All its power, on the sustained workload, flows
in VDD and returns in VSS. The power and the drop are in section 11.

7. Scan
=======

The block has full scan with synchronous resets and clock gating
throughout. Twelve chains hold one clock each: chains 0 to 10 on clk with
1,756 or 1,757 flops, chain 11 on lite_clk with 390 flops (19,714 flops).
Chain N runs from scan_in[N] to scan_out[N], through the SI and QN pins of
its flops. scan_en is high for shift. It also enables the clock gates and
turns the SRAM requests off. It is buffered at its port and timed as a live
input in the shift mode, which runs both clocks at 100 MHz. The scan shift
Liberty models and SDC cover the scan ports. The functional models carry
scan_in and scan_out too, because both modes constrain them, but no arc of
scan_en, which is held at 0.

8. Hold margin at the ports
===========================

Repair keeps 10 ps of hold slack in the block, because flat timing at the
SoC reads a few ps worse than the block alone. With the minimum delays of
section 5, the worst hold slack at a port is that of the s_axil_* inputs at
FF (section 11). A minimum input delay below 0 or an output whose SoC
register is clocked before the block's mean arrival uses up that margin.

9. Stall and throughput
=======================

The stall is a zero-cycle net from six duplicated registered sources. Its
worst setup and hold slack at SS and FF, the held-request multiplexers of
the feature store included, and the cycles per feature of the sustained
workload are in section 11. The throughput limit is 11 cycles per feature.

Release 1.2 adds STALL_CYCLES at 0x098, the clk cycles of the last match
pass in which the stall was raised by a lane (interface specification,
section 4). The host can read it after MATCH_DONE together with PASS_CYCLES
to tell the stall from the pipeline latency and the skipped features when it
chooses the map density of the next sweep. Its value for a pass is the slot
sum less ISSUE times FEAT_COUNT (datasheet, section 6.5). The register is
cleared by rst_n alone, so software that resets the register block with
lite_rst_n still reads the last pass's count. Release 1.1 reads 0x098 as an
unmapped address (0), so software that must run on both can tell them apart
by a pass with stalls.

10. Views
=========

10.1 SRAM views
---------------

The ten SRAM macros (two fakeram_256x128, eight fakeram_256x64) have a
typical Liberty view only. Sign-off derates their cells by 10% early and
late at every corner. Every path that starts or ends at a macro pin, in the
block's timing and in its Liberty models at SS and FF, rests on that view,
and so do the macros' power and the stall's held-request paths. Those
figures are estimates.

The platform ships no layout for either macro. Both are empty cells in the
GDS, and SoC integration must supply the layouts of fakeram_256x64 and
fakeram_256x128 before the SoC's DRC and LVS.

10.2 Timing models
------------------

The SS models are for 0.63 V and 100 C and the FF models for 0.77 V and 0 C,
the conditions of the kit's libraries. Each model is written from the
extracted layout in a session of its own corner and mode, from the mode's
constraints without their driving cells, because the model would count the
clock port's driver into every arc. The SoC sets its own drivers. The setup,
hold, pulse-width and minimum-period arcs carry the block's 5% OCV and the
SRAMs' 10% derate. The clock-to-output and clock tree arcs are not derated:
the SoC must derate them as it derates its own cells (5% early and late at
SS and FF). The block's own register-to-register paths appear only as the
clock pins' minimum period. The models are written with the router timer's
joint-input term off, so they time by the Liberty tables alone, as sign-off
does. Each model's cell area is set to the outline (46,171.9 um²) by a
script that changes no other line, because the writer states less.

10.3 Parasitics
---------------

Both SPEF files are the final layout's extraction as sign-off makes it:
OpenROAD's extractor with the platform's rules and its via resistances
(flow/rcx.tcl), which the ECO stage and the project's checks read too. The
rules hold a single model, so there is no maximum or minimum RC: the SS and
the FF file carry the same nominal wires. The sign-off command extracts with
one rule set for this kit too.

10.4 Constraints
----------------

The SDC views are the block's constraints of each mode (func and shift),
resolved for the final layout: clocks propagated, port budgets against a
reference pin, drivers without a library name, loads, derates and, in the
functional mode, scan_en held at 0.

10.5 Read-back
--------------

``make views-readback`` reads each view back in the program that consumes
it, and fails if a view cannot be read or disagrees: the LEF pins against
the final DEF, the GDS cells against the netlist and the DEF in KLayout, the
netlist, SPEF and SDC flat in sta, and the LEF and Liberty as a black box
placed in a small top in OpenROAD, timed with the port budgets of section 5.
The results are in the run record Hand-off views read-back.

11. Figures
===========

The following table gives the measured figures. Runs full_e and views_e are
on the layout of release 1.1 (commit 9fafbad); the project's checks ran on
the same layout.

================================================  ======================================  =====================
Figure                                            Value                                   Run
================================================  ======================================  =====================
clk insertion and skew, SS                        313.3 ps, 43.0 ps                       check-clock-tree,
                                                                                          full_e
clk insertion and skew, FF                        205.5 ps, 28.4 ps                       check-clock-tree,
                                                                                          full_e
lite_clk insertion and skew, SS                   293.4 ps, 6.7 ps                        check-clock-tree,
                                                                                          full_e
lite_clk insertion and skew, FF                   189.4 ps, 6.2 ps                        check-clock-tree,
                                                                                          full_e
mean clock arrival at the registers, SS           clk 280.8 ps, lite_clk 284.6 ps         full_e
mean clock arrival at the registers, FF           clk 187.5 ps, lite_clk 183.8 ps         full_e
reference pin arrival, clk, SS (early, late)      260.3 ps, 301.5 ps                      views_e
reference pin arrival, lite_clk, SS               264.8 ps, 304.4 ps                      views_e
reference pin arrival, clk, FF                    174.3 ps, 200.7 ps                      views_e
reference pin arrival, lite_clk, FF               171.8 ps, 195.8 ps                      views_e
worst port hold slack, FF (s_axil_* inputs)       +12.3 ps                                views_e
setup slack, functional, SS                       +8.6 ps (rst_n to the issue counter)    full_e
setup slack, functional, TT and FF                +107.5 ps, +155.5 ps                    full_e
hold slack, FF                                    +11.7 ps (fit_points[80] to [83])       full_e
hold slack, SS                                    +29.1 ps                                full_e
setup slack, scan shift, SS                       +5,135.7 ps                             full_e
minimum period slack of clk, SS model             +10.0 ps                                views_e
stall slack, SS (setup, hold)                     +14.8 ps, +123.8 ps                     check-stall, full_e
stall slack, FF (setup, hold)                     +180.9 ps, +34.9 ps                     check-stall, full_e
cycles per feature, sustained workload            7.486                                   full_e (testbench)
power on the workload, whole block (TT)           89.1 mW (estimate)                      full_e
power on the workload, SRAM macros                75.7 mW (estimate)                      full_e
static drop at the assumed SoC straps, workload   VDD 6.09 mV (0.87%), VSS 5.31 mV        check-ir, full_e
                                                  (0.76%)
static drop at the assumed SoC straps, uniform    VDD 4.51%, VSS 3.24% (not judged)       check-ir, full_e
activity 0.1
static drop fed over every M7 pin                 VDD 1.84 mV (0.26%), VSS 1.77 mV        full_e
                                                  (0.25%)
SLVT share                                        7.4%                                    check-slvt, full_e
scan chains                                       12, 390 to 1,757 flops                  check-scan, full_e
model area                                        46,171.9 um² (the outline)              views_e
================================================  ======================================  =====================

12. Not signed off
==================

The following items are open, each with its figure.

- The Liberty models hold no internal hold paths, and the read-back's top
  has no wires between its ports and the block's pins (section 10.5).
- The SPEF views carry nominal RC at both corners, not maximum RC at SS and
  minimum RC at FF (section 10.3).
- Timing and power that rest on the SRAMs' typical-only view are estimates
  (75.7 mW of the 89.0 mW), and the GDS holds no SRAM layout (section 10.1).
- The static drop rests on the assumed SoC straps (section 6) and on a
  zero-delay activity, which leaves glitch power out.
- Sign-off's DRC ran on 95 of the die's 475 windows.
- Five mutants of the testbench's draw survive the sign-off mutant check.
  Mutants 91 and 108 are proved equivalent at the match subsystem's outputs
  under assumptions that are not proved, and 9, 18 and 22 have neither a
  killing test nor a whole proof (the test plan, sections 9.1 and 9.2).

13. Compact derivative
======================

The compact derivative (configuration ``yangqin_lom_compact``, macro name
``yangqin_lom``) is release 1.2's function laid out anew for the second SoC
floorplan's smaller slot (datasheet, section 15). Its ports, clocks, modes,
port budgets, supply pins and scan chains are those of sections 3 to 9.
``make compact-views`` writes its views, named as in section 1, into
build/compact/views/, and ``make compact-views-readback`` reads them back
as in section 10.5.

The die is 223.128 x 173.880 um (38,797.5 um²), with the core 2.16 um
inside it on every side. The pins keep the release's edges, layers, widths
and order along each edge. The following table gives their positions on
the derivative's layout (run compact_b), from the die's lower left corner.

==========================  ======  =====  ======  ======================
Pins                        Edge    Layer  Count   Position (um)
==========================  ======  =====  ======  ======================
s_pt_*                      west    M4     67      y 105.276 to 111.612
m_feat_*                    north   M5     67      x 10.812 to 17.148
s_map_*                     north   M5     67      x 177.372 to 183.708
clk                         south   M5     1       x 6.396
lite_clk                    south   M5     1       x 6.492
rst_n                       south   M5     1       x 6.588
lite_rst_n                  south   M5     1       x 6.684
scan_en, scan_in, scan_out  south   M5     25      x 34.332 to 36.636
s_axil_*                    south   M5     106     x 142.812 to 152.892
irq                         south   M5     1       x 152.988
==========================  ======  =====  ======  ======================

The M7 supply straps keep the release's pitch and offsets from the core's
lower left corner, so the SoC's M8 straps cross fewer of them. The views of
compact_b read back with every port group of the test top within 1.4 ps of
the flat block in all four runs. The following table gives the
derivative's main figures (compact_b and its partial sign-off runs,
compact_dev_a and compact_dev_b).

================================================  ======================================
Figure                                            Value
================================================  ======================================
setup slack at SS, functional                     +8.8 ps
hold slack at FF                                  +11.1 ps
clk insertion and skew at SS                      298.9 ps, 29.6 ps
clk insertion and skew at FF                      201.2 ps, 22.2 ps
static drop at the assumed SoC straps, workload   VDD 3.73 mV (0.53%), VSS 5.51 mV
                                                  (0.79%)
SLVT share                                        6.0%
================================================  ======================================

14. Spare cells and ECO 2
=========================

From release 1.4 the compact derivative's base holds spare cells, so that
a functional change can be made in metal alone. Release 1.1 and releases
1.2 and 1.3 hold none: a change to them needs new base layers. The base
keeps release 1.3's outline, pins, clocks, supply and chains (section 13).
ECO 2 is the first change made on it (datasheet, section 16), and ECO 3,
release 1.6, the second, on ECO 2's layout (datasheet, section 18).

14.1 Spare cells
----------------

The spares stand in 77 clusters (run base_a): 73 on a grid of about 20 x
20 um over the standard-cell rows and a group of four among the lite_clk
registers of the register region. Every standard cell lies within 18.8 um
of a cluster. The following table gives the mix of each cluster.

============================================  ======  ==================================
Cells                                         Count   Inputs
============================================  ======  ==================================
NAND2x1, NOR2x1                               4 each  the cluster's tie cells
INVx1                                         2       the cluster's tie cells
NAND3x1, NOR3x1, AOI22x1, OAI22x1             1 each  the cluster's tie cells
AO22x1 (in place of a 2:1 multiplexer),       1 each  the cluster's tie cells
XOR2x1
BUFx4                                         1       the cluster's tie cells
SDFHx1, the design's scan flop                2       D tied low, SE on scan_en, on a
                                                      scan chain, clock ungated
TIEHIx1, TIELOx1                              1 each  none
============================================  ======  ==================================

Spare gates have their outputs open and are dont_touch. Spare flops are
clocked by the ungated net of their clock (lite_clk in the register group,
clk elsewhere) and stitched into that clock's chains, so the chains of
section 7 hold 154 more flops than before. Instances are named
``spare_cNN_FUNCTIONk``. The spare flops take part in scan shift, which
the SoC's scan patterns must allow for.

14.2 Metal-only changes
-----------------------

A change on the base keeps every cell's master and place, fill included,
and only wires and vias change. The project's procedure, as ECO 2 ran it:

1. The patched RTL is synthesized as the reference for the equivalence
   checks.
2. The nets to tap are found in the base's netlist by their function, and
   each must be wired on M1 to M4 alone in the base, because the router
   routes a touched net again whole.
3. The nearest free spare of each master takes each gate of the change, and
   the spare's tie connections are cut.
4. The touched nets are routed on M2 to M4 with every other net held, and
   their wiring is put into the base's DEF.
5. The sign-off configuration's [frozen] table holds the ports, pins, pin
   order, outline, placement, base layers and clock tree against the
   base's final DEF, and M5, M6, M7 and the vias above M4.

Masks from M5 up are therefore the base's, which a foundry can reuse. The
base layers of a later change must be ordered only if a change cannot be
mapped on the free spares.

14.3 Metal revision
-------------------

Bits 7:0 of ID give the metal revision. Release 1.1 and releases 1.2 and
1.3 read 0x4C4F4D01, release 1.4 (ECO 2) and release 1.5 as signed off read
0x4C4F4D02, and release 1.6 (ECO 3) and the 1.2 GHz grade with ECO 3 read
0x4C4F4D03. From 0x4C4F4D02 on, IRQ_STATUS bit 4 (MAP_DROP) and IRQ_ENABLE
bit 4 exist. From 0x4C4F4D03 on, a start whose AW or W is accepted at the
first lite_clk edge of a core reset never runs, whatever the reset's
length, and its ERROR is set before its write response can be accepted.
Below 0x4C4F4D03 such a start runs when the reset has ended by the time it
reaches the core. The register changes stand in the interface
specification, sections 6 and 8.

14.4 Views of ECO 2
-------------------

``make eco2-views`` writes ECO 2's views, named as in section 1, into
build/eco2/views/, and ``make eco2-views-readback`` reads them back as in
section 10.5. The pins, outline and supply of ECO 2 are the base's. Its
views read back with every port group of the test top within 5 ps of the
flat block, and the flat block at the recorded sign-off figures (setup
+6.1 ps at SS, hold +10.1 ps at FF; run views_eco2_n on the layout of
full_r).

``make eco3-views`` and ``make eco3-views-readback`` do the same for ECO 3
into build/eco3/views/. ECO 3's views were written by its sign-off chain
(run r16_eco3) and were not read back.

15. The 1.2 GHz grade
=====================

The grade (configuration yangqin_lom_fast, release 1.5, laid out again with
ECO 3 in release 1.6) has the ports,
pins, outline, supply and chains of release 1.1 and the registers of
release 1.6 (ECO 3, ID 0x4C4F4D03), and runs at clk 833.333 ps and lite_clk
1666.666 ps, lite_clk divided by two upstream with rising edges aligned.
Release 1.5 as signed off (run full_s) has the registers of release 1.4
(ID 0x4C4F4D02). The grade's constraints are constraints/func_fast.sdc,
with the release's port budgets in absolute time (datasheet, section 17.1),
and constraints/shift.sdc for scan shift.

15.1 Timing at the ports
------------------------

The following table gives the grade's worst setup slack of each input
group at SS against its budget, on the layout of run full_s.

==================  ================  ============
Group               Budget            Setup slack
==================  ================  ============
s_pt_ inputs        360 ps            +93.1 ps
s_map_ inputs       400 ps            +107.0 ps
m_feat_tready       445 ps            +8.2 ps
s_axil_ inputs      890 ps            +12.5 ps
rst_n               416.7 ps          +6.7 ps
lite_rst_n          833.3 ps          +242.0 ps
==================  ================  ============

On release 1.6's layout the views' read-back (run views_g, section 10.5)
gives the flat block's worst setup slack at SS, with the views' port
delays, of +10.7 ps for m_feat_tready, +30.8 ps for the ``s_axil_`` inputs and
+38.3 ps for rst_n. The table's figures come from flow/fast/trial.tcl on
full_s and were not taken again on the new layout.

The views are written as for the release (section 10) at the grade's
periods, into build/fast/views/ by ``make fast-views``, with Liberty models
at SS and FF for the functional and shift modes. Release 1.6's views read
back with every port group of the test top within 5 ps of the flat block
in 4 runs, and the flat block within 3 ps of sign-off (run views_g).

15.2 Core reset
---------------

rst_n reaches only the registers that the ports and IRQ_STATUS show in the
first reset edge. The rest of the core is reset by a copy registered beside
the rst_n pin, one clk edge later on entry and on exit (interface
specification, section 7). The SoC must hold rst_n low for at least two
lite_clk cycles. A read accepted one clk cycle into a core reset returns the
values from before it. After the reset, the AXI4-Lite readies rise at the
first lite_clk edge that samples both rst_n and the copy high.

15.3 Spare cells
----------------

The grade holds 106 spare clusters of the compact base's mix (section 14.1),
102 on a grid over the rows and four among the lite_clk registers, and
every standard cell lies within 16.6 um of one (run full_s). A metal-only
change of the grade follows section 14.2 with the grade's final DEF as the
base.
