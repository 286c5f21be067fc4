.. ===========================================================================
.. route_first.rst : first clock tree and route to GDS
.. ===========================================================================

=================================
Clock tree and first route to GDS
=================================

1. Clock tree
=============

The stock tree (run cts_a) started at the clk port with RVT buffers. Its
first two stages crossed the die from the corner and took 155 ps, and the
insertion delay at SS was 400 to 443 ps against the limit of 350 ps. Clock
gate pins were reached up to 200 ps before their registers, so the rst_n
paths into the gate enables failed by up to 76 ps, and hold repair added
8445 buffers.

Run cts_e places three SLVT BUFx24 trunk buffers from the southwest corner
to the centre of the core (flow/cts_pre.tcl) and builds the tree below them
with SLVT buffers. The SRAM clock pins are taken off before the tree. After
it, each SRAM gets its own buffer fed from the register tree net whose
arrival comes nearest the register mean (flow/cts_post.tcl). lite_clk gets
delay buffers at its port until its mean arrival at SS matches that of clk.
The following table gives the arrivals of run cts_e, midway between early
and late, estimated on placement.

==========  ======  ===========  ==========  ===========  ===============
Clock       Corner  Mean (ps)    Range (ps)  Late max     Pins
==========  ======  ===========  ==========  ===========  ===============
clk         SS      277.7        267-296     317.4        19334
clk         FF      184.8        176-195     207.9        19334
lite_clk    SS      277.3        275-280     299.5        390
lite_clk    FF      171.5        168-176     186.8        390
==========  ======  ===========  ==========  ===========  ===============

The SRAM clock pins came to 275 to 288 ps at SS. lite_clk is balanced at SS
only and is 13 ps early at FF.

2. Route
========

Run route_a routed the tree of run cts_e. Global routing ended with no
overflow (tightest gcell at 87%) and detailed routing with no violation.
The final report gave a worst setup slack of 12.75 ps.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least
   width and are written as taper, without the rule's spacing ...
   [INFO DRT-9922] 214 um of the wire of nets with a non-default rule are written as TAPER.

Sign-off was run with ``--only slack,clocks,electrical,routing,antenna``.
The following table gives its result.

============  ======  ====================================================
Check         Result  Note
============  ======  ====================================================
clocks        pass    16 of 16 items
routing       pass    nets with a rule held to the LEF's spacing only
slack         fail    hold in shift mode, scan_en to one SE pin, -35.8 ps
electrical    fail    49 pins over the 320 ps slew limit (rebuffer1485/A),
                      and scan_en has no port buffer
antenna       N/A     the kit has no antenna rules
============  ======  ====================================================

Setup slack at sign-off was +18.4 ps.

3. Open
=======

- The trunk's double width and spacing rule is not drawn, because the
  ASAP7 width tables lack the width. A rule of double spacing alone was not
  tried.
- scan_en has no buffer at its port and its one direct load misses hold in
  shift mode. Its buffer tree was not checked.
- The slew misses at the rebuffer inputs were not analysed.
- The fakeram cells are empty in the GDS (GDS_ALLOW_EMPTY of the platform).
- DRC, LVS, IR drop and the logic checks were not run on this layout.
