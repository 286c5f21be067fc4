.. ===========================================================================
.. placement_first_full.rst : first placements of the whole netlist
.. ===========================================================================

=======================================
First placements of the whole netlist
=======================================

1. Runs
=======

Runs place_a and place_b placed the first synthesis of the whole RTL at
LANES = 8 (synthesis key 119f1d4e51dd206a, 96,094 cells, netlist sha256
ba3d79003205cb7a), copied out of the synthesis folder so that later synthesis
runs could not change it. Both ran ``make place`` on 4 threads, which goes
through detailed placement and then the placed check. Timing is read at SS
with ideal clocks, placement parasitics, the 5% derates and 27 ps of setup
uncertainty of the functional constraints.

2. Outline
==========

Run place_a computed the outline from the netlist. The following table gives
the figures, which were then frozen as DIE_AREA and CORE_AREA in the flow
settings.

================================  ===================
Figure                            Value
================================  ===================
Standard cells after scan swap    15,507 um2
Macros                            8,427 um2
Core                              239.976 x 184.680 um
Core area                         44,319 um2
Die                               244.296 x 189.000 um
Utilization at the floorplan      54.1%
Aspect                            1.299:1
================================  ===================

The netlist is twice the 48,000 cells of the estimate, so the core is about
25% larger than the 35,000 um2 that the datasheet derived for LANES = 8.

3. Findings
===========

The worst path of place_a runs from rst_n to s_map_tready through one gate of
the map fill logic:

.. code-block:: text

                         444.4  444.4 v input external delay
        1    1.7   14.7    2.7  447.2 v rst_n (in)
        1   11.5   91.4  107.8  592.6 v _130264_/Y (NOR2x2_ASAP7_75t_SL)
        1   10.4   20.2   27.5  735.8 v output1336/Y (BUFx6f_ASAP7_75t_SL)
                        -400.0  461.9   output external delay
                               -274.9   slack (VIOLATED)

The RTL makes s_map_tready from rst_n combinationally (``(accepting |
map_start) & rst_n`` in the map store). With half a period of input delay on
rst_n and 400 ps of output budget, 17.5 ps are left for the path, so no
placement can meet it. It needs an RTL change (a registered ready, or a
registered copy of the reset), and is left open here.

Below it, register-to-register paths missed by up to 124 ps. Synthesis gave
17,588 of the 19,198 flops in RVT, and the scan swap kept their flavour. On
the worst selector path the RVT scan flop took 110 ps from clock to output
and 62 ps of setup.

4. Fix and result
=================

The scan swap now takes the LVT twin of every flop (run place_b). LVT has no
share limit, and the flops start and end every path. On the worst lane path
of place_b the LVT flop took 66 ps from clock to output and 33 ps of setup.
The following table compares the two runs.

=========================  ============  ============
Figure                     place_a       place_b
=========================  ============  ============
WNS (ps)                   -274.9        -249.7
Worst register path (ps)   -123.7        -206.1
TNS (ps)                   -56,682.9     -99,516.3
Hold WNS at SS (ps)        -2.4          -7.5
=========================  ============  ============

The register paths still got worse. The worst of place_b is the squared
distance of lane 0, 20 cells deep with RVT full adders and a weak buffer of
86 ps on its first net. Without setup repair at placement, the outcome rests
on the buffering and sizing of that one placement. The next step was setup
repair on the legal placement (Placement setup repair, section 2).

5. Not checked
==============

Hold is read at SS with ideal clocks and is not a sign-off figure. The design
was not routed, so overflow and DRC counts are not known. The placement
database of place_b was not kept, so its cell area is not recorded.
