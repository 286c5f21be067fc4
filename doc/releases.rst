.. ===========================================================================
.. releases.rst : releases and their sign-off runs
.. ===========================================================================

==============================
Yangqin-LOM release history
==============================

1. Releases
===========

Yangqin-LOM is released as one flat ASAP7 hard macro, ``yangqin_lom``, timed
at 1.125 GHz at SS with 5% OCV. Release 1.1 is the frozen base. Later
functional changes are ECOs on a routed database, and the compact derivative
is the same function laid out anew in a smaller SoC slot. Every release run
builds from a clean clone with an empty build folder at 8 threads, by ``make
signoff`` or by its parts, and its verdict is the sign-off command's. The
following table gives each release with its sign-off configuration and the
run of its release record, with that run's commit.

=======  ========================  =======  ==============================  =================
Release  Configuration             Commit   Release run                     Verdict
=======  ========================  =======  ==============================  =================
1.0      yangqin_lom               7304fca  full_d                          SIGNOFF PASS
1.1      yangqin_lom               9fafbad  full_e; rebuilt by full_f,      SIGNOFF PASS
                                            full_k and full_o
1.2      yangqin_lom_eco1          ff683ad  full_j; rebuilt by full_l,      SIGNOFF OPEN
                                            full_m and full_p               (rtl)
1.3      yangqin_lom_compact       ffbe00a  full_n                          SIGNOFF OPEN
                                                                            (rtl)
1.4      yangqin_lom_compact       e9ffaf1  full_q (the base with spares)   SIGNOFF PASS
1.4      yangqin_lom_compact_eco2  e9ffaf1  full_r                          SIGNOFF PASS
1.5      yangqin_lom_fast          fd4f36e  full_s                          SIGNOFF PASS
1.6      yangqin_lom_compact_eco3  ebc9db8  r16b_eco3 (r16_eco3 before its  SIGNOFF OPEN
                                            'tool:' row)                    (rtl)
1.6      yangqin_lom_fast          ebc9db8  r16b_fast (r16_fast before its  SIGNOFF OPEN
                                            'tool:' row)                    (rtl)
=======  ========================  =======  ==============================  =================

The register changes of each release are given in the datasheet (Yangqin-LOM
lidar odometry engine datasheet, section 14). runs/runs.csv holds the table
of runs, and runs/signoff.csv holds the figures that the sign-off command
recorded: run full_e for yangqin_lom, full_j for yangqin_lom_eco1, full_q
for yangqin_lom_compact, full_r for yangqin_lom_compact_eco2, r16b_eco3
for yangqin_lom_compact_eco3 and r16b_fast for yangqin_lom_fast (full_s
for release 1.5). SRAM timing
and power rest on the kit's typical-only views in every release, so those
figures are estimates.

2. Releases 1.0 and 1.1
=======================

Release 1.0 is commit 7304fca (tag v1.0). Its whole sign-off run full_d,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with an
empty build/, ended SIGNOFF PASS for yangqin_lom with 28 checks
(runs/signoff_release.rst). On the way to it the rtl check
(runs/rtl_check.rst), the ECO stage's extraction (runs/correlation.rst), the
SLVT share (runs/slvt_margin.rst), the IR check's activity
(runs/ir_workload.rst) and the layout's repeatability
(runs/repeatability.rst) were fixed.

Release 1.1 is commit 9fafbad (tag v1.1). It changes the hand-off timing
models and the layout of the input ports, and nothing else: RTL,
constraints and synthesis are those of release 1.0. The following were
fixed (runs/views_models.rst):

- The SS functional timing model stated a minimum period of 912.7 ps for
  clk, because the router's timer, which writes the models, added a delay
  for two gate inputs that carry one signal (10.8 to 12.8 ps on three MAJx2
  arcs) under the functional mode's case analysis. The Liberty tables hold
  no such term, and sign-off times by them. The models are now written with
  it off.
- The functional models read the scan inputs 9 ps (SS) and 6 ps (FF) under
  the flat block, because port buffers had been placed up to 101 um inside
  their pins and the model lumps such a wire into the pin. Every input's
  first cell now stands at its pin and its port net is kept from repair.
- The models state the outline's area (46,171.9 um²).

Run full_e is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 9fafbad with an empty build/, 114 minutes in all. It ended
SIGNOFF PASS for yangqin_lom with 28 checks passed, while frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The project's own
checks passed on the same layout, and the views read back within 0.6 ps of
the flat block (run views_e). The record is runs/signoff_release.rst,
section 5.

The RTL, constraints and layout scripts of release 1.1 are frozen
(datasheet, section 14), and every later ``make signoff`` rebuilds it first,
byte for byte. The rebuilds full_f (commit 0c0e9a3, 110 minutes, final DEF
sha256 eb7b6769db06bacc), full_k (commit 6f1f944, 36 minutes of sign-off)
and full_o (commit dce4840) each ended SIGNOFF PASS with 29 checks, and
every project check passed.

2.1 Targets and results
-----------------------

The following table compares the targets with the results of release 1.1.
Timing, power and layout figures are from run full_e on the routed and
ECO-repaired layout, with parasitics extracted as sign-off extracts them,
and the project's checks ran on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 16 24 42 18

   * - Target
     - Specification
     - Result
     - Run, commit
   * - Clock
     - 1.125 GHz at SS, 5% OCV
     - setup WNS +8.6 ps, TNS 0 at SS (rst_n to the transform's issue
       counter); +107.5 ps at TT, +155.5 ps at FF; shift mode +5,135.7 ps
     - full_e, 9fafbad
   * - Hold
     - no miss at any corner
     - WNS +11.7 ps at FF (func and shift), +29.1 ps at SS
     - full_e, 9fafbad
   * - Insertion delay and skew
     - at most 350 ps and 80 ps
     - clk 313.3 ps and 43.0 ps at SS, 205.5 ps and 28.4 ps at FF; lite_clk
       293.4 ps and 6.7 ps at SS, 189.4 ps and 6.2 ps at FF
     - check-clock-tree, full_e
   * - Stall net slack
     - not negative at SS and FF
     - setup +14.8 ps, hold +123.8 ps at SS; setup +180.9 ps, hold +34.9 ps
       at FF (held-request multiplexers included)
     - check-stall, full_e
   * - Cycles per feature
     - at most 11
     - 7.486 (testbench), 7.41 (model)
     - full_e; model
   * - Standard cells
     - planned size of the level 96,000 (the first synthesis at LANES = 8;
       48,000 was the estimate)
     - 95,633 after synthesis, 113,460 placed without taps and fill
     - full_e
   * - SLVT share
     - at most 25%
     - 7.4% (8,410 of 113,460)
     - check-slvt, full_e
   * - Static IR drop
     - at most 2% per rail at assumed SoC M8 straps
     - VDD 6.09 mV (0.87%), VSS 5.31 mV (0.76%) at the sustained workload's
       activity (estimate); 4.51% and 3.24% at a uniform activity of 0.1
       (sensitivity, not judged)
     - check-ir, full_e
   * - Static IR drop fed over all M7 pins
     - within the sign-off limit
     - VDD 1.84 mV (0.26%), VSS 1.77 mV (0.25%)
     - full_e
   * - Power
     - on the sustained workload
     - 89.1 mW, 75.7 mW of it in the SRAM macros (estimate)
     - full_e
   * - Outline
     - frozen, at most 46,172 um²
     - 244.296 x 189.000 um (46,171.9 um²), utilization 54.5% at the start
       and 58.0% final
     - check-floorplan, full_e
   * - Scan
     - 8 to 16 chains, one clock each
     - 12 chains, 390 to 1,757 flops, every chain returns its pattern
     - check-scan, full_e
   * - Reset
     - no control output unknown after reset
     - 14 of 14 known from cycle 5
     - check-reset, full_e
   * - Routing and DRC
     - no router violation, no DRC class beyond a stock block's
     - 0 router violations, 0 opens, 0 shorts; DRC pass (95 of 475 windows);
       LVS pass (traced, no device extraction in the kit)
     - full_e
   * - Testbench, coverage, mutants
     - sign-off bars
     - 12 of 12 runs; lines 1,281 of 1,281, branches 580 of 581; 27 of 30
       and 18 of 20 mutants caught
     - full_e
   * - Equivalence
     - final netlist equal to the RTL
     - sign-off rtl pass and equiv pass; the equivalence run of the final
       netlist against the RTL (make equivalence-final): equivalent
     - full_e
   * - Hand-off views
     - read back within 5 ps of the flat block
     - every port group within 0.6 ps of the flat block at SS and FF in both
       modes; SS functional minimum period slack +10.0 ps; model area
       46,171.9 um²; LEF and GDS clean
     - views_e, 9fafbad

2.2 Against release 1.0
-----------------------

The following table compares release 1.1 (run full_e) with release 1.0 (run
full_d), from runs/signoff_release.rst.

===================================  ==========================  ==========================
Figure                               Release 1.0 (full_d)        Release 1.1 (full_e)
===================================  ==========================  ==========================
setup, func, SS                      +1.6 ps                     +8.6 ps
setup, func, TT and FF               +97.1 ps and +147.6 ps      +107.5 ps and +155.5 ps
setup, shift, SS                     +5,123.6 ps                 +5,135.7 ps
hold, func and shift, FF             +10.7 ps                    +11.7 ps
hold, func, SS                       +28.4 ps                    +29.1 ps
power on the workload (TT)           89.01 mW                    89.06 mW
cells placed without taps and fill   112,078                     113,460
cell area and utilization            16,979.6 um², 57.7%         17,089.9 um², 58.0%
wire length                          672,118 um                  689,679 um
SLVT share (check-slvt)              8.1%                        7.4%
===================================  ==========================  ==========================

3. Release 1.2, ECO 1
=====================

Release 1.2 is release 1.1 with ECO 1: the STALL_CYCLES register at 0x098,
the clk cycles of the last match pass in which a lane stalled (Yangqin-LOM
interface specification, section 4; datasheet, sections 6.5 and 14). It is
made on release 1.1's routed database, not by a new layout. The RTL,
testbench and model changes are the patches in eco/stall_cycles/, which make
applies to a copy of the release sources under build/eco1/src. The ECO stage
(flow/eco1.mk and flow/eco1/) synthesizes that copy with the release's own
script, copies the cones of the 33 added and 32 changed registers into the
release's final database, removes the 827 release cells that the change
leaves dead, places the new cells with every release cell locked, taps the
counter's clock gate at the depth of the release's own gates, stitches the
new flops into a clk chain, routes, and repairs on the extracted layout. Its
sign-off configuration is signoff/yangqin_lom_eco1.toml, with a [frozen]
table against release 1.1 and the ECO's own targets. The record is
runs/eco1.rst.

Release 1.2 is not signed off. The release run was ``make signoff THREADS=8
ECO1_SIGNOFF_FLAGS=--record`` in one clean clone, made in calls of the same
clone, and ended as follows:

- Release 1.1 from its frozen sources (run full_f, commit 0c0e9a3, 110
  minutes): final DEF byte-identical to run full_e's (sha256 eb7b6769...),
  SIGNOFF PASS for yangqin_lom with 29 checks, and every project check
  passed. Later calls found this run passed with the same inputs.
- ECO 1 on top of it (run full_j, commit ff683ad, 79 minutes of sign-off):
  SIGNOFF OPEN for yangqin_lom_eco1, 28 checks passed, the rtl check open,
  and every project check passed.
- The rtl check fails on 338 registers of the fit and the transform, which
  the ECO does not change, through an optimised reading of the RTL that
  names the registers of multi-dimensional arrays apart from the netlist.
  On the same files it passes with another draw (--seed 2) and fails with
  the default one and seeds 3 and 4. It stands in tb/pending as a 'tool:'
  row, and the project's equivalence run of the final netlist against the
  patched RTL (make eco1-equivalence, a whole proof) stands in for it. It
  found the two equivalent (runs/eco1.rst, section 5).
- Earlier runs of the ECO: full_g (commit a127a20) failed the clock slew
  bar behind a BUFx2 leaf buffer. full_h (commit a2a151e, BUFx4f) passed
  every clock item but put the counter flops 12 ps ahead of the release's
  clk spread, which the review asks them to be inside (R13). The stage now
  puts an LVT BUFx2 driver ahead of the BUFx4f leaf buffer.

The ECO's open item stands in tb/pending, the project's one list of open
items, since the sign-off command takes one list only. CI runs the ECO
copy's lock, design and bench checks beside the release's. The ECO's
coverage and mutants run only in ``make signoff`` (full_j: coverage 100% of
lines and 99.8% of branches, 27 of 30 and 18 of 20 mutants caught). The
survivors are 9, 18, 22, 91 and 109, the last the same mutation as the
release's 108, renumbered by one new mutant of the counter
(runs/rtl_check.rst, section 5.6).

The routed layout of release 1.2 (run full_j, commit ff683ad, 244.296 x
189.000 um) is drawn by ``make routed-image`` with the supply grid left out.

.. image:: images/routed.png
   :width: 400
   :alt: routed layout of release 1.2

3.1 Targets and results
-----------------------

The following table compares the targets with the results of release 1.2.
Sign-off figures are from run full_j (commit ff683ad, clean clone, 8
threads), and the project's checks ran on its layout in the same run. The
rebuilds full_l and full_m gave the same final DEF and figures.

.. list-table::
   :header-rows: 1
   :widths: 16 24 42 18

   * - Target
     - Specification
     - Result
     - Run, commit
   * - Clock
     - 1.125 GHz at SS, 5% OCV
     - setup WNS +6.6 ps at SS, +105.5 ps at TT, +154.7 ps at FF; shift mode
       +5,137.7 ps
     - full_j, ff683ad
   * - Hold
     - no miss at any corner
     - WNS +6.6 ps at FF, +18.4 ps at SS
     - full_j
   * - Clock edges
     - sign-off's clock slew bar, 60 ps at TT
     - pass, 16 of 16, worst clock slew 52.9 ps
     - full_j
   * - Insertion delay and skew
     - at most 350 ps and 80 ps
     - clk 314.8 ps and 45.0 ps at SS, 206.4 ps and 29.6 ps at FF; the 32
       counter flops at 292 to 295 ps inside the release's 287 to 316 ps
       (stage estimate at SS); lite_clk 293.1 ps and 6.5 ps at SS
     - check-clock-tree, full_j
   * - Stall net slack
     - not negative at SS and FF
     - setup +16.4 ps, hold +120.7 ps at SS; setup +181.6 ps, hold +34.8 ps
       at FF
     - check-stall, full_j
   * - Cycles per feature
     - at most 11
     - 7.486 (testbench)
     - full_j
   * - Standard cells
     - planned size 96,000
     - 96,632 after the copy's synthesis, 113,893 placed without taps and
       fill
     - full_j
   * - SLVT share
     - at most 25%
     - 8.2% (9,349 of 113,893)
     - check-slvt, full_j
   * - Static IR drop
     - at most 2% per rail at assumed SoC M8 straps
     - VDD 6.09 mV (0.87%), VSS 5.31 mV (0.76%) at the sustained workload's
       activity (estimate)
     - check-ir, full_j
   * - Static IR drop fed over all M7 pins
     - within the sign-off limit
     - 0.26%
     - full_j
   * - Power
     - on the sustained workload
     - 89.1 mW, 75.7 mW of it in the SRAM macros (estimate)
     - full_j
   * - Outline
     - frozen, at most 46,172 um²
     - 244.296 x 189.000 um, unchanged (frozen check: ports, pins, pin order,
       outline)
     - full_j
   * - ECO targets
     - no release cell moved; at most 1,400 cells added and 6,000 nets routed
       again
     - 0 moved, 1,260 added, 827 removed, 773 resized, 5,626 nets routed
       again; goals pass
     - full_j
   * - Scan
     - 8 to 16 chains, one clock each
     - 12 chains, 390 to 1,790 flops, the 33 new flops in clk chain 4; every
       chain returns its pattern
     - check-scan, full_j
   * - Reset
     - no control output unknown after reset
     - 14 of 14 known from cycle 5
     - check-reset, full_j
   * - Routing and DRC
     - no router violation, no DRC class beyond a stock block's
     - 0 router violations; routing, parasitics, DRC (95 of 475 windows) and
       LVS (traced) pass
     - full_j
   * - Testbench, coverage, mutants
     - sign-off bars
     - 12 of 12 runs with STALL_CYCLES checked after every pass and exactly
       at a lite reset cancel; lines 100%, branches 99.8%; 27 of 30 and 18 of
       20 mutants caught
     - full_j
   * - Equivalence
     - final netlist equal to the RTL
     - equiv (with the copy's synthesis) pass; rtl open ('tool:' row: fails
       through the check's optimised reading, passes the same files with
       --seed 2); the equivalence run of the final netlist against the
       patched RTL (make eco1-equivalence): equivalent
     - full_j
   * - Hand-off views
     - read back within 5 ps of the flat block
     - the views of the ECO layout read back: LEF and GDS clean, every port
       group of the top within 5 ps of the flat block in all four runs, the
       flat block within 3 ps of sign-off (setup 6.6 against 6.6 ps, hold 6.3
       against 6.6 ps)
     - make eco1-views-readback on full_j's layout (run views_j), ff683ad

3.2 Against release 1.1
-----------------------

The following table compares release 1.1 (run full_e, commit 9fafbad) with
ECO 1 (run full_j, commit ff683ad, and the project's checks on its layout),
from runs/eco1.rst, section 6.

=================================  ======================  ======================
Figure                             Release 1.1 (full_e)    ECO 1 (full_j)
=================================  ======================  ======================
setup slack, functional, SS        +8.6 ps                 +6.6 ps
setup slack, functional, TT, FF    +107.5 ps, +155.5 ps    +105.5 ps, +154.7 ps
hold slack, FF and SS              +11.7 ps, +29.1 ps      +6.6 ps, +18.4 ps
clk insertion and skew, SS         313.3 ps, 43.0 ps       314.8 ps, 45.0 ps
clk insertion and skew, FF         205.5 ps, 28.4 ps       206.4 ps, 29.6 ps
stall slack, SS (setup, hold)      +14.8 ps, +123.8 ps     +16.4 ps, +120.7 ps
cells after synthesis              95,633                  96,632
cells placed (no taps, no fill)    113,460                 113,893
cell area                          17,089.9 um²            17,145.1 um²
wire length                        689,679 um              694,984 um
SLVT share                         7.4%                    8.2%
power on the workload (estimate)   89.06 mW                89.12 mW
sign-off static drop               0.26%                   0.26%
=================================  ======================  ======================

Hold at FF fell by 5.1 ps, on release paths whose neighbours the ECO's
routing moved, and lies under the 10 ps that release 1.1 keeps for flat
timing at the SoC, because the ECO repairs hold only below 5 ps
(runs/eco1.rst, section 6).

4. Release 1.3, compact derivative
==================================

Release 1.3 adds the compact derivative, configuration
``yangqin_lom_compact`` (top module and macro name ``yangqin_lom``): the
function of release 1.2 in the smaller slot of a second SoC floorplan,
which holds a die of at most 38,800 um² near 1.3:1 (datasheet, section 15).
Its outline is the largest rectangle near 1.3:1 that fits the slot on the
row and site grid, 223.128 x 173.880 um (38,797.5 um²), derived by
flow/compact/outline.py, and its starting utilization follows from it
(65.4% by the floorplan check, against the release's 54.5%). It is laid out
anew from ECO 1's synthesized copy of the release sources by the release's
own stage scripts, with a flow configuration of its own
(flow/compact/config.mk) and make targets of its own (flow/compact.mk), in
build/compact/. Its sign-off configuration is
signoff/yangqin_lom_compact.toml, which includes the locked limits of the
slot. No RTL change was needed: the rst_n port path, the worst setup path of
every release until then, has +9.0 ps at SS on the derivative's layout, and
the worst path there (+8.8 ps) lies in the selector. Release 1.1 and ECO 1
stay as they were, and ``make signoff`` fails if their final DEF differ from
the recorded digests (flow/release_digests.sha256). The record is
runs/compact.rst.

Release 1.3 is not signed off. The runs of ``make signoff THREADS=8
COMPACT_SIGNOFF_FLAGS=--record`` in one clean clone of this machine ended as
follows:

- Release 1.1 (run full_k, commit 6f1f944, 36 minutes of sign-off): final
  DEF byte-identical to full_e's, SIGNOFF PASS for yangqin_lom with 29
  checks, and every project check passed. The call at commit ffbe00a found
  this run passed with the same inputs.
- ECO 1 on top of it (run full_l, and again in run full_m at commit ffbe00a
  after the open list changed): final DEF byte-identical to full_j's,
  SIGNOFF OPEN for yangqin_lom_eco1 with 29 checks passed and the rtl check
  open, and every project check passed.
- The digests of both final DEF against flow/release_digests.sha256: OK
  (full_m).
- The compact derivative (run full_n, commit ffbe00a, in the same call):
  final DEF byte-identical to compact_b's, SIGNOFF OPEN for
  yangqin_lom_compact with 27 checks passed and the rtl check open (record
  not applicable at its first recording), and every project check passed.
- The rtl check of the derivative fails as ECO 1's does, on the same 338
  registers of the fit and the transform, through the check's optimised
  reading of the RTL (run compact_dev_rtl). The diagnosis of this release
  (runs/rtl_check.rst, section 5) found the cause in the check's draw, not
  in the design or the patch. Release 1.1's own final layout fails in the
  same way, with the same lists, under seeds 3 and 4 and passes with the
  default draw and seed 2, so release 1.1's verdict rests on its draw too.
  ECO 1's read multiplexer entry alone brings the change, with a
  synthesized netlist byte-identical to the release's, which passes. The
  item stood in tb/pending as a 'tool:' row for each configuration, and the
  equivalence checker's whole proof of each final netlist against the
  patched RTL stands in (equivalent).
- The derivative's own layout met every figure at its first whole run
  (compact_a), and the same flow repeated it byte for byte (compact_b). Its
  global route ended with 49 gcell edges over the router's adjusted
  capacity by 51 tracks in all, none over its real tracks (release 1.1: 11
  edges by 11 tracks), most of them where the feature store's back meets
  the first bank of each row. Detailed routing cleared every violation, and
  the floorplan was not changed for it (runs/compact.rst, section 2).

The routed layout of release 1.3's derivative is drawn by ``make
compact-routed-image`` with the supply grid left out.

.. image:: images/compact_routed.png
   :width: 366
   :alt: routed layout of the compact derivative of release 1.3

4.1 Targets and results
-----------------------

The following table compares the targets with the derivative's results.
Sign-off figures are from run full_n (commit ffbe00a, clean clone, 8
threads), whose layout is byte-identical to compact_b's, and the project's
checks ran on that layout in the same run.

.. list-table::
   :header-rows: 1
   :widths: 16 24 42 18

   * - Target
     - Specification
     - Result
     - Run
   * - Outline
     - the largest rectangle near 1.3:1 inside a slot of at most 38,800 um²
     - 223.128 x 173.880 um, 38,797.5 um², core 1.290:1 (datasheet, section
       15); die area goal of 38,800 um² passes
     - compact-outline, goals, full_n
   * - Starting utilization
     - follows from the outline, about 65.5%
     - 65.4% by the floorplan check, 66.9% placed; floorplan check 22 of 22,
       channels 14.01 to 14.03 um
     - full_n
   * - Clock
     - 1.125 GHz at SS, 5% OCV
     - setup WNS +8.8 ps at SS, +115.0 ps at TT, +169.3 ps at FF; shift mode
       +5,133.9 ps
     - full_n
   * - Clock edges
     - sign-off's clock slew bar, 60 ps at TT
     - pass, 16 of 16, worst clock slew 32.9 ps
     - full_n
   * - Hold
     - no miss at any corner, 10 ps kept at FF
     - WNS +11.1 ps at FF, +29.3 ps at SS
     - full_n
   * - Insertion delay and skew
     - at most 350 ps and 80 ps
     - clk 298.9 ps and 29.6 ps at SS, 201.2 ps and 22.2 ps at FF; lite_clk
       296.7 ps and 9.9 ps at SS
     - check-clock-tree, full_n
   * - Cycles per feature
     - at most 11
     - 7.486 (testbench)
     - full_n
   * - Standard cells
     - planned size 96,000
     - 96,632 after the copy's synthesis, 119,106 placed with taps
     - full_n
   * - Stall net slack
     - not negative at SS and FF
     - every group passes at SS and FF, least setup +14.6 ps at SS
     - check-stall, full_n
   * - SLVT share
     - at most 25%
     - 6.0% (7,142 of 119,106)
     - check-slvt, full_n
   * - Static IR drop
     - at most 2% per rail at assumed SoC M8 straps
     - VDD 3.73 mV (0.53%), VSS 5.51 mV (0.79%) at the workload's activity
       (estimate)
     - check-ir, full_n
   * - Power
     - on the sustained workload
     - 89.5 mW, 75.6 mW of it in the SRAM macros (estimate)
     - full_n
   * - Testbench, coverage, mutants
     - sign-off bars
     - 16 of 16 bench items; lines 100%, branches 99.8%; 27 of 30 and 18 of
       20 mutants caught
     - full_n
   * - Routing and DRC
     - no router violation, no DRC class beyond a stock block's
     - 0 router violations; routing, DRC and LVS (traced) pass
     - full_n
   * - Scan
     - 8 to 16 chains, one clock each
     - 12 chains, 390 to 1,760 flops; every chain returns its pattern
     - check-scan, full_n
   * - Reset
     - no control output unknown after reset
     - 14 of 14 known from cycle 5
     - check-reset, full_n
   * - Equivalence
     - final netlist equal to the RTL
     - equiv pass; rtl open ('tool:' row; it passes the same layout with
       --seed 2); the equivalence run of the final netlist against the
       patched RTL: equivalent
     - full_n, compact_dev_rtl_seed2
   * - Hand-off views
     - read back within 5 ps of the flat block
     - LEF and GDS clean; every port group of the top within 1.4 ps of the
       flat block in all four runs; the flat block within 3 ps of sign-off
       (setup 8.8 against 8.8 ps, hold 10.9 against 11.1 ps)
     - make compact-views-readback on full_n's layout (run views_n), ffbe00a

4.2 Against release 1.1
-----------------------

The following table compares the derivative's layout (compact_b, whose
sign-off figures equal those of full_n) with release 1.1's (full_e), from
runs/compact.rst, section 3.

===============================  ===========================  ===========================
Figure                           Release 1.1 (full_e)         Compact derivative
===============================  ===========================  ===========================
die                              244.296 x 189.000 um,        223.128 x 173.880 um,
                                 46,171.9 um²                 38,797.5 um²
core                             44,318.8 um²                 37,101.1 um²
utilization at start, placed     54.5%, 55.5%                 65.4%, 66.9%
(floorplan check)
standard-cell area (sign-off)    17,090 um²                   17,755 um²
wire length (sign-off)           689,679 um                   665,120 um
setup at SS (sign-off)           +8.6 ps                      +8.8 ps
hold at FF (sign-off)            +11.7 ps                     +11.1 ps
clk insertion and skew at SS     313.3 ps, 43.0 ps            298.9 ps, 29.6 ps
clk insertion and skew at FF     205.5 ps, 28.4 ps            201.2 ps, 22.2 ps
static IR at the workload        VDD 6.09 mV (0.87%),         VDD 3.73 mV (0.53%),
                                 VSS 5.31 mV (0.76%)          VSS 5.51 mV (0.79%)
SLVT share (check-slvt)          7.4%                         6.0%
power on the workload            89.1 mW (75.7 mW macros)     89.5 mW (75.6 mW macros)
cells placed (sign-off)          113,460                      119,106
synthesized cells                95,633                       96,632 (ECO 1's copy)
===============================  ===========================  ===========================

5. Release 1.4, compact base and ECO 2
======================================

Release 1.4 gives the compact derivative spare cells and makes the next
functional change, ECO 2, on it in metal alone (datasheet, section 16).

The compact base is release 1.3's derivative laid out again in the same
outline with 77 clusters of spare cells (1,617 cells, 202 um²), inserted
after global placement by flow/spares.tcl: 73 on a grid of about 20 x 20 um
derived from the core and the rows, and four among the lite_clk registers
of the register region. Spare gates have their inputs on their cluster's
tie cells and are dont_touch. Spare flops are the design's scan flops, on
the ungated net of their clock, in the chains. The floorplan check holds
the spares (count, area, clusters, reach, register group, driven inputs,
and each spare flop's clock traced to its port through buffers and
inverters alone), and is seen to fail on a DEF without a cluster and on one
with a spare flop behind a clock gate (make compact-spares-probes). The base
replaces release 1.3's compact layout, which stays buildable from its
release commit, and its final DEF digest joins flow/release_digests.sha256.
The record is runs/compact_base.rst.

ECO 2 adds the MAP_DROP interrupt: IRQ_STATUS bit 4, set by the map-done
event when the fill has dropped points, IRQ_ENABLE bit 4, and ID 0x4C4F4D02,
whose low byte is the metal revision (Yangqin-LOM interface specification,
section 6). The RTL, testbench and model changes are patches in
eco/map_drop/ on top of ECO 1's copy. The stage (flow/eco2/, make eco2)
finds the nets to tap by their function in the base's netlist, keeps to
nets wired on M1 to M4, takes the nearest free spare of each master,
rewires the spares on the base's database, routes the touched nets on M2 to
M4 with every other net held, and splices their wiring into the base's DEF.
Its sign-off configuration, signoff/yangqin_lom_compact_eco2.toml, includes
the locked compact limits and holds the base in a [frozen] table. The
record is runs/eco2.rst.

Release 1.4 is not signed off, because ECO 1 is open on its rtl 'tool:'
row. Release 1.1, the compact base and ECO 2 end SIGNOFF PASS. The release
run was ``make signoff`` at 8 threads in clean clones of this machine
(empty build folders), made as two make calls, since the first was started
while ECO 2's files were still being written:

- ``make signoff-release eco1-signoff check-digests`` at commit dce4840:
  release 1.1 (run full_o) SIGNOFF PASS for yangqin_lom with 29 checks, and
  ECO 1 (run full_p) SIGNOFF OPEN for yangqin_lom_eco1 with 29 passed and
  the rtl check open under its 'tool:' row. Every project check passed on
  both, and both final DEF match their recorded digests.
- ``make -k signoff-compact compact-check-digest signoff-compact-eco2`` with
  the figures recorded, at commit e9ffaf1: the compact base (run full_q)
  SIGNOFF PASS for yangqin_lom_compact with 28 checks, its final DEF
  byte-identical to base_a's and matching its recorded digest, and ECO 2
  (run full_r) SIGNOFF PASS for yangqin_lom_compact_eco2 with 29 checks,
  frozen check 13 of 13 with M5 to M7 and the vias above M4 held, 63 nets
  rerouted and no cell added, removed, resized or moved. Every project check
  passed on both.

The commits between dce4840 and e9ffaf1 change ECO 2's files alone, which
the keys of release 1.1 and ECO 1 do not read, and the later commits of the
release change documents, CI and the tools' README alone.

The routed layout of the compact base (run base_a, commit ae5edd8, 223.128
x 173.880 um) is drawn by ``make compact-routed-image`` at the scale of
release 1.2's picture, with the supply grid left out. ECO 2 changes only
wires on M1 to M4 of it.

.. image:: images/compact_base_routed.png
   :width: 366
   :alt: routed layout of the compact base with spare cells

5.1 Compact base: targets and results
-------------------------------------

The following table compares the targets with the base's results. Sign-off
figures are from run full_q (a clean clone at commit e9ffaf1, 8 threads,
SIGNOFF PASS for yangqin_lom_compact with 28 checks, figures recorded),
whose final DEF is byte-identical to that of run base_a in the working
build, and the project's checks ran on that layout in both runs.

.. list-table::
   :header-rows: 1
   :widths: 16 24 42 18

   * - Target
     - Specification
     - Result
     - Run
   * - Outline
     - release 1.3's, at most 38,800 um² near 1.3:1
     - 223.128 x 173.880 um, 38,797.5 um², goals pass
     - full_q
   * - Spare cells
     - clusters of the plan's mix, about 20 x 20 um, four in the register
       region
     - 77 clusters of 21 cells, 1,617 cells, 202.2 um²; largest distance from
       a standard cell to a cluster 18.8 um (limit 20); register group of 4
       clusters within 3.5 um of the lite_clk registers; every spare flop's
       clock traced to its port through buffers alone; spare items 7 of 7 on
       the placed and the final DEF
     - check-floorplan, check-spares, full_q
   * - Clock
     - 1.125 GHz at SS, 5% OCV
     - setup WNS +9.9 ps at SS, +117.0 ps at TT, +171.4 ps at FF; shift mode
       +5,247.9 ps
     - full_q, base_a
   * - Hold
     - no miss at any corner, 10 ps kept at FF
     - WNS +10.1 ps at FF, +31.7 ps at SS
     - full_q, base_a
   * - Insertion delay and skew
     - at most 350 ps and 80 ps
     - clk 293.5 ps and 34.6 ps at SS, 195.5 ps and 25.5 ps at FF
     - check-clock-tree, full_q
   * - Cycles per feature
     - at most 11
     - 7.486 (testbench)
     - full_q, base_a
   * - Standard cells
     - planned size 96,000
     - 96,632 after synthesis, 114,381 placed with taps and spares
     - full_q, base_a
   * - Stall net slack
     - not negative at SS and FF
     - every group passes, least setup +13.3 ps at SS
     - check-stall, full_q
   * - SLVT share
     - at most 25%
     - 5.8% (6,672 of 114,381)
     - check-slvt, full_q
   * - Static IR drop
     - at most 2% per rail at assumed SoC M8 straps
     - VDD 3.63 mV (0.52%), VSS 5.49 mV (0.78%) at the workload's activity
       (estimate)
     - check-ir, full_q
   * - Power
     - on the sustained workload
     - 89.6 mW, 75.6 mW of it in the SRAM macros (estimate)
     - full_q, base_a
   * - Testbench, coverage, mutants
     - sign-off bars
     - 16 of 16 bench items; lines 100%, branches 99.8%; mutants 90% caught
     - full_q, base_a
   * - Routing and DRC
     - no router violation, no DRC class beyond a stock block's
     - 0 router violations; routing, DRC and LVS pass; global route 46 gcell
       edges over the adjusted capacity by 47 tracks, none over the real
       tracks
     - full_q, base_a
   * - Scan
     - 8 to 16 chains, one clock each
     - 12 chains, 398 to 1,773 flops with the spare flops; every chain
       returns its pattern
     - check-scan, full_q
   * - Reset
     - no control output unknown after reset
     - 14 of 14 known from cycle 5
     - check-reset, full_q
   * - Equivalence
     - final netlist equal to the RTL
     - equiv and rtl pass (rtl's random runs cover 1,685 of 60,369 points);
       the equivalence run of the final netlist against ECO 1's RTL:
       equivalent
     - full_q, base_a
   * - Digest
     - the base's final DEF fixed once its layout is
     - sha256 8dad8454e3485579 recorded; make compact-check-digest OK on the
       clean rebuild
     - full_q

5.2 Base against release 1.3
----------------------------

The following table compares the base (run base_a) with release 1.3's
compact layout (run full_n), from runs/compact_base.rst, section 2. Both
overflow rows count gcell edges over the global router's adjusted capacity,
none of them over the real tracks.

=============================  =====================  =====================
Figure                         full_n (release 1.3)   base_a (release 1.4)
=============================  =====================  =====================
Spare cells                    none                   1,617 in 77 clusters
Cell area (sign-off)           17,755 um²             17,295 um²
Wire length (sign-off)         665,124 um             648,657 um
Setup slack, SS                +8.8 ps                +9.9 ps
Hold slack, FF                 +11.1 ps               +10.1 ps
Placement setup slack          -28.5 ps               -18.8 ps
Global route overflow          49 edges by 51 tracks  46 edges by 47 tracks
Detailed route violations      0                      0
Sign-off DRC                   0                      0
clk insertion and skew, SS     298.9 and 29.6 ps      293.5 and 34.6 ps
Power (sign-off)               89.5 mW                89.6 mW
SLVT share                     6.0%                   5.8%
IR drop, workload VDD and VSS  0.53% and 0.79%        0.52% and 0.78%
=============================  =====================  =====================

5.3 ECO 2: targets and results
------------------------------

The following table compares ECO 2's targets with its results. Sign-off
figures are from run full_r (clean clone at e9ffaf1, 8 threads), whose
final DEF is byte-identical to that of run eco2_n in the working build. The
project's checks and the views' read-back ran on that layout (eco2_n).

.. list-table::
   :header-rows: 1
   :widths: 16 24 42 18

   * - Target
     - Specification
     - Result
     - Run
   * - Metal only
     - no cell added, removed, moved or resized; base layers, placement,
       ports, pins, pin order, outline and clock tree kept
     - frozen 13 of 13: cells_added, cells_removed, cells_resized,
       cells_moved 0
     - full_r
   * - Held layers
     - M5, M6, M7 and the vias above M4 as in the base
     - held; every touched net wired on M1 to M4 in the base and after the
       ECO, and no other net's wiring changed; wire on M5, M6 and M7
       109,010.5, 82,545.5 and 25,098.4 um in both
     - full_r, eco2_n
   * - Nets rerouted
     - at most 500
     - 63 (32 nets of the base, 31 new)
     - full_r
   * - Spares
     - of the base, the nearest of each master, the two new flops lite_clk
       spares of the register region
     - 31 gates and 3 flip-flops: IRQ_STATUS[4] and IRQ_ENABLE[4] on
       spare_c02, the drop flag on spare_c43 beside the map store; list in
       runs/eco2.rst
     - eco2_n
   * - Function
     - ID 0x4C4F4D02, IRQ_STATUS bit 4 MAP_DROP, IRQ_ENABLE bit 4 (interface
       specification, section 6)
     - bench 16 of 16 items, every case of the plan on the RTL; gatesim 24 of
       24 on the netlists; 38 mutants of the patch's lines all killed
     - full_r, eco2_bench_a
   * - Clock
     - 1.125 GHz at SS, 5% OCV, 3 ps kept
     - setup WNS +6.1 ps at SS (base +9.9), +116.7 ps at TT, +170.7 ps at
       FF; shift mode +5,176.0 ps; read data of IRQ_STATUS, IRQ_ENABLE and ID
       +62 ps or more at SS
     - full_r
   * - Hold
     - 10 ps kept at FF
     - WNS +10.1 ps at FF, +31.7 ps at SS, as the base
     - full_r
   * - Equivalence
     - final netlist equal to the patched RTL
     - equiv and rtl pass (rtl's random runs cover 1,678 of 60,375 points);
       the equivalence run of the final netlist against the patched RTL:
       equivalent
     - full_r, eco2_n
   * - Project checks
     - as on the base
     - floorplan and spares 29 and 7 of 7, scan, reset, clock tree, SLVT
       5.8%, stall, IR (VDD 0.52%, VSS 0.78%) pass
     - eco2_n, full_r
   * - Power
     - on the sustained workload
     - 89.6 mW (estimate)
     - full_r
   * - Routing and DRC
     - as the base
     - 0 router violations; routing, DRC and LVS pass
     - full_r
   * - Hand-off views
     - written and read back
     - LEF pins and GDS cells clean; every port group of the top within 5 ps
       of the flat block; the flat block at the recorded figures (setup 6.1,
       hold 10.1 ps)
     - views_eco2_n

5.4 ECO 2 against the base
--------------------------

The following table compares ECO 2's release run (full_r) with the base's
(full_q), from runs/eco2.rst, section 5.

================================  ====================  ====================
Figure                            Base (full_q)         ECO 2 (full_r)
================================  ====================  ====================
Verdict                           SIGNOFF PASS, 28      SIGNOFF PASS, 29
Cells added, removed, resized,    (start)               0, 0, 0, 0
moved
Nets rerouted                     (start)               63
Synthesized cells (reference)     96,632                96,817
Placed cells                      114,381               114,381
Cell area                         17,294.8 um²          17,294.8 um²
Wire length                       648,656.7 um          650,055.2 um
Vias                              1,118,317             1,119,074
Setup slack at SS                 +9.9 ps               +6.1 ps
Hold slack at FF                  +10.1 ps              +10.1 ps
Power                             89.57 mW              89.58 mW
Static IR drop, workload          0.52% and 0.78%       0.52% and 0.78%
SLVT share                        5.8%                  5.8%
DRC, router violations            0, 0                  0, 0
================================  ====================  ====================

5.5 Open at release 1.4
-----------------------

At release 1.4 the following were complete: the datasheet, the interface
specification, the review table, the reference model, the RTL at LANES = 8,
the testbench with mutants and coverage in CI, both modes' constraints, the
floorplan, power grid, pins and scan chains, the clock tree from a trunk at
the southwest corner, routing on M2 to M7 with M7 supply pins, the ECO stage
on the sign-off extraction of the routed database, the GDS, the hand-off
views with their read-back and integration notes, the whole sign-off run in
both modes with the project's own checks in ``make signoff``, the compact
derivative's outline, layout, views and checks, and the compact base with
spare cells and ECO 2 on it in metal alone.

The following items were open when release 1.4 was made.

- The rtl check of ECO 1 (runs full_j, full_m, and again under sign-off
  version 1.6d in run rtl_retry_eco1): 338 registers of the fit and the
  transform fail through the check's optimised reading of the RTL. Release
  1.1's own layout fails in the same way under seeds 3 and 4 and passes
  with the default draw, so every level's verdict on this check rests on
  its draw (runs/rtl_check.rst, section 5). It stands in tb/pending as a
  'tool:' row, and the project's whole proof of the final netlist against
  the patched RTL (make eco1-equivalence) stands in. On the compact base
  (run base_a) the check passes under 1.6d, and the derivative's row was
  removed, since the check fails a run with a row that nothing fails under.
- ECO 2: a core reset whose first low clk edge falls in the one cycle
  between a dropping fill's done event and the lite edge that takes it
  clears the drop record first, so MAP_DONE is set without MAP_DROP. This
  follows the specification's rule (MAP_DROPPED not zero, which the reset
  clears), the interface specification states it, and the bench checks it.
  The read data paths of IRQ_STATUS, IRQ_ENABLE and ID keep +62 ps or more
  at SS, but the taps load nets of the read multiplexer, and the block's
  worst setup slack at SS went from +9.9 ps (full_q) to +6.1 ps (full_r),
  still above the 3 ps kept (runs/eco2.rst).
- Five mutants of the draw survive (three of 30 over all modules, two of 20
  in control logic), and no test at the ports was found that kills them.
  ECO 1's survivor 109 is the release's 108 (the same line and mutation,
  renumbered by one new mutant in the counter's logic). ``make
  mutant-proofs``, which proves each mutated RTL copy against the
  synthesized netlist from reset, gives no answer on four of them (run
  mut_proof_a) and finds mutant 91 not equivalent at the enable pin of an
  SRAM macro, which no port shows. Proofs by induction of the test plan's
  invariants (``make mutant-attempts-match``, ``make mutant-attempts-fit``)
  show 91 and 108 equivalent at the match subsystem's outputs, under
  assumptions that are not proved (the output buffer stall never meets a
  match pass, bucket counts at most 8, FEAT_COUNT at most 1,024), and prove
  part of the reasons for 9, 18 and 22, whose remaining parts timed out.
  They are listed in tb/pending with their three attempts (Yangqin-LOM
  top-level testbench, sections 9.1 and 9.2).
- The SPEF views carry the same nominal RC at SS and FF, not maximum and
  minimum RC, because the platform's extraction rules hold one model.
- Estimates: SRAM timing and power rest on typical-only views (75.7 mW of
  the 89.1 mW). The IR check's activity comes from a zero-delay gate-level
  run, so glitch power is left out, and its SoC straps are assumed
  (datasheet, section 12). The kit's SRAM simulation views OR a write into
  the old word, so the gate-level workload runs on the bench's SRAM models.
- The DRC deck runs on 95 of the die's 475 windows, so the rest of the die
  is not checked. The fakeram macros are empty in the GDS, because the
  platform ships no layout for them.
- Setup at SS has 8.6 ps to spare in release 1.1, on the port path rst_n to
  the transform's issue counter, which the port budget of rst_n (half a
  period) sets. Hold is held 10 ps above zero in the block for flat timing
  at the SoC. In release 1.2 both stand at 6.6 ps (run full_j), because the
  ECO repairs hold only below 5 ps, so the SoC's flat timing keeps less
  margin there (runs/eco1.rst, section 6).

6. Release 1.5
==============

Release 1.5 adds the 1.2 GHz grade, configuration ``yangqin_lom_fast``
(datasheet, section 17): release 1.4's function at clk 833.333 ps in the
release's outline, laid out anew with spare cells. Its record is
runs/fast.rst.

The grade's RTL differs from release 1.4 by a patch set of its own
(grades/fast): the core reset split between rst_n and a registered copy, a
late m_feat_tready in the output buffer, the accumulator's segmented ring,
registered transform operands, and simulation-only checks. No pipeline
stage is added, so cycles per feature stay at 7.486. The layout prices
speed at 20 times area in its repairs.

The following table gives the grade's main figures against release 1.1.

==============================  ====================  ====================
Figure                          Release 1.1 (full_e)  Grade (full_s)
==============================  ====================  ====================
clk period                      888.9 ps              833.3 ps
Setup WNS at SS                 +8.6 ps               +9.3 ps
Hold WNS at FF                  +11.7 ps              +11.5 ps
SLVT share                      7.4%                  8.4%
IR drop, VDD and VSS            0.87%, 0.76%          0.89%, 0.80%
Power, workload                 89.1 mW               97.3 mW
Cycles per feature              7.486                 7.486
Verdict                         SIGNOFF PASS          SIGNOFF PASS
==============================  ====================  ====================

Release 1.5's runs were made in one clean clone at 8 threads, by a first
``make signoff`` at ebf9dba (full_t, full_u), calls of the compact chain's
and the grade's targets at later commits (full_v, full_w, full_s) after two
sign-off runs were killed for memory and one stopped on a full disk, and a
last ``make signoff`` at 2d6c7d4 that found every level passed with its
inputs and every digest matching (full_x). It was not one single call from
an empty build. Release 1.1 and ECO 1 were rebuilt byte for byte, and the
compact base too, after the spare insertion's fix keyed it anew.

The design is not signed off, since ECO 1 stays SIGNOFF OPEN on its rtl
'tool:' row. Open in the grade (runs/fast.rst, section 10): reads accepted
one clk cycle into a core reset return the values before the reset, a core
reset of one clk edge is outside the grade's reset rule, and 29 mutants of
the reset patch that only such a reset shows survive.

7. Release 1.6
==============

Release 1.6 makes ECO 3 (interface specification, section 8; datasheet,
section 18). A start whose AW or W the register block accepted at the first
lite_clk edge that samples rst_n low reached the core one clk cycle after
its write was performed, and the core refused it only when rst_n was still
low then, so after a core reset of one to four clk edges the start ran and
no ERROR was set. Releases 1.1 to 1.5 carry this fault and stay as they
were released. ECO 3 refuses such a start with ERROR in the register block
and sets ID to 0x4C4F4D03.

ECO 3 is made in metal on ECO 2's layout of the compact derivative
(configuration yangqin_lom_compact_eco3): 33 gates and one flip-flop on
free spares, 73 nets routed again on M1 to M4, no cell added, removed,
moved or resized, and M5 to M7 and the vias above M4 held (runs/eco3.rst).
The 1.2 GHz grade takes ECO 3's patches into its RTL and was laid out again
in its outline with unchanged scripts and settings (runs/fast.rst, section
11). The RTL and testbench changes are eco/start_refusal/. The testbench's
core_reset run gained 27 starts taken in a short core reset and three
writes that start nothing; the starts fail on ECO 2's copy and pass on ECO
3's and the grade's.

The following table gives ECO 3 against ECO 2 and the grade of release 1.6
against that of release 1.5.

==============================  ============  ============  ============  ============
Figure                          ECO 2         ECO 3         Grade 1.5     Grade 1.6
                                (full_w)      (r16_eco3)    (full_s)      (r16_fast)
==============================  ============  ============  ============  ============
Setup WNS at SS                 +6.1 ps       +6.1 ps       +9.3 ps       +9.0 ps
Hold WNS at FF                  +10.1 ps      +10.1 ps      +11.5 ps      +11.6 ps
Cells changed, nets rerouted    0, 63 from    0, 73 from    laid out      laid out
                                the base      ECO 2         anew          anew
Synthesized cells               96,817        97,128        98,949        99,212
Wire length                     650,055 um    651,202 um    718,278 um    719,470 um
IR drop, VDD and VSS            0.52%, 0.78%  0.52%, 0.78%  0.89%, 0.80%  0.89%, 0.80%
Power, workload                 89.6 mW       89.6 mW       97.3 mW       98.5 mW
Cycles per feature              7.486         7.486         7.486         7.486
==============================  ============  ============  ============  ============

The release run was made in one clean clone at 8 threads. ``make
signoff`` at a9fef8b rebuilt every layout, the grade's and the compact
base's byte for byte against their recorded digests, but its release and
compact base sign-off runs were killed for memory, since two sign-off runs
went side by side with the chains' own checks and views, and the release
and compact chains were stopped. ``make signoff-compact-eco3`` then gave
r16_eco3, and the grade's chain r16_fast, one sign-off run at a time. Both
ended SIGNOFF FAIL on the rtl check alone, with every other check and every
project check passed and each final netlist proved equivalent to its RTL.
The check had left its first reading of the files, as ECO 1's 'tool:' row
records, and failed the same 338 registers of the fit (in ECO 3 also the
four registers held on spare flip-flops and five that they feed). Both fail
the same way with seed 2 (rtl_fast_seed2, rtl_eco3_seed2), while the
layouts before ECO 3 passed (full_s, full_w). Their 'tool:' rows were added
at ebc9db8, and the runs were made again: r16b_eco3 ended SIGNOFF OPEN for
yangqin_lom_compact_eco3 with 27 checks passed and rtl open, and r16b_fast
SIGNOFF OPEN for yangqin_lom_fast with 26 passed and rtl open. ECO 1's row
was tried again under sign-off 1.6d (rtl_retry_eco1c), unchanged.
``make signoff`` now runs one sign-off at a time. A later commit changes
only the README text of ECO 3's testbench patch, which the sign-off keys
read, so ``make signoff`` would run ECO 3 and the grade again.

Release 1.1, ECO 1, the compact base and ECO 2 were not signed off again in
release 1.6. Their last runs stand (full_t, full_u, full_v, full_w): the
final DEF of release 1.1, ECO 1 and the compact base were rebuilt in the
working build and match their recorded digests, and ECO 2's in the clone
matches the working build's. It was not one single ``make signoff`` from an
empty build. CI (ci21, clean clone, empty HOME, 8 threads) passed its 20
steps in 34 minutes.

The design is not signed off: ECO 1, ECO 3 and the grade end SIGNOFF OPEN
on their rtl 'tool:' rows, and the open rows of release 1.5 stand.

