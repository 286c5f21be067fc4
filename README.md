# Yangqin-LOM

Yangqin-LOM is the lidar feature-matching odometry engine of a vehicle SLAM
SoC. It selects edge and plane features from a lidar sweep, keeps the previous
sweep's features as a map in eight hashed voxel banks, and in each match pass
transforms every feature by the current pose, finds its five nearest map
points of the same type, fits a line or a plane and adds the residual and
Jacobian row into JᵀJ and Jᵀr, from which the host solves the next pose. The
level `yangqin_lom` is one flat ASAP7 hard macro with ten SRAM macros, timed
at 1.125 GHz at SS with 5% OCV.

<img src="doc/images/routed.png" alt="routed layout" width="420">

The routed layout of release 1.0 (run full_d, commit 7304fca), drawn by
`make routed-image` with the supply grid left out: the feature store pair at
the west, the map banks in facing pairs along the north and south edges.

The specification is the datasheet in doc/plan.rst (Yangqin-LOM lidar
odometry engine datasheet). Ports and registers are in doc/interface.rst
(Yangqin-LOM interface specification), the review findings with the runs
that cover them are in doc/design_review.rst, and the notes for SoC
integration are in doc/integration.rst.

## Release 1.0

Release 1.0 is commit 7304fca (tag v1.0). Its whole sign-off run (full_d), `make
signoff SIGNOFF_FLAGS=--record` from a clean clone with an empty build/ at
8 threads, ended in **SIGNOFF PASS** for yangqin_lom: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(record wrote runs/signoff.csv, which later runs are held to). The
project's own checks of `make signoff` passed on the same layout, and a
second clean clone in another folder gave the same final DEF byte for byte
(runs/repeatability.rst). The record of the run is runs/signoff_release.rst.

Signed off: function (bench, coverage, mutants, gate simulation, equivalence
with the synthesized netlist and the RTL), timing in both modes at SS, TT
and FF, electrical limits, clocks, constraints, the layout (placement,
macros, grid, routing, DRC, LVS as traced), power and the sign-off IR drop,
size and the goals (cycles per feature, die area).

Not signed off, and open: the hand-off views' read-back fails on the SS
functional model's minimum period and on the scan inputs (section 2), the
five mutant survivors have neither a killing test nor a proof, and the
items that rest on estimates (SRAM views, activity without glitches, the
assumed SoC straps) are listed in section 2.

To rebuild and judge the release again from a clean checkout: `make
signoff` (about 90 minutes on 8 threads; it builds the layout, the views,
runs the whole sign-off and the project's checks), then `make
views-readback` for the views' read-back (about 10 minutes).

The RTL and the outline are frozen (datasheet, section 13). The last RTL
change is commit 5ea6535. A later RTL change must name, in its commit
message, the report, review finding or failing test that calls for it.

## 1. Targets and results

The following table compares the targets of the specification with the
results of release 1.0. Timing, power and layout figures are from the whole
sign-off run full_d (commit 7304fca, clean clone, 8 threads) on the routed
and ECO-repaired layout, with parasitics extracted as sign-off extracts
them. The project's own checks ran on the same layout (`make signoff` of
full_d, and run rep2 on the second clone). SRAM timing and power rest on the
kit's typical-only views, so those figures are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock | 1.125 GHz at SS, 5% OCV | setup WNS +1.6 ps, TNS 0 at SS (rst_n to the transform's issue counter); +97.1 ps at TT, +147.6 ps at FF; shift mode +5,123.6 ps | full_d, 7304fca |
| Hold | no miss at any corner | WNS +10.7 ps at FF (func and shift), +28.4 ps at SS | full_d, 7304fca |
| Insertion delay and skew | at most 350 ps and 80 ps | clk 306.8 ps and 37.5 ps at SS, 204.5 ps and 28.2 ps at FF; lite_clk 291.6 ps and 6.6 ps at SS, 188.0 ps and 6.0 ps at FF | check-clock-tree, full_d layout |
| Stall net slack | not negative at SS and FF | setup +13.0 ps, hold +106.2 ps at SS; setup +179.7 ps, hold +38.7 ps at FF (held-request multiplexers included) | check-stall, full_d layout |
| Cycles per feature | at most 11 | 7.486 (testbench), 7.41 (model) | full_d; model |
| Standard cells | planned size of the level 96,000 (the first synthesis at LANES = 8; 48,000 was the estimate) | 95,633 after synthesis (95,417 without buffers and ties), 112,078 placed without taps and fill | full_d |
| SLVT share | at most 25% | 8.1% (9,068 of 112,078) | check-slvt, full_d layout |
| Static IR drop | at most 2% per rail at assumed SoC M8 straps | VDD 6.09 mV (0.87%), VSS 5.30 mV (0.76%) at the sustained workload's activity (estimate); 4.38% and 3.33% at a uniform activity of 0.1 (sensitivity, not judged) | check-ir, full_d layout |
| Static IR drop fed over all M7 pins | within the sign-off limit | VDD 1.87 mV (0.27%), VSS 1.77 mV (0.25%) | full_d |
| Power | on the sustained workload | 89.0 mW, 75.7 mW of it in the SRAM macros (estimate) | full_d |
| Outline | frozen, at most 46,172 um² | 244.296 x 189.000 um (46,171.9 um²), final utilization 57.7% | full_d |
| Scan | 8 to 16 chains, one clock each | 12 chains, 390 to 1,757 flops, every chain returns its pattern | check-scan, full_d layout |
| Reset | no control output unknown after reset | 14 of 14 known from cycle 5 | check-reset, full_d layout |
| Routing and DRC | no router violation, no DRC class beyond a stock block's | 0 router violations, 0 opens, 0 shorts; DRC pass (95 of 475 windows); LVS pass (traced, no device extraction in the kit) | full_d |
| Testbench, coverage, mutants | sign-off bars | 12 of 12 runs; lines 1,281 of 1,281, branches 580 of 581; 27 of 30 and 18 of 20 mutants caught | full_d |
| Equivalence | final netlist equal to the RTL | sign-off rtl pass (1,685 points on random runs) and equiv pass; eqcheck-final EQUIVALENT | full_d; rep2 |

## 2. State

Closed: the datasheet, the interface specification, the review table, the
reference model, the RTL at LANES = 8, the testbench with mutants and
coverage in CI, both modes' constraints, the floorplan, power grid, pins and
scan chains, the clock tree from a trunk at the southwest corner, routing on
M2 to M7 with M7 supply pins, the ECO stage on the sign-off extraction of
the routed database, the GDS, the hand-off views with their read-back and
integration notes, and the whole sign-off run in both modes with the
project's own checks in `make signoff`.

Fixed on the way to this release (records in runs/):

- The sign-off rtl check failed on route_c because timing repair after
  placement rebuilt cones of logic; no repair after placement does that
  now, and the check passes (runs/rtl_check.rst).
- The ECO stage timed on the router's own extraction, which read 11% more
  capacitance than sign-off's; it now times and repairs on sign-off's
  extraction (runs/correlation.rst).
- SLVT fell from 22.4% to 8.1% by a Vt recovery on the routed database
  (runs/slvt_margin.rst).
- The static IR check takes the workload's activity (runs/ir_workload.rst).
- The layout's stage keys missed settings that the flow reads at every stage;
  two clean clones now give the same layout (runs/repeatability.rst).

Open:

- The hand-off views' read-back (`make views-readback`, run views_b on the
  release layout) fails. The SS functional Liberty model states a minimum
  period of 912.7 ps for clk, because the router's timer, which writes the
  models, times a path of the accumulator's ring 37 ps slower with scan_en
  held at 0 than sign-off's timer does (sign-off reads +1.6 ps at
  888.9 ps). Models written by OpenROAD's timer had no such error but
  missed the flat block by up to 95 ps on port groups, so the router's
  models stand. The scan inputs' setup in the SS and FF functional models
  is 9 and 6 ps under the flat block's (tolerance 5 ps). Every other group
  agrees within 5 ps, and the LEF, GDS, netlist, SPEF and SDC read back
  clean (runs/views_readback.rst). Listed in tb/pending.
- Five mutants of the draw survive (three of 30 over all modules, two of 20
  in control logic), and no test at the ports was found that kills them.
  `make mutant-proofs`, which proves each mutated RTL copy against the
  synthesized netlist from reset, gives no answer on four of them in run
  mut_proof_a, and finds mutant 91 not equivalent at the enable pin of an
  SRAM macro, which no port shows. A bench check of that pin was refused by
  the sign-off design check. They are listed in tb/pending, and the test
  plan (tb/README.rst, section 9.1) gives the reasons and the runs.
- The SPEF views carry the same nominal RC at SS and FF, not maximum and
  minimum RC, because the platform's extraction rules hold one model.
- Estimates: SRAM timing and power rest on typical-only views (75.7 mW of
  the 89.0 mW); the IR check's activity comes from a zero-delay gate-level
  run, so glitch power is left out; its SoC straps are assumed (datasheet,
  section 12). The kit's SRAM simulation views OR a write into the old word,
  so the gate-level workload runs on the bench's SRAM models.
- The DRC deck runs on 95 of the die's 475 windows, so the rest of the die
  is not checked. The fakeram macros are empty in the GDS (the platform
  ships no layout for them).
- Setup at SS has 1.6 ps to spare, on the port path rst_n to the
  transform's issue counter, which the port budget of rst_n (half a period)
  sets. Hold is held 10 ps above zero in the block for flat timing at the
  SoC.

The run records are in runs/, runs/runs.csv holds the table of runs, and
runs/signoff.csv holds the figures of run full_d, written by the sign-off
command with --record.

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
| `make ci` | the test of continuous integration (.ci/run), about 15 minutes on 8 threads |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS, about 15 minutes |
| `make signoff` | the hand-off views, the whole sign-off run and the project's own checks (checks/), about 90 minutes; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make views` | hand-off views in build/views/: GDS, LEF, Liberty, netlist, SPEF and SDC, about 2 minutes |
| `make views-readback` | reads every view back in the program that consumes it, about 9 minutes |
| `make routed-image` | picture of the routed layout |
| `make bench` | sign-off's lock, design, bench and mutants checks |
| `make synth` | synthesized netlist in build/synth/ |
| `make place` | floorplan, scan, placement and the placed check in build/flow/ |
| `make eqcheck` | equivalence of the placed netlist with the RTL |
| `make eqcheck-final` | equivalence of the final netlist with the RTL |
| `make mutant-proofs` | proofs from reset of the five surviving mutants against the synthesized netlist, about 12 minutes each |
| `make early` | early sign-off of the placed design |
| `make check-floorplan` | floorplan and scan check of the placed design |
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
| tb/ | top-level testbench, its test plan and the pending list of misses (tb/pending) |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | flow settings, floorplan, pins, power grid, scan and the checks |
| signoff/ | sign-off configuration and locked limits |
| tools/ | the programs of each step, their versions and scripts |
| checks/ | the project's own sign-off checks and their make include |
| runs/ | table of runs and the records of runs that decided something |
| doc/ | datasheet, interface specification, review table and integration notes |
