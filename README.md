# Yangqin-LOM

Yangqin-LOM is the lidar feature-matching odometry engine of a vehicle SLAM
SoC. It selects edge and plane features from a lidar sweep, keeps the previous
sweep's features as a map in eight hashed voxel banks, and in each match pass
transforms every feature by the current pose, finds its five nearest map
points of the same type, fits a line or a plane and adds the residual and
Jacobian row into JᵀJ and Jᵀr, from which the host solves the next pose. The
level `yangqin_lom` is one flat ASAP7 hard macro with ten SRAM macros, timed
at 1.125 GHz at SS with 5% OCV.

<img src="doc/images/routed.png" alt="routed layout of release 1.2" width="400"> <img src="doc/images/compact_base_routed.png" alt="routed layout of the compact base with spare cells" width="366">

The routed layouts of release 1.2 (left; run full_j, commit ff683ad:
release 1.1 with ECO 1, 244.296 x 189.000 um) and of the compact base with
spare cells of release 1.4 (right; run base_a, commit ae5edd8, 223.128 x
173.880 um), drawn at one scale by `make routed-image` and `make
compact-routed-image` with the supply grid left out: the feature store pair
at the west, the map banks in facing pairs along the north and south edges.
ECO 2 changes only wires on M1 to M4 of the right-hand layout. Release
1.3's compact layout is doc/images/compact_routed.png.

The specification is the datasheet in doc/plan.rst (Yangqin-LOM lidar
odometry engine datasheet). Ports and registers are in doc/interface.rst
(Yangqin-LOM interface specification), the review findings with the runs
that cover them are in doc/design_review.rst, and the notes for SoC
integration are in doc/integration.rst.

## Release 1.4

Release 1.4 gives the compact derivative spare cells and makes the next
functional change, ECO 2, on it in metal alone (datasheet, section 16).

The compact base is release 1.3's derivative laid out again in the same
outline with 77 clusters of spare cells (1,617 cells, 202 um²), inserted
after global placement by flow/spares.tcl: 73 on a grid of about 20 x 20 um
derived from the core and the rows, and four among the lite_clk registers
of the register region. Spare gates have their inputs on their cluster's
tie cells and are dont_touch; spare flops are the design's scan flops, on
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
whose low byte is the metal revision (interface specification, section 6).
The RTL, testbench and model changes are patches in eco/map_drop/ on top of
ECO 1's copy. The stage (flow/eco2/, make eco2) finds the nets to tap by
their function in the base's netlist, keeps to nets wired on M1 to M4,
takes the nearest free spare of each master, rewires the spares on the
base's database, routes the touched nets on M2 to M4 with every other net
held, and splices their wiring into the base's DEF. Its sign-off
configuration, signoff/yangqin_lom_compact_eco2.toml, includes the locked
compact limits and holds the base in a [frozen] table. The record is
runs/eco2.rst.

**Release 1.4 is not signed off, because ECO 1 is open on its rtl 'tool:'
row; release 1.1, the compact base and ECO 2 end SIGNOFF PASS.** The
release run was `make signoff` at 8 threads in clean clones of this machine
(empty build folders), in two parts, since its first part was started while
ECO 2's files were still being written:

- `make signoff-release eco1-signoff check-digests` at commit dce4840:
  release 1.1 (run full_o) **SIGNOFF PASS** for yangqin_lom with 29 checks;
  ECO 1 (run full_p) **SIGNOFF OPEN** for yangqin_lom_eco1 with 29 passed
  and the rtl check open under its 'tool:' row; every project check passed
  on both; both final DEF match their recorded digests.
- `make -k signoff-compact compact-check-digest signoff-compact-eco2` with
  the figures recorded, at commit e9ffaf1: the compact base (run full_q)
  **SIGNOFF PASS** for yangqin_lom_compact with 28 checks, its final DEF
  byte-identical to base_a's and matching its recorded digest; ECO 2 (run
  full_r) **SIGNOFF PASS** for yangqin_lom_compact_eco2 with 29 checks,
  frozen check 13 of 13 with M5 to M7 and the vias above M4 held, 63 nets
  rerouted and no cell added, removed, resized or moved; every project
  check passed on both.

The commits between dce4840 and e9ffaf1 change ECO 2's files alone, which
the keys of release 1.1 and ECO 1 do not read, and the later commits change
documents, CI and the tools' README alone.

### Compact base: targets and results

The following table compares the targets with the base's results. Sign-off
figures are from run full_q (a clean clone at commit e9ffaf1, 8 threads,
**SIGNOFF PASS** for yangqin_lom_compact with 28 checks, figures recorded),
whose final DEF is byte-identical to that of run base_a in the working
build, and the project's checks ran on that layout in both runs. SRAM
timing and power rest on the kit's typical-only views, so those figures are
estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Outline | release 1.3's, at most 38,800 um² near 1.3:1 | 223.128 x 173.880 um, 38,797.5 um², goals pass | full_q |
| Spare cells | clusters of the plan's mix, about 20 x 20 um, four in the register region | 77 clusters of 21 cells, 1,617 cells, 202.2 um²; largest distance from a standard cell to a cluster 18.8 um (limit 20); register group of 4 clusters within 3.5 um of the lite_clk registers; every spare flop's clock traced to its port through buffers alone; spare items 7 of 7 on the placed and the final DEF | check-floorplan, check-spares, full_q |
| Clock | 1.125 GHz at SS, 5% OCV | setup WNS +9.9 ps at SS, +117.0 ps at TT, +171.4 ps at FF; shift mode +5,247.9 ps | full_q, base_a |
| Hold | no miss at any corner, 10 ps kept at FF | WNS +10.1 ps at FF, +31.7 ps at SS | full_q, base_a |
| Insertion delay and skew | at most 350 ps and 80 ps | clk 293.5 ps and 34.6 ps at SS, 195.5 ps and 25.5 ps at FF | check-clock-tree, full_q |
| Cycles per feature | at most 11 | 7.486 (testbench) | full_q, base_a |
| Standard cells | planned size 96,000 | 96,632 after synthesis, 114,381 placed with taps and spares | full_q, base_a |
| Stall net slack | not negative at SS and FF | every group passes, least setup +13.3 ps at SS | check-stall, full_q |
| SLVT share | at most 25% | 5.8% (6,672 of 114,381) | check-slvt, full_q |
| Static IR drop | at most 2% per rail at assumed SoC M8 straps | VDD 3.63 mV (0.52%), VSS 5.49 mV (0.78%) at the workload's activity (estimate) | check-ir, full_q |
| Power | on the sustained workload | 89.6 mW, 75.6 mW of it in the SRAM macros (estimate) | full_q, base_a |
| Testbench, coverage, mutants | sign-off bars | 16 of 16 bench items; lines 100%, branches 99.8%; mutants 90% caught | full_q, base_a |
| Routing and DRC | no router violation, no DRC class beyond a stock block's | 0 router violations; routing, DRC and LVS pass; global route 46 gcell edges over the adjusted capacity by 47 tracks, none over the real tracks | full_q, base_a |
| Scan | 8 to 16 chains, one clock each | 12 chains, 398 to 1,773 flops with the spare flops; every chain returns its pattern | check-scan, full_q |
| Reset | no control output unknown after reset | 14 of 14 known from cycle 5 | check-reset, full_q |
| Equivalence | final netlist equal to the RTL | equiv and rtl pass (rtl's random runs cover 1,685 of 60,369 points); the equivalence run of the final netlist against ECO 1's RTL: equivalent | full_q, base_a |
| Digest | the base's final DEF fixed once its layout is | sha256 8dad8454e3485579 recorded; make compact-check-digest OK on the clean rebuild | full_q |

### ECO 2: targets and results

The following table compares ECO 2's targets with its results. Sign-off
figures are from run full_r (clean clone at e9ffaf1, 8 threads), whose
final DEF is byte-identical to that of run eco2_n in the working build; the
project's checks and the views' read-back ran on that layout (eco2_n).

| Target | Specification | Result | Run |
|---|---|---|---|
| Metal only | no cell added, removed, moved or resized; base layers, placement, ports, pins, pin order, outline and clock tree kept | frozen 13 of 13: cells_added, cells_removed, cells_resized, cells_moved 0 | full_r |
| Held layers | M5, M6, M7 and the vias above M4 as in the base | held; every touched net wired on M1 to M4 in the base and after the ECO, and no other net's wiring changed; wire on M5, M6 and M7 109,010.5, 82,545.5 and 25,098.4 um in both | full_r, eco2_n |
| Nets rerouted | at most 500 | 63 (32 nets of the base, 31 new) | full_r |
| Spares | of the base, the nearest of each master, the two new flops lite_clk spares of the register region | 31 gates and 3 flip-flops: IRQ_STATUS[4] and IRQ_ENABLE[4] on spare_c02, the drop flag on spare_c43 beside the map store; list in runs/eco2.rst | eco2_n |
| Function | ID 0x4C4F4D02, IRQ_STATUS bit 4 MAP_DROP, IRQ_ENABLE bit 4 (interface specification, section 6) | bench 16 of 16 items, every case of the plan on the RTL; gatesim 24 of 24 on the netlists; 38 mutants of the patch's lines all killed | full_r, eco2_bench_a |
| Clock | 1.125 GHz at SS, 5% OCV, 3 ps kept | setup WNS +6.1 ps at SS (base +9.9), +116.7 ps at TT, +170.7 ps at FF; shift mode +5,176.0 ps; read data of IRQ_STATUS, IRQ_ENABLE and ID +62 ps or more at SS | full_r |
| Hold | 10 ps kept at FF | WNS +10.1 ps at FF, +31.7 ps at SS, as the base | full_r |
| Equivalence | final netlist equal to the patched RTL | equiv and rtl pass (rtl's random runs cover 1,678 of 60,375 points); the equivalence run of the final netlist against the patched RTL: equivalent | full_r, eco2_n |
| Project checks | as on the base | floorplan and spares 29 and 7 of 7, scan, reset, clock tree, SLVT 5.8%, stall, IR (VDD 0.52%, VSS 0.78%) pass | eco2_n, full_r |
| Power | on the sustained workload | 89.6 mW (estimate) | full_r |
| Routing and DRC | as the base | 0 router violations; routing, DRC and LVS pass | full_r |
| Hand-off views | written and read back | LEF pins and GDS cells clean; every port group of the top within 5 ps of the flat block; the flat block at the recorded figures (setup 6.1, hold 10.1 ps) | views_eco2_n |

## Release 1.3

Release 1.3 adds the compact derivative, configuration
`yangqin_lom_compact` (top module and macro name `yangqin_lom`): the
function of release 1.2 in the smaller slot of a second SoC floorplan, which
holds a die of at most 38,800 um² near 1.3:1 (datasheet, section 15). Its
outline is the largest rectangle near 1.3:1 that fits the slot on the row
and site grid, 223.128 x 173.880 um (38,797.5 um²), derived by
flow/compact/outline.py, and its starting utilization follows from it
(65.4% by the floorplan check, against the release's 54.5%). It is laid out
anew from ECO 1's synthesized copy of the release sources by the release's
own stage scripts, with a flow configuration of its own
(flow/compact/config.mk) and make targets of its own (flow/compact.mk), in
build/compact/. Its sign-off configuration is signoff/yangqin_lom_compact.toml,
which includes the locked limits of the slot. No RTL change was needed: the
rst_n port path, the worst setup path of every release so far, has +9.0 ps
at SS on the derivative's layout, and the worst path there (+8.8 ps) lies in
the selector. Release 1.1 and ECO 1 stay as they were, and `make signoff`
fails if their final DEF differ from the recorded digests
(flow/release_digests.sha256). The record is runs/compact.rst.

**Release 1.3 is not signed off.** The runs of `make signoff THREADS=8 COMPACT_SIGNOFF_FLAGS=--record`
in one clean clone of this machine ended as follows:

- Release 1.1 (run full_k, commit 6f1f944, 36 minutes of sign-off): final
  DEF byte-identical to full_e's, **SIGNOFF PASS** for yangqin_lom with 29
  checks, and every project check passed. The call at commit ffbe00a found
  this run passed with the same inputs.
- ECO 1 on top of it (run full_l, and again in run full_m at commit ffbe00a
  after the open list changed): final DEF byte-identical to full_j's,
  **SIGNOFF OPEN** for yangqin_lom_eco1 with 29 checks passed and the rtl
  check open, and every project check passed.
- The digests of both final DEF against flow/release_digests.sha256: OK
  (full_m).
- The compact derivative (run full_n, commit ffbe00a, in the same call):
  final DEF byte-identical to compact_b's, **SIGNOFF OPEN** for
  yangqin_lom_compact with 27 checks passed and the rtl check open (record
  not applicable at its first recording), and every project check passed.
- The rtl check of the derivative fails as ECO 1's does, on the same 338
  registers of the fit and the transform, through the check's optimised
  reading of the RTL (run compact_dev_rtl). The diagnosis of this release
  (runs/rtl_check.rst, section 5) found the cause in the check's draw, not
  in the design or the patch: release 1.1's own final layout fails in the
  same way, with the same lists, under seeds 3 and 4 and passes with the
  default draw and seed 2, so release 1.1's verdict rests on its draw too;
  and ECO 1's read multiplexer entry alone brings the change with a
  synthesized netlist byte-identical to the release's, which passes. The
  item stands in tb/pending as a 'tool:' row for each configuration, and
  the equivalence checker's whole proof of each final netlist against the
  patched RTL stands in (equivalent).
- The derivative's own layout met every figure at its first whole run
  (compact_a), and the same flow repeated it byte for byte (compact_b).
  Its global route ended with 49 gcell edges over the router's adjusted
  capacity by 51 tracks in all, none over its real tracks (release 1.1: 11
  edges by 11 tracks), most of them where the feature store's back meets
  the first bank of each row; detailed routing cleared every violation, and
  the floorplan was not changed for it (runs/compact.rst, section 2).

### Compact derivative: targets and results

The following table compares the targets with the derivative's results.
Sign-off figures are from run full_n (commit ffbe00a, clean clone, 8
threads), whose layout is byte-identical to compact_b's, and the project's
checks ran on that layout in the same run. The before-and-after table
against release 1.1 is in runs/compact.rst. SRAM timing and power rest on
the kit's typical-only views, so those figures are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Outline | the largest rectangle near 1.3:1 inside a slot of at most 38,800 um² | 223.128 x 173.880 um, 38,797.5 um², core 1.290:1 (datasheet, section 15); die area goal of 38,800 um² passes | compact-outline, goals, full_n |
| Starting utilization | follows from the outline, about 65.5% | 65.4% by the floorplan check, 66.9% placed; floorplan check 22 of 22, channels 14.01 to 14.03 um | full_n |
| Clock | 1.125 GHz at SS, 5% OCV | setup WNS +8.8 ps at SS, +115.0 ps at TT, +169.3 ps at FF; shift mode +5,133.9 ps | full_n |
| Clock edges | sign-off's clock slew bar, 60 ps at TT | pass, 16 of 16, worst clock slew 32.9 ps | full_n |
| Hold | no miss at any corner, 10 ps kept at FF | WNS +11.1 ps at FF, +29.3 ps at SS | full_n |
| Insertion delay and skew | at most 350 ps and 80 ps | clk 298.9 ps and 29.6 ps at SS, 201.2 ps and 22.2 ps at FF; lite_clk 296.7 ps and 9.9 ps at SS | check-clock-tree, full_n |
| Cycles per feature | at most 11 | 7.486 (testbench) | full_n |
| Standard cells | planned size 96,000 | 96,632 after the copy's synthesis, 119,106 placed with taps | full_n |
| Stall net slack | not negative at SS and FF | every group passes at SS and FF, least setup +14.6 ps at SS | check-stall, full_n |
| SLVT share | at most 25% | 6.0% (7,142 of 119,106) | check-slvt, full_n |
| Static IR drop | at most 2% per rail at assumed SoC M8 straps | VDD 3.73 mV (0.53%), VSS 5.51 mV (0.79%) at the workload's activity (estimate) | check-ir, full_n |
| Power | on the sustained workload | 89.5 mW, 75.6 mW of it in the SRAM macros (estimate) | full_n |
| Testbench, coverage, mutants | sign-off bars | 16 of 16 bench items; lines 100%, branches 99.8%; 27 of 30 and 18 of 20 mutants caught | full_n |
| Routing and DRC | no router violation, no DRC class beyond a stock block's | 0 router violations; routing, DRC and LVS (traced) pass | full_n |
| Scan | 8 to 16 chains, one clock each | 12 chains, 390 to 1,760 flops; every chain returns its pattern | check-scan, full_n |
| Reset | no control output unknown after reset | 14 of 14 known from cycle 5 | check-reset, full_n |
| Equivalence | final netlist equal to the RTL | equiv pass; **rtl open** ('tool:' row; it passes the same layout with --seed 2); the equivalence run of the final netlist against the patched RTL: equivalent | full_n, compact_dev_rtl_seed2 |
| Hand-off views | read back within 5 ps of the flat block | LEF and GDS clean; every port group of the top within 1.4 ps of the flat block in all four runs; the flat block within 3 ps of sign-off (setup 8.8 against 8.8 ps, hold 10.9 against 11.1 ps) | make compact-views-readback on full_n's layout (run views_n), ffbe00a |

## Release 1.2

Release 1.2 is release 1.1 with ECO 1: the STALL_CYCLES register at 0x098,
the clk cycles of the last match pass in which a lane stalled (interface
specification, section 4; datasheet, sections 6.5 and 14). It is made on
release 1.1's routed database, not by a new layout. The RTL, testbench and
model changes are the patches in eco/stall_cycles/, which make applies to a
copy of the release sources under build/eco1/src; the ECO stage
(flow/eco1.mk and flow/eco1/) synthesizes that copy with the release's own
script, copies the cones of the 33 added and 32 changed registers into the
release's final database, removes the 827 release cells that the change
leaves dead, places the new cells with every release cell locked, taps the
counter's clock gate at the depth of the release's own gates, stitches the
new flops into a clk chain, routes, and repairs on the extracted layout. Its
sign-off configuration is signoff/yangqin_lom_eco1.toml, with a [frozen]
table against release 1.1 and the ECO's own targets. The record is
runs/eco1.rst.

**Release 1.2 is not signed off.** The runs of `make signoff THREADS=8
ECO1_SIGNOFF_FLAGS=--record` in one clean clone ended as follows:

- Release 1.1 from its frozen sources (run full_f, commit 0c0e9a3, 110
  minutes): final DEF byte-identical to run full_e's (sha256 eb7b6769...),
  **SIGNOFF PASS** for yangqin_lom with 29 checks, and every project check
  passed. Later calls found this run passed with the same inputs.
- ECO 1 on top of it (run full_j, commit ff683ad, 79 minutes of sign-off):
  **SIGNOFF OPEN** for yangqin_lom_eco1, 28 checks passed, the rtl check
  open, and every project check passed.
- The rtl check fails on 338 registers of the fit and the transform, which
  the ECO does not change, through an optimised reading of the RTL that
  names the registers of multi-dimensional arrays apart from the netlist.
  On the same files it passes with another draw (--seed 2) and fails with
  the default one and seeds 3 and 4. It stands in tb/pending as a 'tool:'
  row, and the project's equivalence run of the final netlist against the
  patched RTL (make eco1-equivalence, a whole proof) stands in for it: it found
  the two equivalent (runs/eco1.rst, section 5).
- Earlier runs of the ECO: full_g (commit a127a20) failed the clock slew
  bar behind a BUFx2 leaf buffer; full_h (commit a2a151e, BUFx4f) passed
  every clock item but put the counter flops 12 ps ahead of the release's
  clk spread, which the review asks them to be inside (R13). The stage now
  puts an LVT BUFx2 driver ahead of the BUFx4f leaf buffer.

The ECO's open item stands in tb/pending, the project's one list of open items
(the sign-off command takes one list only). CI runs the ECO copy's lock,
design and bench checks beside the release's; the ECO's coverage and
mutants run only in `make signoff` (full_j: coverage 100% of lines and
99.8% of branches, 27 of 30 and 18 of 20 mutants caught; the survivors are 9, 18, 22, 91 and 109, the last the
same mutation as the release's 108, renumbered by one new mutant of the
counter; runs/rtl_check.rst, section 5.6).

Release 1.1 (commit 9fafbad, tag v1.1) is the frozen base. Its RTL,
constraints and layout scripts are unchanged, and `make signoff` rebuilds
it first, byte for byte (run full_f).

## 1. Targets and results

The following table compares the targets of the specification with the
results of release 1.2 (ECO 1). The compact derivative's table is in the
release 1.3 section above. Sign-off figures are from run full_j (commit
ff683ad, clean clone, 8 threads), and the project's checks ran on its
layout in the same run; the rebuilds full_l and full_m gave the same final
DEF and figures. Release 1.1's figures (runs full_e and full_f, rebuilt
unchanged by full_k) are in runs/signoff_release.rst, and the
before-and-after table is in runs/eco1.rst. SRAM timing and power rest on the kit's typical-only views,
so those figures are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock | 1.125 GHz at SS, 5% OCV | setup WNS +6.6 ps at SS, +105.5 ps at TT, +154.7 ps at FF; shift mode +5,137.7 ps | full_j, ff683ad |
| Hold | no miss at any corner | WNS +6.6 ps at FF, +18.4 ps at SS | full_j |
| Clock edges | sign-off's clock slew bar, 60 ps at TT | pass, 16 of 16, worst clock slew 52.9 ps | full_j |
| Insertion delay and skew | at most 350 ps and 80 ps | clk 314.8 ps and 45.0 ps at SS, 206.4 ps and 29.6 ps at FF; the 32 counter flops at 292 to 295 ps inside the release's 287 to 316 ps (stage estimate at SS); lite_clk 293.1 ps and 6.5 ps at SS | check-clock-tree, full_j |
| Stall net slack | not negative at SS and FF | setup +16.4 ps, hold +120.7 ps at SS; setup +181.6 ps, hold +34.8 ps at FF | check-stall, full_j |
| Cycles per feature | at most 11 | 7.486 (testbench) | full_j |
| Standard cells | planned size 96,000 | 96,632 after the copy's synthesis, 113,893 placed without taps and fill | full_j |
| SLVT share | at most 25% | 8.2% (9,349 of 113,893) | check-slvt, full_j |
| Static IR drop | at most 2% per rail at assumed SoC M8 straps | VDD 6.09 mV (0.87%), VSS 5.31 mV (0.76%) at the sustained workload's activity (estimate) | check-ir, full_j |
| Static IR drop fed over all M7 pins | within the sign-off limit | 0.26% | full_j |
| Power | on the sustained workload | 89.1 mW, 75.7 mW of it in the SRAM macros (estimate) | full_j |
| Outline | frozen, at most 46,172 um² | 244.296 x 189.000 um, unchanged (frozen check: ports, pins, pin order, outline) | full_j |
| ECO targets | no release cell moved; at most 1,400 cells added and 6,000 nets routed again | 0 moved, 1,260 added, 827 removed, 773 resized, 5,626 nets routed again; goals pass | full_j |
| Scan | 8 to 16 chains, one clock each | 12 chains, 390 to 1,790 flops, the 33 new flops in clk chain 4; every chain returns its pattern | check-scan, full_j |
| Reset | no control output unknown after reset | 14 of 14 known from cycle 5 | check-reset, full_j |
| Routing and DRC | no router violation, no DRC class beyond a stock block's | 0 router violations; routing, parasitics, DRC (95 of 475 windows) and LVS (traced) pass | full_j |
| Testbench, coverage, mutants | sign-off bars | 12 of 12 runs with STALL_CYCLES checked after every pass and exactly at a lite reset cancel; lines 100%, branches 99.8%; 27 of 30 and 18 of 20 mutants caught | full_j |
| Equivalence | final netlist equal to the RTL | equiv (with the copy's synthesis) pass; **rtl open** ('tool:' row: fails through the check's optimised reading, passes the same files with --seed 2); the equivalence run of the final netlist against the patched RTL (make eco1-equivalence): equivalent | full_j |
| Hand-off views | read back within 5 ps of the flat block | the views of the ECO layout read back: LEF and GDS clean, every port group of the top within 5 ps of the flat block in all four runs, the flat block within 3 ps of sign-off (setup 6.6 against 6.6 ps, hold 6.3 against 6.6 ps) | make eco1-views-readback on full_j's layout (run views_j), ff683ad |

## 2. State

Closed: the datasheet, the interface specification, the review table, the
reference model, the RTL at LANES = 8, the testbench with mutants and
coverage in CI, both modes' constraints, the floorplan, power grid, pins and
scan chains, the clock tree from a trunk at the southwest corner, routing on
M2 to M7 with M7 supply pins, the ECO stage on the sign-off extraction of
the routed database, the GDS, the hand-off views with their read-back and
integration notes, the whole sign-off run in both modes with the
project's own checks in `make signoff`, the compact derivative's outline,
layout, views and checks (release 1.3), and the compact base with spare
cells and ECO 2 on it in metal alone (release 1.4).

Fixed on the way to this release (records in runs/):

- The SS functional timing model stated a minimum period of 912.7 ps for
  clk, because the router's timer, which writes the models, added a delay
  for two gate inputs that carry one signal (10.8 to 12.8 ps on three MAJx2
  arcs) under the functional mode's case analysis. The Liberty tables hold
  no such term, and sign-off times by them. The models are now written with
  it off (runs/views_models.rst).
- The functional models read the scan inputs 9 ps (SS) and 6 ps (FF) under
  the flat block, because port buffers had been placed up to 101 um inside
  their pins and the model lumps such a wire into the pin. Every input's
  first cell now stands at its pin and its port net is kept from repair.
- The models state the outline's area (46,171.9 um²).
- Release 1.0 fixed the rtl check (runs/rtl_check.rst), the ECO stage's
  extraction (runs/correlation.rst), the SLVT share (runs/slvt_margin.rst),
  the IR check's activity (runs/ir_workload.rst) and the layout's
  repeatability (runs/repeatability.rst).

Open:

- The rtl check of ECO 1 (runs full_j, full_m, and again under sign-off
  version 1.6d in run rtl_retry_eco1): 338 registers of the fit and the
  transform fail through the check's optimised reading of the RTL. Release
  1.1's own layout fails in the same way under seeds 3 and 4 and passes with
  the default draw, so every level's verdict on this check rests on its
  draw (runs/rtl_check.rst, section 5). It stands in tb/pending as a
  'tool:' row, and the project's whole proof of the final netlist against
  the patched RTL (make eco1-equivalence) stands in. On the compact base (run
  base_a) the check passes under 1.6d, and the derivative's row was
  removed, since the check fails a run with a row that nothing fails under.
- ECO 2 (release 1.4): a core reset whose first low clk edge falls in the
  one cycle between a dropping fill's done event and the lite edge that
  takes it clears the drop record first, so MAP_DONE is set without
  MAP_DROP. This follows the specification's rule (MAP_DROPPED not zero,
  which the reset clears), the interface specification states it, and the
  bench checks it. The read data paths of IRQ_STATUS, IRQ_ENABLE and ID
  keep +62 ps or more at SS, but the taps load nets of the read
  multiplexer, and the block's worst setup slack at SS went from +9.9 ps
  (full_q) to +6.1 ps (full_r), still above the 3 ps kept
  (runs/eco2.rst).
- Five mutants of the draw survive (three of 30 over all modules, two of 20
  in control logic), and no test at the ports was found that kills them.
  ECO 1's survivor 109 is the release's 108 (the same line and mutation,
  renumbered by one new mutant in the counter's logic).
  `make mutant-proofs`, which proves each mutated RTL copy against the
  synthesized netlist from reset, gives no answer on four of them (run
  mut_proof_a) and finds mutant 91 not equivalent at the enable pin of an
  SRAM macro, which no port shows. Proofs by induction of the test plan's
  invariants (`make mutant-attempts-match`, `make mutant-attempts-fit`)
  show 91 and 108 equivalent at the match subsystem's outputs, under
  assumptions that are not proved (the output buffer stall never meets a
  match pass, bucket counts at most 8, FEAT_COUNT at most 1,024), and prove
  part of the reasons for 9, 18 and 22, whose remaining parts timed out.
  Listed in tb/pending with their three attempts (tb/README.rst, sections
  9.1 and 9.2).
- The SPEF views carry the same nominal RC at SS and FF, not maximum and
  minimum RC, because the platform's extraction rules hold one model.
- Estimates: SRAM timing and power rest on typical-only views (75.7 mW of
  the 89.1 mW); the IR check's activity comes from a zero-delay gate-level
  run, so glitch power is left out; its SoC straps are assumed (datasheet,
  section 12). The kit's SRAM simulation views OR a write into the old word,
  so the gate-level workload runs on the bench's SRAM models.
- The DRC deck runs on 95 of the die's 475 windows, so the rest of the die
  is not checked. The fakeram macros are empty in the GDS (the platform
  ships no layout for them).
- Setup at SS has 8.6 ps to spare, on the port path rst_n to the
  transform's issue counter, which the port budget of rst_n (half a period)
  sets. Hold is held 10 ps above zero in the block for flat timing at the
  SoC. In release 1.2 both stand at 6.6 ps (run full_j): the ECO repairs
  hold only below 5 ps, so the SoC's flat timing keeps less margin there
  (runs/eco1.rst, section 6).

The run records are in runs/, runs/runs.csv holds the table of runs, and
runs/signoff.csv holds the figures of run full_e for yangqin_lom, of run
full_j for yangqin_lom_eco1, of run full_q for yangqin_lom_compact (the
base with spares) and of run full_r for yangqin_lom_compact_eco2, written
by the sign-off command with --record.

## 3. Use

The sign-off command `signoff` must be installed: it judges every result,
and only its verdict SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence programs, their versions and the step that each
runs are listed in tools/README.rst, together with the make include that names
them. The layout flow is OpenROAD-flow-scripts with its ASAP7 platform
($FLOW_HOME), and the testbench also runs in Verilator. Python 3 runs the
reference model.

The following table lists the main commands, run from the repository's root.
Every stage saves its database under build/ and is redone only when the
content of its inputs changes: the whole of flow/config.mk, the flow's
scripts and installation, and the thread count key the layout, and the flow
runs in an environment of its own (runs/repeatability.rst). The layout runs
on 8 threads (THREADS), the count of every recorded run. Another count
rebuilds it; the placement of f5d9751 came out the same at 4 and 8 threads,
and later stages were not compared.

| Command | Result |
|---|---|
| `make ci` | the test of continuous integration (.ci/run): the model's self-check, the release's synthesis, placement, equivalence of the placed netlist, early sign-off and floorplan check, the benches of the release, of ECO 1's copy and of ECO 2's copy, and the compact base through placement with its spares, its floorplan check, early sign-off and the spare probes, so that every landing holds the base's outline, utilization, spares and constraints; 18 minutes on 8 threads on a clean clone with an empty HOME (ci19, 13 passed), against 15 before ECO 2 (ci18): ECO 2's bench follows ECO 1's on the same share of threads, and the compact steps wait for both benches |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS, about 15 minutes |
| `make signoff` | release 1.1, then ECO 1, then the digests of their final DEF, then the compact base and its digest, then ECO 2: for each level, the hand-off views, the whole sign-off run and the project's own checks (checks/); about an hour a level on 8 threads; a release run that passed, or an ECO run that ended without failure, is not repeated while its inputs stay the same; `SIGNOFF_FLAGS=--record` (all), `ECO1_SIGNOFF_FLAGS=--record` `COMPACT_SIGNOFF_FLAGS=--record` or `ECO2_SIGNOFF_FLAGS=--record` (one level) writes runs/signoff.csv |
| `make eco1` | ECO 1 on the release's final database: patched copy, its synthesis, the ECO stage and its repair, about 7 minutes |
| `make eco1-bench` | sign-off's lock, design and bench checks of the patched copy |
| `make eco1-checks` | the project's checks on the ECO layout, the equivalence run of its netlist against the patched RTL, and the frozen check's except list against both layouts |
| `make eco1-views`, `make eco1-views-readback` | the ECO revision's views in build/eco1/views/ and their read-back |
| `make signoff-compact` | the compact derivative alone: its layout in build/compact/, views, whole sign-off run and the project's checks; `COMPACT_SIGNOFF_FLAGS=--record` writes its rows of runs/signoff.csv |
| `make compact-place`, `make compact-floorplan-check`, `make compact-early` | the derivative through placement, its floorplan check and early sign-off, as CI runs them |
| `make compact`, `make compact-gds` | the derivative's layout through the ECO repair stage, and its GDS |
| `make compact-checks` | the project's checks on the derivative's layout, with its outline against the derivation |
| `make compact-views`, `make compact-views-readback` | the derivative's views in build/compact/views/ and their read-back |
| `make check-digests`, `make compact-check-digest` | release 1.1's and ECO 1's final DEF, and the compact base's, against flow/release_digests.sha256 |
| `make signoff-compact-eco2` | ECO 2 alone: the base if not built, the ECO stage, GDS, views, whole sign-off run and the project's checks |
| `make eco2` | ECO 2 on the base's final database: the plan, the rewiring of the spares, the routing of the touched nets with every other net held, the splice and the final report, about 5 minutes |
| `make eco2-bench` | sign-off's lock, design and bench checks of ECO 2's patched copy |
| `make eco2-checks`, `make eco2-equivalence` | the project's checks on ECO 2's layout, and the equivalence run of its final netlist against the patched RTL |
| `make eco2-views`, `make eco2-views-readback` | ECO 2's views in build/eco2/views/ and their read-back |
| `make rtl-check-runs` | the runs of the rtl check's diagnosis (runs/rtl_check.rst, section 5), about 15 minutes each |
| `make views` | hand-off views in build/views/: GDS, LEF, Liberty, netlist, SPEF and SDC, about 2 minutes |
| `make views-readback` | reads every view back in the program that consumes it, about 9 minutes |
| `make routed-image` | picture of the routed layout |
| `make bench` | sign-off's lock, design, bench and mutants checks |
| `make synth` | synthesized netlist in build/synth/ |
| `make place` | floorplan, scan, placement and the placed check in build/flow/ |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make equivalence-final` | equivalence of the final netlist with the RTL |
| `make mutant-proofs` | proofs from reset of the five surviving mutants against the synthesized netlist, about 12 minutes each |
| `make early` | early sign-off of the placed design |
| `make check-floorplan` | floorplan and scan check of the placed design, with the spare cell items where the flow configuration sets SPARE_PITCH |
| `make check-spares` | the spare cell items alone on the final DEF, where the spare flops hang on the clock tree; a configuration without spares fails it |
| `make compact-spares-probes` | the spare cell items on the derivative's placed DEF and on two bad copies of it, one without a cluster and one with a spare flop behind a clock gate, each of which must fail its item |
| `python3 model/check_model.py` | self-check of the model and of the committed cases |

## 4. Repository

The following table lists the folders.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model, case generator and model self-check |
| tests/cases/ | generated testbench cases (tests/cases/README.rst) |
| tests/unit/ | unit harnesses of the front end, the match unit and the fit |
| tests/mutants/ | mutated RTL copies of the mutant check's survivors, for their proofs |
| tests/rtl_check/ | the runs of the sign-off rtl check's diagnosis: the ECO patch's parts, their configuration and scripts |
| tests/spares/ | bad copies of a placed DEF with spares, which the floorplan check's spare items must fail |
| tb/ | top-level testbench, its test plan and the pending list of misses (tb/pending) |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | flow settings, floorplan, pins, power grid, scan, spare cells and the checks; flow/eco1/ for ECO 1, flow/compact/ for the compact derivative's settings and outline, flow/eco2/ for ECO 2's stage |
| eco/ | the patches of each ECO on the release sources: eco/stall_cycles/ (ECO 1), eco/map_drop/ (ECO 2, on top of ECO 1's) |
| signoff/ | sign-off configuration and locked limits |
| tools/ | the programs of each step, their versions and scripts |
| checks/ | the project's own sign-off checks and their make include |
| runs/ | table of runs and the records of runs that decided something |
| doc/ | datasheet, interface specification, review table and integration notes |
