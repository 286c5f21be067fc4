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

The routed layout of release 1.1 (run full_e, commit 9fafbad), drawn by
`make routed-image` with the supply grid left out: the feature store pair at
the west, the map banks in facing pairs along the north and south edges.

The specification is the datasheet in doc/plan.rst (Yangqin-LOM lidar
odometry engine datasheet). Ports and registers are in doc/interface.rst
(Yangqin-LOM interface specification), the review findings with the runs
that cover them are in doc/design_review.rst, and the notes for SoC
integration are in doc/integration.rst.

## Release 1.1

Release 1.1 is commit 9fafbad (tag v1.1). Its whole sign-off run (full_e),
`make signoff SIGNOFF_FLAGS=--record` from a clean clone with an empty
build/ at 8 threads, ended in **SIGNOFF PASS** for yangqin_lom: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge (record wrote runs/signoff.csv, which later runs are held to). The
project's own checks of `make signoff` passed on the same layout. The record
of the run is runs/signoff_release.rst (section 5).

Release 1.1 changes the hand-off timing models and the layout of the input
ports, and nothing else: RTL, constraints and synthesis are those of release
1.0 (commit 7304fca, run full_d). The models are now written with the
router timer's joint-input term off, so they time by the Liberty tables as
sign-off does, and their area is the outline's. Every input's first cell
now stands at its pin, because long wires inside the pins put the models'
input arcs up to 9 ps off the flat block. The views' read-back (`make
views-readback`, run views_e) passes on the release layout. The record is
runs/views_models.rst.

Signed off: function (bench, coverage, mutants, gate simulation, equivalence
with the synthesized netlist and the RTL), timing in both modes at SS, TT
and FF, electrical limits, clocks, constraints, the layout (placement,
macros, grid, routing, DRC, LVS as traced), power and the sign-off IR drop,
size and the goals (cycles per feature, die area).

Not signed off, and open: the five mutant survivors (two proved equivalent
under assumptions that are not proved, three with neither a killing test
nor a whole proof), and the items that rest on estimates (SRAM views,
activity without glitches, the assumed SoC straps), listed in section 2.

To rebuild and judge the release again from a clean checkout: `make
signoff` (about 115 minutes on 8 threads; it builds the layout, the views,
runs the whole sign-off and the project's checks), then `make
views-readback` for the views' read-back (about 14 minutes).

The RTL and the outline are frozen (datasheet, section 13). The last RTL
change is commit 5ea6535. A later RTL change must name, in its commit
message, the report, review finding or failing test that calls for it.

## 1. Targets and results

The following table compares the targets of the specification with the
results of release 1.1. Timing, power and layout figures are from the whole
sign-off run full_e (commit 9fafbad, clean clone, 8 threads) on the routed
and ECO-repaired layout, with parasitics extracted as sign-off extracts
them. The project's own checks ran on the same layout (`make signoff` of
full_e). SRAM timing and power rest on the kit's typical-only views, so
those figures are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock | 1.125 GHz at SS, 5% OCV | setup WNS +8.6 ps, TNS 0 at SS (rst_n to the transform's issue counter); +107.5 ps at TT, +155.5 ps at FF; shift mode +5,135.7 ps | full_e, 9fafbad |
| Hold | no miss at any corner | WNS +11.7 ps at FF (func and shift), +29.1 ps at SS | full_e, 9fafbad |
| Insertion delay and skew | at most 350 ps and 80 ps | clk 313.3 ps and 43.0 ps at SS, 205.5 ps and 28.4 ps at FF; lite_clk 293.4 ps and 6.7 ps at SS, 189.4 ps and 6.2 ps at FF | check-clock-tree, full_e layout |
| Stall net slack | not negative at SS and FF | setup +14.8 ps, hold +123.8 ps at SS; setup +180.9 ps, hold +34.9 ps at FF (held-request multiplexers included) | check-stall, full_e layout |
| Cycles per feature | at most 11 | 7.486 (testbench), 7.41 (model) | full_e; model |
| Standard cells | planned size of the level 96,000 (the first synthesis at LANES = 8; 48,000 was the estimate) | 95,633 after synthesis, 113,460 placed without taps and fill | full_e |
| SLVT share | at most 25% | 7.4% (8,410 of 113,460) | check-slvt, full_e layout |
| Static IR drop | at most 2% per rail at assumed SoC M8 straps | VDD 6.09 mV (0.87%), VSS 5.31 mV (0.76%) at the sustained workload's activity (estimate); 4.51% and 3.24% at a uniform activity of 0.1 (sensitivity, not judged) | check-ir, full_e layout |
| Static IR drop fed over all M7 pins | within the sign-off limit | VDD 1.84 mV (0.26%), VSS 1.77 mV (0.25%) | full_e |
| Power | on the sustained workload | 89.1 mW, 75.7 mW of it in the SRAM macros (estimate) | full_e |
| Outline | frozen, at most 46,172 um² | 244.296 x 189.000 um (46,171.9 um²), final utilization 58.0% | full_e |
| Scan | 8 to 16 chains, one clock each | 12 chains, 390 to 1,757 flops, every chain returns its pattern | check-scan, full_e layout |
| Reset | no control output unknown after reset | 14 of 14 known from cycle 5 | check-reset, full_e layout |
| Routing and DRC | no router violation, no DRC class beyond a stock block's | 0 router violations, 0 opens, 0 shorts; DRC pass (95 of 475 windows); LVS pass (traced, no device extraction in the kit) | full_e |
| Testbench, coverage, mutants | sign-off bars | 12 of 12 runs; lines 1,281 of 1,281, branches 580 of 581; 27 of 30 and 18 of 20 mutants caught | full_e |
| Equivalence | final netlist equal to the RTL | sign-off rtl pass and equiv pass; eqcheck-final EQUIVALENT | full_e |
| Hand-off views | read back within 5 ps of the flat block | every port group within 0.6 ps of the flat block at SS and FF in both modes; SS functional minimum period slack +10.0 ps; model area 46,171.9 um²; LEF and GDS clean | views_e, 9fafbad |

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

- Five mutants of the draw survive (three of 30 over all modules, two of 20
  in control logic), and no test at the ports was found that kills them.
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
  SoC.

The run records are in runs/, runs/runs.csv holds the table of runs, and
runs/signoff.csv holds the figures of run full_e, written by the sign-off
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
