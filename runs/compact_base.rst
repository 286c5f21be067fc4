.. ===========================================================================
.. compact_base.rst : the compact base with spare cells
.. ===========================================================================

==========================================
Compact base with spare cells (release 1.4)
==========================================

1. Spares
=========

The compact derivative is laid out again in release 1.3's outline with spare
cells, so that a later change can be made in metal alone (datasheet, section
16). flow/spares.tcl runs after global placement and before the scan stitch.
It derives a grid of 11 x 8 points (19.89 x 21.20 um) from the core, keeps
each point whose cluster fits on rows clear of the macro halos within half a
pitch of it, and puts a group of four clusters at the centroid of the
lite_clk registers. Each cluster holds the plan's mix of 21 cells, with AO22
in place of a multiplexer. The x1 sizes of the design's own cells are used,
so a cluster takes 2.6 um² and the 77 clusters take 202 um², against about
136 um² in the plan's estimate with the smallest sizes. 73 grid points hold a
cluster: 4 were dropped beside the register group and 11 for want of room,
and no point moved into a macro halo. The plan's estimate of about 66
clusters assumed that points beside the macros would be dropped. Here they
move up to half a pitch into the channels' rows instead, which keeps every
standard cell within 20 um of a cluster.

The floorplan check on the placed DEF (run base_a):

.. code-block:: text

   PASS  spare cells            77 clusters of the mix (nand2 308, nor2 308, inv 154, nand3 77, nor3 77, aoi22 77, oai22 77, ao22 77, xor2 77, buf 77, dff 154, tiehi 77, tielo 77); 1617 cells, 202.2 um2, 1.5% of the placed standard cells without fill and 1.2% of their area; dont_touch not readable from DEF, set by the insertion script
   PASS  spare clusters         77 clusters c00 to c76, each with the whole mix and both ties, 77 derived (4 in the register group, 73 on the grid)
   PASS  spare grid             73 of 73 grid points with room within half a pitch hold a cluster of their own, at most 5.0 um (a quarter pitch) from the position the insertion derives; grid 11 x 8 of 19.89 x 21.20 um, 4 points within a pitch of the lite_clk registers' centroid, 11 without room
   PASS  spare reach            largest 18.78 um (limit 20 um), from _137482_ at (65.12, 57.10) to the centre of spare_c02
   PASS  spare register group   4 clusters on lite_clk (c00, c01, c02, c03; at least 4), each within 3.48 um of one of the 390 lite_clk registers (limit 15 um)
   PASS  driven inputs          332972 of 332972 cell inputs on a driven net, 3619 of 3619 on spare cells
   PASS  spare clocks           154 of 154 spare flops on their clock port through buffers and inverters alone, up to 0 deep: 146 on clk, 8 on lite_clk; c00 to c03 must be on lite_clk, the rest on clk
   check_floorplan: 29 passed, 0 failed

On the final DEF (make check-spares) the same items pass, with the spare
flops behind up to 12 clock buffers and a largest reach of 18.69 um. make
compact-spares-probes sees the items fail on two bad copies of the placed
DEF: one without cluster c40 (spare clusters, spare grid and driven inputs
fail, since the chain ran through c40) and one with spare_c04_dff0 clocked
from the output of clockgate$_100 (spare clocks fails). The insertion does
not set dont_touch on the spare flops, which the tree builder refuses, so
placement repair sized three of them up to SDFHx3. The check compares the
cells' functions and not their sizes for that reason.

2. Base against release 1.3's compact layout
=============================================

The base was laid out in the working build at 8 threads from ECO 1's
synthesized copy (run base_a, at the commit that adds the spares) and
signed off with the project's checks in the same build. The following table
compares it with release 1.3's compact layout (run full_n).

=============================  =====================  =====================
Figure                         full_n (release 1.3)   base_a (release 1.4)
=============================  =====================  =====================
Spare cells                    none                   1,617 in 77 clusters
Cell area (sign-off)           17,755 um²             17,295 um²
Wire length (sign-off)         665,124 um             648,657 um
Setup slack, SS                +8.8 ps                +9.9 ps
Hold slack, FF                 +11.1 ps               +10.1 ps
Placement setup slack          -28.5 ps               -18.8 ps
Global route overflow          49 edges by 51 tracks  46 edges by 47 tracks
Detailed route violations      0                      0
Sign-off DRC                   0                      0
clk insertion and skew, SS     298.9 and 29.6 ps      293.5 and 34.6 ps
Power (sign-off)               89.5 mW                89.6 mW
SLVT share                     6.0%                   5.8%
IR drop, workload VDD and VSS  0.53% and 0.79%        0.52% and 0.78%
=============================  =====================  =====================

Both overflow rows count gcell edges over the global router's adjusted
capacity, none of them over the real tracks. The spares took the repair of
the placement elsewhere, and the base came out with less cell area and wire
than release 1.3's layout, which came from the same netlist.

The sign-off run of base_a ended SIGNOFF FAIL on its record check alone: the
base's cell area and wire length differ from the figures that full_n
recorded for the configuration, by more than the check's tolerance, because
the layout is new. Every other check passed, rtl among them. The release
run records the base's figures. The rtl check, which failed on release 1.3's
compact layout with the default draw, passed on the base under sign-off
version 1.6d. Its pending row was removed, since the check fails a run with
a row that nothing fails under. ECO 1's rtl check, run again under 1.6d on
its unchanged layout (run rtl_retry_eco1), fails as before, and its row
stays.

Every project check passed on base_a: outline, floorplan and spares (29
items), spares on the final DEF (7 items), scan (12 chains), reset, clock
tree, SLVT, stall slack (least +13.3 ps), IR and the equivalence check of
the final netlist against ECO 1's RTL (equivalent). The final DEF's sha256,
8dad8454e3485579, joins the recorded digests.

3. Release run
==============

Run full_q built the base again in a clean clone at commit e9ffaf1 (build
folder empty, 8 threads, make -k signoff-compact compact-check-digest
signoff-compact-eco2 with the figures recorded). Its final DEF is
byte-identical to base_a's (make compact-check-digest: OK), and the
sign-off run ended **SIGNOFF PASS** for yangqin_lom_compact with 28
checks, the record check being not applicable in a recording run. Every
project check passed again, with the same figures. The views of base_a
were written and read back (make compact-views-readback, run
views_base_a): LEF pins, GDS cells and every port group of the test top
within 5 ps of the flat block, the flat block within 3 ps of the recorded
sign-off figures (setup 9.9 against 9.9 ps, hold 10.1 against 10.1 ps).
