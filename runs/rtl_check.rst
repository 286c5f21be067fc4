.. ===========================================================================
.. rtl_check.rst : the sign-off rtl check on the routed block
.. ===========================================================================

================================
Sign-off rtl check of the layout
================================

1. The failure
==============

In runs full_b, full_c and rtl_retry the sign-off rtl check failed on 338
registers: u_fit.u_covariance.g_entry[*].held, u_fit.u_unit.unit_vector and
energy, u_fit.u_edge_unit.unit_vector and energy, and
u_match.u_transform.g_row[*].rounded_q. Its notes read that 640 registers of
the RTL and 624 of the final netlist have no partner, and that every
difference comes through those registers. Run rtl_diag repeated the check
alone on the same layout (route_c) and failed the same way in 1,335 s.

2. What the check's folder shows
================================

The check's folder (build/signoff/NAME/rtl) holds one reading of the RTL for
each way it reads it: read_verilog-written, read_slang-written and, in the
failing runs only, read_slang-optimised. The first fails on the RTL's
SystemVerilog at lom_accumulator.sv line 43 (its read.log) and is not used.
The second reads the RTL as written. Snapshots of the folder taken every 20 s
during run rtl_diag show its proofs on that reading running from 20:44 to
20:57, then the third, optimised reading (``synth -run coarse:fine; opt
-full``), whose proof gives the final points.txt. A passing run has no third
reading.

points.txt of the failing run holds 1,289 undecided registers (the
multipliers' products and the power iteration's sums, which also rest on
random runs in a passing run), 338 unmatched registers and 1,264 lines 'only
in': registers that the optimised reading names as flat bit vectors
(u_fit.u_covariance.difference[27], u_fit.u_unit.product[28],
u_match.u_transform.product_q[27]) and the final netlist names by their RTL
array indices (u_fit.u_covariance.difference[0][0][0]), plus 22 bits that
synthesis had removed as unused (u_selector.part_edge, the rounders'
doubled bits). The 338 failing registers are exactly those fed by the
multi-dimensional arrays difference, factor, product and product_q. The
final netlist holds all of those under their RTL names: the failure comes
from the third reading's names, and that reading is taken only when the
second leaves points open.

3. Where the open points come from
==================================

The same check was run on the stage databases of the route_c build:

===============  ==============================================  =============
Database         Result                                          Run
===============  ==============================================  =============
2_floorplan.def  pass, 1,685 points on random runs               rtl_2_floorplan
3_place.def      pass, 1,684 points on random runs               rtl_3_place
4_cts.def        fail, as the final layout                       rtl_4_cts
5_1_grt.def      fail, as the final layout                       rtl_5_1_grt
final (route_c)  fail                                            rtl_diag
final, patience  fail, as without (patience = 3)                 rtl_patience3
release 1.0      pass, 7 of 7 items                              full_d
===============  ==============================================  =============

The synthesized logic and the placed logic pass; the logic after the clock
tree step's timing repair fails. That repair rebuilt 471 cones of logic in
the route_c build (by its log, whose message tools/README.rst quotes), and
the repair on the global routes rebuilt more. The final netlist of route_c
holds 5,368 cells of such rebuilt cones against 3,842 in the placed netlist;
in the cones of the 48 registers of u_fit.u_unit.unit_vector there are 801,
against 27 after placement. A run with three times the time-outs (patience =
3, whose stated condition, a large design, holds) failed the same way, so
the points are not left open by time. Synthesis removed the same 232 unused
register bits in a passing and a failing build (its register record), and
neither synthesis nor the ECO stage merged, moved or renamed a register of
the fit: the final netlist holds every register of the synthesized one under
the same name.

4. Fix
======

No timing repair after placement rebuilds a cone of logic: the clock tree
step and the repair on the global routes run with the flow's SKIP_PIN_SWAP,
and the ECO stage's repair with the same option. Run rtl_c, the check on a
layout built so (run flow_c), passed (7 of 7 items, 1,685 points on
random runs), and so did the rtl check of the release run full_d (commit
7304fca), built the same way. That flow_c layout missed setup by 14 ps before its ECO stage, which
then repaired on an estimate of the wires and did not see the miss; the ECO
stage now repairs on the sign-off extraction (runs/correlation.rst), which
makes it up. The 'tool:' row is taken off the pending list. [[retimed]] does
not apply, since no register was moved.

What lies in the command: its optimised reading names the registers of a
multi-dimensional array by a flat index, so it can't pair them with a
netlist that keeps the RTL's names; that is why the check fails instead of
leaving those points to its random runs. The design no longer reaches that
reading.
