# Yangqin-LOM

Yangqin-LOM is the lidar feature-matching odometry engine of a vehicle SLAM
SoC. It selects edge and plane features from a lidar sweep and keeps the
previous sweep's features as a map in eight voxel banks. In each match pass
it transforms every feature by the current pose, finds its five nearest map
points of the same type, fits a line or a plane and adds the residual and
Jacobian row into JᵀJ and Jᵀr, from which the host solves the next pose. The
block `yangqin_lom` is one flat ASAP7 hard macro with ten SRAM macros, timed
at 1.125 GHz at SS with 5% OCV and checked for hold at FF. Release 1.6
adds ECO 3, which refuses a start taken at the first lite_clk edge of a core
reset, in metal on the compact derivative (`yangqin_lom_compact_eco3`), and
in the 1.2 GHz grade (`yangqin_lom_fast`), which has that function at 1.2 GHz
in the same outline and was laid out again with it.

<img src="doc/images/fast_routed.png" alt="routed layout of the 1.2 GHz grade" width="366">

The picture shows the routed 1.2 GHz grade of release 1.6 (run fast_g,
commit 579b630, rebuilt byte for byte by r16_fast, 244.296 x 189.000 um),
drawn by flow/routed_image.tcl (`make fast-routed-image`) without the supply
grid. The feature store pair is at the west, and the map banks face each
other in pairs along the north and south edges. The compact base's picture,
on which ECO 2 and ECO 3 change only wires, stands in the release history.

## Targets and results

The following table gives the specification's targets against the results
of each sign-off configuration, with the run of each figure. Release 1.1's
figures are from run full_e, which full_f, full_k and full_o rebuilt byte for
byte. SRAM timing and power rest on the kit's typical-only views, so those
figures are estimates.

| Target | Specification | yangqin_lom (release 1.1) | yangqin_lom_eco1 (ECO 1) | yangqin_lom_compact (compact base) | yangqin_lom_compact_eco2 (ECO 2) | yangqin_lom_compact_eco3 (ECO 3) | yangqin_lom_fast (1.2 GHz grade, release 1.6) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup WNS at SS | not negative at clk 888.9 ps and lite_clk 1,777.8 ps (1.2 GHz grade: 833.3 and 1,666.7 ps) | +8.6 ps (full_e) | +6.6 ps (full_j) | +9.9 ps (full_q) | +6.1 ps (full_r) | +6.1 ps (r16_eco3) | +9.0 ps at 833.3 ps (r16_fast) |
| Setup WNS, scan shift | not negative at 100 MHz | +5,135.7 ps (full_e) | +5,137.7 ps (full_j) | +5,247.9 ps (full_q) | +5,176.0 ps (full_r) | +5,174.2 ps (r16_eco3) | pass (r16_fast) |
| Hold WNS at FF | not negative; the block keeps 10 ps | +11.7 ps (full_e) | +6.6 ps (full_j) | +10.1 ps (full_q) | +10.1 ps (full_r) | +10.1 ps (r16_eco3) | +11.6 ps (r16_fast) |
| Port budgets | point 360, map 400, feature 445, AXI4-Lite 890 ps, others half a period | met (full_e); views within 0.6 ps of flat (views_e) | met (full_j); views within 5 ps (views_j) | met (full_q); views within 5 ps (views_base_a) | met (full_r); views within 5 ps (views_eco2_n) | met (r16_eco3) | met at the absolute budgets (r16_fast) |
| clk insertion and skew at SS | at most 350 and 80 ps | 313.3 and 43.0 ps (full_e) | 314.8 and 45.0 ps (full_j) | 293.5 and 34.6 ps (full_q) | pass (eco2_n) | 293.5 and 34.6 ps (r16_eco3) | 308.4 and 27.5 ps (r16_fast) |
| Stall net setup slack | not negative at SS and FF | +14.8 ps at SS (full_e) | +16.4 ps at SS (full_j) | +13.3 ps at SS (full_q) | pass (eco2_n) | +13.3 ps at SS (r16_eco3) | +11.3 ps at SS (r16_fast) |
| SLVT share | at most 25% | 7.4% (full_e) | 8.2% (full_j) | 5.8% (full_q) | 5.8% (full_r) | 5.8% (r16_eco3) | 8.6% (r16_fast) |
| Static IR drop, VDD and VSS (estimate) | at most 2% per rail | 0.87% and 0.76% (full_e) | 0.87% and 0.76% (full_j) | 0.52% and 0.78% (full_q) | 0.52% and 0.78% (full_r) | 0.52% and 0.78% (r16_eco3) | 0.89% and 0.80% at 4.267 and 6.4 mW per SRAM (r16_fast) |
| DRC | no class beyond a stock block's | pass, 95 of 475 windows (full_e) | pass (full_j) | pass (full_q) | pass (full_r) | pass (r16_eco3) | pass (r16_fast) |
| LVS | pass | pass, traced (full_e) | pass (full_j) | pass (full_q) | pass (full_r) | pass (r16_eco3) | pass (r16_fast) |
| Antennas | no violation | not applicable, no rules in the kit (full_e) | not applicable (full_j) | not applicable (full_q) | not applicable (full_r) | not applicable (r16_eco3) | not applicable (r16_fast) |
| Outline | at most 46,172 um² (compact: 38,800 um²) near 1.3:1 | 244.296 x 189.000 um, 46,171.9 um² (full_e) | release 1.1's, frozen (full_j) | 223.128 x 173.880 um, 38,797.5 um² (full_q) | the base's, frozen (full_r) | the base's, frozen (r16_eco3) | release 1.1's, 244.296 x 189.000 um (r16_fast) |
| Utilization | 54% at the start (compact: from its outline) | 54.5% at the start, 58.0% final (full_e) | release 1.1's placement, frozen (full_j) | 69.8% final (full_q) | 69.8% final (full_r) | 69.8% final (r16_eco3) | 55.3% at the start, 60.2% final (r16_fast) |
| Synthesized cells | planned size 96,000 | 95,633 (full_e) | 96,632 (full_j) | 96,632 (full_q) | 96,817 (full_r) | 97,128 (r16_eco3) | 99,212 (r16_fast) |
| Cycles per feature | at most 11 | 7.486 (full_e) | 7.486 (full_j) | 7.486 (full_q) | 7.486 (full_r) | 7.486 (r16_eco3) | 7.486 (r16_fast) |
| Power (estimate) | on the sustained workload | 89.1 mW (full_e) | 89.1 mW (full_j) | 89.6 mW (full_q) | 89.6 mW (full_r) | 89.6 mW (r16_eco3) | 98.5 mW (r16_fast) |
| Scan | 8 to 16 chains | 12 chains (full_e) | 12 chains (full_j) | 12 chains (full_q) | pass (eco2_n) | 12 chains (r16_eco3) | 12 chains (r16_fast) |
| Equivalence | final netlist equal to the RTL | pass (full_e) | rtl open, whole proof equivalent (full_j) | pass (full_q) | pass (full_r) | rtl open (tool), final netlist equivalent (eco3_eq_b, r16_eco3) | rtl open (tool), final netlist equivalent (r16_fast) |

## Signed off and open

Only the sign-off command's verdict SIGNOFF PASS is signed off. The runs of
each configuration ended as follows. Every project check passed in each
run.

| Configuration | Verdict | Runs |
|---|---|---|
| yangqin_lom | SIGNOFF PASS | full_e, rebuilt by full_f, full_k, full_o and full_t |
| yangqin_lom_eco1 | SIGNOFF OPEN, rtl open | full_j, rebuilt by full_l, full_m, full_p and full_u; rtl tried again in rtl_retry_eco1c |
| yangqin_lom_compact | SIGNOFF PASS | full_q, rebuilt by full_v |
| yangqin_lom_compact_eco2 | SIGNOFF PASS | full_r, rebuilt by full_w |
| yangqin_lom_compact_eco3 | SIGNOFF OPEN, rtl open (tool) | r16_eco3 (SIGNOFF FAIL on rtl alone, before its 'tool:' row), r16b_eco3 (27 passed, rtl open) |
| yangqin_lom_fast | SIGNOFF OPEN, rtl open (tool) | release 1.6: r16_fast (SIGNOFF FAIL on rtl alone, before its 'tool:' row), r16b_fast (26 passed, rtl open); release 1.5: full_s, SIGNOFF PASS |

Release 1.6's runs were made in one clean clone at 8 threads. `make
signoff` at a9fef8b rebuilt every layout, but its release and compact base
sign-off runs were killed for memory, since two sign-off runs went side by
side with the chains' own checks; the release and compact chains were then
stopped. ECO 3's and the grade's sign-off runs followed one at a time
(r16_eco3, r16_fast), and after their 'tool:' rows were added (ebc9db8)
once more (r16b_eco3, r16b_fast). `make signoff` now runs one sign-off at
a time. Release 1.1, ECO 1, the compact base and ECO 2 were not signed off
again in release 1.6. The final DEF of release 1.1, ECO 1 and the compact
base were rebuilt in the working build and match their recorded digests,
and ECO 2's and ECO 3's in the clone match those of the working build. It was not one single `make signoff` from an
empty build.

The design is not signed off, because ECO 1, ECO 3 and the grade end
SIGNOFF OPEN. The open rows of tb/pending are these:

- `yangqin_lom_eco1:rtl:*`, `yangqin_lom_compact_eco3:rtl:*` and
  `yangqin_lom_fast:rtl:*`, 'tool:' rows: the rtl check leaves its first
  reading of the files, so 640 registers of the fit and transform get no
  partner and the 338 registers that they feed fail (in ECO 3 also the four
  registers on spare flip-flops and five that they feed). The outcome
  follows the RTL's form and the draw, not the netlist (runs/rtl_check.rst):
  release 1.1 fails with seeds 3 and 4, ECO 1 passes with seed 2, the grade
  and ECO 3 fail with seed 2 too, and their releases before ECO 3 passed.
  The whole proofs of the final netlists against their RTL (`make
  eco1-equivalence`, `make eco3-equivalence`, the grade's `make
  equivalence-final`) stand in, equivalent.
- `mutant-proofs`: surviving mutants 9, 18 and 22 stand after three attempts
  (no killing test at the ports, no answer from proofs from reset, part of
  each reason proved by induction), and 91 and 108 are proved equivalent at
  the match subsystem's outputs under assumptions that are not proved.
- `fast-mutants`: 29 of the 65 mutants of the 1.2 GHz grade's reset patch
  survive, each visible only under a core reset of one clk edge, which the
  grade's reset rule excludes; ECO 3's short-reset cases check the refused
  start alone and kill none of them (runs mut_d and mut_e).

The DRC deck covers only 95 of the die's 475 windows, the SPEF views carry
nominal RC at SS and FF, and the fakeram macros are empty in the GDS. ECO 1
keeps 6.6 ps of hold at FF, under the block's 10 ps, since its
repair works only below 5 ps. Releases 1.1 to 1.5 carry the start refusal
fault that ECO 3 removes. The rounding module `lom_round` is in the
design's file list, but no unit instantiates it, so no output of the block
shows a fault in it (run round_mut_a). Only its unit harness in CI
(tests/unit/round) checks it. The whole list is in doc/releases.rst, sections
5.5 and 7.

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
| `make ci` | CI (.ci/run): the model's self-check, the rounding module's unit harness at its ports with its self-test, the release through placement with equivalence, early sign-off and floorplan check, the benches of the release, ECO 1, ECO 2 and ECO 3, the compact base through placement with its spares, and the 1.2 GHz grade's bench and placement with its floorplan check, early sign-off and spare probes; 21 steps in 23 minutes on 8 threads (ci22 at 4c8c6b2, clean clone, empty HOME, alone on the machine), within the aim of about 25 |
| `make signoff` | release 1.1, ECO 1, the compact base, ECO 2, ECO 3 and the 1.2 GHz grade from a clean checkout to GDS, views, the whole sign-off run, the project's checks (checks/) and the recorded digests, in three chains side by side with one sign-off run at a time; a run that passed is not repeated while its inputs stay the same |
| `make signoff-chain-fast`, `make signoff-fast` | the 1.2 GHz grade's part alone, with and without its digest check; `FAST_SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make fast-place`, `make fast-trial`, `make fast`, `make fast-bench`, `make fast-views-readback` | the grade's placement, its failing endpoints by unit and port group, its layout, its bench on the patched copy, and its views read back |
| `make signoff-release`, `make eco1-signoff`, `make signoff-compact`, `make signoff-compact-eco2`, `make signoff-compact-eco3` | the same for one configuration; `SIGNOFF_FLAGS`, `ECO1_SIGNOFF_FLAGS`, `COMPACT_SIGNOFF_FLAGS`, `ECO2_SIGNOFF_FLAGS` or `ECO3_SIGNOFF_FLAGS` set to `--record` writes runs/signoff.csv |
| `make gds`, `make eco1`, `make compact`, `make eco2`, `make eco3` | the layout of each configuration |
| `make equivalence`, `make equivalence-synth`, `make equivalence-final`, `make eco1-equivalence`, `make eco2-equivalence`, `make eco3-equivalence` | the placed, synthesized and final netlists against the RTL, and each ECO's final netlist against its patched RTL |
| `make views`, `make views-readback` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views/ and their read-back; eco1-, compact-, eco2- and eco3- forms for the other configurations |
| `make check-digests`, `make compact-check-digest`, `make fast-check-digest` | final DEF of release 1.1, ECO 1, the compact base and the 1.2 GHz grade against flow/release_digests.sha256 |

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
