.. ===========================================================================
.. compact.rst : the compact derivative in the smaller SoC slot
.. ===========================================================================

==========================================
Compact derivative (release 1.3)
==========================================

1. Outline
==========

The derivative is ECO 1's function laid out anew in a slot of at most
38,800 um² near 1.3:1 (datasheet, section 15). flow/compact/outline.py
takes, for each core height on the bank rows' 2.16 um grid (plus 1.08 um),
the widest core on the four-site grid whose die fits the slot, and of those
the one whose core aspect is nearest 1.3:

.. code-block:: text

   outline:   core  221.616 x  167.400 um (1.3239:1,   37098.5 um2), die  225.936 x  171.720 um (1.3157:1,   38797.7 um2)
   outline: * core  218.808 x  169.560 um (1.2904:1,   37101.1 um2), die  223.128 x  173.880 um (1.2832:1,   38797.5 um2)
   outline:   core  216.000 x  171.720 um (1.2579:1,   37091.5 um2), die  220.320 x  176.040 um (1.2515:1,   38785.1 um2)
   outline: DIE_AREA = 0 0 223.128 173.880, CORE_AREA = 2.160 2.160 220.968 171.720 (die 38797.5 um2, core 37101.1 um2)
   PASS outline: flow/compact/config.mk holds the derived outline

The same script fails on the release's configuration, whose outline is not
the derivation's (two FAIL lines, DIE_AREA and CORE_AREA), so the check of
the derivative's settings is seen to fail on a wrong outline. make
compact-outline runs it, and compact-checks includes it.

2. Runs
=======

Every run below is make in the working build at 8 threads, from ECO 1's
synthesized copy (96,632 cells, 8.3% SLVT). Each layout stage runs in
seconds to a few minutes here: a whole flow from the netlist to the GDS
took about 10 minutes.

===========  ========  ====================================================================
Run          Commit    What it decided
===========  ========  ====================================================================
compact_p0   7a84d7b   first placement with MACRO_CHANNEL = 14.0: the floorplan check
             (before)  failed its channels item (13.95 and 13.97 um), because each macro
                       position is rounded down to the site grid. The setting became
                       14.05 um, which gives 14.01 to 14.03 um.
compact_a    7a84d7b   first whole layout at 14.05 um: placement, tree, global and
             (before)  detailed routing, the ECO repair stage and the GDS. Timing met at
                       the ECO stage's start on the sign-off extraction.
compact_b    7a84d7b   the same flow again after a comment edit of the configuration
                       changed its key: final DEF byte-identical to compact_a's (sha256
                       b98b7fc19d08a021...), so the layout repeats. Every project check
                       and the partial sign-off runs below ran on this layout.
===========  ========  ====================================================================

The following table gives the figures of each stage of compact_b against
the release's own build of the same stages (release 1.1, rebuilt byte for
byte). Stage slack is the flow's own estimate, and the ECO stage's is on
the sign-off extraction.

=============================================  ==========================  ==========================
Stage                                          Compact derivative          Release 1.1
=============================================  ==========================  ==========================
global placement: setup, hold                  -51.2 ps, -3.4 ps           -121.5 ps, -11.3 ps
placement check after repair: setup, hold      -28.5 ps, -6.5 ps           -49.5 ps, +11.5 ps
global route, first routes: overflow           21,573 tracks on 13,032     14,273 tracks on 10,082
                                               edges                       edges
global route, after repair                     49 edges over the adjusted  11 edges over the adjusted
                                               capacity by 51 tracks, all  capacity by 11 tracks, all
                                               with free tracks            with free tracks
global route: setup, hold                      +3.6 ps, +10.0 ps           -11.9 ps, +10.1 ps
detailed route: violations after 5 passes      0 (9,729 in the first)      0
routed wire length (router)                    662,237 um                  688,278 um
ECO stage start: setup at SS, hold at FF       +8.9 ps, +7.5 ps            +9.6 ps, +5.7 ps
ECO stage end: setup at SS, hold at FF         +8.8 ps, +11.3 ps           +9.6 ps, +11.7 ps
=============================================  ==========================  ==========================

The 42 gcells over their adjusted capacity in the congestion report of the
global route (congestion_post_repair_timing.rpt) lie in four places: 27 in
the column at x = 63.3 to 65 um where the feature store's back meets the
first bank of each row (y 40 to 55 and 115 to 135 um, all but one
horizontal), 8 at the mouth of the south row's second channel (x 146 to
147, y 50 to 60 um), 5 over the north row's second pair (x 122 to 124, y
160 to 165 um) and 2 at the north row's last bank (x 139 to 141, y 135 to
140 um). Each is 1 to 4 tracks over the adjusted capacity, and none is over
the real number of tracks. The first corner is the one place where the derivative's plan
leaves less room than the release's: the feature store column (84 um) fills
the 85.44 um between the bank rows, so routes between the store and the
centre pass over the store's back edge, where the release had 7.7 and 8.9
um of free rows above and below it. Detailed routing cleared every
violation in five passes, and no change of the floorplan was made for it.

The placed and routed pictures (make compact-placed-image and
compact-routed-image) show the placer's logic spread over every region at
about 60%, with no empty channel and no heap at a channel mouth
(doc/images/compact_routed.png).

3. Before and after
===================

The following table compares the derivative's layout (compact_b) with
release 1.1's (full_e, whose final DEF this machine rebuilt byte for byte).
Sign-off figures of the derivative are from the partial sign-off runs
compact_dev_a and compact_dev_b on that layout and equal those of the
release run full_n (section 5), the rest from the project's checks on it.

===============================  ===========================  ===========================
Figure                           Compact derivative           Release 1.1 (full_e)
===============================  ===========================  ===========================
die                              223.128 x 173.880 um,        244.296 x 189.000 um,
                                 38,797.5 um²                 46,171.9 um²
core                             37,101.1 um²                 44,318.8 um²
utilization at start, placed     65.4%, 66.9%                 54.5%, 55.5%
(floorplan check)
standard-cell area (sign-off)    17,755 um²                   17,090 um²
wire length (sign-off)           665,120 um                   689,679 um
setup at SS (sign-off)           +8.8 ps                      +8.6 ps
hold at FF (sign-off)            +11.1 ps                     +11.7 ps
clk insertion and skew at SS     298.9 ps, 29.6 ps            313.3 ps, 43.0 ps
clk insertion and skew at FF     201.2 ps, 22.2 ps            205.5 ps, 28.4 ps
static IR at the workload        VDD 3.73 mV (0.53%),         VDD 6.09 mV (0.87%),
                                 VSS 5.51 mV (0.79%)          VSS 5.31 mV (0.76%)
SLVT share (check-slvt)          6.0%                         7.4%
power on the workload            89.5 mW (75.6 mW macros)     89.1 mW (75.7 mW macros)
cells placed (sign-off)          119,106                      113,460
synthesized cells                96,632 (ECO 1's copy)        95,633
===============================  ===========================  ===========================

4. Checks
=========

make compact-checks ran every project check on compact_b's layout, and all
passed: the outline against its derivation, the floorplan check (22 of 22,
channels 14.01 to 14.03 um), scan (19,747 flops on 12 chains, every chain
returns its pattern), the four-state reset (14 of 14 outputs known from
cycle 5), the clock tree at SS and FF, the SLVT share, the stall slack at
SS and FF (setup +14.6 ps at SS from rst_n into the output buffer's stall
copy), static IR at the workload's activity and the assumed SoC straps,
and the equivalence checker's proof of the final netlist against the
patched RTL (equivalent). The hand-off views were written and read back
(make compact-views-readback): LEF pins and GDS cells pass, and every port
group of the test top lies within 1.4 ps of the flat block in all four
runs; the last step, which compares the flat block with the recorded
sign-off figures, failed because the derivative had no recorded sign-off
yet. After run full_n recorded them, the read-back of its views (run
views_n) passed whole: the flat block within 3 ps of sign-off (setup 8.8
against 8.8 ps at SS, hold 10.9 against 11.1 ps at FF).

Partial sign-off runs on the same layout: compact_dev_a passed lock,
design, size, placement, structure, grid, macros, equiv, crossings,
parasitics, electrical, slack, corners, routing, exceptions, constrained,
clocks and sdc. Its drc and lvs items found no GDS, which was being merged
at the time, and its goals item found no bench figure, since the bench was
not in the run; compact_dev_b ran drc, lvs, power and ir again on the
merged GDS, and all four passed.

The rtl check alone on the same layout failed with the default draw (run
compact_dev_rtl, 766 s) as ECO 1's does, on the same 338 registers through
the same 640 RTL and 624 netlist registers without a partner, and passed
with --seed 2 (run compact_dev_rtl_seed2, 533 s: 18,074 of 19,756
registers proved, 1,682 of 60,256 points on 64 random runs of 20,000
cycles, 0 differences). The derivative's netlist is the synthesis of ECO
1's copy, and the diagnosis of runs/rtl_check.rst (section 5) places the
cause in the check's draw and the RTL's form, so the item stands under a
'tool:' row of the derivative's own in tb/pending, and the equivalence
checker's proof of the final netlist against the patched RTL stands in
(equivalent).

5. Release run
==============

Release 1.3 was run by ``make signoff THREADS=8
COMPACT_SIGNOFF_FLAGS=--record`` at commit ffbe00a in a clean clone of this
machine, in which release 1.1 (run full_k) and ECO 1 (run full_l) had been
built and signed off before. The release's run was skipped by its stamp,
ECO 1's ran again since the open list had changed (run full_m, SIGNOFF
OPEN, 29 passed, rtl open), the digests of both final DEF were OK, and the
derivative (run full_n) was laid out, its views written, signed off and
checked. Its final DEF is byte-identical to compact_b's. The sign-off
command's summary of full_n:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 364 s
   PASS  clocks       16 of 16 items passed, 1199 s
   PASS  power        4 of 4 items passed, 1490 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   OPEN  rtl          5 of 6 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  mutants      2 of 2 items passed, 1898 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN yangqin_lom_compact (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check of make compact-checks passed in the same call, with
the figures of section 4. The goals check holds the die (38,797.5 um²) to
the slot's 38,800 um², and the cycles per feature of the bench (7.486) to
11.

6. Digest of the releases' layouts
==================================

make signoff now runs make check-digests after ECO 1's run. It holds the
final DEF of release 1.1 and of ECO 1 against flow/release_digests.sha256
(full_e's eb7b6769... and full_j's 58c380c3...), and fails on a difference
or a missing file. Run digest_probe: on a copy of release 1.1's rebuilt DEF
it passed, and after one comment line was added at the top of the copy it
failed (``6_final.def: FAILED``, make exit 2).

7. Failed on the way
====================

- Two make calls with different thread counts shared the derivative's build
  folder. The thread count is part of the flow's key, so the second call
  (a picture of the placement at 4 threads) started the flow again from
  the netlist, emptied the folders of the first, and the first one's clock
  tree step failed when its report folder was gone. Both were run again at
  8 threads.
- The channel item of the floorplan check, as in run compact_p0 above.
- The views' read-back first stopped in the test top's constraints, whose
  script read the limits file without its includes (the derivative's limits
  include the release's). It now follows them (commit b79a294).
