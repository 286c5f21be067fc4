.. ===========================================================================
.. slvt_margin.rst : SLVT share and the flow's margins
.. ===========================================================================

======================
SLVT share and margins
======================

1. The miss
===========

On route_c the SLVT share rose from 15.8% at placement to 22.4% in the final
layout, under the 25% limit with little room for a later ECO. The repair of
the clock tree step and of the global routes, and the ECO stage's repair,
took SLVT freely.

2. Runs
=======

All runs at 8 threads. Setup is the worst slack at SS on the sign-off
extraction after the ECO stage (flow/rcx.tcl), unless said otherwise.

=======  =================================================  =============  ======  =====================
Run      Change                                             Setup          SLVT    Result
=======  =================================================  =============  ======  =====================
route_c  before (commit 2e165e0)                            +12.3 ps       22.4%   sign-off, full_c
flow_b   no SLVT in the first repair pass of the clock      -21.3 ps       10.3%   dropped: 33 ps below
         tree step, none on the global routes                              (base)  route_c; its ECO ran
                                                                                   on wire estimates
flow_c   flow_b and no cone of logic rebuilt after          -25.7 ps       19.0%   dropped, as flow_b
         placement                                                         (base)
flow_c2  no cone rebuilt after placement, SLVT as before    -14.1 ps       -       ECO repaired on wire
                                                            before ECO             estimates, saw nothing
vt_a     the router's power recovery (-recover_power,       no change      -       no cell changed, with
         with and without -match_cell_footprint) on the                            or without the option
         routed database of flow_d
vt_b     flow/vt_recover.tcl on the same database           +10.01 ps      -       14,647 of 20,849 SLVT
                                                                                   cells to LVT in 163 s
flow_e   flow_c2 with the ECO stage repairing on the        +2.29 ps       8.1%    kept (ECO setup
         sign-off extraction, recovery first                                       margin 3 ps)
full_d   release 1.0, the flow of flow_e (commit 7304fca)   +1.6 ps        8.1%    SIGNOFF PASS
                                                            (sign-off)
flow_f   flow_e with an ECO setup margin of 8 ps            +1.97 ps       -       dropped: the worst
                                                                                   end is a port path
=======  =================================================  =============  ======  =====================

3. What the flow does now
=========================

- Placement: setup repair without SLVT first, then with SLVT for the ends
  within reach (tools/place_repair.tcl), as before.
- Clock tree step and global routes: repair as before, but with no cone of
  logic rebuilt (runs/rtl_check.rst).
- ECO stage: on the sign-off extraction of the routed DEF,
  flow/vt_recover.tcl first takes every SLVT cell back to LVT (same
  footprint and pins, so no wire changes) whose paths keep 10 ps of setup
  slack, largest slack first, checking the design's worst slack after every
  500 swaps. Repair then fixes hold, and setup first without SLVT and then
  with it for the ends that still fail (tools/eco_repair.tcl), to a setup
  margin of 3 ps on that extraction.

The worst ends of flow_e and flow_f are rst_n to the transform's issue
counter, an input at half a period that the port budget of the
specification sets; a larger ECO margin only changed more cells.

4. Margins
==========

The ECO stage's extraction equals sign-off's (runs/correlation.rst), so its
margins are sign-off's margins: setup 3 ps at SS and hold 10 ps at FF
(HOLD_SLACK_MARGIN, kept for flat timing at the SoC, which read hold 4 to
6 ps worse than a block alone). The figures of each released layout are in
doc/releases.rst.
