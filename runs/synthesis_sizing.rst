.. ===========================================================================
.. synthesis_sizing.rst : first full synthesis and the choice of LANES
.. ===========================================================================

========================================
Synthesis sizing and the choice of LANES
========================================

1. Runs
=======

The whole RTL was synthesized at LANES = 8 and LANES = 4 with ``make synth``
and ``make units`` on 4 threads, each time from a clean export of one commit.
Synthesis read the SS libraries in LVT, SLVT and RVT with the SRAM views, and
the functional constraints. The first runs were made at commit ef9fe09, the
first in which the match subsystem elaborated. The fit was then pipelined and
its wide products split, and the runs were repeated at commit a07928b. The
following table names the runs by commit and synthesis key (the name of the
stamp in build/synth/lanesN).

=======  =====  ==================
Commit   LANES  Synthesis key
=======  =====  ==================
ef9fe09  8      27b11d882bbae1e1
ef9fe09  4      15ffe17df2e17168
a07928b  8      da7b2b5dc863c495
a07928b  4      a3a1f0e5fb9d9034
=======  =====  ==================

The throughput figures come from the reference model on the sustained
workload (``python3 model/lom_model.py cycles tests/cases/workload``).

2. Cells per unit
=================

The count run keeps every unit as a module of its own and counts the cells
under each instance, registers and clock gates included. Its totals are 8 to
10% above the flat build of section 3, because no logic is shared across the
unit borders. The following table compares the runs of commit a07928b with
the estimates of the architecture plan (Yangqin-LOM architecture plan,
section 2), which add up to 52,800 cells at LANES = 4 and 67,000 at
LANES = 8.

======================  ===========  ==========  ==========
Unit                    Estimate     LANES = 4   LANES = 8
======================  ===========  ==========  ==========
Selector                4,000        3,910       3,912
Feature store           1,000        488         487
Feature output buffer   1,500        1,787       1,786
Map fill                3,000        4,244       4,225
Transform, broadcast    4,000        7,677       7,801
Search lanes (all)      3,500 each   11,991      22,491
Merge                   2,000        4,879       7,603
Fit                     13,000       44,376      45,406
Accumulator             7,000        7,355       9,561
Registers               3,000        2,542       2,451
Core control            300          248         253
Match control           none         343         375
Other cells             none         32          24
Total                                89,872      106,375
======================  ===========  ==========  ==========

A lane takes 2,800 to 3,000 cells against the 3,500 estimated, so the lanes
are not the cause of the excess. The fit is 3.4 to 3.5 times its estimate and is
43 to 49% of the block. The transform is about twice its estimate, and the
merge nearly four times at LANES = 8. Pipelining the fit between the two
commits changed its count by less than 3%.

3. Whole block
==============

The flat build is the netlist that the layout flow takes. Its figures are
given in the following table for both commits. The slack is the worst setup
slack at SS before layout, with high-fanout nets not yet buffered. The
estimated miss is the amount by which synthesis's layout estimate (wires,
clock tree and port buffers) misses the 888.9 ps clock.

==================================  ========  ========  ========  ========
Figure                              ef9fe09   ef9fe09   a07928b   a07928b
                                    LANES 4   LANES 8   LANES 4   LANES 8
==================================  ========  ========  ========  ========
Cells                               85,464    97,411    82,355    96,346
Registers                           15,780    19,198    17,570    22,172
Cell area (um2)                     20,563    22,508    20,556    23,029
SLVT share                          0.137     0.142     0.075     0.048
Worst setup slack, SS (ps)          -286      -285      -299      -394
Estimated miss of the clock (ps)    106       117       74        199
Cycles per feature (model)          12.90     7.41      12.90     7.41
==================================  ========  ========  ========  ========

When one path misses the clock by far, synthesis relaxes the whole clock
and aims at what it can reach. That explains the low SLVT share of the
LANES = 8 build of a07928b, so the share will rise once the worst paths are
shortened.

4. Choice of LANES
==================

LANES is the value nearest 48,000 placed cells among those whose model
figure meets 11 cycles per feature. LANES = 4 gives 12.90 and fails. LANES = 2
issues one feature every 16 cycles and cannot meet it. LANES = 8 gives 7.41
and is the only value left, so **LANES = 8** is chosen. The defaults of the
RTL and of the datasheet are already 8.

The synthesized count stands in for the placed count here. The placed count
will be larger, because placement adds buffers, taps and hold repair.

5. Worst paths at SS
====================

The following table lists the worst paths of the layout estimate for the
LANES = 8 netlist of commit a07928b, with the slack against the 888.9 ps
clock.

=========  ===============================================  ==============================================
Slack      Start                                            End
=========  ===============================================  ==============================================
-198.7     u_fit.u_residual.product_low[1][0]               u_fit.u_residual.cross_product[69]
-196.6     u_fit.u_edge.product_low[1][1]                   u_fit.u_edge.dot[31]
-196.1     u_fit.u_covariance.operand_x[1][0]               u_fit.u_covariance.product[1][26]
-177.0     rst_n (port)                                     s_map_tready (port)
-168.2     u_feature_outbuf.g_stall_copy[0].stall_copy      s_pt_tready (port)
-159.3     rst_n (port)                                     enable of an inferred clock gate
-89.4      u_feature_outbuf.m_feat_tvalid                   m_feat_tvalid (port)
=========  ===============================================  ==============================================

Each of the three fit paths adds up partial products in one cycle. The
first is a chain of 39 cells, 20 of them full adders and majority cells.
The worst register path before layout buffering runs from
u_match.u_control.phase[0] to u_match.u_merge.running[290] at -394 ps,
through the unbuffered fanout of the phase register. At LANES = 4 the fit paths read about -33 ps, and the worst
is rst_n to s_map_tready at -74 ps.

The path from rst_n to s_map_tready runs from an input port to an output
port without a register. Its budget leaves 888.9 - 444.4 - 400 - 27 = 17.4 ps
for the logic, so it can only be closed in the RTL, with a registered ready.
The paths from rst_n into registers and clock-gate enables start half a
period late and cross the die. The estimate counts the clock tree's delay
against paths at the ports, while the sign-off budgets count from the mean
clock arrival, so the paths to m_feat_tvalid and m_feat_tdata read worse
here than they will after the clock tree. That was not checked.

6. Open items
=============

The following items failed or were not checked in these runs.

- The LANES = 8 build has 96,346 cells before placement, twice the
  specification's estimate of 48,000 and at the 96,000 cells of the sign-off
  limits. The sign-off size check allows the synthesized netlist 1.5 times
  that figure, buffers and ties aside, so it is not expected to fail, but
  the outline sized at 54% utilization grows with the count. The fit, the
  transform and the merge are where it can be reduced.
- The clock is missed by an estimated 199 ps at LANES = 8. The fit's
  product sums, the reset input and the two ready outputs are the worst.
- Equivalence with the RTL was proved for all four netlists, with an x of
  the RTL taken as don't-care, because the RTL has reads that can pass the
  end of an array (lom_regs, lom_feature_outbuf, lom_lane).
- No placement was run on these netlists as part of this record, and no
  timing with parasitics.
