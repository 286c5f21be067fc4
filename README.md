# Yangqin-LOM

Yangqin-LOM is the lidar feature-matching odometry engine of a vehicle SLAM
SoC. It selects edge and plane features from a lidar sweep and keeps the
previous sweep's features as a map in eight voxel banks. In each match pass
it transforms every feature by the current pose, finds its five nearest map
points of the same type, fits a line or a plane and adds the residual and
Jacobian row into JᵀJ and Jᵀr, from which the host solves the next pose. The
block `yangqin_lom` is one flat ASAP7 hard macro with ten SRAM macros, timed
at 1.125 GHz at SS with 5% OCV and checked for hold at FF. Its 1.2 GHz grade
(`yangqin_lom_fast`, release 1.5) has release 1.4's function at 1.2 GHz in
the same outline.

<img src="doc/images/fast_routed.png" alt="routed layout of the 1.2 GHz grade" width="366">

The picture shows the routed 1.2 GHz grade (run full_s, commit fd4f36e,
244.296 x 189.000 um), drawn by flow/routed_image.tcl (`make
fast-routed-image`) without the supply grid. The feature store pair is at
the west, and the map banks face each other in pairs along the north and
south edges. The compact base's picture, on which ECO 2 changes only wires,
stands in the release history.

## Targets and results

The following table gives the specification's targets against the results
of each sign-off configuration, with the run of each figure. Release 1.1's
figures are from run full_e, which full_f, full_k and full_o rebuilt byte for
byte. SRAM timing and power rest on the kit's typical-only views, so those
figures are estimates.

| Target | Specification | yangqin_lom (release 1.1) | yangqin_lom_eco1 (ECO 1) | yangqin_lom_compact (compact base) | yangqin_lom_compact_eco2 (ECO 2) | yangqin_lom_fast (1.2 GHz grade) |
|---|---|---|---|---|---|---|
| Setup WNS at SS | not negative at clk 888.9 ps and lite_clk 1,777.8 ps (1.2 GHz grade: 833.3 and 1,666.7 ps) | +8.6 ps (full_e) | +6.6 ps (full_j) | +9.9 ps (full_q) | +6.1 ps (full_r) | +9.3 ps at 833.3 ps (full_s) |
| Setup WNS, scan shift | not negative at 100 MHz | +5,135.7 ps (full_e) | +5,137.7 ps (full_j) | +5,247.9 ps (full_q) | +5,176.0 ps (full_r) | pass (full_s) |
| Hold WNS at FF | not negative; the block keeps 10 ps | +11.7 ps (full_e) | +6.6 ps (full_j) | +10.1 ps (full_q) | +10.1 ps (full_r) | +11.5 ps (full_s) |
| Port budgets | point 360, map 400, feature 445, AXI4-Lite 890 ps, others half a period | met (full_e); views within 0.6 ps of flat (views_e) | met (full_j); views within 5 ps (views_j) | met (full_q); views within 5 ps (views_base_a) | met (full_r); views within 5 ps (views_eco2_n) | met at the absolute budgets (full_s); rst_n, m_feat_tready and s_axil_ inputs in runs/fast.rst |
| clk insertion and skew at SS | at most 350 and 80 ps | 313.3 and 43.0 ps (full_e) | 314.8 and 45.0 ps (full_j) | 293.5 and 34.6 ps (full_q) | pass (eco2_n) | 304.0 and 36.6 ps (full_s) |
| Stall net setup slack | not negative at SS and FF | +14.8 ps at SS (full_e) | +16.4 ps at SS (full_j) | +13.3 ps at SS (full_q) | pass (eco2_n) | +8.2 ps at SS (full_s) |
| SLVT share | at most 25% | 7.4% (full_e) | 8.2% (full_j) | 5.8% (full_q) | 5.8% (full_r) | 8.4% (full_s) |
| Static IR drop, VDD and VSS (estimate) | at most 2% per rail | 0.87% and 0.76% (full_e) | 0.87% and 0.76% (full_j) | 0.52% and 0.78% (full_q) | 0.52% and 0.78% (full_r) | 0.89% and 0.80% at 4.267 and 6.4 mW per SRAM (full_s) |
| DRC | no class beyond a stock block's | pass, 95 of 475 windows (full_e) | pass (full_j) | pass (full_q) | pass (full_r) | pass (full_s) |
| LVS | pass | pass, traced (full_e) | pass (full_j) | pass (full_q) | pass (full_r) | pass (full_s) |
| Antennas | no violation | not applicable, no rules in the kit (full_e) | not applicable (full_j) | not applicable (full_q) | not applicable (full_r) | not applicable (full_s) |
| Outline | at most 46,172 um² (compact: 38,800 um²) near 1.3:1 | 244.296 x 189.000 um, 46,171.9 um² (full_e) | release 1.1's, frozen (full_j) | 223.128 x 173.880 um, 38,797.5 um² (full_q) | the base's, frozen (full_r) | release 1.1's, 244.296 x 189.000 um (full_s) |
| Utilization | 54% at the start (compact: from its outline) | 54.5% at the start, 58.0% final (full_e) | release 1.1's placement, frozen (full_j) | 69.8% final (full_q) | 69.8% final (full_r) | 55.3% at the start, 60.5% final (full_s) |
| Synthesized cells | planned size 96,000 | 95,633 (full_e) | 96,632 (full_j) | 96,632 (full_q) | 96,817 (full_r) | 98,949 (full_s) |
| Cycles per feature | at most 11 | 7.486 (full_e) | 7.486 (full_j) | 7.486 (full_q) | 7.486 (full_r) | 7.486 (full_s) |
| Power (estimate) | on the sustained workload | 89.1 mW (full_e) | 89.1 mW (full_j) | 89.6 mW (full_q) | 89.6 mW (full_r) | 97.3 mW (full_s) |
| Scan | 8 to 16 chains | 12 chains (full_e) | 12 chains (full_j) | 12 chains (full_q) | pass (eco2_n) | 12 chains (full_s) |
| Equivalence | final netlist equal to the RTL | pass (full_e) | rtl open, whole proof equivalent (full_j) | pass (full_q) | pass (full_r) | pass; final netlist equivalent (full_s) |

## Signed off and open

Only the sign-off command's verdict SIGNOFF PASS is signed off. The runs of
each configuration ended as follows, and every project check passed in each
run.

| Configuration | Verdict | Runs |
|---|---|---|
| yangqin_lom | SIGNOFF PASS | full_e, rebuilt by full_f, full_k, full_o and full_t |
| yangqin_lom_eco1 | SIGNOFF OPEN, rtl open | full_j, rebuilt by full_l, full_m, full_p and full_u |
| yangqin_lom_compact | SIGNOFF PASS | full_q, rebuilt by full_v |
| yangqin_lom_compact_eco2 | SIGNOFF PASS | full_r, rebuilt by full_w |
| yangqin_lom_fast | SIGNOFF PASS | full_s |

Release 1.5's runs were made in one clean clone at 8 threads. `make
signoff` at ebf9dba rebuilt release 1.1 (full_t) and ECO 1 (full_u), while
the compact base's and ECO 2's sign-off runs of that call were killed for
memory and by a full disk. In the same clone, `make signoff-chain-compact`,
`make signoff-compact` and `make signoff-compact-eco2` at later commits that
change none of their inputs gave full_v and full_w, after the spare
insertion's fix had keyed the base anew (134492f), and `make
signoff-chain-fast` gave the grade's full_s. A last `make signoff` at
2d6c7d4 found every level passed with its inputs and every recorded digest
matching. It was therefore not one single `make signoff` from an empty
build.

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
- `fast-mutants`: 29 of the 65 mutants of the 1.2 GHz grade's reset patch
  survive, each visible only under a core reset of one clk edge, which the
  locked testbench never applies and the grade's reset rule excludes
  (run mut_d).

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
| `make ci` | CI (.ci/run): the model's self-check, the release through placement with equivalence, early sign-off and floorplan check, the benches of the release, ECO 1 and ECO 2, the compact base through placement with its spares, and the 1.2 GHz grade's bench and placement with its floorplan check, early sign-off and spare probes; 19 steps in 30 minutes on 8 threads (ci20, beside a layout run in another clone), over the aim of about 25 because the grade's placement and early sign-off add some 9 minutes after the compact base's |
| `make signoff` | release 1.1, ECO 1, the compact base, ECO 2 and the 1.2 GHz grade from a clean checkout to GDS, views, the whole sign-off run, the project's checks (checks/) and the recorded digests, in three chains side by side with at most two sign-off runs at a time; a run that passed is not repeated while its inputs stay the same |
| `make signoff-chain-fast`, `make signoff-fast` | the 1.2 GHz grade's part alone, with and without its digest check; `FAST_SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make fast-place`, `make fast-trial`, `make fast`, `make fast-bench`, `make fast-views-readback` | the grade's placement, its failing endpoints by unit and port group, its layout, its bench on the patched copy, and its views read back |
| `make signoff-release`, `make eco1-signoff`, `make signoff-compact`, `make signoff-compact-eco2` | the same for one configuration; `SIGNOFF_FLAGS`, `ECO1_SIGNOFF_FLAGS`, `COMPACT_SIGNOFF_FLAGS` or `ECO2_SIGNOFF_FLAGS` set to `--record` writes runs/signoff.csv |
| `make gds`, `make eco1`, `make compact`, `make eco2` | the layout of each configuration |
| `make equivalence`, `make equivalence-synth`, `make equivalence-final`, `make eco1-equivalence`, `make eco2-equivalence` | the placed, synthesized and final netlists against the RTL, and each ECO's final netlist against its patched RTL |
| `make views`, `make views-readback` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views/ and their read-back; eco1-, compact- and eco2- forms for the other configurations |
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
