.. ===========================================================================
.. signoff_whole.rst : whole sign-off runs of the routed block
.. ===========================================================================

==========================
Whole sign-off of the block
==========================

1. First whole run
==================

Run full_a is the whole sign-off command (both modes, every corner) on the
layout of run route_a, rebuilt from commit 246bb51 with 8 threads. The flow's
final report gave the same worst setup slack as route_a (12.75 ps), so the
rebuild repeats that run. The sign-off took 51 minutes and ended in SIGNOFF
FAIL. The following table gives the checks that failed.

============  ==========================================================  ===================================
Check         Report                                                      Cause
============  ==========================================================  ===================================
size          nothing fails under the pending row yangqin_lom:size        the check allows 1.5 times the
                                                                          locked cells setting
structure     4 constant outputs, 13 unread inputs not listed             BRESP and RRESP are always OKAY;
                                                                          address bits 1:0, write byte lane 3
crossings     2,604 crossings with no entry, clk to lite_clk              the two clocks were not declared
                                                                          related
slack         hold/shift -35.8 ps at SS, scan_en to one SE pin            scan_en held at 0 in layout
electrical    49 pins over 320 ps (rebuffer1485/A 366 ps); scan_en has    no repair margin; scan_en held at
              no port buffer                                              0 in layout
drc           1 marker of V0.M1.AUX.3 at (145.63, 66.02)                  an M1 jumper of the router
record        no row in runs/signoff.csv                                  never recorded
============  ==========================================================  ===================================

Lock, design, bench, coverage, mutants, gatesim, equiv, rtl, placement,
macros, grid, routing, lvs, power, ir, parasitics, corners, clocks, sdc,
constrained, exceptions and goals passed. Power on the workload was
89.0 mW.

2. Fixes
========

Layout took scan_en as held at 0, as the functional constraints do, so the
port got no buffer, the shift paths got no hold repair and the scan enable
net went out as the port's bare wire. Layout now reads the functional
constraints with scan_en free, and sign-off's two modes hold it by case
analysis as before. The first setup repair of the floorplan step then puts
hold buffers (HB1) on scan_en ahead of the scan swap, whose trace of the
clock-gate test enables now passes through them.

The slew misses sat at the inputs of setup repair buffers. Repair kept no
margin to Liberty's 320 ps, and the routed wires were longer than their
estimates. Repair now keeps 20% of slew and load in hand.

The trunk rule of double width and spacing was written as taper, because
the router draws no wire wider than the layers' width tables allow. The rule
now doubles the spacing at the default width, and only 8 um of trunk wire is
written as taper, at the pins.

lite_clk was balanced to clk at SS and came 13 ps early at FF. Its delay
buffers are now SLVT, like the clock tree, and balance the mean of SS and
FF. Seven buffers give 287.5 ps against 287.6 ps at SS and 187.5 ps against
194.8 ps at FF.

The ECO stage (flow/eco.tcl) extracts the routed database at both corners,
repairs when a slack is under the stage margins (10 ps of hold) or a slew or
load limit is missed, and routes again only the nets at changed cells. On
run route_b it took hold from +0.5 ps to +9.6 ps with 1,043 hold buffers and
345 resized cells, and setup from +9.1 ps to +12.5 ps, with no router
violation.

Sign-off was given the related clocks and the allowed constant outputs and
unread inputs, with their reasons, and the size row left the pending list.

3. Second whole run
===================

Run full_b judged the ECO result of run route_b (commits up to 2acbcbc). It
took 67 minutes on a loaded machine and ended in SIGNOFF FAIL with 26
checks passed. The following table gives the figures.

====================  ==================  ==================
Figure                full_a              full_b
====================  ==================  ==================
Setup slack           +18.4 ps            +18.5 ps
Hold slack            -35.8 ps            +9.5 ps
Slew misses           49                  0
Cell area             16,714 um2          17,089 um2
Wire length           676,520 um          667,121 um
Power (workload)      89.0 mW             89.4 mW
Failed checks         7                   2 (rtl, drc)
====================  ==================  ==================

The drc check again found one V0.M1.AUX.3 marker, at (230.88, 156.19), in
the 95 windows of 475 that the deck runs on. In both runs the router had
reached one M1 pin twice, 36 nm apart, and drawn an M1 jumper between the
two V1 cuts across the cell's own V0. The routed DEF of full_b holds 18,999
such M1 wires. Signals are now routed from M2, as the platform's default
does, so that M1 is reached only at the pins.

The rtl check of full_b failed on 338 registers of the fit's covariance
unit, after it had gone on from its first reading of the RTL to an optimised
one, whose registers no longer pair with the netlist's. The registers of
the final netlist were the same 19,714 names as in full_a, where the check
passed on the same RTL with 1,680 points left to random cycles. The run was
not repeated on that layout.

4. Routing from M2
==================

The layout of commit 727f0d3 (signals from M2) was routed with no router
violation and no M1 wire. On it, ``--only drc,rtl`` passed both checks: DRC
found no marker outside the 14 rules that stock blocks break too, and the
rtl check paired the registers at its first reading, with 1,684 of 60,157
points left to random cycles.

5. Final run
============

The RTL's reads past the end of an array were removed (commits 83e41dc and
5ea6535), and the power grid was rebuilt for the static drop
(runs/pdn_ir.rst). Run route_c built the layout of commit 2e165e0 from a
clean build folder with 8 threads in 9 minutes. Global routing ended without
overflow and detailed routing with no violation. The ECO stage found hold at
+8.4 ps, under its 10 ps margin, added hold buffers on 628 nets and left
+9.8 ps of hold and +1.0 ps of setup in its own extraction.

Run full_c judged that layout in 46 minutes and ended in SIGNOFF FAIL with
27 checks passed and the rtl check failed. The following table gives its
slack at every mode and corner.

======  ======  ===========  ===========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ===========
func    SS      +12.3        +26.5
func    TT      +115.7       +16.6
func    FF      +161.8       +9.6
shift   SS      +5,579.6     +26.5
shift   TT      +5,670.8     +16.6
shift   FF      +5,716.4     +9.6
======  ======  ===========  ===========

The worst setup path at SS runs inside a multiplier of the accumulator:

.. code-block:: text

   Startpoint: u_accumulator.g_multiplier[3].right[5]$_DFF_P_
   Endpoint: u_accumulator.g_multiplier[3].product[31]$_DFF_P_
                    0.0377    0.0010    0.2891 ^ u_accumulator.g_multiplier[3].right[5]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                    0.0451    0.0000    1.0911 ^ u_accumulator.g_multiplier[3].product[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.0911   data arrival time
                    0.0259    0.0028    1.1404 ^ u_accumulator.g_multiplier[3].product[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0270    1.1134   clock uncertainty
                              0.0194    1.1328   clock reconvergence pessimism
                             -0.0294    1.1034   library setup time
                                        0.0123   slack (MET)

The worst hold path at FF runs between two occupancy counts of the map
store:

.. code-block:: text

   Startpoint: u_match.u_map_store.bucket_count[651]$_SDFFE_PP0P_
   Endpoint: u_match.u_map_store.bucket_count[660]$_SDFFE_PP0P_
                    0.0133    0.0002    0.1734 ^ u_match.u_map_store.bucket_count[651]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.2064   data arrival time
                    0.0153    0.0002    0.2040 ^ u_match.u_map_store.bucket_count[660]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.2120   clock uncertainty
                             -0.0210    0.1910   clock reconvergence pessimism
                              0.0057    0.1968   library hold time
                                        0.0096   slack (MET)

The run's other figures and the lines of its failed check follow.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 95 of the die's 475 windows; --seed draws others
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 89 pin shapes on M7; VSS over its 178 pin shapes on M7
   FAIL  rtl          5 of 6 items passed
         fail registers: 338 of 19090 registers' next states differ from the RTL: u_fit.u_covariance.g_entry[0].held[0], ...
         note: 640 registers of the RTL have no partner: u_fit.u_unit.product[28], ...
         note: 624 registers of the final netlist have no partner: u_fit.u_covariance.difference[0][0][0], ...
   figures: bench_cycles_per_feature=7.486 synth_cells=95633 cell_area_um2=17161 wire_length_um=6.864e+05
            power_mw=89.35 setup_slack_ns=0.012334 hold_slack_ns=0.009612
   SIGNOFF FAIL yangqin_lom (not signed off): 27 passed; failed: rtl

Power on the workload is 89.3 mW, of which 75.7 mW is the SRAM macros', and
the sign-off drop fed over every M7 pin is 1.85 mV (0.26%). The sign-off
command wrote its figures to runs/signoff.csv (``--record``).

As in full_b, the rtl check left points open at its first reading, read the
RTL again optimised and found no partner there for registers that the final
netlist holds under their RTL names, such as u_fit.u_unit.product. The
registers of the final netlist are the RTL's, and the sign-off equiv check
passed. The equivalence checker proved the final netlist equal to the RTL
with every RTL x taken as free (``make equivalence-final``, 45 s), and that
proof stands in. The miss stands in tb/pending as a fault of the command.
With that row, run rtl_retry (``--only lock,rtl``, 4 threads, on the same
layout with nothing else running) failed in the same way on the same 338
registers after 20 minutes, and the check read OPEN.

The project's own checks on route_c passed except the static IR drop at the
assumed SoC straps (VDD 4.40%, VSS 3.96%). Insertion delay of clk was
308.4 ps with 38.5 ps of skew at SS and 204.6 ps with 27.8 ps at FF, and
the SLVT share 22.4%.
