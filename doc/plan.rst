.. ===========================================================================
.. plan.rst : Yangqin-LOM block specification
.. ===========================================================================

============================================
Yangqin-LOM lidar odometry engine datasheet
============================================

1. Overview
===========

Yangqin-LOM is the lidar feature-matching odometry engine of the vehicle SLAM
SoC. It is one flat ASAP7 hard macro, ``yangqin_lom``, timed at 1.125 GHz at
the SS corner (0.63 V, 100 C) with 5% OCV and checked for hold at FF. It holds
ten SRAM macros and about 96,000 standard cells (the planned size of the
level, see section 9). The SoC has one instance, shared by every lidar of the
vehicle.

The block works in three phases that the host starts over AXI4-Lite.

- Selection: one sweep of lidar points arrives on the point stream, one point
  per cycle. The selector writes up to 1,024 edge and plane features into the
  feature store and copies them to the feature stream.
- Map fill: the host streams the previous sweep's features, already in the map
  frame, into the eight map banks.
- Match pass: every stored feature is transformed by the current pose, its
  2x2x2 voxel neighbourhood is searched for the five nearest map points of its
  own type, a line or plane is fitted, and the residual and Jacobian row are
  added into JᵀJ and Jᵀr. The host reads the sums, solves the
  Levenberg-Marquardt step, writes the next pose and starts another pass.

Selection and map fill use different memories and may run at the same time. A
match pass excludes both. Configuration and pose are copied into core
registers when a phase starts, so a register write during a phase takes effect
at the next start.

Ports and registers are specified in the interface document (Yangqin-LOM
interface specification). This document fixes the arithmetic, the phases, the
throughput and the physical plan.

2. Parameters
=============

The following table lists the sizing parameters of the RTL.

=================  =======  ====================================================
Name               Value    Meaning
=================  =======  ====================================================
LANES              8        search lanes; 4 and 8 are built, section 9 fixes it
ISSUE              32/LANES cycles between two features in a match pass
BANKS              8        map banks, 32 buckets of 8 slots each
FEATURES           1,024    feature store capacity
POWER_ITERATIONS   6        fixed iteration count of the fit
OUTBUF_DEPTH       16       feature output buffer entries
SCAN_CHAINS        12       scan_in and scan_out width
=================  =======  ====================================================

3. Number formats and rounding
==============================

Positions and translation are 16-bit two's complement at 1 cm. Range is
unsigned 16-bit at 1 cm. Rotation entries are Q2.14 (16-bit, 16384 is 1.0).
Unit vectors are Q1.14.

Every narrowing is rounded with ``rnd`` and then saturated with ``satN``.
The model and the RTL use exactly these definitions. Each RTL unit that
narrows computes them in its own logic. The module ``lom_round`` computes
``satN(rnd(v, s))`` at its ports, but no unit of the block instantiates it.

- ``rnd(v, s)`` for ``s >= 1`` rounds ``v / 2^s`` to nearest with ties away
  from zero: ``(v + 2^(s-1)) >> s`` for ``v >= 0`` and
  ``-((-v + 2^(s-1)) >> s)`` for ``v < 0``. ``rnd(v, 0) = v``.
- ``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``.
- ``bitlen(m)`` for ``m >= 0`` is the number of significant bits
  (``bitlen(0) = 0``).
- ``norm11(w)`` scales an integer 3-vector so that its largest magnitude lies
  in ``[2^10, 2^11]``. With ``L = bitlen(max |w_a|)``: if ``L = 0`` the result
  is zero; if ``L > 11`` each component is ``rnd(w_a, L - 11)``; otherwise
  each is ``w_a << (11 - L)``. The result fits 13-bit signed.

All intermediate sums are exact. A width given below is large enough for every
input, so no other wrap or saturation happens.

4. Feature selection
====================

4.1 Window and curvature
------------------------

The selector counts points within the current scan line, from index 0. A point
``j`` is a candidate when points ``j - 5`` to ``j + 5`` all belong to its line
and none of the eleven has range 0. The first five and last five points of a
line are never candidates. The curvature is

``c = | (r[j-5] + ... + r[j-1] + r[j+1] + ... + r[j+5]) - 10 * r[j] |``

which is below 2^20. The point is an edge when ``256 * c > EDGE_THR * r[j]``,
and otherwise a plane when ``256 * c < PLANE_THR * r[j]``. Both thresholds are
16-bit unsigned registers.

4.2 Caps and spacing
--------------------

A candidate that is an edge or a plane is selected unless one of these holds:

- the line already has LINE_CAP features,
- the sweep already has 1,024 features,
- one of the previous MIN_GAP points of the line was selected.

Points are decided in their order on the stream. Only a selected point counts
for MIN_GAP.

4.3 Feature word
----------------

A feature keeps the point's x, y and z. Bits 63:48 hold the attributes: bit
63 is the type (1 for an edge, 0 for a plane) and bits 62:48 hold
``min(c, 32767)``. Map words use the same format, so the host can send back as
map what it received as features. Only bit 63 is read from a map word.

4.4 End of a sweep
------------------

LINES_PER_SWEEP is copied at SEL_START. Lines are counted by TLAST. The sweep
ends with the TLAST of the line whose number equals that copy. After that point
s_pt_tready stays low until the next SEL_START. Two different line counts can
follow each other with no other action than writing the register before the
start.

The feature output buffer holds back the newest feature until the next feature
is selected or the sweep ends. The sweep's last feature then leaves with TLAST
set. A sweep without features sends no word on the feature stream and reports
FEAT_COUNT = 0 with SEL_DONE. Selection is done, and SEL_DONE raised, when the
sweep's last point has passed the selector, every feature is written to the
store and the last one has entered the output buffer. Draining the feature
stream is not part of the phase.

4.5 Feature store
-----------------

Feature ``k`` is stored in macro ``k[9]`` at address ``k[8:1]``, in bits 63:0
when ``k`` is even and bits 127:64 when it is odd. A word is written once both
halves are known, or at the end of the sweep with the odd half zero. The store
keeps the last completed sweep for later match passes. A new SEL_START
overwrites it.

5. Map
======

5.1 Voxels and banks
--------------------

VOXEL_SHIFT (``S``, 2 to 10) is copied at MAP_START and at MATCH_START. A
point's voxel is ``(x >>> S, y >>> S, z >>> S)``, with an arithmetic shift. The
bank is ``vx[0] + 2 * vy[0] + 4 * vz[0]``. The bucket within the bank is

``bucket = a ^ rotl5(b, 1) ^ rotl5(c, 2)``

where ``a``, ``b`` and ``c`` are bits 5:1 of ``vx``, ``vy`` and ``vz`` and
``rotl5`` rotates a 5-bit value left. A bucket holds up to eight points, in
slots 0 to 7, at bank address ``bucket * 8 + slot``.

5.2 Map fill
------------

MAP_START clears every bucket count and MAP_COUNT and MAP_DROPPED. Map words
are then taken, one per cycle, until a word with TLAST. Each goes into the next
free slot of its bucket. A point for a full bucket is dropped and counted in
MAP_DROPPED. Map fill is never held by the stall (section 7), so a host that
streams the map before draining the feature stream cannot deadlock the block.

6. Match pass
=============

6.1 Transform and neighbourhood
-------------------------------

Features ``0`` to ``FEAT_COUNT - 1`` are read from the store in order. For a
feature ``p`` and pose ``R``, ``t`` (copied at MATCH_START):

- ``h_a = rnd(R_a0 * p_x + R_a1 * p_y + R_a2 * p_z, 14)`` (19-bit signed),
- ``q_a = sat16(h_a + t_a)``.

The neighbourhood's low corner on each axis is
``v0_a = (q_a - 2^(S-1)) >>> S``, computed on 17 bits. For bank ``b`` with
parity bits ``(bx, by, bz)`` the wanted voxel on axis ``a`` is ``v0_a`` when
``v0_a[0]`` equals the bank's bit and ``v0_a + 1`` otherwise. Each bank
therefore holds exactly one bucket of the neighbourhood, found by the hash of
its wanted voxel.

6.2 Search
----------

Lane ``k`` serves banks ``k * 8 / LANES`` onwards, ``8 / LANES`` banks in bank
order. It reads every occupied slot of its buckets, one slot per cycle. A map
point ``m`` is usable when its type equals the feature's and its voxel is the
bank's wanted voxel. Its distance is
``d = (m_x - q_x)^2 + (m_y - q_y)^2 + (m_z - q_z)^2``, below 2^23 for every
usable point. The five nearest usable points over all banks are kept, ordered
by ``(d, bank, slot)``, so that they are unique. ``U`` counts usable points.

6.3 Fit
-------

The fit takes the five points ``m_0`` to ``m_4`` in that order.

A feature is skipped, and counted in SKIPPED, when ``U < 5``, when
``d(m_4) > MAX_DIST2``, or when one of the degenerate cases below occurs.
Otherwise it is counted in USED and added to the sums.

1. Local coordinates: ``u_i = sat12(m_i - q)``, ``s = u_0 + ... + u_4``.
2. Scaled covariance (25 times the covariance):
   ``A_ab = 5 * sum_i u_ia * u_ib - s_a * s_b``. ``A``, ``M`` and ``T`` fit
   32-bit signed.
3. Matrix: ``M = A`` for an edge, ``M = trace(A) * I - A`` for a plane.
4. ``T = trace(M)``. ``T = 0`` is degenerate. With ``L = bitlen(T)``,
   ``N_ab = rnd(M_ab, L - 11)`` when ``L > 11``, else ``M_ab << (11 - L)``
   (13-bit signed).
5. Start vector: ``v = norm11(column j of N)`` where ``j`` is the index of the
   largest diagonal entry, the lowest on ties.
6. POWER_ITERATIONS times: ``v = norm11(N * v)``. A zero ``v`` is degenerate.
7. ``n = unit(v)``.
8. Plane: ``nu = n``. Edge: ``W = -s``, ``P = rnd(W . n, 14)``,
   ``G_a = W_a * 2^14 - P * n_a``, ``nu = unit(G)``. A zero ``G`` is
   degenerate.
9. Residual, LSB 1/16 cm: ``r = sat16(rnd(-(nu . s) * 13107, 26))``.
10. Jacobian row: ``J_0..2 = sat16(rnd(h x nu, 14))`` (LSB 1 cm) and
    ``J_3..5 = nu`` (Q1.14), where ``h x nu`` is the cross product
    ``(h_y nu_z - h_z nu_y, h_z nu_x - h_x nu_z, h_x nu_y - h_y nu_x)``.

``unit(x)`` returns a Q1.14 unit vector along an integer 3-vector ``x``, or
zero for a zero ``x``:

- ``a = norm11(x)``, ``e = sum a_a^2`` (between 2^20 and 3 * 2^22),
- ``z = 20`` when ``e < 2^22``, else ``z = 22``; ``i = e >> (z - 6)`` (64 to
  255),
- ``RSQ[i] = round(2^19 / sqrt(i + 0.5))``, a table of 192 16-bit entries,
  which is the integer ``y`` with
  ``(2y - 1)^2 (2i + 1) <= 2^41 < (2y + 1)^2 (2i + 1)``,
- ``unit_a = rnd(a_a * RSQ[i], 12 + (z - 20) / 2)``.

The table's step limits the length error of ``nu`` to about 0.4%.

6.4 Accumulation
----------------

The accumulator holds 21 JᵀJ sums ``JTJ[ab]`` for ``a <= b`` (in the order
(0,0), (0,1) ... (0,5), (1,1) ... (5,5)) and six Jᵀr sums ``JTR[a]``, each 48-bit
two's complement. A used feature adds the exact 32-bit products
``J_a * J_b`` and ``J_a * r``. With at most 1,024 features and products below
2^31 in magnitude, a sum stays below 2^41 and never wraps. MATCH_START clears
the sums, USED and SKIPPED.

6.5 Match-pass timing
---------------------

The cycle figures of this section are at LANES = 8, and LANES = 4's are
given where they differ. A feature is issued every ISSUE cycles. Lane ``k``
needs ``c_k`` cycles, the sum of the counts of its buckets. A feature
therefore takes ``max(ISSUE, max_k c_k)`` cycles. PASS_CYCLES counts from
the clk cycle after MATCH_START is taken to the cycle in which the pass
ends, and equals the sum of those slot lengths plus the pipeline latency of
the RTL. The testbench accepts PASS_CYCLES in ``[sum, sum + 96]``.

The match stall source is high in the cycles of a slot after its first ISSUE
cycles, so a feature stalls for ``max(ISSUE, max_k c_k) - ISSUE`` cycles and a
feature whose lanes all fit in ISSUE cycles never stalls. STALL_CYCLES
(release 1.2) is exactly the sum of these stall lengths over the features of
the pass, which is the slot sum less ``ISSUE * FEAT_COUNT``. The pipeline
latency, which PASS_CYCLES adds to the slot sum, never enters it. That
latency is not one fixed number: PASS_CYCLES exceeds the slot sum by 23
cycles in a pass with no feature (24 at LANES = 4) and by 75 to 80 cycles in
the testbench's other cases.

Only the features' own slots can stall. Counting from the first cycle that
PASS_CYCLES counts as cycle 0, the first feature's slot begins in cycle 8, so
the earliest stall cycle is cycle ``8 + ISSUE`` (cycle 12, or 16 at
LANES = 4), and the last stall cycle is the last cycle of the last
feature's slot, cycle ``slot sum + 7``. The pass then ends with no further
stall cycle. The output buffer stall of section 7 is never counted.

7. Stall
========

The stall is zero-cycle and has no skid buffers. It is the OR of registered
sources:

- one flag per lane, set while the lane's read count for the current feature
  exceeds what remains of its ISSUE-cycle budget,
- one flag of the feature output buffer, set while selection is active and the
  registered fill level is at or above OUTBUF_DEPTH - 6.

Each source register is duplicated for every floorplan region that uses it,
kept through synthesis, and ORed locally, so that no stall net crosses the die.

The stall holds, in the same cycle, every pipeline register (through its clock
gate's enable), every SRAM request and every accumulator of the selection and
match pipelines, except the work that clears it:

- a lane that is still reading its current feature keeps reading, computing
  distances and sorting;
- a lane that finishes a feature during a stall moves its sorted list into its
  finished-list register, which holds it until the merge takes it;
- the feature output buffer keeps draining to the feature stream;
- map fill is never held.

During a stall each held SRAM is driven with its last issued request through a
stall-selected register, so that the word on its output is read again and
survives the stall. That multiplexer belongs to the stall path in timing
reports. The output buffer has room for every feature that can be produced
after its level reaches the threshold, plus the feature held back for TLAST.

8. Phases and resets
====================

8.1 Commands
------------

CTRL starts a phase. A start reaches the core one clk cycle after the lite
cycle in which its write is performed. The core refuses it, and raises
ERROR, when a conflicting phase is busy (SEL_START while selection or a
match pass runs, MAP_START while map fill or a match pass runs, MATCH_START
while any phase runs) or when rst_n is low at that clk edge. A start whose
AW or W is accepted at the first lite_clk edge that samples rst_n low is
refused with ERROR by the register block, in the lite cycle in which its
write is performed, however short the reset (ECO 3, section 18). A start
whose AW and W are both accepted before that edge reaches the core as any
other, and runs if rst_n is high again by then. No start that meets a core
reset is lost. The interface specification states the timing and the rule
of the earlier releases (Yangqin-LOM interface specification, sections 3
and 8).

8.2 Resets
----------

``rst_n`` and ``lite_rst_n`` are synchronous and active low. The following
table gives what each reset does when asserted alone.

==============  ==========================================  =====================================
Reset           Effect                                      Phase in progress
==============  ==========================================  =====================================
rst_n           pipelines, output buffer, bucket counts,    every phase ends; the register block
                accumulators, counters and the feature      sets ERROR for each phase that was
                stream are cleared; configuration and       busy; s_axil_ accepts no transfer
                pose are kept                               while the core is in reset
lite_rst_n      registers return to reset values,           a match pass is cancelled with no
                IRQ_STATUS cleared, irq low                 done; selection and map fill run to
                                                            the end and then raise their done
==============  ==========================================  =====================================

While either reset is asserted, the ports behind it accept no transfer: s_pt_,
s_map_ and m_feat_ are idle while rst_n is low, and s_axil_ while lite_rst_n is
low. lite_rst_n reaches only lite_clk registers. A clk register that a lite
reset clears takes a copy of it registered on lite_clk, one lite cycle later.
The AXI4-Lite readies rise at the first lite_clk edge that samples the reset
high (interface specification, section 3), and s_pt_tready and s_map_tready
only once their phase has started.

9. Sizing and throughput
========================

A lane reads one point per cycle, so a feature takes ISSUE cycles plus the
excess of the largest lane count over ISSUE. The sustained workload is a
synthetic sweep generated by the reference model: 16 scan lines of 1,024
points of a street scene, up to 1,024 features, and a full map from the
previous sweep displaced by a small pose change. Its cycles per feature is
printed by the testbench as ``FIGURE cycles_per_feature``, PASS_CYCLES over
FEAT_COUNT.

The choice of LANES and the cell counts of the first synthesis are recorded
in the run records (runs/). LANES is the value nearest 48,000 cells among those
whose model figure meets 11 cycles per feature. The model gives 12.90 cycles
per feature at LANES = 4 and 7.41 at LANES = 8 on the sustained workload, and
LANES = 2 issues a feature only every 16 cycles. LANES = 8 is therefore the
only value that meets the target. The specification's 48,000 placed cells
was an estimate made before LANES was chosen. The first synthesis of the whole
RTL at LANES = 8 gave 96,094 cells (96,346 in the sizing record's earlier
build, against 82,355 at LANES = 4), so the planned size of the level is
corrected to that figure: the sign-off limits hold 96,000 cells as the
block's planned size, and the design is neither padded nor cut to meet the
earlier estimate.

10. Clocks
==========

The following table gives the clocks.

==========  ======================  ===========  ==========
Port        Function                Functional   Scan shift
==========  ======================  ===========  ==========
clk         core clock              888.888 ps   10 ns
lite_clk    AXI4-Lite clock         1777.777 ps  10 ns
==========  ======================  ===========  ==========

lite_clk is clk divided by two upstream, with rising edges aligned, so every
crossing is synchronous and timed by STA. There are no synchronizers. Signals
from the core to the register block are levels or toggles, since a
single-cycle clk pulse can fall between two lite_clk edges. Commands from the
register block are toggles, which the core samples once per clk cycle.

Uncertainty is 27 ps for setup and 8 ps for hold, with 5% derates early and
late. Both clocks enter at the southwest corner. Insertion delay is at most
350 ps and skew at most 80 ps over every register and macro clock pin.

11. Floorplan
=============

The outline is a rectangle near 1.3:1, sized from 54% starting utilization of
the first synthesis. Signals use M1 to M7. M8 and M9 carry the SoC grid.

The map banks form two rows of four along the north and south edges, east of
the feature store. Each pair is mirrored so that both pin edges face one
channel, with the pair's lanes at its mouth. A channel that holds cells is at
least 14 um wide. The two feature store macros stand at the west, centred
vertically, mirrored to face one shared channel. The transform, broadcast,
stall OR and merge take the centre, the fit and accumulator the east, and the
registers the southeast next to the AXI4-Lite pins.

Pins: s_pt_ on the west edge; s_map_ and m_feat_ on the north edge; s_axil_,
irq and scan on the south edge; clocks and resets at the southwest corner.

12. Power grid and IR drop
==========================

The grid has M1 and M2 rails and straps on M5, M6 and M7, with M5 straps over
the macros to reach their M4 pins. The block's supply pins are its M7 straps.
The following table gives the straps.

=====  ========  =========  ==========================================
Layer  Width     Pitch      Arrangement
=====  ========  =========  ==========================================
M5     0.12 um   2.16 um    a VDD and a VSS strap side by side
M6     0.288 um  2.16 um    a VDD and a VSS strap side by side
M7     0.544 um  2.7 um     VSS, VDD and VSS, 60% of the layer
=====  ========  =========  ==========================================

VSS takes two of every three M7 straps, because the assumed SoC straps below
leave its southern strip the longest one without a feed.

Static drop is at most 2% per rail, with 4 mW per 256x64 macro and 6 mW per
256x128 macro. The standard-cell power is taken from the activity of the
sustained workload on the final netlist, in each phase from the CTRL write
that starts it to its interrupt, and the limit holds in every phase.

The SoC grid above the block is not yet known. The IR analysis assumes SoC M8
straps of each rail at a pitch of 43.2 um, with VDD half a
pitch above the core's lower edge and VSS half way between. It feeds the block
where these straps cross its M7 straps of the same net. The drop in M8 and M9
is the SoC's share of the budget and is not counted in the block's 2%.

13. Outline and RTL freeze
==========================

The outline was sized from the first synthesis of the whole RTL at
LANES = 8 (96,094 cells, 15,507 um² of standard cells with scan flops and
8,427 um² of SRAM macros) at 54% starting utilization and about 1.3:1. It is
frozen together with the RTL. The following table gives it.

======  ===================  ===========
Item    Size (um)            Area (um²)
======  ===================  ===========
Die     244.296 x 189.000    46,172
Core    239.976 x 184.680    44,319
======  ===================  ===========

The core lies 2.16 um inside the die on every side. The RTL is frozen with
the outline. A later change to the RTL must name, in its commit message, the
report, review finding or failing test that calls for it.

14. Revisions
=============

Release 1.1 (commit 9fafbad) is the frozen base of every later revision. Its
RTL, constraints and layout scripts are kept as they are, so that make
rebuilds its database byte for byte. A later functional change is made as an
ECO on that routed database, and its RTL, testbench and model changes are
patches that make applies to a copy of the release sources. The following
table gives the revisions.

============  ==============================  ==========================================
Release       Change                          Registers
============  ==============================  ==========================================
1.1           frozen base                     as the interface specification, without
                                              STALL_CYCLES (0x098 reads 0)
1.2           ECO 1, the stall cycle count    STALL_CYCLES at 0x098
1.3           compact derivative (section     as release 1.2
              15), laid out anew in a
              smaller SoC slot
1.4           ECO 2, the MAP_DROP interrupt   ID 0x4C4F4D02, bit 4 of IRQ_STATUS and
              (section 16), a metal-only      IRQ_ENABLE
              change of the compact base
              with spare cells
1.5           the 1.2 GHz grade (section      as release 1.4
              17), laid out anew in the
              release's outline
1.6           ECO 3, the start refusal        ID 0x4C4F4D03, a start accepted at the
              (section 18), a metal-only      first lite_clk edge of a core reset is
              change of ECO 2's layout of     refused with ERROR
              the compact derivative; the
              1.2 GHz grade laid out again
              with it
============  ==============================  ==========================================

14.1 ECO 1
----------

The counter sits beside PASS_CYCLES in the control unit and reads through the
existing read multiplexer. It counts from its own kept copy of the match
stall source register, with the same next-state term as the lane sources,
so it puts no pin on the stall net. Its 32 flops are clocked by one clock
gate, enabled by the copy while the match pass is busy, by the clear
(MATCH_START taken) or by rst_n low, so that the synchronous reset reaches
the flops while no stall is seen. The busy term leaves out the cycle after
lite_rst_n cancels a pass, in which the copy still holds the last stall
decision. The gate is tapped from an ungated clk net at the depth of the
release's own gates and drives the flops through one leaf buffer, with a
driver buffer ahead of it that delays them into the release's clk spread.

The patch netlist is what the resynthesized copy adds or changes against the
release's synthesis. The following table gives it, from the ECO stage's
patch summary.

=====================================  ======
Item                                   Count
=====================================  ======
added flops (STALL_CYCLES, the copy)   33
added clock gate                       1
changed flops (read data register)     32
cells of the copied cones              1,125
cells of the patch                     1,159
nets of the patch                      2,783
release cells left dead and removed    827
=====================================  ======

The ECO's own targets bound the frozen figures of its sign-off: no release
cell moved, at most 1,400 cells added (the patch and a fifth more for the
buffers of isolation and repair), and at most 6,000 nets routed again (the
patch's nets, and the nets of up to 800 cells that the repair on the
extracted layout resizes).

15. Compact derivative
======================

The compact derivative is the function of release 1.2 in the slot of a second
SoC floorplan, which holds a die of at most 38,800 um² near 1.3:1. It has the
ports, clocks, corners, modes, port budgets and limits of the release. It is
laid out anew from the netlist that make synthesizes for ECO 1 (the patched
copy of the release sources), by the release's stage scripts with a flow
configuration of its own (configuration ``yangqin_lom_compact``, macro name
``yangqin_lom``). Only the outline differs, and the floorplan follows from it.
The release's 54% outline rule of section 13 applies to the release alone.

15.1 Outline
------------

The outline is the largest rectangle near 1.3:1 that fits the slot on the
row and site grid, with the core 2.16 um inside the die. As in the release,
the core width is a whole number of four-site steps (0.216 um) and the core
height a whole number of 2.16 um steps plus 1.08 um, so that both bank rows
are flush with the core edges with their pins on M4 tracks. For each such
height the widest core that fits the slot is taken, and of those the one
whose core aspect is nearest 1.3. The following table gives the candidates
next to it, from the derivation script of the derivative's flow
(flow/compact/outline.py).

=======================  ========  ===========  =======================  ===========
Core (um)                Aspect    Core (um²)   Die (um)                 Die (um²)
=======================  ========  ===========  =======================  ===========
224.424 x 165.240        1.358     37,083.8     228.744 x 169.560        38,785.8
221.616 x 167.400        1.324     37,098.5     225.936 x 171.720        38,797.7
**218.808 x 169.560**    1.290     37,101.1     **223.128 x 173.880**    38,797.5
216.000 x 171.720        1.258     37,091.5     220.320 x 176.040        38,785.1
=======================  ========  ===========  =======================  ===========

The die is 223.128 x 173.880 um (38,797.5 um²), 2.5 um² inside the slot. The
starting utilization follows from it: the floorplan check measures 65.4%
after the scan swap, taps and port buffers included (run compact_b), against
54.5% in the release. Placement brings it to 66.9%, and the clock tree and
repair to about 71%.

15.2 Macros and regions
-----------------------

The macros keep the release's topology, since the data flow is unchanged.
They take 142.4 of the core's 218.8 um of width, against 154.2 of 240.0 um in
the release, so the bank rows and the feature store column are sized first,
with every channel that holds cells at the 14 um minimum. The following table
gives the macro columns and rows.

=========================  =========================  ============================================
Item                       Position (um)              Size
=========================  =========================  ============================================
west column                x 2.160 to 16.200          14.04 um, the selector rows at the ``s_pt_`` pins
feature store column       x 16.200 to 63.646         two 16.72 x 84 um macros, 14.006 um channel
                           y 43.200 to 127.200        centred within 1.74 um of the core
south bank row             x 63.646 to 158.578        four 16.72 x 42 um banks, flush with the core
                           y 2.160 to 44.160          edge, two channels of 14.03 um
north bank row             x 63.646 to 158.578        as the south row
                           y 129.600 to 171.600
centre                     between the rows           85.44 um high
east column                x 158.578 to 220.968       62.39 um
=========================  =========================  ============================================

The following table gives each region's free area (outside the macros and
their 1 um halos) against the standard-cell area that placement put there,
from the placed database of run compact_b and of release 1.1 (flow report
of flow/compact/plan_figures.py). The feature store region covers the
column's full height, with the rows above and below the macros.

=================  ==========  ==========  =======  ==========  ==========  =======
Region             Free (um²)  Cells       Density  Release     Release     Release
                               (um²)                free (um²)  cells       density
=================  ==========  ==========  =======  ==========  ==========  =======
west column        2,295       1,209       53%      3,235       1,184       37%
feature store      4,911       2,992       61%      6,356       2,902       46%
bank channels (4)  2,023       1,104       55%      2,687       1,110       41%
centre             7,881       4,832       61%      10,107      5,050       50%
east column        10,493      6,270       60%      12,433      5,931       48%
total              27,603      16,407      59%      34,819      16,176      46%
=================  ==========  ==========  =======  ==========  ==========  =======

Every region keeps room at about 60%, and none is over the core's mean by
more than two points, so the placer spreads the logic as in the release
rather than packing one region.

15.3 Pins
---------

The pins stand on the release's edges in the release's order along each
edge, each group inside the same fraction of its edge's length as in the
release, where the pin placer puts it next to its logic. The following
table gives the signal pins of each edge against its length, from run
compact_b.

=====  ==========  ====  ===========  ======================
Edge   Length      Pins  um per pin   Release (um per pin)
=====  ==========  ====  ===========  ======================
west   173.880 um  67    2.60         2.82
north  223.128 um  134   1.67         1.82
south  223.128 um  136   1.64         1.80
east   173.880 um  0     .            .
=====  ==========  ====  ===========  ======================

Pins are placed on M4 and M5 at least two tracks apart, so every edge holds
more than ten times its pins.

15.4 Clock tree, grid and scan
------------------------------

The clock trunk runs from the clk port at the southwest corner up to the
centre of the smaller core (112, 87 um), through a midpoint at (60, 44 um).
The tree, insertion and skew limits, the power grid's straps and pitches,
the assumed SoC M8 straps of section 12 and the 12 scan chains are those of
the release.

16. ECO 2, MAP_DROP interrupt, a metal-only change
==================================================

ECO 2 adds one interrupt, MAP_DROP, raised when a map fill has dropped
points. The SoC driver handles map completion in a low-priority task and
needs an interrupt only for a fill that lost points, which it answers by
raising VOXEL_SHIFT for the next sweep. The change is release 1.4. It is
made on the compact derivative's base, which now holds spare cells, as a
metal-only ECO. Every cell of the base keeps its master and its place, fill
included, and only wires and vias change. The base with spares supersedes
release 1.3's compact layout, which stays buildable from its release commit.
Release 1.1 and ECO 1 stay as they are, byte for byte.

16.1 Function
-------------

The following table gives the register changes. The interface specification
states the exact rules for the new bits, their resets and their meeting
with a write (Yangqin-LOM interface specification, section 6).

======  ==========  ===============================================================
Offset  Name        Change
======  ==========  ===============================================================
0x000   ID          reads 0x4C4F4D02, bits 7:0 are the metal revision (0x01 before)
0x00C   IRQ_STATUS  bit 4 MAP_DROP, W1C, reset 0
0x010   IRQ_ENABLE  4:0, bit 4 enables MAP_DROP, reset 0
======  ==========  ===============================================================

MAP_DROP is set by the map-done event itself when the fill that ends has
dropped at least one point (MAP_DROPPED not zero). It does not wait for
MAP_DONE to rise, because a driver that enables bit 4 alone never clears
MAP_DONE, and a later fill that drops points must still raise the interrupt.
A fill whose only dropped point is its last word sets it too, so the drop
must be recorded no later than the done event.

16.2 Structure
--------------

The MAP_DROPPED counter sits in the map store, and its bits run to the read
multiplexer in the register region in the southeast. The base's router may
have put that run on M5 or M7, which the ECO must not touch (section 16.3),
and an OR of the 16 bits at the register region would load every one of
those nets. "Not zero" is therefore built beside the map store, as a clk
register (``map_drop_flag``) that one new net carries to the register
region. The flag is cleared with the counter, by rst_n or by MAP_START taken,
and is set by every drop. It equals "MAP_DROPPED not zero", because every
drop is counted until the counter saturates at 0xFFFF, and the counter
never returns to zero until it is cleared.

The flag is set at the clk edge at which the map store drops the word,
where the counter counts it. For the last word of a fill, that edge also
raises map_done, so a drop of the last word is recorded when the done event
leaves the map store and before the register block can take it.

In the register block, bit 4 of IRQ_STATUS holds its value unless a write of
1 clears it, and is set when the map-done event meets the flag, whatever a
write does in the same cycle. Bit 4 of IRQ_ENABLE is written with bits 3:0,
in byte lane 0. irq is the OR of ``IRQ_STATUS & IRQ_ENABLE`` over bits 4:0,
and both registers read through the existing read multiplexer. The new ID
changes the multiplexer's constant terms of read data bits 1:0. The
following table gives the registers that ECO 2 adds.

===============  ========  ========================  =================================
Register         Clock     Cleared by                Cell
===============  ========  ========================  =================================
map_drop_flag    clk       rst_n, MAP_START taken    clk spare flop beside the map
                                                     store
irq_status[4]    lite_clk  lite_rst_n, write of 1    lite_clk spare flop of the
                                                     register region
irq_enable[4]    lite_clk  lite_rst_n, write of 0    lite_clk spare flop of the
                                                     register region
===============  ========  ========================  =================================

The flag's path to the flop of IRQ_STATUS bit 4 crosses from clk to
lite_clk. Since lite_clk is clk divided by two with rising edges aligned, it
is timed at one clk period, as every crossing from the core (section 10),
with no multicycle path.

16.3 Metal-only implementation
------------------------------

The patched copy of the sources (ECO 1's copy with the ECO 2 patches of
eco/) is synthesized by the release's script. Its netlist is the reference
for the sign-off equivalence check and for the equivalence check of the
final netlist. The RTL patch describes the structure that is built, flag
included, so that equivalence pairs every register.

The added logic is mapped onto free spare cells of the compact base, of each
master the spare nearest its cone, found by query. The three new flops are
spare flops, which are clocked from the ungated net of their clock, so they
take every edge. A set of bit 4 in a lite cycle with no AXI4-Lite transfer
in progress is therefore not missed, as it would be on a flop behind one of
the clock gates that synthesis infers in the register block. Tie
connections are cut, the spares are wired, and the touched nets are routed
incrementally on the base's routed database. No cell is added, removed,
moved or resized, so timing is mended only by the choice of spares and by
spare buffers.

The ECO changes only M1 to M4 and the vias up to M4. M5, M6 and M7, which
carry the grid straps and the clock trunk, and the vias above M4 stay
exactly as in the base. The router reroutes a touched net whole, so the ECO
touches only nets whose base wiring lies wholly on M1 to M4, found by query
before the spares are chosen. The flag's new net is routed on M2 to M4.

The sign-off configuration of ECO 2, ``yangqin_lom_compact_eco2`` (macro
``yangqin_lom``), must include the locked compact limits unchanged and add
a [frozen] table against the base's final database (ports, pins, pin order,
outline, placement, base layers and clock tree kept, the upper layers held)
and a target of at most 500 nets rerouted. Setup must keep 3 ps at SS and
hold 10 ps at FF on every path that the ECO touches, or the path is listed.
make signoff is to build release 1.1, ECO 1, the compact base and ECO 2, in
that order.

16.4 Spare cells of the base
---------------------------

The compact base is release 1.3's derivative laid out again with spare
cells, in the same outline (integration notes, section 14). A cluster holds
21 cells: four NAND2 and four NOR2, two inverters, one each of NAND3, NOR3,
AOI22, OAI22, AO22 (the kit has no 2:1 multiplexer), XOR2 and a BUFx4, two
scan flops and a tie-high and tie-low pair that hold the gates' inputs.
Clusters stand on a grid of about 20 x 20 um over the standard-cell rows,
moved up to half a pitch where a grid point has no room, and a group of
four stands among the lite_clk registers. The base holds 77 clusters,
1,617 cells and 202 um² (1.2% of the placed cell area), and every standard
cell lies within 18.8 um of a cluster (run base_a). The plan's estimate of
about 66 clusters and 136 um² assumed that points beside the macros would
be dropped and that the smallest sizes would be used.

16.5 ECO 2 on the base
----------------------

The stage (run eco2_n) maps ECO 2 onto 31 spare gates and 3 spare flops:
the flag and its next-state logic beside the map store, a spare buffer that
drives the flag's one long net, and in the register region the two new
bits, irq's new term and the read data of bits 0, 1 and 4. It reroutes 63
nets, all on M1 to M4 in the base and again after the ECO, and no cell is
added, removed, moved or resized. The read address decodes that the read
data need are taken from nets of the read multiplexer that depend on the
address alone, with at least 150 ps of setup slack and a driver of size x1
or larger, since each tap adds the wire to a spare to a net of the read
path. The following table gives the ECO's figures against the base.

==============================  ====================  ====================
Figure                          Base (base_a)         ECO 2 (eco2_n)
==============================  ====================  ====================
Cells                           as placed             none added, removed,
                                                      moved or resized
Nets rerouted                   none                  63 (target at most
                                                      500)
Setup slack at SS, extracted    +9.8 ps               +5.8 ps
Hold slack at FF, extracted     +10.7 ps              +10.7 ps
Read data bit 4 setup at SS     +158.6 ps             +62.0 ps
==============================  ====================  ====================

The slack figures are those of the stage's own report on the sign-off
extraction; the sign-off figures of both layouts stand in the release
history (Yangqin-LOM release history, section 5) and the run records.

17. The 1.2 GHz grade
=====================

The grade (release 1.5, configuration ``yangqin_lom_fast``) runs release
1.4's function with ECO 3 (section 18), and so has the registers of release
1.6 (ID 0x4C4F4D03), at clk 833.333 ps and lite_clk 1666.666 ps, in the
release's outline, pins and macro rows, with spare clusters as in the
compact base. It is built from the release sources with the patches of
ECO 1, ECO 2, ECO 3 and the grade's own set (grades/fast), synthesized
apart, and is laid out again with ECO 3. Release 1.5 as signed off (run
full_s) was built without ECO 3 and reads ID 0x4C4F4D02. Cycles per
feature are those of release 1.4, so the feature rate rises by 6.7%. The
record of its runs is runs/fast.rst.

17.1 Periods and budgets
------------------------

The following table gives the time that each port group has inside the
block after the 27 ps setup uncertainty.

=====================  ==================  ===============  ===============
Group                  Budget outside      Release 1.1      Grade
=====================  ==================  ===============  ===============
s_pt_ inputs           360 ps              501.9 ps         446.3 ps
s_map_ inputs          400 ps              461.9 ps         406.3 ps
m_feat_tready          445 ps              416.9 ps         361.3 ps
s_axil_ inputs         890 ps (lite_clk)   860.8 ps         749.7 ps
rst_n, scan_en         half of clk         417.4 ps         389.7 ps
lite_rst_n             half of lite_clk    861.9 ps         806.3 ps
=====================  ==================  ===============  ===============

SRAM power for the IR drop limit scales with the clock: 4.267 mW for each
map bank and 6.4 mW for each feature store macro.

17.2 Core reset
---------------

rst_n itself resets only the registers that the ports and IRQ_STATUS show
at the first edge that samples it low. The rest of the core takes a copy of
rst_n registered by one flip-flop (``core_rst_n_q``), which is placed beside
the rst_n pin and has a whole clk cycle for its buffer tree. The following
table gives the split.

=====================  ============================================  ========
Unit                   Registers                                     Reset
=====================  ============================================  ========
selector               s_pt_tready (``accepting``), the selection    rst_n
                       done event
map store              s_map_tready, the map-done event, the drop    rst_n
                       flag, MAP_DROPPED, MAP_COUNT
output buffer          m_feat_tvalid, m_feat_tlast                   rst_n
control                phase busy bits, starts, events, ERROR        rst_n
register block         AXI4-Lite readies, held low until rst_n and   lite_rst_n
                       the copy are both high
every unit             pipelines, tokens, counters, bucket counts,   copy
                       the fit's steps, the accumulator's rings,
                       PASS_CYCLES, STALL_CYCLES, FEAT_COUNT
=====================  ============================================  ========

A register on rst_n that takes data from a register on the copy masks that
data with the copy (the map store's counting and done event, the selection
done event, the output buffer's offer), so that a short reset passes no
stale pipeline contents. The interface specification, section 7, gives the
reset window and the reset length that this needs.

17.3 Pipeline
-------------

The accumulator adds each 42-bit sum of its ring in three 14-bit segments.
The carry out of each lower segment is kept beside the sum and enters at
that segment's next add. When the ring is idle, the carries are settled in
place in the first cycle without an add, which is the earliest cycle in
which a pass can end, so MATCH_BUSY reads 0 only after every sum is whole.
The settle changes no sum's value, and it is not held by the stall. The
transform's multipliers take registered operands only. No stage is added,
so every pass keeps the cycles of release 1.4 (ECO 1's slot schedule with
the first lane read at cycle 8, and the map-done event on its edge).

18. ECO 3, start refusal, a metal-only change
=============================================

ECO 3 refuses, with ERROR, a start whose AW or W the register block accepts
at the first lite_clk edge that samples rst_n low. Releases 1.1 to 1.5 pass
such a start to the core as any other, one clk cycle after the lite cycle in
which its write is performed, and run it when a short core reset has ended
by then. The change is release 1.6. It is made in metal on ECO 2's layout of
the compact derivative, with free spare cells of the compact base, so every
cell keeps its master and its place and only wires and vias change. The
1.2 GHz grade holds ECO 3 in its RTL and is laid out again with it
(section 17). Release 1.1, ECO 1, the compact base and ECO 2 stay as they
are.

18.1 Function
-------------

The following table gives the register changes. The interface specification
states the exact rule and its timing (Yangqin-LOM interface specification,
sections 3 and 8).

======  ==========  ===============================================================
Offset  Name        Change
======  ==========  ===============================================================
0x000   ID          reads 0x4C4F4D03, bits 7:0 are the metal revision (0x02 before)
0x004   CTRL        a write with WSTRB[0] and a start bit whose AW or W is accepted
                    at the first lite_clk edge that samples rst_n low starts nothing
0x00C   IRQ_STATUS  bit 3 (ERROR) is set by that write, in the lite cycle in which
                    it is performed
======  ==========  ===============================================================

A write to another register accepted at that edge, and a CTRL write with no
start bit, is performed normally. The refusal is made in the register block,
because the core samples a command one clk cycle after its write is
performed, when a core reset of a few clk edges may already have ended.
ERROR is set before the write response can be accepted, so a read after the
response finds it.

18.2 Structure
--------------

One lite_clk register, ``taken_in_reset``, is added to the register block.
It is set at a lite_clk edge that accepts AW or W while rst_n is low, holds
until the write is performed, and is cleared then and by lite_rst_n. Only
the first lite_clk edge of a core reset can accept a channel, since the
readies are low after it. In the 1.2 GHz grade the register takes the
readies' own core-in-reset term, rst_n and its copy (section 17.2). While
the register is set, the write that is performed leaves the command toggles
as they are, so the core sees no command. A CTRL write with WSTRB[0] and a
start bit then sets IRQ_STATUS bit 3 through that bit's next-state term,
which irq reads too, so irq follows ERROR as for any other event. The new
ID changes read data bit 0 at ID. The following table gives the register
that ECO 3 adds.

===============  ========  ===============================  =================================
Register         Clock     Cleared by                       Cell
===============  ========  ===============================  =================================
taken_in_reset   lite_clk  lite_rst_n, write performed      lite_clk spare flop of the
                                                            register region
===============  ========  ===============================  =================================

18.3 Metal-only implementation
------------------------------

The patched copy of the sources (ECO 2's copy with the patches of
eco/start_refusal) is synthesized by the release's script. Its netlist is
the reference for the sign-off equivalence check and for the equivalence
check of the final netlist.

The change is planned from ECO 2's final layout by flow/eco3/plan.py. The
plan finds the nets to tap in ECO 2's netlist by their function and takes
only nets wired wholly on M1 to M4 in ECO 2's layout. The CTRL write is
taken from the product term of the command toggles' clock gate enable that
equals it, and ERROR enters at the next-state net of IRQ_STATUS bit 3. The
logic is mapped onto 33 gates and 1 flip-flop, each the nearest free spare
of its master in the compact base. ECO 2's scripts then cut the spares' tie
connections, connect them, route the touched nets on M2 to M4 with every
other net held, and put their wiring into ECO 2's database. No cell is
added, removed, moved or resized, and the ECO touches nets only on M1 to M4.
M5, M6 and M7 and the vias above M4 stay exactly as in ECO 2's layout.

The sign-off configuration of ECO 3, ``yangqin_lom_compact_eco3`` (macro
``yangqin_lom``), includes the locked compact limits unchanged and adds a
[frozen] table against ECO 2's final database, which keeps the items and
holds the layers that ECO 2's table keeps and holds against the base, and a
target of at most 500 nets rerouted. make signoff builds ECO 3 after ECO 2.
