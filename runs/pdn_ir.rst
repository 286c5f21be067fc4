.. ===========================================================================
.. pdn_ir.rst : power grid for the static drop limit
.. ===========================================================================

=============================
Power grid and static IR drop
=============================

1. Runs
=======

Every run uses the netlist of synthesis key ca633e28100e8f0d in the frozen
outline. The drop is read by check-ir with the assumptions of the plan
(section 12, Power grid and IR drop): standard-cell power at TT with an input
activity of 0.1, 4 mW on each 256x64 and 6 mW on each 256x128 macro, and an
ideal source wherever an assumed SoC M8 strap of a net crosses a block M7
strap of the same net. The M8 straps are 43.2 um apart for each rail, VDD
first at 21.6 um and VSS first at 43.2 um above the core's lower edge. The
limit is 2% of 0.7 V, which is 14 mV.

Runs ir_a and ir_b were made with the grid of commit 246bb51, runs ir_f and
ir_g with the new grid, and runs ir_k to ir_n with variants of it. Runs
ir_c, ir_d, ir_e, ir_h, ir_i, ir_j and ir_o are diagnostic. They were made
with a copy of the check's analysis outside the repository, which rebuilds
the grid on a saved database, moves the sources or routes the grid
globally, and they are not results of the check.

2. Cause
========

Run ir_a read the placed database and found 244.80 mV on VDD and 241.02 mV
on VSS, at a group of clock gates near (90.4, 169.8). Before the clock tree
each gate drives its whole clock net, and the estimate gives the clocks
91.3 mW, against 9.4 mW after the tree. The placed database is therefore no
input for this check, and the later runs read the clock-tree database.

Run ir_b read the clock-tree database:

.. code-block:: text

   FAIL  VDD worst drop 57.83 mV (8.26%) over 113503 pins, 88 sources, at remap13033,VDD,M1,54.5940,44.5500
   FAIL  VSS worst drop 99.21 mV (14.17%) over 113503 pins, 92 sources, at _178128_,VSS,M1,26.2980,11.8800

Two causes add up. The first is local. The standard cells draw 0.188 W,
5.2 uW/um2 on average, but the estimate puts 2.2 mW into 4 by 4 um of the
fit's power iterations at (26.5, 10.5), and single cells up to 136 uW. Run
ir_c fed the grid of ir_b at every M7 strap every 2.7 um, which takes M7 and
the M8 pitch out of the path, and still read 38.4 mV on VDD and 39.4 mV on
VSS at such clusters. The current of a cluster runs along the 18 nm M1 and
M2 rails (28 ohm per um together) to an M5 strap of its net every 5.4 um,
then up a via stack of 3, 2 and 2 cuts (about 20 ohm with the platform's
via values), and then through an M5-M6 via of two cuts (about 6 ohm). The
wire currents of the analysis of run ir_b, written by the diagnostic copy,
give up to 0.61 mA in one stack and 2.5 mA in one M5-M6 via, which is about
15 mV across that via alone.

The second cause is the distance to the feeds. Along y, current flows only
on vertical straps, M5 and M7. VSS is first fed 43.2 um above the core's
lower edge, so the southern 43 um of the core are fed from one side only,
and above the last VDD feed 33.5 um remain. The grid of ir_b gave each net
0.544 um of M7 every 10.8 um and 0.12 um of M5 every 5.4 um, about
5.8 ohm per square along y with the sheet values of the platform (M7
0.40 ohm, M5 0.46 ohm). For a uniform strip at the average current density
that gives about 40 mV across the southern strip, in which the southern map banks and the dense fit
logic of the southwest corner lie.

3. Fix
======

The grid keeps its layers and its M7 supply pins. The following table gives
the two grids.

================  ================================  ================================
Part              Grid of ir_b                      New grid
================  ================================  ================================
M1 and M2         18 nm rails along the rows        unchanged
M5                0.12 um pair every 5.4 um         0.12 um pair every 2.16 um
M6                0.288 um pair every 5.4 um        0.288 um pair every 2.16 um
M7                0.544 um, one of each net         0.544 um, VSS, VDD and VSS
                  every 10.8 um (10% of M7)         every 2.7 um (60% of M7)
Macro grid halo   1.0 um                            0.5 um
================  ================================  ================================

The closer M5 straps shorten the rails and give each cluster more via stacks
and M5-M6 vias. VSS has two of every three M7 straps, because its southern
strip is the longest one without a feed. The smaller halo of the macro grid
gives the rail along the feature store's top edge its vias. The old grid
left that rail without vias over the width of each feature store macro, as
the grid step warned in the floorplan log.

Wider M5 straps or a pitch below 2.16 um cost M3 and M4 tracks under the via
stacks, and M7 at 75% took most of the vertical room. Four of the eight
routed variants show the trade. The following table gives their pitches,
their worst drop on the clock-tree database and their global-route overflow
in tracks, next to the kept grid.

=====  ==============================  ========  ========  ========
Run    M5, M6 and M7 pitch (um)        VDD (mV)  VSS (mV)  Overflow
=====  ==============================  ========  ========  ========
ir_k   2.16, 2.16, 2.16 (75% of M7)    18.81     21.44     5
ir_l   2.16, 2.16, 2.7                 20.60     24.43     4
ir_m   2.7, 2.16, 2.16 (75% of M7)     26.05     25.09     0
ir_n   2.7, 2.16, 3.24 (50% of M7)     29.70     27.62     1
ir_f   2.16, 2.16, 2.7, in pairs       19.58     22.85     0
=====  ==============================  ========  ========  ========

Runs ir_k to ir_n spread the straps of the two nets evenly, and the kept
grid puts them in pairs. The overflow moves by a few tracks with the
placement, so run ir_o routed the kept grid globally on the placements of
four other variants, with no overflow on any.

4. Results
==========

Run ir_f is the new grid through the clock tree, routing and the final
database, and run ir_g reads its final database with the extracted
parasitics:

.. code-block:: text

   FAIL  VDD worst drop 19.35 mV (2.76%) over 253913 pins, 356 sources, at _178845_,VDD,M1,53.7840,44.0100
   FAIL  VSS worst drop 22.31 mV (3.19%) over 253913 pins, 712 sources, at _178853_,VSS,M1,26.7570,11.3400

The following table compares the drop of the runs.

=========================  ============  ============  ============
Figure                     ir_b          ir_f          ir_g
=========================  ============  ============  ============
Database                   4_cts         4_cts         6_final
Parasitics                 placement     placement     extracted
Worst drop VDD (mV)        57.83         19.58         19.35
Worst drop VSS (mV)        99.21         22.85         22.31
Mean drop VDD (mV)         10.9          2.7           2.6
Mean drop VSS (mV)         14.7          2.4           2.3
Sources VDD, VSS           88, 92        356, 712      356, 712
=========================  ============  ============  ============

Both grids were routed. The following table gives the routing figures.

==================================  ============  ============
Figure                              ir_b          ir_f
==================================  ============  ============
Global-route overflow (tracks)      0             0
Tightest global-route cell          87%           98%
Global-route wire (um)              882,087       893,557
M7 demand in global routing         116,707       2,177
Hold buffers added at routing       2,399         4,424
Detailed-route violations           0             0
==================================  ============  ============

On the placement of run ir_f, run ir_h rebuilt the old grid and read
64.9 mV on VDD and 99.9 mV on VSS, so the change of grid alone takes the
drop to a third on VDD and to less than a quarter on VSS.

The final report of run ir_f gives a worst setup slack of 19.37 ps with no
failing end, a worst hold slack of 4.12 ps with no failing end, and no slew,
capacitance or fanout violation. The grid of run ir_b was routed but not
finished, so no final timing of the old grid exists on this netlist.

The sign-off checks grid and routing pass on the final layout of ir_f (7 of
7 and 6 of 6 items, no router violation, 681,602 um of signal wire, 25,467 um
of it on M7). The DRC check fails on one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1827 s
   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (19.30, 40.09) in yangqin_lom; stock blocks have none
   note: the deck ran on 95 of the die's 475 windows; --seed draws others
   note: 205369 markers lie in 15 rules that stock blocks break too, and are not judged

The marker lies in the middle of a row, where the cells _137224_ (AO32x1,
mirrored) and _137225_ (AO22x1) abut, away from every grid shape, so it
does not come from the grid. It is of the kind that the router's M1 jumpers
across a cell's V0 cause (runs/signoff_whole.rst), and signals are now
routed from M2.

The flow from the floorplan to routing took 11 minutes next to two other
runs of the flow, and a second run from the floorplan to the GDS took
9 minutes, with a peak of 2.6 GB in detailed routing. The sign-off checks took 21 minutes for grid and routing
and 30 minutes for DRC. Each analysis of check-ir takes under 10 s and
1 GB.

5. Limit not met
================

Both rails still miss 2%. Run ir_i fed the new grid at every M7 strap every
1.35 um and read 12.8 mV on VDD and 12.0 mV on VSS, so the grid below M7
alone takes 1.7% to 1.8% at the hottest clusters, whatever M7 and the SoC
do. Run ir_d rebuilt the grid of ir_b with 0.216 um M5 straps, 0.544 um M6
straps and 0.544 um M7 straps, one of each net every 1.35 um on each layer
(80% of M6 and M7), and still read 9.7 mV on VDD and 14.3 mV on VSS. Run
ir_e, a lighter grid of that kind (M5 0.312 um and M7 0.544 um every
1.62 um, M6 0.416 um every 2.7 um), read 10.8 mV and 17.4 mV, and global
routing of it ended with 932 tracks of overflow. None of the grids tried
reached the limit. The nearest one was not routed, since the lighter one
already overflowed.

The power estimate and the position of the SoC straps set most of the
result. A power estimate from the workload in place of the uniform activity
of 0.1 would lower both causes, and an SoC VSS strap near the block's lower
edge would shorten the southern strip. Both are assumptions of the plan and
were left as they are.

The new grid favours VSS for the assumed position of the SoC straps. Run
ir_j swapped the first feeds of the two rails (VDD at 43.2 um, VSS at
21.6 um) and read 31.7 mV on VDD and 17.0 mV on VSS.

6. Not checked
==============

* LVS, antennas, timing at sign-off and the sign-off command's own ir check
  were not run. DRC ran on a fifth of the die's windows.
* The early sign-off of the placed design was not run. It judges the
  constraints and the taps, which the grid does not change.
* The current density of the straps and vias was not judged. The platform
  has no current limits.
* How the analysis counts the cuts of a bar via is not known. The via
  resistances are the platform's RC values as they are.
* The power estimate was not compared with a workload.
