.. ===========================================================================
.. ir_workload.rst : static drop at the sustained workload's activity
.. ===========================================================================

==============================================
Static IR drop at the sustained workload
==============================================

1. Runs
=======

All runs read the final layout of run route_c (netlist of synthesis key
9b35e2862b06cc77, grid of runs/pdn_ir.rst), whose flow inputs are unchanged
up to commit 29232d7. The sources are those of the datasheet (section 12,
Power grid and IR drop): assumed SoC M8 straps 43.2 um apart for each rail,
VDD first at 21.6 um and VSS first at 43.2 um above the core's lower edge.
The macros draw 4 mW for each 256x64 and 6 mW for each 256x128, and the limit
is 2% of 0.7 V, 14 mV.

The following table lists the runs.

======  ========  =====================================================================
Run     Commit    What was run
======  ========  =====================================================================
ir_p    29232d7   ``make activity``, then ``make check-ir`` and ``make ir-maps``
ir_q    29232d7   the sign-off command with ``--only ir,power`` (out ``build/signoff/ir_p``)
ir_r    29232d7   ``make check-ir`` on two bad inputs (section 5)
======  ========  =====================================================================

2. Activity
===========

The datasheet names the sustained workload as the source of activity for
power. ``make activity`` runs the testbench's ``+test=workload`` on the final
netlist in two-state simulation, zero-delay, with the platform's cell models
and the bench's SRAM models (tools/README.rst, section 6). The run must end
in ``BENCH PASS``. The same build and seed then run it again once for each
phase, and each run writes a SAIF from the CTRL write that starts the phase
to the next rise of irq.

=======  ===========  ===========  ==================  ==================
Phase    clk cycles   Cells (mW)   Combinational (mW)  Clock network (mW)
=======  ===========  ===========  ==================  ==================
select   16,398       8.2          0.9                 4.2
map      1,034        8.3          1.4                 4.0
match    7,672        27.3         11.8                6.3
=======  ===========  ===========  ==================  ==================

The table gives the standard-cell power of ``report_power`` at TT for each
phase. Every one of the 459,629 cell pins is annotated from the SAIF, and the
check fails when any pin is left without activity. The uniform input
activity of 0.1 gives 198.0 mW of standard-cell power, 7.3 times that of the
match pass. The sign-off command's power check read 89.35 mW over the whole
workload, 75.66 mW of it in the SRAM macros of its own model.

3. Results
==========

check-ir now judges each phase of the workload and reports the uniform
activity as a sensitivity row (``SENS``), which is not judged:

.. code-block:: text

   SENS  VDD uniform 0.1      worst drop 30.83 mV (4.40%), mean 3.16 mV, over 255764 pins, 356 sources, at remap24111,VDD,M1,40.7970,179.5500
   SENS  VSS uniform 0.1      worst drop 27.75 mV (3.96%), mean 1.79 mV, over 255764 pins, 712 sources, at remap38705,VSS,M1,7.4790,112.8600
   PASS  VDD workload select  worst drop  5.40 mV (0.77%), mean 0.38 mV, over 255764 pins, 356 sources, at u_match.u_map_store.g_bank\[1\].u_sram.u_macro,VDD,M1,114.5780,165.8880
   PASS  VSS workload select  worst drop  5.02 mV (0.72%), mean 0.26 mV, over 255764 pins, 712 sources, at u_match.u_map_store.g_bank\[5\].u_sram.u_macro,VSS,M1,114.5780,22.9440
   PASS  VDD workload map     worst drop  6.17 mV (0.88%), mean 0.39 mV, over 255764 pins, 356 sources, at clkbuf_0__020676_,VDD,M1,142.8300,181.1700
   PASS  VSS workload map     worst drop  5.02 mV (0.72%), mean 0.25 mV, over 255764 pins, 712 sources, at u_match.u_map_store.g_bank\[5\].u_sram.u_macro,VSS,M1,114.5780,22.9440
   PASS  VDD workload match   worst drop  5.48 mV (0.78%), mean 0.64 mV, over 255764 pins, 356 sources, at u_match.u_map_store.g_bank\[1\].u_sram.u_macro,VDD,M1,114.5780,165.8880
   PASS  VSS workload match   worst drop  5.31 mV (0.76%), mean 0.43 mV, over 255764 pins, 712 sources, at u_match.u_map_store.g_bank\[5\].u_sram.u_macro,VSS,M1,114.5780,22.9440

The following table compares the check as it was with the check of run ir_p
on the same layout.

=========================  ========================  ========================
Figure                     Before (uniform 0.1)      After (workload)
=========================  ========================  ========================
Worst drop VDD             30.83 mV (4.40%), FAIL    6.17 mV (0.88%), PASS
Worst drop VSS             27.75 mV (3.96%), FAIL    5.31 mV (0.76%), PASS
Phase of the worst pin     .                         map (VDD), match (VSS)
Standard-cell power        198.0 mW                  8.2 to 27.3 mW
=========================  ========================  ========================

The sign-off command's own ir check (run ir_q) feeds each net over all of its
M7 pin shapes and read 1.85 mV (0.26%) on VDD and 1.76 mV (0.25%) on VSS. Its
power and ir checks passed and took 1,752 s and 2,344 s.

4. Drop map
===========

``make ir-maps`` draws the worst pin drop in each 1.08 um tile of the core
for both rails, with the macros filled by the drop of their own supply pin
and the assumed M8 straps of the rail marked on both edges. The scale runs
from 0 to the 14 mV limit.

.. figure:: ../doc/images/ir_p_match.png

   Run ir_p, match pass. Pictures of the map phase (ir_p_map.png) and of the
   uniform activity (ir_p_uniform.png) lie beside it.

At the workload the drop collects in two places, and the segments that carry
it were told apart with copies of the check outside the repository, one fed
over every M7 strap every 2.7 um and one with the macros at no power:

* The M7 straps between the feeds and the map banks carry almost all of the
  drop at the macro pins. The north banks 1 and 2 (11.4 mA together) lie in
  the 33.5 um strip of VDD above its last feed at 153.36 um, and the south
  banks 5 and 6 in the 43.2 um strip of VSS below its first feed at
  45.36 um. Fed over every M7 strap, the worst macro pin reads 0.35 mV on
  VDD and 0.33 mV on VSS in place of 5.48 mV and 5.31 mV.
* The M1 and M2 rails and the via stacks under the clock buffers of the
  south channel between banks 4 and 5 (clkbuf_leaf_19_clk_trunk_036063 and
  clkbuf_3_2__f_clk_trunk_036063 at 89.9, 28.1) and under the gated clock
  root clkbuf_0__020676_ in the north strip (142.8, 181.2) carry 2.1 to
  2.6 mV, which stays when every M7 strap is fed.

At the uniform activity the figure comes from the grid below M7. Fed over
every M7 strap, it still reads 20.49 mV on VDD and 21.20 mV on VSS, at dense
clusters on the west edge (6.6, 112.6 and 7.5, 112.9). Their current runs
along the 18 nm M1 and M2 rails to the via stacks of the nearest M5 straps,
as runs/pdn_ir.rst found.

No change was made to the grid or to the placement. The workload figure
leaves 7.8 mV of the limit on VDD and 8.7 mV on VSS. Zero-delay activity
leaves glitch power out, so the same analysis was repeated with the
standard-cell current doubled (by superposition of the macro-free copy): the
worst pin then reads 8.69 mV (1.24%), in the map phase at
clkbuf_0__020676_. Grids that lowered the uniform figure below M7 cost
routing tracks or overflowed (runs/pdn_ir.rst, section 5), so the routed
layout, its timing and its routing figures are those of route_c.

5. Bad inputs
=============

Run ir_r gave check-ir two bad inputs. A copy of the final database with
the 79 VSS M7 strap shapes between x = 70 and 176 um removed failed on VSS
in every phase:

.. code-block:: text

   FAIL  VSS workload select  worst drop 14.10 mV (2.01%), mean 3.10 mV, over 255764 pins, 396 sources, at u_match.u_map_store.g_bank\[5\].u_sram.u_macro,VSS,M1,114.5780,22.9440
   FAIL  VSS workload match   worst drop 16.84 mV (2.41%), mean 4.18 mV, over 255764 pins, 396 sources, at u_match.u_map_store.g_bank\[5\].u_sram.u_macro,VSS,M1,114.5780,22.9440

The clock-tree database (4_cts.odb) read with the activity of the final
netlist failed on annotation:

.. code-block:: text

   FAIL  match  447106 pins annotated from build/checks/activity/match.saif, 6411 left without activity

6. Not checked
==============

* Glitch power. The activity is zero-delay, as is that of the sign-off
  command's power check. Section 4 bounds it with doubled cell current.
* The SRAM power is the specification's 4 and 6 mW, not a model of the
  macros. The figures are estimates for that reason.
* Each net of the SAIF shows one transition at the start of the dump, which
  adds at most one transition in 1,034 cycles to its activity.
* The kit's SRAM views OR a write into the old word, and the workload fails
  on them (tools/README.rst, section 6). The plain gate runs still use
  them. Which words the workload writes twice was not traced.
* The layout was not changed, so no routing, timing or DRC run was made.
* ``make ir-maps`` is not part of ``make signoff``. ``make activity`` takes
  about 19 minutes, most of it in the select phase with the trace on.
