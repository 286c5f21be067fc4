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

The routed layout of run route_c (commit 2e165e0) with the supply grid left
out: the feature store pair at the west, the map banks in facing pairs along
the north and south edges.

The specification is the datasheet in doc/plan.rst (Yangqin-LOM lidar
odometry engine datasheet). Ports and registers are in doc/interface.rst
(Yangqin-LOM interface specification), and the review findings with the runs
that cover them are in doc/design_review.rst.

The block is not signed off. The last whole sign-off run (full_c) ended in
SIGNOFF FAIL on the rtl check alone, a fault of the sign-off command. Once
tb/pending listed it, a repeat of that check (run rtl_retry) failed in the
same way and read OPEN. The project's own static IR drop check passes at
the workload's activity (section 2).

The RTL and the outline are frozen (datasheet, section 13). The last RTL
change is commit 5ea6535. A later RTL change must name, in its commit
message, the report, review finding or failing test that calls for it.

## 1. Targets and results

The following table compares the targets of the specification with the
results. Timing figures are from the whole sign-off run full_c on the
routed and ECO-repaired layout of run route_c (commit 2e165e0, 8 threads),
with extracted parasitics. SRAM timing and power rest on the kit's
typical-only views, so those figures are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock | 1.125 GHz at SS, 5% OCV | setup WNS +12.3 ps, TNS 0 at SS; shift mode +5,580 ps | full_c, 2e165e0 |
| Hold | no miss at any corner | WNS +9.6 ps at FF (func and shift), +26.5 ps at SS | full_c, 2e165e0 |
| Insertion delay and skew | at most 350 ps and 80 ps | clk 308.4 ps and 38.5 ps at SS, 204.6 ps and 27.8 ps at FF; lite_clk 292.9 ps and 7.4 ps at SS | check-clock-tree on route_c |
| Stall net slack | not negative at SS and FF | setup +65.6 ps, hold +107.1 ps at SS; setup +209.4 ps, hold +40.5 ps at FF | check-stall on route_c |
| Cycles per feature | at most 11 | 7.486 (testbench), 7.41 (model) | full_c; model |
| Standard cells | about 48,000 placed, ceiling 96,000 | 95,643 after synthesis, 113,448 in the final layout without taps and fill | synth key of 2e165e0, route_c |
| SLVT share | at most 25% | 22.4% | check-slvt on route_c |
| Static IR drop | at most 2% per rail at assumed SoC M8 straps | VDD 6.17 mV (0.88%), VSS 5.31 mV (0.76%) at the workload's activity (estimate) | check-ir on route_c (run ir_p) |
| Static IR drop fed over all M7 pins | within the sign-off limit | 1.85 mV (0.26%) | full_c |
| Power | on the sustained workload | 89.3 mW, 75.7 mW of it in the SRAM macros (estimate) | full_c |
| Outline | 54% starting utilization, about 1.3:1 | 244.296 x 189.000 um (46,172 um²), final utilization 58.2% | route_c |
| Scan | 8 to 16 chains, one clock each | 12 chains, 390 to 1,757 flops, every chain returns its pattern | check-scan on route_c |
| Reset | no control output unknown after reset | 14 of 14 known from cycle 5 | check-reset |
| Routing and DRC | no router violation, no DRC class beyond a stock block's | no router violation; DRC pass (95 of 475 windows); LVS pass | route_c, full_c |
| Testbench, coverage, mutants | sign-off bars | 12 of 12 runs; lines 1281 of 1281, branches 580 of 581; 27 of 30 and 18 of 20 mutants caught | full_c |
| Equivalence | final netlist equal to the RTL | sign-off equiv pass (final against synthesized); eqcheck-final proves the final netlist equal to the RTL; sign-off rtl fails (tool, see section 2) | full_c; CI eqcheck |

## 2. State

Closed: the datasheet, the interface specification, the review table, the
reference model, the RTL at LANES = 8, the testbench with mutants and
coverage in CI, both modes' constraints, the floorplan, power grid, pins and
scan chains, the clock tree from a trunk at the southwest corner, routing on
M2 to M7 with M7 supply pins, the ECO stage on the routed database, the GDS,
the hand-off views with their read-back and integration notes
(doc/integration.rst), the whole sign-off run in both modes and the
project's own checks in `make signoff`.

Open:

- The sign-off rtl check fails in run full_c (and full_b) on 338 registers
  of the fit's covariance unit. It leaves points open at its first reading
  of the RTL, reads the RTL again optimised, and there finds no partner for
  registers that the final netlist holds under their RTL names. The same
  check passed on the layout of run route_a and on that of commit 727f0d3.
  It is listed in tb/pending as a fault of the command ('tool:'), and reads
  OPEN in run rtl_retry. `make eqcheck-final` stands in: it proves the final
  netlist equal to the RTL with every RTL x free. Every other check of run
  full_c passed.
- The project's own static IR check takes the standard-cell power from the
  sustained workload's activity, phase by phase, and passes with VDD 0.88%
  and VSS 0.76% on route_c (runs/ir_workload.rst). At a uniform input
  activity of 0.1, kept as a sensitivity row, it reads 4.40% and 3.96%,
  from dense clusters behind the thin M1 and M2 rails and their via stacks.
- The block is about twice the specification's estimate of 48,000 cells,
  because the fit alone takes about 38,000. The locked cells setting of
  96,000 is the ceiling of twice the estimate, but the sign-off size check
  allows 1.5 times it (144,000 synthesized cells), so it passes this block.
  The final layout holds 113,448 cells without taps and fill.
- The SLVT share rose from 15.8% at placement to 22.4% in the final layout,
  because repair after the clock tree and on the global routes swaps Vt
  freely. It is under the 25% limit with little room.
- Setup slack in the flow's own extraction is +1.0 ps and +12.3 ps at
  sign-off. Hold is held 10 ps above zero in the block, for flat timing at
  the SoC.
- Five mutants of the last draw survive in the sign-off run full_c (three
  of 30 over all modules, two of 20 in control logic), and no test at the
  ports was found that kills them. `make mutant-proofs`, which proves each
  mutated RTL copy against the synthesized netlist from reset, gives no
  answer on four of them in run mut_proof_a, and finds mutant 91 not
  equivalent at the enable pin of an SRAM macro, which no port shows. A
  bench check of that pin was refused by the sign-off design check. They
  are listed in tb/pending, and the test plan (tb/README.rst, section 9.1)
  gives the reasons and the runs.
- The DRC deck runs on 95 of the die's 475 windows, so the rest of the die
  is not checked. The fakeram macros are empty in the GDS (the platform
  ships no layout for them).
- The SPEF views carry the same nominal RC at SS and FF, not maximum and
  minimum RC, because the platform's extraction rules hold one model
  (runs/views_readback.rst).
- One whole sign-off run (full_b) failed the rtl check once on a loaded
  machine after it went on to an optimised reading of the RTL. The same
  layout passed it when run alone (runs/signoff_whole.rst).

The run records are in runs/, runs/runs.csv holds the table of runs, and
runs/signoff.csv holds the figures of the last whole sign-off run, written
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
content of its inputs changes. The layout runs on 8 threads (THREADS), the
count of every recorded run, because another count gives another layout.

| Command | Result |
|---|---|
| `make ci` | the test of continuous integration (.ci/run), about 15 minutes on 8 threads |
| `make gds` | synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS, about 9 minutes |
| `make signoff` | the hand-off views, the whole sign-off run and the project's own checks (checks/), about an hour |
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
