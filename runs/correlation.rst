.. ===========================================================================
.. correlation.rst : the flow's timing against sign-off's
.. ===========================================================================

====================================
Timing correlation, flow to sign-off
====================================

1. The miss
===========

On the layout of run route_c (commit 2e165e0), the ECO stage read a worst
setup slack of +0.95 ps at SS before and after its repair, and the whole
sign-off run full_c read +12.3 ps. The ECO stage's setup margin of 0 ps
therefore stood about 11 ps below the sign-off figure, and its repair worked
on paths that sign-off passes.

2. What was compared
====================

All figures of this section are from the final ECO database of route_c
(6_final.odb and 6_final.def; the DEF that run full_c read, which a rebuild
of commit aae16f6 in a second folder gave again byte for byte), timed in the
router's own timer with the SS libraries alone, constraints/func.sdc and
propagated clocks (run corr_a).

============================================  ==========================
Parasitics read                               Worst setup slack, SS
============================================  ==========================
the flow's own (router's extraction)          +0.95 ps
sign-off's SS extraction of full_c            +11.91 ps
sign-off's figure (run full_c)                +12.3 ps
============================================  ==========================

- Derates and uncertainty: both read constraints/func.sdc (5% on cells and
  nets, 10% on the SRAM views, 27 ps setup and 8 ps hold uncertainty), so
  they add nothing to the gap.
- RC corner: sign-off uses one extraction for SS, TT and FF. Its three SPEF
  files have the same resistance and capacitance on every net read (median
  ratio 1.000 over 3,000 nets), as the flow does with one SPEF at both
  corners.
- Extraction: over the 23,402 nets of 1 fF or more, the router's extraction
  gives a median net capacitance 11.4% above sign-off's (90.78 pF against
  82.62 pF in total), from the same rules file. With `-cc_model 10
  -context_depth 5` it gave the same figures. OpenROAD's extractor, run on
  the final DEF with the same rules, gives sign-off's capacitance exactly;
  with the platform's via resistances set on the cut layers (which the
  technology LEF leaves at zero), its SPEF equals sign-off's SS parasitics
  line for line but for the date.
- The remaining 0.4 ps between +11.91 and +12.3 ps were not traced.

3. Fix
======

The ECO stage takes its parasitics from OpenROAD's extractor (flow/rcx.tcl)
on the routed DEF, before repair and again on the final DEF, and times both
corners on them (flow/eco.tcl, flow/eco_report.tcl). The project's own
checks read the same final extraction (6_final.rcx.spef). The ECO stage's
margins are then sign-off's margins. The flow's final report
(6_finish.rpt) still times on the router's extraction and reads about 11 ps
low at SS.

4. Release
==========

On the layout of release 1.0 (commit 7304fca), the ECO stage's final report
on its extraction read setup +2.29 ps at SS and hold +10.32 ps at FF; the
whole sign-off run full_d read +1.6 ps and +10.7 ps. The two now agree
within 0.7 ps where they stood 11 ps apart. The remaining gap was not
traced; the router's timer holds both corners in one session and scan_en
free, and sign-off times each corner and mode alone with scan_en held at 0
in the functional mode and with the clock gates' conditions taken off their
timing arcs.
