.. ===========================================================================
.. placement_repair.rst : setup repair on the legal placement
.. ===========================================================================

========================
Placement setup repair
========================

1. Runs
=======

Runs place_c to place_f placed the same netlist as place_b (synthesis key
119f1d4e51dd206a) with LVT scan twins and the frozen outline. Each added
setup repair on the legal placement, followed by detailed placement, as the
hook of the placement stage. Timing is read as for the first placements: SS,
ideal clocks, placement parasitics, 5% derates and 27 ps of uncertainty.
Registers are never copied by the repair, so the netlist keeps every register
name of the RTL.

2. Cause and fixes
==================

Run place_c repaired with every threshold flavour free. Every register path
met, and only the rst_n to s_map_tready path failed (WNS and TNS -219.2 ps).
The repair moved 72,576 cells to another flavour, and SLVT reached 30.2% of
the cells, over the 25% limit of the specification. The placed check now
fails on that share.

Run place_d barred SLVT from the repair. The share fell to 7.9%, but 1,480
ends still missed, by up to 96 ps (u_fit.stage[10] to the power iteration
sums of the fit).

Run place_e added a second pass with SLVT allowed on the cells of failing
paths only. It changed no cell, because that pass works from the worst end,
which is the rst_n port path that no repair can close.

Run place_f made the second pass a normal one with SLVT allowed, aimed at
every end within reach instead of the worst end alone. The following lines
are the worst register path that remains:

.. code-block:: text

   Startpoint: u_fit.stage[18]$_SDFF_PP0_
   Endpoint: u_fit.g_power[2].u_power.sum[2][24]$_DFF_P_
                               -16.4   slack (VIOLATED)

3. Results
==========

The following table gives the figures of the four runs. The register path
column leaves out the rst_n to s_map_tready path.

=========================  =========  =========  =========  =========
Figure                     place_c    place_d    place_e    place_f
=========================  =========  =========  =========  =========
WNS (ps)                   -219.2     -235.6     -235.6     -210.2
Worst register path (ps)   met        -96.2      -96.2      -16.4
TNS (ps)                   -219.2     -57,309.1  -57,309.1  -685.1
Hold WNS at SS (ps)        -7.5       -7.5       -7.5       -7.5
SLVT share                 30.2%      7.9%       7.9%       23.5%
Standard cell area (um2)   15,906     16,070     not kept   16,094
Utilization                55.0%      55.3%      not kept   55.3%
=========================  =========  =========  =========  =========

Run place_f is the settings of the flow. Run place_g repeated it with the
repair hook in its new place and gave the same figures. The placed WNS at SS
is -210.2 ps because of the rst_n to s_map_tready path, which needs an RTL
change. All other ends are within 16.4 ps of their requirement, inside the
-45 ps that the placement aims for. The picture of the placed design
(doc/images/placed.png) was made from the DEF of run place_g by
``make placed-image``.

Run place_h placed a later synthesis (97,158 cells, 22,263 registers) of the
working tree, which held RTL edits not yet committed, in the frozen outline
with the same settings. The utilization at the floorplan rose to 56.4%, still
inside the target band. The rst_n to s_map_tready path failed by 237.8 ps
and every other end met, the next worst with 9.2 ps to spare. SLVT held
13.1% of the cells.

4. Not checked
==============

Hold is read at SS only and with ideal clocks. It is repaired after the clock
tree, which these runs did not build. Shift mode timing was not read, because
the placement stage times the functional constraints only. The design was not
routed, so overflow and DRC counts are not known. The equivalence check was
not run on these placements here, and the repair rebuilt logic cones, which
that check must prove.
