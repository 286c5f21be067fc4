.. ===========================================================================
.. own_checks.rst : the project's own checks, first runs
.. ===========================================================================

==================================
The project's own sign-off checks
==================================

1. Checks
=========

Six checks cover the targets that the sign-off command does not measure.
Each is a make target of checks/checks.mk and is listed in SIGNOFF_CHECKS,
so ``make signoff`` runs it after the sign-off command. Every target first
tests that its inputs exist and fails on the first one that is missing. The
following table gives each check with its default input and its limit.

==================  ===================  =====================  ==========================================
Target              Script               Default input          Fails when
==================  ===================  =====================  ==========================================
check-scan          scan_chains.py,      final netlist,         a chain forks, stops, ends on another port
                    scan_shift_tb.sv     placement log          or differs from the stitch record, or a
                                                                pattern does not return through it
check-reset         reset_tb.sv          RTL                    a control output is unknown after reset
check-clock-tree    clock_tree.tcl       final database         insertion above 350 ps or skew above
                                                                80 ps at SS or FF
check-slvt          slvt_share.py        final DEF              SLVT above 25% of the logic cells
check-stall         stall_slack.tcl      final database         negative setup or hold slack of the stall
                                                                net at SS or FF
check-ir            ir_drop.tcl          final database         static drop above 2% of 0.7 V on a rail
==================  ===================  =====================  ==========================================

The scan check traces each chain from scan_in through the SI and QN pins,
buffers and inverters to scan_out, and compares the count, first and last
flop of every chain with the lines of the stitch step in the placement log.
The simulator then holds scan_en high with both clocks at 10 ns, shifts
random bits into all twelve chains and compares 129 bits at each scan_out
with the bits driven one chain length earlier, in four states. The netlist
copy maps LVT and SLVT cells to their RVT models, drops taps, fill and
decap, and gives each flop output 10 ps of delay, so that the result does
not depend on the order in which zero-delay flops are evaluated. The
placed netlist also passed without that delay.

The reset check runs the RTL with the testbench's SRAM and clock-gate
models in four states. Both resets are held for eight clk cycles and
released together at a rising edge of lite_clk. Every valid and ready input
is low, and every data input is unknown. The fourteen control bits
(s_pt_tready, s_map_tready, m_feat_tvalid, m_feat_tlast, the five AXI4-Lite
handshakes, bresp, rresp and irq) are sampled at each falling edge of clk
from cycle 5, after three lite_clk edges in reset, to cycle 72.

The clock tree check reads the SS or the FF libraries in a session of its
own and removes the OCV derates. Insertion is the latest rising arrival at
any register or macro clock pin of a clock. Skew is the spread of those
arrivals over all pins of that clock, not only between related registers.

The stall check takes the six stall source registers (``*g_stall_copy*``)
and reports the worst setup and hold path into their D pins, from them to
any endpoint, from them to a clock-gate enable, and from them through the
held-request multiplexer to the pins of the feature store macros. A group
without a path fails. Paths that end at a scan input are left out, since
they belong to the shift mode.

The IR check feeds each rail where an assumed SoC M8 strap of that rail
crosses one of the block's M7 straps. The SoC pitch is not known. The check
assumes 43.2 um for each rail (four M7 pitches), with VDD half a pitch above
the core's lower edge and VSS half way between. Each crossing is an ideal
source, so the drop in M8 and M9 is the SoC's share of the budget and is
not counted. Because the sources lie on M7, the missing M8 and M9
resistance of the platform does not enter the analysis. The macros take
4 mW (256x64) and 6 mW (256x128). No workload activity has been written for
the netlist, so the standard cells take the power engine's figure at TT
with every input toggling at 0.1 per cycle. That power is an estimate.

2. Results on the current design
================================

The routed and final databases did not exist when these runs were made, so
every check ran on an earlier stage with the make variables that name its
input (``SCAN_NETLIST``, ``CLOCK_TREE_DB``, ``SLVT_DEF``, ``STALL_DB``,
``IR_DB``). Timing and drop used the placement estimate of parasitics. The
clock tree was being rebuilt during the runs, so two tree databases were
read. Run own_a used the tree of stamp cts.62a903cf00dd15fe. Run own_b used
that of stamp cts.6d7fab8ec26ddceb, with the scripts of commit 1496878. Both
used the placement of stamp place.363b88fb23eac545. The following table
gives the results.

================  ======  ===================  ====================================================  ======
Check             Run     Input                Result                                                Verdict
================  ======  ===================  ====================================================  ======
check-scan        own_b   3_place.v            12 chains, 390 to 1,757 flops, 19,714 flops, all      PASS
                                               returned 129 of 129 bits
check-reset       own_b   RTL                  m_feat_tlast unknown in all 68 checked cycles, the    FAIL
                                               other 13 bits known from cycle 5
check-clock-tree  own_a   4_cts.odb            clk at SS 442.7 ps insertion, 42.4 ps skew            FAIL
check-clock-tree  own_b   4_cts.odb            clk at SS 329.1 ps insertion, 138.8 ps skew           FAIL
check-slvt        own_b   3_place.def          SLVT 15,760 of 102,737 logic cells (15.3%)            PASS
check-stall       own_a   4_cts.odb            setup at SS -34.2 ps, from rst_n into a source        FAIL
check-stall       own_b   4_cts.odb            worst setup at SS 11.7 ps, worst hold at FF 44.2 ps   PASS
check-ir          own_a   4_cts.odb            VDD 69.09 mV (9.87%), VSS 57.48 mV (8.21%)            FAIL
check-ir          own_b   4_cts.odb            VDD 74.73 mV (10.68%), VSS 58.75 mV (8.39%)           FAIL
================  ======  ===================  ====================================================  ======

The clock tree check printed these lines in run own_b:

.. code-block:: text

   FAIL  SS  clk       insertion  329.1 ps  skew 138.8 ps  over 19324 register and 10 macro pins
   PASS  SS  lite_clk  insertion  301.9 ps  skew   9.1 ps  over   390 register and  0 macro pins
   PASS  FF  clk       insertion  208.3 ps  skew  76.2 ps  over 19324 register and 10 macro pins
   PASS  FF  lite_clk  insertion  187.0 ps  skew   9.8 ps  over   390 register and  0 macro pins

In run own_a, lite_clk had 294.2 ps and 26.0 ps at SS, and at FF clk had
257.4 ps and 30.0 ps, lite_clk 168.6 ps and 14.8 ps.

The stall check printed these lines at SS in run own_b (names shortened):

.. code-block:: text

   PASS  SS  into sources   setup slack    11.7 ps  from rst_n to u_feature_outbuf.g_stall_copy[1]...
   PASS  SS  from sources   setup slack    98.9 ps  from u_match.u_control.g_stall_copy[0]... to ...g_macro[0].u_sram.u_macro/addr_in[3]
   PASS  SS  gate enables   setup slack   151.1 ps  ... to u_accumulator.g_multiplier[3].u_gate_operand.u_icg/ENA
   PASS  SS  held requests  setup slack    98.9 ps  ... to u_feature_store.g_macro[0].u_sram.u_macro/addr_in[3]

The SLVT share of the check counts logic cells only. The placed check of
the flow counts the 6,386 tap cells as well and gives 14.4% for the same
DEF.

3. Failures on bad inputs
=========================

Each check was run once on an input with a planted fault and once with its
default input missing. The following table gives the bad inputs, all made
in the build folder from the files named in section 2.

================  ==============================================  ===============================================
Check             Bad input                                       Output
================  ==============================================  ===============================================
check-scan        SE of u_fit.u_residual.cross_product[100]       FAIL chain 3, 0 wrong and 129 unknown of 129
                  tied to 0                                       bits
check-scan        SI of the same flop moved to scan_in[7]         chain 3 forks or stops after
                                                                  u_fit.u_residual.normal_held[12]
check-scan        final netlist missing                           6_final.v is missing
check-reset       the present RTL                                 FAIL m_feat_tlast (section 4)
check-reset       an RTL file list that names a missing file      the file is named as missing
check-clock-tree  3_place.odb, which has no tree                  clk at SS 12,202.6 ps insertion, 11,316.1 ps
                                                                  skew
check-clock-tree  a text file named as the database               ORD-0054, not an OpenROAD database file
check-clock-tree  final database missing                          6_final.odb is missing
check-slvt        3_place.def with its INV, BUF, NAND2 and NOR2   FAIL SLVT 28,662 of 102,737 cells (27.9%)
                  cells renamed to SLVT
check-slvt        3_place.def cut at 2 MB                         25,226 components read of the 109,133 declared
check-stall       func.sdc copy with clk at 700 ps (own_b tree)   FAIL at SS, -130.5 ps into sources, -90.0 ps
                                                                  through the held-request multiplexer
check-stall       final database missing                          6_final.odb is missing
check-ir          2_3_floorplan_tapcell.odb, which has no grid    FAIL, no M7 strap under an assumed M8 strap
check-ir          final database missing                          6_final.odb is missing
================  ==============================================  ===============================================

4. Findings
===========

m_feat_tlast is the only control output that is unknown after reset. It is
loaded with the feature word on the gated output clock of
lom_feature_outbuf and has no reset, so it stays unknown until the first
feature leaves. A copy of that file in the build folder in which
m_feat_tlast is a clk register, cleared by rst_n and loaded on ``load``,
passed the check with all fourteen bits known. The RTL itself was not
changed, and check-reset fails until it is.

The clock tree of run own_b meets the insertion limit at SS (329.1 ps) but
spreads the clk arrivals over 138.8 ps, against 80 ps. The tree of run own_a
had 42.4 ps of skew and 442.7 ps of insertion. Both figures rest on the
placement estimate of the clock wires and must be read again on the routed
database.

The stall miss of run own_a came from the rst_n input, whose budget is half
a period, into the output buffer's stall copies. The tree of run own_b
leaves 11.7 ps on that path at SS. The path through the held-request
multiplexer had 198.2 ps (own_a) and 98.9 ps (own_b) of setup slack at SS.

The IR drop is over the limit on both rails. It is local, not general. In
run own_b the average drop on VDD was 11 mV, and the worst pins lie in the
northwest corner above the feature store (41.4, 172.5) and in the channel
of the first pair of north map banks (97.3, 152.8). A diagnostic run of a
copy of the script, fed over every M7 strap of the net in place of the
crossings, still read 54.46 mV on VDD and 42.14 mV on VSS on the same
database. Most of the drop therefore lies in the block's grid below M7 and
does not come from the assumed pitch. The standard-cell power of 0.19 W is
an estimate (section 1), so the figure will move with the workload's
activity.

The sign-off command's own ir check measures the same drop at the
workload's power, and it accepts feed points on the net's wires
(``[power] sources``). Set to the crossings that check-ir writes
(``VDD.vsrc``, ``VSS.vsrc``), it would cover this target, and check-ir
would then repeat it.

5. Not run
==========

The following were not run:

* Every check on the routed or final database, netlist or DEF, none of
  which existed. The scan simulation of the netlist after the clock tree
  was not run.
* Timing with extracted parasitics. Both timing checks and the IR check used
  the placement estimate.
* The IR check at a second source phase or pitch. The position of the block
  under the SoC straps is not known, and only the assumed phase was read.
* The shift mode's timing. The scan simulation is zero-delay and checks
  the connection of the chains only.
