.. ===========================================================================
.. placement_ready_fix.rst : placement after the registered map ready
.. ===========================================================================

===============================================
Placement with the registered map stream ready
===============================================

1. Run
======

Run place_i placed the netlist of commit b1e537b (LANES = 8, 95,711 cells
after synthesis, 19,714 registers) in the frozen outline of 244.296 x
189.000 um with ``make place`` on 8 threads. Timing is read at SS with ideal
clocks, placement parasitics, 5% derates and 27 ps of uncertainty, as for the
earlier placements.

Two RTL changes separate it from place_h. The map stream's ready is now the
accepting register alone, so the port-to-port path from rst_n to
s_map_tready is gone. The fit and the accumulator were rebuilt with shorter
latency and fewer registers (record to row 56 steps instead of 67).

2. Result
=========

The port-to-port path no longer appears. The worst path now runs from the
rst_n input, which arrives 444.4 ps into the cycle, to the reset term of a
31-bit counter in the transform:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_match.u_transform.issue_count[30]$_SDFF_PP0_
                      444.4  444.4 v input external delay
                             856.0   data arrival time
                             839.4   data required time
                             -16.7   slack (VIOLATED)

The following table compares the two runs.

==============================  ==========  ==========
Figure                          place_h     place_i
==============================  ==========  ==========
Cells after synthesis           97,158      95,711
Worst setup slack, SS (ps)      -237.8      -16.7
Total negative slack (ps)       -237.8      -73.6
Worst hold slack (ps)           -6.0        -7.7
Placed utilization              57.3%       55.0%
SLVT share                      13.1%       14.4%
==============================  ==========  ==========

The floorplan and scan check passes all 22 items on this run. The twelve
chains hold 390 to 1,757 flops each, because each chain keeps to one clock
and the lite_clk domain is small.

3. Open
=======

The remaining misses all start at rst_n. Every core register that rst_n
clears takes it through a cone that also holds its data logic, after an input
delay of half the period. A registered copy of rst_n for each region would
give those paths a full cycle, at the price of one cycle of reset latency,
which the interface specification would have to state. Hold was read before
the clock tree only. Routing, the clock tree and equivalence of this netlist
were not run as part of this record.

4. Later run
============

Run place_j is the placement of the continuous integration run on a clean
clone of commit f6db541, whose only RTL change after b1e537b clears
m_feat_tlast with rst_n. Synthesis gave 95,792 cells, and the placed design
meets setup at SS with 12.2 ps to spare (TNS 0) and hold with 7.6 ps before
the clock tree. The rst_n paths that failed in place_i now pass, because the
repair starts from a slightly different netlist, not because of a fix aimed
at them, so they remain the paths to watch after the clock tree. Placed
utilization is 54.9%, SLVT 15.4%, and 101,572 cells without taps.

