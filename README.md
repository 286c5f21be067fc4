# Yangqin-LOM

Yangqin-LOM is the lidar feature-matching odometry engine of a vehicle SLAM
SoC. It selects edge and plane features from a lidar sweep and keeps the
previous sweep's features as a map in eight voxel banks. In each match pass
it transforms every feature by the current pose, finds its five nearest map
points of the same type, fits a line or a plane and adds the residual and
Jacobian row into JᵀJ and Jᵀr, from which the host solves the next pose. The
block `yangqin_lom` is one flat ASAP7 hard macro with ten SRAM macros, timed
at 1.125 GHz at SS with 5% OCV and checked for hold at FF.

<img src="doc/images/compact_base_routed.png" alt="routed layout of the compact base with spare cells" width="366">

The picture shows the routed compact base with spare cells (run base_a,
commit ae5edd8, 223.128 x 173.880 um), drawn by `make compact-routed-image`
without the supply grid. The feature store pair is at the west, and the map
banks face each other in pairs along the north and south edges. ECO 2
changes only wires on M1 to M4 of this layout.

## Targets and results

The following table gives the specification's targets against the results
of each sign-off configuration, with the run of each figure. Release 1.1's
figures are from run full_e, which full_f, full_k and full_o rebuilt byte for
byte. SRAM timing and power rest on the kit's typical-only views, so those
figures are estimates.

| Target | Specification | yangqin_lom (release 1.1) | yangqin_lom_eco1 (ECO 1) | yangqin_lom_compact (compact base) | yangqin_lom_compact_eco2 (ECO 2) | yangqin_lom_fast (1.2 GHz grade) |
|---|---|---|---|---|---|---|
| Setup WNS at SS | not negative at clk 888.9 ps and lite_clk 1,777.8 ps (1.2 GHz grade: 833.3 and 1,666.7 ps) | +8.6 ps (full_e) | +6.6 ps (full_j) | +9.9 ps (full_q) | +6.1 ps (full_r) | not run |
| Setup WNS, scan shift | not negative at 100 MHz | +5,135.7 ps (full_e) | +5,137.7 ps (full_j) | +5,247.9 ps (full_q) | +5,176.0 ps (full_r) | not run |
| Hold WNS at FF | not negative; the block keeps 10 ps | +11.7 ps (full_e) | +6.6 ps (full_j) | +10.1 ps (full_q) | +10.1 ps (full_r) | not run |
| Port budgets | point 360, map 400, feature 445, AXI4-Lite 890 ps, others half a period | met (full_e); views within 0.6 ps of flat (views_e) | met (full_j); views within 5 ps (views_j) | met (full_q); views within 5 ps (views_base_a) | met (full_r); views within 5 ps (views_eco2_n) | not run |
| clk insertion and skew at SS | at most 350 and 80 ps | 313.3 and 43.0 ps (full_e) | 314.8 and 45.0 ps (full_j) | 293.5 and 34.6 ps (full_q) | pass (eco2_n) | not run |
| Stall net setup slack | not negative at SS and FF | +14.8 ps at SS (full_e) | +16.4 ps at SS (full_j) | +13.3 ps at SS (full_q) | pass (eco2_n) | not run |
| SLVT share | at most 25% | 7.4% (full_e) | 8.2% (full_j) | 5.8% (full_q) | 5.8% (full_r) | not run |
| Static IR drop, VDD and VSS (estimate) | at most 2% per rail | 0.87% and 0.76% (full_e) | 0.87% and 0.76% (full_j) | 0.52% and 0.78% (full_q) | 0.52% and 0.78% (full_r) | not run |
| DRC | no class beyond a stock block's | pass, 95 of 475 windows (full_e) | pass (full_j) | pass (full_q) | pass (full_r) | not run |
| LVS | pass | pass, traced (full_e) | pass (full_j) | pass (full_q) | pass (full_r) | not run |
| Antennas | no violation | not applicable, no rules in the kit (full_e) | not applicable (full_j) | not applicable (full_q) | not applicable (full_r) | not run |
| Outline | at most 46,172 um² (compact: 38,800 um²) near 1.3:1 | 244.296 x 189.000 um, 46,171.9 um² (full_e) | release 1.1's, frozen (full_j) | 223.128 x 173.880 um, 38,797.5 um² (full_q) | the base's, frozen (full_r) | not run |
| Utilization | 54% at the start (compact: from its outline) | 54.5% at the start, 58.0% final (full_e) | release 1.1's placement, frozen (full_j) | 69.8% final (full_q) | 69.8% final (full_r) | not run |
| Synthesized cells | planned size 96,000 | 95,633 (full_e) | 96,632 (full_j) | 96,632 (full_q) | 96,817 (full_r) | not run |
| Cycles per feature | at most 11 | 7.486 (full_e) | 7.486 (full_j) | 7.486 (full_q) | 7.486 (full_r) | not run |
| Power (estimate) | on the sustained workload | 89.1 mW (full_e) | 89.1 mW (full_j) | 89.6 mW (full_q) | 89.6 mW (full_r) | not run |
| Scan | 8 to 16 chains | 12 chains (full_e) | 12 chains (full_j) | 12 chains (full_q) | pass (eco2_n) | not run |
| Equivalence | final netlist equal to the RTL | pass (full_e) | rtl open, whole proof equivalent (full_j) | pass (full_q) | pass (full_r) | not run |

## Signed off and open

Only the sign-off command's verdict SIGNOFF PASS is signed off. The runs of
each configuration ended as follows, and every project check passed in each
run.

| Configuration | Verdict | Runs |
|---|---|---|
| yangqin_lom | SIGNOFF PASS | full_e, rebuilt by full_f, full_k and full_o |
| yangqin_lom_eco1 | SIGNOFF OPEN, rtl open | full_j, rebuilt by full_l, full_m and full_p |
| yangqin_lom_compact | SIGNOFF PASS | full_q |
| yangqin_lom_compact_eco2 | SIGNOFF PASS | full_r |
| yangqin_lom_fast | not run | |

The design is not signed off, because ECO 1 ends SIGNOFF OPEN. The open
rows of tb/pending are these:

- `yangqin_lom_eco1:rtl:*`, a 'tool:' row: the rtl check's verdict on the
  same files depends on its draw (338 registers of the fit and transform
  fail with the default draw and pass with seed 2, and release 1.1 shows the
  same), and the whole proof of the final netlist against the patched RTL
  (`make eco1-equivalence`) stands in, equivalent.
- `mutant-proofs`: surviving mutants 9, 18 and 22 stand after three attempts
  (no killing test at the ports, no answer from proofs from reset, part of
  each reason proved by induction), and 91 and 108 are proved equivalent at
  the match subsystem's outputs under assumptions that are not proved.

The DRC deck covers only 95 of the die's 475 windows, the SPEF views carry
nominal RC at SS and FF, and the fakeram macros are empty in the GDS. ECO 1
keeps 6.6 ps of hold at FF, under the block's 10 ps, since its
repair works only below 5 ps. The whole list is in doc/releases.rst, section
5.5.

## Build and test

Every stage saves its database under build/ and is redone only when the
content of its inputs changes. build/ may be a link to a cache folder
outside the checkout. The layout runs on 8 threads (`THREADS`), the count
of every recorded sign-off run. The following table gives the main targets.

| Command | Result |
|---|---|
| `make help` | the targets and settings |
| `make synth` | synthesized netlist in build/synth/ |
| `make bench` | sign-off's lock, design, bench, coverage and mutants checks of the release |
| `make ci` | CI (.ci/run): the model's self-check, the release through placement with equivalence, early sign-off and floorplan check, the benches of the release, ECO 1 and ECO 2, and the compact base through placement with its spares; 18 minutes on 8 threads (ci19) |
| `make signoff` | release 1.1, ECO 1, the compact base and ECO 2 from a clean checkout to GDS, views, the whole sign-off run and the project's checks (checks/), in two chains side by side; a run that passed is not repeated while its inputs stay the same |
| `make signoff-release`, `make eco1-signoff`, `make signoff-compact`, `make signoff-compact-eco2` | the same for one configuration; `SIGNOFF_FLAGS`, `ECO1_SIGNOFF_FLAGS`, `COMPACT_SIGNOFF_FLAGS` or `ECO2_SIGNOFF_FLAGS` set to `--record` writes runs/signoff.csv |
| `make gds`, `make eco1`, `make compact`, `make eco2` | the layout of each configuration |
| `make equivalence`, `make equivalence-synth`, `make equivalence-final`, `make eco1-equivalence`, `make eco2-equivalence` | the placed, synthesized and final netlists against the RTL, and each ECO's final netlist against its patched RTL |
| `make views`, `make views-readback` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views/ and their read-back; eco1-, compact- and eco2- forms for the other configurations |
| `make check-digests`, `make compact-check-digest` | final DEF of release 1.1, ECO 1 and the compact base against flow/release_digests.sha256 |

## Tools

The machine's sign-off command `signoff` is needed: it judges every
result, and only its verdict SIGNOFF PASS is signed off. The programs of
synthesis, layout, simulation and equivalence, their versions and the step
that each runs are given in tools/README.rst. The layout flow is
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), the testbench
also runs in Verilator, and Python 3 runs the reference model.

## Documents and records

- doc/plan.rst: the datasheet, which is the specification.
- doc/interface.rst: ports and registers.
- doc/design_review.rst: review findings and the runs that cover them.
- doc/integration.rst: notes for SoC integration.
- doc/releases.rst: the release history, with each release's runs, targets
  table and before-and-after tables.
- runs/: the records of runs that decided something, the table of runs
  (runs/runs.csv) and the recorded sign-off figures (runs/signoff.csv).
