.. ===========================================================================
.. design_review.rst : review findings and their cover
.. ===========================================================================

===============================
Yangqin-LOM design review table
===============================

1. Findings on the plan
=======================

The plan was reviewed against the requirements before design work started.
Each row below gives a failing case, its severity, the fix taken into the
datasheet (or the reason for none) and the testbench run or flow run that
covers it. Testbench runs are named by their plusargs. The state of each cover
is given in section 5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R1
     - A lane with 12 points against an 8-cycle budget raises the stall, and
       the stall also holds that lane's read counter, so the flag never
       clears. A stall from the output buffer held the buffer's read side, so
       it never drained.
     - high
     - The stall holds everything except the work that clears it. A lane
       still reading goes on, and the output buffer goes on draining.
     - ``test=dense`` (every lane over budget, pass length against the
       model) and ``test=map_full`` and ``test=backpressure`` (m_feat_tready
       low across the threshold)
   * - R2
     - The feature store is read in cycle 0 and a stall starts in cycle 1.
       The held request is another address or an idle cycle, so the macro
       model drives another word or X, and the word of cycle 0 is lost.
     - high
     - Each held macro repeats the address of its last request through a
       stall-selected register. The multiplexer is part of the stall path.
     - ``test=dense`` on the RTL and in gate simulation with the kit's SRAM
       model (sign-off check gatesim), and the stall slack report
   * - R3
     - A full map holds 4 points per bucket and a neighbourhood also holds
       the feature's own match, so 4 lanes take 11.1 to 12.0 cycles per
       feature against the goal of 11.
     - high
     - The model measures cycles per feature at LANES 4 and 8 before sizing.
       LANES is the value nearest 48,000 cells among those that meet 11
       cycles.
     - the model's figures in the sizing record and ``test=workload``
       (``FIGURE cycles_per_feature``, a locked goal)
   * - R4
     - The host streams the whole map before draining the feature stream.
       The buffer's stall held map fill, so neither stream completed.
     - medium
     - Map fill is never held by the stall.
     - ``test=map_full`` (map streamed while m_feat_tready is low)
   * - R5
     - A bucket holds points of other voxels with the same hash, so distant
       points complete the five nearest and a saturated residual dominates
       the sums while the word-exact testbench still passes.
     - medium
     - A lane uses a point only if its voxel is the one wanted from that
       bank. A feature with fewer than five usable points is skipped and
       counted.
     - ``test=collide`` (SKIPPED and USED against the model)
   * - R6
     - The sweep's last feature leaves before the selector knows it is the
       last, so TLAST cannot be set. A sweep with no features has no word to
       carry TLAST.
     - medium
     - The output buffer holds back the newest feature until the next one or
       the sweep's end. A sweep without features sends no word and reports
       FEAT_COUNT 0 with SEL_DONE.
     - ``test=select`` (trailing non-feature points, a sweep with no
       features)
   * - R7
     - lite_rst_n arrives half a lite period after a lite edge, which is the
       next clk edge, so a clk register reset by it misses setup.
     - medium
     - lite_rst_n reaches only lite_clk registers. A clk register that a lite
       reset clears takes a copy registered on lite_clk.
     - sign-off timing of lite_rst_n in func mode and ``test=lite_reset``
       (an access in the first cycle after the reset)
   * - R8
     - Eight banks in one north row with 14 um channels leave no room for the
       output buffer, the west column is taller than the core, and the
       feature store's first macro faces the back of the second.
     - medium
     - Two rows of four banks on the north and south edges in facing pairs,
       the feature store pair at the west facing a shared channel, and
       channels that hold cells at least 14 um wide.
     - the floorplan check in CI and the placed layout picture
   * - R9
     - A period of 0.8889 ns is longer than 1/1.125 GHz, and 1.7778 ns
       likewise for lite_clk.
     - low
     - The limits give 0.888888 and 1.777777 ns.
     - sign-off check sdc
   * - R10
     - The cell ceiling of 96,000 is twice the estimate, and the unit
       estimates add up to 52,800.
     - none
     - No change to the design. The 48,000 cells were an estimate, and the
       first synthesis at LANES = 8 (96,094 cells) replaces it: the planned
       size of the level is corrected to 96,000 cells, the figure that the
       sign-off limits hold.
     - the sizing record
   * - R11
     - Goals on the command's clock latency and skew figures were proposed.
     - none
     - No change, because those figures leave out the SRAM clock pins. The
       project's own script measures both over register and macro clock
       pins.
     - the clock tree script (after clock tree synthesis)

2. Findings from a second reading
=================================

A second reading of the plan found the cases below. Each is settled in the
datasheet and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - S1
     - The effect of a reset of one domain on a running phase was open. After
       a lite reset alone an old pass could complete into a freshly reset
       status, and after a core reset alone the host could wait forever for a
       completion. A start written while rst_n is low could be lost.
     - high
     - A lite reset cancels a match pass and lets selection and map fill
       finish. A core reset ends every phase with ERROR. ``s_axil_*`` accepts no
       transfer while the core is in reset, and a start that reaches the core
       in reset is refused with ERROR.
     - ``test=lite_reset`` and ``test=core_reset``
   * - S2
     - Nothing told the block where a sweep ends, so lidars with different
       line counts cut or merged sweeps.
     - high
     - LINES_PER_SWEEP is copied at SEL_START, and the sweep ends with the
       TLAST of that line.
     - ``test=select`` (3 lines, then 5 lines, back to back)
   * - S3
     - During a stall a lane sorts the first point of feature n into its list
       before the merge has taken the list of feature n-1, so n-1 is fitted
       to wrong neighbours.
     - high
     - Each lane has a finished-list register, written when a feature's last
       point has been sorted, even during a stall, and held until the merge
       copies it.
     - ``test=dense`` (every feature stalls at LANES 8)

3. Findings on ECO 1
====================

The plan of ECO 1 (the STALL_CYCLES register of release 1.2, made on the
routed release database) was reviewed in the same way before the patch was
written. Each row gives the failing case, the fix taken into the plan and the
cover.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R12
     - A pass ends with about 3,500 stall cycles and rst_n is then held low.
       The gate's enable (stall copy or clear) stays 0 in reset, so the
       gated flops get no edge and the first read of 0x098 after the reset
       returns about 3,500. Gate simulation from all ones reads 0xFFFFFFFF
       until the first MATCH_START.
     - high
     - The counter's clock gate is enabled by the stall copy, the clear, or
       rst_n low. The rst_n term is timed with the release's worst setup
       path.
     - ``test=core_reset`` (a core reset after a stalled pass and one in
       mid-pass, each read in the first cycle that the port accepts) and the
       sign-off gatesim check from all ones
   * - R13
     - A leaf net of the tree arrives at 270 to 313 ps at SS. A gate there
       driving 32 scan flops adds about 92 ps before wire, so the counter
       flops arrive at 362 ps or later against the 350 ps limit, and skew
       passes 80 ps.
     - high
     - The gate takes an ungated clk net at the depth of the release's own
       gates and drives the flops through a leaf buffer sized so that they
       arrive inside the release's spread with sharp edges, behind a driver
       buffer where no size alone does both.
     - the clock tree check (check-clock-tree) on the ECO layout at SS and
       FF, over every register and macro clock pin
   * - R14
     - The register block's neighbours are lite_clk flops on the one lite_clk
       chain. A lite_clk leaf samples the stall at half rate, a gated clk
       leaf counts only while another unit's gate is open, and stitching
       there mixes clk and lite_clk in one chain.
     - medium
     - The clock net is found by tracing its drivers back to the clk port
       through buffers alone, and the flops join the nearest chain whose
       flops are all clocked by clk.
     - equivalence of the ECO netlist with the patched RTL (equivalence-final),
       the scan check (one clock per chain, every chain shifts its pattern)
       and the exact count against the model in every testbench pass
   * - R15
     - After a pass with 3,500 stall cycles, a selection with m_feat_tready
       low holds the output buffer stall for 500 cycles, and a registered
       copy of the stall OR reads 4,000 although no pass ran. That register
       also hangs a pin on the stall path, which has 14.8 ps of setup slack
       at SS.
     - medium
     - The counter uses its own kept copy of the match stall source
       register, high only in a pass, with no pin on the stall net, and
       named apart from the copies that the stall check counts.
     - ``test=map_full`` (a selection with feature back-pressure after a
       stalled pass, then a read) and the stall slack check (check-stall) on
       the ECO layout
   * - R16
     - The register table's reset values apply at lite_rst_n, and "0 at
       rst_n" there makes a testbench written from the interface expect 0
       after lite_rst_n, while the design keeps the count.
     - low
     - The Reset column reads "." and STALL_CYCLES joins the list of core
       registers cleared by rst_n alone.
     - ``test=lite_reset`` (STALL_CYCLES read before and after lite_rst_n)

4. Findings on the compact derivative
=====================================

The plan of the compact derivative (datasheet, section 15) was reviewed
before its floorplan was written. Each row gives the failing case, the fix
taken into the plan and the cover.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R17
     - At the slot's 38,800 um² and 1.3:1 the core holds at most 37,100
       um². The copy's standard cells with scan take about 15,660 um² and
       the macros 8,427 um², so a 65% rule leaves less than one row, and the
       floorplan check, which counts taps and port buffers, needs a die of
       about 39,060 um² for 65%, over the slot.
     - medium
     - The slot is the requirement. The outline is the largest rectangle
       near 1.3:1 that fits it on the row and site grid, and the starting
       utilization follows (about 65.5% by the floorplan check). The
       release's 54% rule applies to the release alone.
     - the floorplan check's utilization item and the outline's
       derivation on the derivative's placed database in CI, and the goals
       check on die_area_um2 in its whole run, since the early sign-off
       that CI runs leaves the goals check out
   * - R18
     - The derivative's configuration must include a locked limits file of
       its own name. The locked open list's one row ``*`` also lets the
       project list a miss of release 1.1 or ECO 1.
     - medium
     - The derivative's limits (the release's locked limits and the die
       area goal) are locked before the first run. The row ``*`` stays,
       since the release's done criteria ask for SIGNOFF PASS, so a listed
       release miss is still a miss.
     - the sign-off lock check, alone and in the derivative's run, and the
       release's verdict in make signoff
   * - R19
     - The rst_n port path to the transform's issue counter has been the
       worst setup path of every release. A registered local reset in
       rtl/ would move release 1.1's netlist, and one in ECO 1's patch its
       cones and frozen figures, and nothing in make signoff would notice a
       changed release layout.
     - medium
     - A derivative's RTL change is a patch set of its own on top of the
       ECO 1 copy, synthesized apart. make signoff compares the digests of
       release 1.1's and ECO 1's final DEF with recorded ones and fails on
       a difference.
     - the digest comparison (make check-digests), seen to fail once on an
       altered DEF, and ECO 1's frozen figures in the release run

5. Findings on the spare cells and ECO 2
========================================

The plan of the spare cells and of ECO 2 (datasheet, section 16) was
reviewed before the spares were inserted. Each row gives the failing case,
the fix taken into the plan and the cover.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R20
     - Each MAP_DROPPED bit runs about 100 um from the map store to the
       read multiplexer and may lie on M5 or M7. A 16-input OR loads all
       16 nets, the router reroutes a touched net whole, and a tap on an
       M5 wire adds a V4 via, so the held layers change.
     - high
     - The ECO touches only nets wired wholly on M1 to M4 in the base,
       found by query before the spares are chosen. "Not zero" is a clk
       flag on a spare flop beside the map store, set by a drop and
       cleared with the counter, described the same way in the RTL patch,
       with one new net to the register region on M2 to M4.
     - the [frozen] check with M5 to M7 and the vias above M4 held on
       ECO 2's final layout, and the stage's list of touched nets with
       their base layers
   * - R21
     - The register unit is clock-gated. A spare on the leaf of a gate
       enabled by AXI4-Lite writes, used as IRQ_STATUS bit 4, gets no edge
       when the map-done event arrives with no write in progress.
     - medium
     - Spare flops are clocked by the ungated net of their clock, and the
       spare check traces each one's clock pin to its port through buffers
       and inverters alone.
     - the spare check, seen to fail once on a spare flop behind a gate,
       and a bench case with the event on an idle bus
   * - R22
     - The kit has no 2:1 multiplexer, and the mix's counts were off (21
       cells a cluster, not 20).
     - low
     - AO22 stands in for the multiplexer; the plan states 21 cells a
       cluster and a register group of four clusters.
     - the spare check's count, cluster and area figures on the base
   * - R23
     - "When MAP_DONE is set" built as a rising edge misses a second
       dropping fill while MAP_DONE is still set.
     - low
     - MAP_DROP is set by the map-done event itself, whatever IRQ_STATUS
       holds.
     - a bench case with MAP_DONE left set across fills that drop, bit 4
       cleared alone between them
   * - R24
     - A registered count or flag becomes non-zero one clk cycle after the
       last word's drop, when the done event may already have left.
     - medium
     - The drop is seen no later than the done event: the flag is set at
       the clk edge that raises map_done for the last word.
     - a bench case, on RTL and netlists, of a fill whose only dropped
       point is its last word

6. Findings on the 1.2 GHz grade
================================

The plan of the grade (datasheet, section 17) was reviewed before its
first run. Each row gives the failing case, the fix taken into the plan and
the cover.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R25
     - A registered rst_n resets the core one edge late: s_map_tready is
       still high in a fill at the first edge that samples rst_n low, and
       in ECO 2's reset-window replay the map-done event sets MAP_DONE
       alone or with MAP_DROP where the locked bench expects otherwise.
       The AXI4-Lite readies stay high one lite cycle into the reset.
     - high
     - rst_n itself keeps the registers that a port or IRQ_STATUS shows at
       the first reset edge; the rest takes a registered copy and leaves
       reset one clk cycle later, and no ready rises in that cycle. The
       interface specification states the split and the window.
     - the locked benches on the grade's RTL and netlists, a check in the
       grade's RTL that no ready rises in the window, the rst_n port group
       at SS
   * - R26
     - The AXI4-Lite inputs keep 890 ps against a lite_clk 111 ps shorter,
       so release 1.1's +23.6 ps becomes -87.5 ps; m_feat_tready's +21.8
       ps becomes -33.8 ps.
     - high
     - Both groups are judged in the trial at their absolute budgets. The
       read multiplexer is restructured if the trial shows the miss; the
       logic that takes m_feat_tready is reshaped so that it only selects
       prepared outcomes.
     - every port group in the trial and at sign-off, the locked bench's
       read cases
   * - R27
     - A stage between MATCH_START and the lanes moves ECO 1's slot
       schedule, a stage in the power-iteration step costs 6 cycles, and
       the bench fails a pass above 96 cycles over its slot sum.
     - medium
     - No stage ahead of the lanes, at most 16 cycles behind them, the
       map-done event on its edge; each locked case is checked against
       these before an RTL patch.
     - the locked benches on the grade's RTL and netlists, and the record
       of the cycles that each patch adds

7. Findings on ECO 3
====================

The first row is the fault that ECO 3 (datasheet, section 18) removes. The
others are hazards of making it in metal on ECO 2's layout, which the
stage's runs showed (runs/eco3.rst, section 3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R28
     - A CTRL start offered after lite edge L is taken at L+2, the first
       lite_clk edge that samples rst_n low, with rst_n low at clk edges
       L+1 and L+2 only. The write is performed at L+4 and the core samples
       the command at L+5 with rst_n high, so the phase runs after the
       reset and no ERROR is set. Resets of one to four clk edges that
       cover L+2 give the same.
     - high
     - A lite_clk register marks a write whose AW or W was taken at an edge
       that sampled the core reset low; the performed write then leaves the
       command toggles as they are and sets ERROR. Made in metal on ECO 2's
       layout and in the 1.2 GHz grade's RTL. Releases 1.1 to 1.5 keep the
       fault, which the release history states.
     - the start refusal cases of the core_reset run on ECO 3's and the
       grade's copies, and on ECO 2's copy, where they must fail
   * - R29
     - The command toggles are clock-gated, so their D differs from their
       value whenever a w_data bit is set; a start detected from D would set
       ERROR for a marked write to any register. The gate's enable net runs
       on M5, which the ECO must not touch.
     - high
     - The CTRL write is taken from the enable gate's product term, whose
       nets run on M1 to M4, and the start bits from w_data[2:0].
     - the equivalence check of the final netlist against ECO 3's RTL
   * - R30
     - lite_rst_n arrives half a lite period late, and the toggles' D nets
       and the D of IRQ_STATUS bit 3 carry it. rst_n's tap lies by the
       readies, some 80 um from the free lite_clk spare flip-flops, with 136
       ps of slack.
     - medium
     - lite_rst_n and rst_n each enter the last gate before the register
       block's own logic or the new register, and the rst_n tap feeds the
       patch through a buffer beside its driver.
     - sign-off setup at SS, the rst_n and lite_rst_n port groups

8. State of the cover
=====================

The following table gives the last result of each cover, from release 1.1
(commit 9fafbad) for R1 to S3, from release 1.2 (run full_j) for R12 to
R16, and from release 1.3 (the derivative's runs and the rebuilds full_k
and full_l) for R17 to R19, and from release 1.4 (the base's run base_a, ECO 2's
stage eco2_n, its bench run eco2_bench_a and the release run full_r) for R20 to R24, and from release 1.5 (the trial trial_a and the grade's run full_s) for R25 to R27, and from release 1.6 (ECO 3's stage eco3_e, the bench runs start_a and start_b and the sign-off runs r16_eco3 and r16b_fast) for R28 to R30. The testbench runs are those of the sign-off bench check of
the whole run full_e (12 of 12 runs passed); the layout checks ran on the
layout of full_e; the model figures come from
``python3 model/lom_model.py cycles tests/cases/workload``.

=====  ===============================================  ===================================================
Row    Cover run                                        Result
=====  ===============================================  ===================================================
R1     test=dense, test=map_full, test=backpressure     pass (full_e)
R2     test=dense on the RTL                            pass (full_e)
R2     test=dense in gate simulation                    pass on the synthesized netlist of b1e537b, two-state,
                                                        macro 1's held read not reached (run gatesim_dense);
                                                        sign-off gatesim, 24 of 24 items (full_e)
R2     stall slack report (check-stall)                 pass: held requests setup +127.9 ps, hold +128.8 ps
                                                        at SS; +462.7 ps, +34.9 ps at FF (full_e)
R3     model figures, test=workload                     pass: model 12.90 at LANES 4 and 7.41 at LANES 8,
                                                        testbench 7.486 at LANES 8 (goal 11, full_e)
R4     test=map_full                                    pass (full_e)
R5     test=collide                                     pass (full_e)
R6     test=select                                      pass (full_e)
R7     test=lite_reset                                  pass (full_e)
R7     sign-off timing of lite_rst_n                    pass: input group lite_rst_n setup +254.0 ps at SS
                                                        in the flat views (views_e); sign-off slack passes
R8     floorplan check, routed picture                  pass, 22 of 22 items (full_e); doc/images/routed.png
R9     sign-off check sdc                               pass, 21 of 21 items (full_e)
R10    the sizing record                                recorded in runs/synthesis_sizing.rst; the planned
                                                        size is 96,000 cells (datasheet, section 9); size
                                                        check pass, 95,417 cells (full_e)
R11    the clock tree script (check-clock-tree)         pass: clk 313.3 ps / 43.0 ps at SS, lite_clk
                                                        293.4 ps / 6.7 ps (full_e)
S1     test=lite_reset, test=core_reset                 pass (full_e)
S2     test=select                                      pass (full_e)
S3     test=dense                                       pass (full_e)
S3     stall_lane0 of the match unit harness, LANES 4   pass
R12    test=core_reset, sign-off gatesim                pass: 16 of 16 bench items, gatesim 24 of 24
                                                        from random starts and all ones (full_j)
R13    check-clock-tree, sign-off clocks                pass: clk 314.8 ps / 45.0 ps at SS, 206.4 ps /
                                                        29.6 ps at FF, counter flops at 292 to 295 ps
                                                        inside the release's 287 to 316 ps (stage
                                                        estimate); clocks 16 of 16 (full_j)
R14    make eco1-equivalence, check-scan, every bench pass  pass: equivalent, 12 chains of one clock each,
                                                        exact count in every pass (full_j)
R15    test=map_full, check-stall                       pass: stall setup +16.4 ps at SS (full_j)
R16    test=lite_reset                                  pass, with the exact count at a cancel in the
                                                        middle of a stall (full_j)
R17    floorplan check and outline (CI), goals          pass: utilization 65.4% at the start against the
                                                        derivation's 65.5% (22 of 22 items, compact_b and
                                                        ci16); outline equal to the derivation, 38,797.5
                                                        um² in the slot (ci16). The early sign-off that CI
                                                        runs leaves the goals check out; the die area goal
                                                        passes in the whole run (full_n)
R18    signoff lock, lock in the derivative's run       pass: lock 3 of 3 items (full_n); the
                                                        release's verdict SIGNOFF PASS (full_k)
R19    make check-digests                               pass on both rebuilt final DEF (full_m);
                                                        fails on a DEF with one line added (digest_probe);
                                                        ECO 1's frozen figures as in full_j (full_l)
R20    [frozen] with M5 to M7 and V4 to V6 held on      pass: 13 of 13 items, 0 cells added, removed,
       ECO 2's layout; the stage's touched nets         resized or moved, 63 nets rerouted (full_r); every
                                                        touched net on M1 to M4 before and after (eco2_n,
                                                        runs/eco2.rst, section 4)
R21    spare check, spare clocks; bench case of the     pass: 154 of 154 spare flops on their port through
       event on an idle bus                             buffers (base_a, eco2_n); fails on a spare flop
                                                        behind clockgate$_100 (compact-spares-probes);
                                                        idle-bus case passes (eco2_bench_a)
R22    spare check, count, clusters and area            pass: 77 clusters of 21 cells, 202.2 um² (base_a)
R23    bench case, MAP_DONE left set across fills       pass: four fills, bit 4 cleared alone between them
                                                        (eco2_bench_a)
R24    bench case, only the last word dropped           pass on the RTL (eco2_bench_a, full_r bench); on
                                                        the netlists, gatesim 24 of 24 items (full_r)
R25    locked benches, the window check, rst_n group    pass: bench 16 of 16 and gatesim 24 of 24
                                                        (full_s); the window check fails a copy whose
                                                        s_map_tready rises in the window (win_fail_a) and
                                                        two whose AXI4-Lite hold lacks the copy (mutants
                                                        57 and 58); rst_n +6.7 ps at SS (full_s)
R26    port groups in the trial and at sign-off         trial_a: s_axil_ +202.3 ps at placement, so the
                                                        read multiplexer was not changed; m_feat_tready
                                                        -23.2 ps after the tree. full_s: s_axil_ +12.5
                                                        ps, m_feat_tready +8.2 ps at SS
R27    locked benches, cycles of each patch             pass: no stage added in the grade, 7.486 cycles
                                                        per feature (full_s); a fit patch of 9 cycles
                                                        (PASS_CYCLES up to 89 over the slot sum) passed
                                                        the benches and was taken out (runs/fast.rst)
R28    start refusal cases of the core_reset run        pass: 27 of 27 starts refused on ECO 3's and the
                                                        grade's copies (start_b; bench 16 of 16 in
                                                        r16_eco3 and r16b_fast); fail on ECO 2's copy with
                                                        one message for each case (start_a)
R29    equivalence of ECO 3's final netlist             pass: equivalent (eco3_eq_b, and in r16_eco3's
                                                        project checks); fails on eco3_d, whose plan left
                                                        the ID unchanged (eco3_eq_a)
R30    sign-off setup at SS, the stage's worst paths    pass: slack 36 of 36 items, setup +6.1 ps on ECO
                                                        2's unchanged worst path (r16_eco3); no new path
                                                        among the three worst of each group (eco3_e)
=====  ===============================================  ===================================================
