# Yangqin-LOM

Yangqin-LOM is the lidar feature-matching odometry engine of a vehicle SLAM
SoC. It selects edge and plane features from a lidar sweep, keeps the previous
sweep's features as a map in eight hashed voxel banks, and in each match pass
transforms every feature by the current pose, finds its five nearest map
points of the same type, fits a line or a plane and adds the residual and
Jacobian row into JᵀJ and Jᵀr, from which the host solves the next pose. The
level `yangqin_lom` is one flat ASAP7 hard macro with ten SRAM macros, timed
at 1.125 GHz at SS with 5% OCV.

<img src="doc/images/placed.png" alt="placed layout" width="420">

The placed layout of run place_j (commit f6db541): the feature store pair at
the west, the map banks in facing pairs along the north and south edges.

The specification is the datasheet in doc/plan.rst (Yangqin-LOM lidar
odometry engine datasheet). Ports and registers are in doc/interface.rst
(Yangqin-LOM interface specification), and the review findings with the runs
that cover them are in doc/design_review.rst.

## 1. Targets and results

The following table compares the targets of the specification with the
measured results. Placement figures are from the placed design, before the
clock tree and routing, and SRAM timing rests on the kit's typical-only view,
so every slack here is an estimate.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock | 1.125 GHz at SS, 5% OCV | WNS +12.2 ps, TNS 0 (placed, ideal clocks); place_i at b1e537b read -16.7 ps | place_j, f6db541 |
| Placed timing for this stage | WNS no worse than about -45 ps | met | place_j, f6db541 |
| Hold at placement | none before the clock tree | WNS +7.6 ps (ideal clocks) | place_j, f6db541 |
| Cycles per feature | at most 11 | 7.486 (testbench), 7.41 (model) | CI bench at f6db541; model |
| Standard cells | about 48,000 placed, ceiling 96,000 | 95,792 after synthesis, 101,572 placed without taps | synth key ca633e28100e8f0d, place_j |
| SLVT share | at most 25% | 15.4% | place_j, f6db541 |
| Outline | 54% starting utilization, about 1.3:1 | 244.296 x 189.000 um (46,172 um²), 54.6% at start, 1.299:1 core | place_j, f6db541 |
| Macros | 10, placed as the datasheet's floorplan | 22 of 22 floorplan and scan checks pass | place_j, f6db541 |
| Scan | 8 to 16 chains, one clock each | 12 chains, 390 to 1,757 flops, every flop on a chain | place_j, f6db541 |
| Testbench | every run passes, under 40 s | 12 of 12 runs pass; the stall run also passes on the synthesized netlist of b1e537b | CI bench at f6db541; gatesim_dense |
| Coverage | 90% of lines and of branches | lines 1281 of 1281, branches 580 of 581 | CI bench at f6db541 |
| Mutants | sign-off bars (85% of all, 70% of control) | 27 of 30 caught, 18 of 20 in control | CI bench at f6db541 |
| Equivalence | placed netlist equal to the RTL | proved, with an X of the RTL taken as don't-care | CI eqcheck at f6db541 |
| Early sign-off | pass on the placed design | pass (placement, exceptions, constrained, sdc) | CI early at f6db541 |

## 2. State

Closed: the datasheet, the interface specification, the review table, the
reference model with its generated cases, the full RTL at LANES = 8, the
self-checking testbench with mutants, the constraints of both modes, the
designed floorplan with its power grid, pins and scan chains, and placement at
1.125 GHz within the target for this stage.

Open:

- The block is about twice the specification's estimate of 48,000 cells. The
  fit alone takes about 38,000 cells, because each of its six power
  iterations needs its own multipliers and norm11 at one record per ISSUE
  cycles. The placed count (101,572 without taps) is above the ceiling of
  96,000 that the specification sets for placed cells. The sign-off size check
  compares the synthesized count with 1.5 times that setting, so it does not
  flag this, and the miss stands in tb/pending under that check.
- The tightest placed paths start at the rst_n input, which arrives half a
  period late. A registered reset copy per region is the planned fix if they
  fail after the clock tree (runs/placement_ready_fix.rst).
- The RTL reads past the end of an array in eight places (lom_regs,
  lom_feature_outbuf, lom_lane), so the equivalence check takes an X of the
  RTL as don't-care until they are removed.
- Three mutants of the last draw survive. The test plan (tb/README.rst)
  argues for the survivors why no input at the ports reaches them.
- The project's own checks (checks/, run by `make signoff`) were run on the
  placed design and on a first clock tree (runs/own_checks.rst). Scan shift
  through all 12 chains, the SLVT share, the stall slack and the four-state
  reset check pass. Static IR drop reads 10.7% on VDD and 8.4% on VSS against
  2%, with the standard cells' power estimated, and the first clock tree's
  skew misses 80 ps. Both are open.
- The clock tree, routing, GDS and the whole sign-off run have not been made.
  Shift-mode timing has not been read.
- Gate simulation of the stall case (review finding R2) passes on the
  synthesized netlist in two-state simulation (runs/gatesim_dense.rst), but
  that run never reaches the held read of the second feature store macro, and
  the routed netlist has not been simulated.

The run records are in runs/ and runs/runs.csv holds the table of runs.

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
content of its inputs changes.

| Command | Result |
|---|---|
| `make ci` | the test of continuous integration (.ci/run), about 15 minutes on 8 threads |
| `make bench` | sign-off's lock, design, bench and mutants checks |
| `make synth` | synthesized netlist in build/synth/ |
| `make place` | floorplan, scan, placement and the placed check in build/flow/ |
| `make eqcheck` | equivalence of the placed netlist with the RTL |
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
| tb/ | top-level testbench, its test plan and the list of open items (tb/pending) |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | flow settings, floorplan, pins, power grid, scan and the checks |
| signoff/ | sign-off configuration and locked limits |
| tools/ | the programs of each step, their versions and scripts |
| checks/ | the project's own sign-off checks and their make include |
| runs/ | table of runs and the records of runs that decided something |
| doc/ | datasheet, interface specification and review table |
