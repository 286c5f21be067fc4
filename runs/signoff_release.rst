.. ===========================================================================
.. signoff_release.rst : whole sign-off of release 1.0
.. ===========================================================================

=====================================
Whole sign-off of releases 1.0 and 1.1
=====================================

1. Run
======

Run full_d is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 7304fca with an empty build/, from synthesis to the sign-off
command and the project's own checks, started at 23:21. A second clone's
build and checks (run rep2, runs/repeatability.rst) and the read-back of the
views ran beside it. The layout's own stages gave, on sign-off's
extraction, setup +2.29 ps at SS and hold +10.32 ps at FF after the ECO
stage (its report 6_eco_report.log). The sign-off command took 53 minutes
and ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  electrical   13 of 13 items passed, 599 s
   PASS  parasitics   3 of 3 items passed, 601 s
   PASS  slack        36 of 36 items passed, 608 s
   PASS  corners      11 of 11 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 644 s
   PASS  equiv        6 of 6 items passed, 679 s
   PASS  bench        16 of 16 items passed, 680 s
   PASS  crossings    4 of 4 items passed, 706 s
   PASS  macros       11 of 11 items passed, 814 s
   PASS  coverage     3 of 3 items passed, 1084 s
   PASS  exceptions   3 of 3 items passed, 1914 s
   PASS  constrained  19 of 19 items passed, 1916 s
   PASS  clocks       16 of 16 items passed, 1916 s
   PASS  sdc          21 of 21 items passed, 1916 s
   PASS  power        4 of 4 items passed, 2558 s
   PASS  rtl          7 of 7 items passed, 2596 s
   PASS  gatesim      24 of 24 items passed, 2749 s
   PASS  drc          3 of 3 items passed, 2818 s
   PASS  ir           2 of 2 items passed, 3037 s
   PASS  routing      6 of 6 items passed, 3066 s
   PASS  mutants      2 of 2 items passed, 3156 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yangqin_lom: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


2. Figures
==========

The figures written to runs/signoff.csv by --record, and others of the same
report.

===================================  =====================================================
Figure                               Value
===================================  =====================================================
setup, func, SS                      +1.6 ps, rst_n to u_match.u_transform.issue_count[25]
setup, func, TT and FF               +97.1 ps and +147.6 ps, the same path
setup, shift, SS                     +5,123.6 ps, s_axil_araddr[5] to u_regs.s_axil_rdata[27]
hold, func and shift, FF             +10.7 ps, s_axil_wdata[14] to u_regs.w_data[14]
hold, func, SS                       +28.4 ps, lane 0 finished[216] to list[276] (scan input)
slew and load                        0 pins over; worst slew 231.8 ps (limit 320) at SS
power on the workload (TT)           89.01 mW, 75.66 mW of it in the SRAM macros
static drop fed over M7 pins         VDD 1.87 mV (0.27%), VSS 1.77 mV (0.25%)
cells                                95,633 synthesized, 95,417 without buffers and ties,
                                     112,078 placed without taps and fill, 19,714 registers
cell area and utilization            16,979.6 um², 57.7% of the core with the macros
wire length                          672,118 um, 1,094,189 vias, 0 router violations
DRC                                  0 judged markers, 95 of 475 windows
rtl                                  7 of 7 items, 1,685 of 60,157 points on random runs
mutants                              27 of 30 and 18 of 20 caught
coverage                             lines 1,281 of 1,281, branches 580 of 581
cycles per feature                   7.486 (goal at most 11)
===================================  =====================================================

3. Worst paths
==============

Setup at SS, functional mode, the worst path (report timing/func/SS/setup.rpt):

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_match.u_transform.issue_count[25]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.7257    0.0168    0.0050    0.0050 ^ clk (in)
        1   15.4310    0.0160    0.0245    0.0294 ^ clk_trunk_041492/Y (BUFx24_ASAP7_75t_SL)
        1   15.8637    0.0178    0.0404    0.0698 ^ clk_trunk_141493/Y (BUFx24_ASAP7_75t_SL)
        4   40.9110    0.0359    0.0458    0.1157 ^ clk_trunk_241494/Y (BUFx24_ASAP7_75t_SL)
       12   42.2147    0.0416    0.0462    0.1618 ^ clkbuf_leaf_0_clk_trunk_036063/Y (BUFx16f_ASAP7_75t_SL)
        3   16.6041    0.0360    0.0349    0.1967 ^ clkbuf_leaf_5_clk_trunk_036063/Y (BUFx6f_ASAP7_75t_SL)
        1    2.4266    0.0336    0.0364    0.2331 ^ u_match.u_merge.u_meta_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        7   33.5118    0.0396    0.0284    0.2615 ^ clkbuf_0__020599_/Y (BUFx12f_ASAP7_75t_SL)
       56   30.8368    0.0355    0.0398    0.3013 ^ clkbuf_leaf_1__020599_/Y (BUFx12f_ASAP7_75t_SL)
                       0.0356    0.0015    0.3028 ^ u_match.u_merge.meta_h[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.4444    0.7473 v input external delay
        1    4.6029    0.0214    0.0082    0.7555 v rst_n (in)
        1    8.7732    0.0140    0.0204    0.7759 v input936/Y (BUFx12f_ASAP7_75t_SL)
        1    8.2308    0.0184    0.0148    0.7907 ^ rebuffer1244/Y (INVx8_ASAP7_75t_SL)
        1   10.7204    0.0196    0.0120    0.8027 v rebuffer4943/Y (INVx8_ASAP7_75t_SL)
        2    9.3098    0.0224    0.0184    0.8211 ^ rebuffer1245/Y (INVx8_ASAP7_75t_SL)
        1   12.0391    0.0214    0.0138    0.8349 v rebuffer4924/Y (INVx8_ASAP7_75t_SL)
        2    7.9803    0.0212    0.0198    0.8547 ^ rebuffer30676/Y (INVx8_ASAP7_75t_SL)
        1    4.6079    0.0161    0.0282    0.8829 ^ remap38459/Y (OR2x6_ASAP7_75t_SL)
        1   13.0763    0.0193    0.0087    0.8915 v rebuffer38822/Y (INVx8_ASAP7_75t_SL)
        3   10.0336    0.0247    0.0209    0.9125 ^ rebuffer38834/Y (INVx8_ASAP7_75t_SL)
        4    7.3622    0.0175    0.0146    0.9270 v rebuffer38828/Y (INVx6_ASAP7_75t_SL)
       16   17.9086    0.0194    0.0245    0.9515 v rebuffer37174/Y (BUFx12f_ASAP7_75t_SL)
        4    7.6022    0.0202    0.0276    0.9792 v remap38514/Y (AND2x4_ASAP7_75t_SL)
        4    2.6970    0.0294    0.0166    0.9957 ^ _167937_/Y (NAND2x2_ASAP7_75t_SL)
        1    1.0880    0.0227    0.0355    1.0312 ^ _167942_/Y (OA332x1_ASAP7_75t_SL)
        1    1.5707    0.0249    0.0336    1.0648 ^ _168093_/Y (AND4x1_ASAP7_75t_SL)
        1    0.5598    0.0416    0.0256    1.0903 v remap20227/Y (NAND5xp2_ASAP7_75t_L)
                       0.0416    0.0000    1.0904 v u_match.u_transform.issue_count[25]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.0904   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
                                 0.0000    0.8889   clock source latency
        1    2.1779    0.0153    0.0036    0.8925 ^ clk (in)
        1   14.8832    0.0159    0.0218    0.9142 ^ clk_trunk_041492/Y (BUFx24_ASAP7_75t_SL)
        1   15.3160    0.0176    0.0356    0.9499 ^ clk_trunk_141493/Y (BUFx24_ASAP7_75t_SL)
        4   38.8698    0.0346    0.0403    0.9902 ^ clk_trunk_241494/Y (BUFx24_ASAP7_75t_SL)
        5   30.6415    0.0321    0.0362    1.0264 ^ clkbuf_leaf_1_clk_trunk_036063/Y (BUFx16f_ASAP7_75t_SL)
        1    1.8990    0.0275    0.0309    1.0573 ^ u_match.u_transform.u_issue_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4   23.9883    0.0419    0.0335    1.0907 ^ clkbuf_0__020604_/Y (BUFx8_ASAP7_75t_SL)
        1    1.0305    0.0100    0.0259    1.1166 ^ clkbuf_2_2__f__020604_/Y (BUFx4f_ASAP7_75t_SL)
       11   10.9898    0.0240    0.0198    1.1364 ^ clkbuf_leaf_6__020604_/Y (BUFx6f_ASAP7_75t_SL)
                       0.0241    0.0010    1.1375 ^ u_match.u_transform.issue_count[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.1105   clock uncertainty
                                 0.0000    1.1105   clock reconvergence pessimism
                                -0.0185    1.0920   library setup time
                                           1.0920   data required time
   -------------------------------------------------------------------------------------
                                           1.0920   data required time
                                          -1.0904   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0016   slack (MET)

Hold at FF, functional mode, the first path of the clk group (report
timing/func/FF/hold.rpt); the worst hold end at FF, +10.7 ps, is the input
s_axil_wdata[14]:

.. code-block:: text

   Startpoint: u_match.g_lane[7].u_lane.finished[101]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_match.g_lane[7].u_lane.finished[277]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.6804    0.0086    0.0023    0.0023 ^ clk (in)
        1   15.3857    0.0102    0.0138    0.0160 ^ clk_trunk_041492/Y (BUFx24_ASAP7_75t_SL)
        1   15.8185    0.0123    0.0268    0.0429 ^ clk_trunk_141493/Y (BUFx24_ASAP7_75t_SL)
        4   40.6190    0.0224    0.0294    0.0722 ^ clk_trunk_241494/Y (BUFx24_ASAP7_75t_SL)
       12   39.4480    0.0227    0.0282    0.1005 ^ clkbuf_leaf_0_clk_trunk_036063/Y (BUFx16f_ASAP7_75t_SL)
        6   19.3166    0.0151    0.0212    0.1216 ^ clkbuf_leaf_7_clk_trunk_036063/Y (BUFx12f_ASAP7_75t_SL)
        1    1.3099    0.0096    0.0137    0.1354 ^ u_match.g_lane[7].u_lane.u_finished_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        2   10.3458    0.0128    0.0112    0.1466 ^ clkbuf_0__020612_/Y (BUFx6f_ASAP7_75t_SL)
        4   18.1016    0.0137    0.0136    0.1602 ^ clkbuf_2_1__f__020612_/Y (BUFx12f_ASAP7_75t_SL)
       33   19.8290    0.0146    0.0162    0.1764 ^ clkbuf_leaf_6__020612_/Y (BUFx12f_ASAP7_75t_SL)
                       0.0160    0.0022    0.1786 ^ u_match.g_lane[7].u_lane.finished[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2512    0.0140    0.0295    0.2082 v u_match.g_lane[7].u_lane.finished[101]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0140    0.0001    0.2082 v u_match.g_lane[7].u_lane.finished[277]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2082   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.2189    0.0094    0.0030    0.0030 ^ clk (in)
        1   15.9242    0.0102    0.0154    0.0183 ^ clk_trunk_041492/Y (BUFx24_ASAP7_75t_SL)
        1   16.3570    0.0124    0.0305    0.0488 ^ clk_trunk_141493/Y (BUFx24_ASAP7_75t_SL)
        4   42.6297    0.0232    0.0334    0.0822 ^ clk_trunk_241494/Y (BUFx24_ASAP7_75t_SL)
       12   46.1737    0.0254    0.0327    0.1149 ^ clkbuf_leaf_0_clk_trunk_036063/Y (BUFx16f_ASAP7_75t_SL)
        6   23.5464    0.0173    0.0258    0.1407 ^ clkbuf_leaf_7_clk_trunk_036063/Y (BUFx12f_ASAP7_75t_SL)
        1    1.5391    0.0108    0.0169    0.1576 ^ u_match.g_lane[7].u_lane.u_finished_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        2   11.2340    0.0135    0.0129    0.1705 ^ clkbuf_0__020612_/Y (BUFx6f_ASAP7_75t_SL)
        4   19.8780    0.0147    0.0155    0.1861 ^ clkbuf_2_1__f__020612_/Y (BUFx12f_ASAP7_75t_SL)
       38   23.8160    0.0164    0.0204    0.2065 ^ clkbuf_leaf_5__020612_/Y (BUFx12f_ASAP7_75t_SL)
                       0.0171    0.0019    0.2084 ^ u_match.g_lane[7].u_lane.finished[277]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2164   clock uncertainty
                                -0.0259    0.1905   clock reconvergence pessimism
                                 0.0062    0.1967   library hold time
                                           0.1967   data required time
   -------------------------------------------------------------------------------------
                                           0.1967   data required time
                                          -0.2082   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0116   slack (MET)

4. The project's checks
=======================

On the same layout (``make signoff`` of full_d, and run rep2 on the second
clone, whose final DEF is equal byte for byte):

==================  ===========================================================
Check               Result
==================  ===========================================================
check-placed        pass, no fault in the placed design or the flow logs
check-floorplan     22 of 22 items pass
check-scan          12 of 12 chains return their pattern (390 to 1,757 flops)
check-reset         14 of 14 control outputs known from cycle 5
check-clock-tree    clk 306.8 ps / 37.5 ps at SS, 204.5 ps / 28.2 ps at FF;
                    lite_clk 291.6 ps / 6.6 ps at SS, 188.0 ps / 6.0 ps at FF
check-slvt          9,068 of 112,078 cells (8.1%)
check-stall         worst setup +13.0 ps and hold +106.2 ps at SS, setup
                    +179.7 ps and hold +38.7 ps at FF
check-ir            workload: VDD 6.09 mV (0.87%, map phase), VSS 5.30 mV
                    (0.76%, match phase); uniform 0.1, not judged: 4.38%, 3.33%
equivalence-final       EQUIVALENT (every RTL x free)
==================  ===========================================================

5. Release 1.1 (run full_e)
===========================

Run full_e is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 9fafbad with an empty build/, started at 03:47 and ended at
05:41 (114 minutes). Synthesis is that of release 1.0 (95,633 cells, the
same key). The layout differs from release 1.0 in the input ports, whose
first cells now stand at their pins (runs/views_models.rst). The ECO
stage's report read setup +9.64 ps at SS and hold +11.67 ps at FF on
sign-off's extraction. The sign-off command took 3,882 s and ended in
``SIGNOFF PASS yangqin_lom: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with every check as in section 1
(drc 3,670 s, mutants 3,802 s, rtl 3,882 s).

The following table gives the figures of full_e against those of full_d.

===================================  ==========================================  ==========================
Figure                               full_e (release 1.1)                        full_d (release 1.0)
===================================  ==========================================  ==========================
setup, func, SS                      +8.6 ps, rst_n to issue_count[15]           +1.6 ps, the same port
setup, func, TT and FF               +107.5 ps and +155.5 ps                     +97.1 ps and +147.6 ps
setup, shift, SS                     +5,135.7 ps                                 +5,123.6 ps
hold, func and shift, FF             +11.7 ps, fit_points[80] to                 +10.7 ps, s_axil_wdata[14]
                                     fit_points[83] (scan input)
hold, func, SS                       +29.1 ps                                    +28.4 ps
worst slew, SS                       224.2 ps (limit 320)                        231.8 ps
power on the workload (TT)           89.06 mW, 75.66 mW of it in the SRAMs       89.01 mW, 75.66 mW
static drop fed over M7 pins         VDD 1.84 mV (0.26%), VSS 1.77 mV (0.25%)    1.87 mV, 1.77 mV
cells placed without taps and fill   113,460                                     112,078
cell area and utilization            17,089.9 um², 58.0%                         16,979.6 um², 57.7%
wire length                          689,679 um, 0 router violations             672,118 um
DRC                                  0 judged markers, 95 of 475 windows         the same
rtl                                  7 of 7 items                                7 of 7 items
mutants, coverage                    27 of 30, 18 of 20; 1,281 of 1,281 lines,   the same
                                     580 of 581 branches
cycles per feature                   7.486                                       7.486
===================================  ==========================================  ==========================

The worst setup path at SS is still the port path from rst_n, now entering
through its buffer at the pin:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_match.u_transform.issue_count[15]$_SDFF_PP0_
        1    2.5420    0.0163    0.0043    0.7530 v rst_n (in)
        1   10.3939    0.0151    0.0194    0.7724 v input936/Y (BUFx12f_ASAP7_75t_SL)
                                           1.1027   data arrival time
                                           0.0086   slack (MET)

The project's checks of ``make signoff`` passed on the same layout:

==================  ===========================================================
Check               Result
==================  ===========================================================
check-placed        pass, no fault in the placed design or the flow logs
check-floorplan     22 of 22 items pass (utilization 54.5% after the scan swap)
check-scan          12 of 12 chains return their pattern (390 to 1,757 flops)
check-reset         14 of 14 control outputs known from cycle 5
check-clock-tree    clk 313.3 ps / 43.0 ps at SS, 205.5 ps / 28.4 ps at FF;
                    lite_clk 293.4 ps / 6.7 ps at SS, 189.4 ps / 6.2 ps at FF
check-slvt          8,410 of 113,460 cells (7.4%)
check-stall         worst setup +14.8 ps and hold +123.8 ps at SS, setup
                    +180.9 ps and hold +34.9 ps at FF
check-ir            workload: VDD 6.09 mV (0.87%, map phase), VSS 5.31 mV
                    (0.76%, match phase); uniform 0.1, not judged: 4.51%, 3.24%
equivalence-final       EQUIVALENT (every RTL x free)
==================  ===========================================================
