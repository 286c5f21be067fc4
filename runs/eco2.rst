.. ===========================================================================
.. eco2.rst : ECO 2, MAP_DROP, metal only on the compact base
.. ===========================================================================

==========================================
ECO 2, MAP_DROP (release 1.4)
==========================================

1. Change
=========

ECO 2 adds IRQ_STATUS bit 4 (MAP_DROP), IRQ_ENABLE bit 4 and the metal
revision 0x02 in ID (datasheet, section 16; interface specification,
section 6), on the compact base of run base_a, in metal alone. The RTL,
testbench and model patches are eco/map_drop/. The patched copy (build/eco2/src)
is synthesized by the release's script as the reference netlist.

The MAP_DROPPED bits run on M5 and M6 in the base (bits 3 and 15, among
others of the counter's nets), so "not zero" is built as a clk flag beside
the map store, set by every drop and cleared with the counter, and the RTL
patch describes the same register (``map_drop_flag``). The flag is set by
``hash_valid && bucket_full``, a net of the base (the drop decision), so
the flag equals MAP_DROPPED not zero: a drop that the saturated counter does
not count finds the counter non-zero.

2. Stage
========

make eco2 runs the stage on the base's final database in a flow variant of
its own (build/compact/flow/results/asap7/yangqin_lom/eco2):

1. slack.tcl writes the setup slack of every net of the base, from the
   base's sign-off extraction.
2. plan.py finds the nets to tap by their logic function, from a
   simulation of the base's netlist with the cells' Liberty functions over
   4,096 vectors (biased so that address decodes are hit), and takes each
   only where the base's DEF wires it on M1 to M4. The read address decodes
   of words 0, 3 and 4 are products of nets that depend on the read address
   alone (found by running all 1,024 word addresses), chosen from nets with
   at least 150 ps of setup slack, driven by cells of size x1 or larger and
   near a cluster, since a tap loads its net with the wire to a spare. It
   then takes the nearest free spare of each master for each gate, lists
   every net that the change touches with its base layers, and fails if one
   of them runs above M4.
3. eco2.tcl lists the touched nets' layers again from the database, lifts
   dont_touch from the spares and tie nets that change, rewires them and
   writes the patched DEF. No cell is created or removed.
4. route.tcl reads the patched DEF in a session of its own, turns every
   other net into a special net with its wires as special wiring, and
   routes the touched nets on M2 to M4. splice.py puts their wiring into the
   patched DEF, and merge.tcl reads it into the database that the flow's
   final report and GDS take.

3. Runs
=======

Every run is make eco2 in the working build at 8 threads, on base_a.

=======  ==================================================================================
Run      What it decided
=======  ==================================================================================
eco2_a   First whole stage, routed with the flow's incremental global and detailed routing
         on every layer: setup -15.5 ps at SS, and 47 touched nets took M5 and M6, so the
         held layers changed. The plan had tapped the read multiplexer's decode nets with
         the least load.
eco2_b   Decode nets with at least 180 ps of setup slack: setup +8.5 ps, but the touched
         nets still took M5 and M6.
eco2_c   The router's signal layers set to M2 to M4 for the incremental route: the global
         router left an overflow of 20 tracks and rerouted the nets around it, which
         takes their wiring too; detailed routing kept 33 to 600 violations over 57
         iterations. Stopped.
eco2_d   As eco2_c with the adjustment of M2 to M4 set to 0: the same overflow, not
         converging. Stopped.
eco2_e   Both settings ahead of the incremental start: an overflow of 25, not converging.
         Stopped.
eco2_f   The touched nets routed alone, every other net held as special wiring, and
         spliced back: 0 violations, no untouched net changed, but setup -172 ps and 6
         slew misses, since the decode gates sat up to 30 um from the nets they read.
eco2_g   Stopped in the splice on a tie net left with its driver alone, which has nothing
         to route; the splice now takes such a net without wiring.
eco2_h   Spares taken near the read data registers: setup -350 ps, the inverters having run
         out near them.
eco2_i   An inverter may be a NAND2 or NOR2 with its inputs joined, the gates of the late
         paths take their spares first, and a read bit whose old value comes from an
         inverter is joined at the inverter's input: setup -111 ps.
eco2_j   The plan found no decode of word 3 among the nets near clusters. Stopped.
eco2_k   Decodes among the 40 nets nearest to a cluster, fewest nets first: setup -3.6 ps,
         on the read path through a decode net from a NAND2x1 that the tap loaded to 18 fF.
eco2_l   The decodes' first gates placed by the nets they read: setup +0.8 ps.
eco2_m   Decode nets from cells of size x1 or larger only, at least 150 ps of slack: setup
         +6.2 ps at SS, hold +10.7 ps at FF, no slew or load miss, frozen check 13 of 13.
         The sign-off equivalence check then failed IRQ_STATUS bit 4 and IRQ_ENABLE bit 4
         (run eco2_sig_eq_a), and the equivalence checker found no relation between the
         registers (runs with either copy's synthesis stages and without them; one with the
         reset named was stopped after 25 minutes). The plan had taken for the lite reset a
         clock gate's enable that ORs it with a rare write decode, which read the same in
         all its vectors.
eco2_n   The lite reset taken only from the buffer and inverter tree of lite_rst_n (net1257):
         setup +5.8 ps at SS, hold +10.7 ps at FF; the sign-off equivalence check passes
         (eco2_sig_eq_b) and the equivalence checker proves the final netlist equal to the
         patched RTL.
=======  ==================================================================================

A functional check of the plan's nets by simulation alone did not find the
reset's fault: a net of the plan is taken by its function over sampled
vectors, and the equivalence checks are what prove the result. Both were
run on eco2_m and eco2_n.

4. Nets and spares
==================

The stage's report (build/compact/flow/reports/asap7/yangqin_lom/eco2/plan.txt)
of run eco2_n gives the nets that the change taps, with their base layers
and setup slack:

.. code-block:: text

   drop          net33847                 M1 M2 M3 M4  slack 110 ps
   clear         net12519                 M1 M2        slack 112 ps
   map_event    ~_030347_                 M1 M2 M3     slack 421 ps
   write_status  _046529_                 M1 M2 M3 M4  slack 992 ps
   write_enable ~_046407_                 M1 M2 M3     slack 969 ps
   lite_reset    net1257                  M1 M2 M3 M4  slack 400 ps
   w_data[4]     _046157_                 M1 M2 M3 (equals w_data[4] in writes of IRQ_STATUS and IRQ_ENABLE)
   read word 0   ~_042126_ & ~net14735  slack 240 209 ps
   read word 3   ~_042165_ & _062956_ & ~net1353 & ~net14735  slack 161 170 238 209 ps
   read word 4   ~_042125_ & ~net14735 & net2912  slack 224 209 190 ps
   irq term      _143506_ (AO332x1_ASAP7_75t_R) pins C1 C2
   read4         at u_regs.s_axil_rdata[4]$_DFFE_PP_/D, slack 159 ps
   read0         at u_regs.s_axil_rdata[0]$_DFFE_PP_/D, slack 190 ps
   read1         at u_regs.s_axil_rdata[1]$_DFFE_PP_/D from the input of _173993_ (INVx1_ASAP7_75t_L), slack 141 ps

and the spares that it takes, each the nearest free one of its master to
the gate's inputs or to the register that it serves (an inverter may be a
NAND2 or NOR2 with its inputs joined):

.. code-block:: text

   flag                     dff    spare_c43_dff1              3.02 um from its cone
   status4                  dff    spare_c02_dff1              7.67 um from its cone
   enable4                  dff    spare_c02_dff0              8.26 um from its cone
   g21_read4_low            nor2   spare_c14_nor23            11.45 um from its cone
   g22_read4                nor2   spare_c14_nor22            11.88 um from its cone
   g25_read0_low            nand2  spare_c00_nand22            7.94 um from its cone
   g26_read0                nand2  spare_c00_nand20            8.26 um from its cone
   g31_read1                nand2  spare_c14_nand23           14.53 um from its cone
   g1_not_drop              inv    spare_c43_inv0              3.67 um from its cone
   g2_flag_next             aoi22  spare_c43_aoi220            9.59 um from its cone
   g3_flag_far              buf    spare_c43_buf0              3.24 um from its cone
   g4_flag                  nand2  spare_c02_nand20            8.69 um from its cone
   g5_event                 nor2   spare_c31_nor21            12.42 um from its cone
   g6_status4               nand2  spare_c02_nand22            1.35 um from its cone
   g7_no_clear4             nand2  spare_c02_nand23           15.47 um from its cone
   g8_status4_hold          aoi22  spare_c02_aoi220            8.99 um from its cone
   g9_status4_next          nor2   spare_c02_nor22             6.34 um from its cone
   g10_enable4              nand2  spare_c02_nand21            1.30 um from its cone
   g11_write_enable         nor2   spare_c31_nor23            16.20 um from its cone
   g12_enable4_hold         aoi22  spare_c31_aoi220           17.31 um from its cone
   g13_enable4_next         nor2   spare_c31_nor20            11.58 um from its cone
   g14_irq_C1               ao22   spare_c02_ao220            18.27 um from its cone
   g15_irq_C2               ao22   spare_c31_ao220            17.32 um from its cone
   g16_word3_low_read4      nor3   spare_c00_nor30            17.01 um from its cone
   g17_not_word3_read4      nand2  spare_c14_nand21           13.01 um from its cone
   g18_word4_low_read4      nor2   spare_c02_nor20             8.34 um from its cone
   g19_not_word4_read4      nand2  spare_c14_nand22           13.18 um from its cone
   g20_read_bits4           oai22  spare_c14_oai220           14.42 um from its cone
   g23_word0_low_read0      nor2   spare_c02_nor23             8.80 um from its cone
   g24_not_word0_read0      nor2   spare_c00_nor23             8.42 um from its cone
   g27_word0_low_read1      nor2   spare_c02_nor21             9.13 um from its cone
   g28_not_word0_read1      nor2   spare_c14_nor20            14.09 um from its cone
   g29_word0_read1          inv    spare_c14_inv1             14.20 um from its cone
   g30_not_read1            nor2   spare_c14_nor21            15.01 um from its cone

The 63 touched nets, each with its wiring in the base (from the report's
list; the 31 new nets of the change had none):

.. code-block:: text

   _030347_                     M1 M2 M3
   _042125_                     M1 M2 M3
   _042126_                     M1 M2 M3 M4
   _042165_                     M1 M2 M3
   _046157_                     M1 M2 M3
   _046407_                     M1 M2 M3
   _046529_                     M1 M2 M3 M4
   _046534_                     M1 M2 M3
   _062537_                     M1 M2 M3
   _062956_                     M1 M2 M3 M4
   _092417_                     M1 M2 M3
   _097653_                     M1 M2 M3 M4
   _097722_                     M1 M2
   _097723_                     M1 M2 M3 M4
   net12519                     M1 M2
   net1257                      M1 M2 M3 M4
   net1353                      M1 M2 M3 M4
   net14735                     M1 M2 M3 M4
   net2912                      M1 M2 M3 M4
   net33847                     M1 M2 M3 M4
   spare_c00_hi                 M1 M2 M3 M4
   spare_c00_lo                 M1 M2 M3 M4
   spare_c02_dff0_scan_q        M1 M2 M3 M4
   spare_c02_dff1_scan_q        M1 M2 M3 M4
   spare_c02_hi                 M1 M2 M3
   spare_c02_lo                 M1 M2 M3 M4
   spare_c14_hi                 M1 M2 M3
   spare_c14_lo                 M1 M2 M3 M4
   spare_c31_hi                 M1 M2 M3
   spare_c31_lo                 M1 M2 M3
   spare_c43_dff1_scan_q        M1 M2 M3 M4
   spare_c43_lo                 M1 M2 M3 M4

After the ECO every touched net is wired on M1 to M4 alone, and no other
net of the base changed: the comparison of the two final DEF's NETS
sections found differences in the 63 touched nets only.

5. Against the base
===================

The following table compares ECO 2's release run (full_r, clean clone at
e9ffaf1) with the base's (full_q). Both final DEF are byte-identical to
those of the working build's runs (eco2_n and base_a).

================================  ====================  ====================
Figure                            Base (full_q)         ECO 2 (full_r)
================================  ====================  ====================
Verdict                           SIGNOFF PASS, 28      SIGNOFF PASS, 29
Cells added, removed, resized,    (start)               0, 0, 0, 0
moved
Nets rerouted                     (start)               63
Synthesized cells (reference)     96,632                96,817
Placed cells                      114,381               114,381
Cell area                         17,294.8 um²          17,294.8 um²
Wire length                       648,656.7 um          650,055.2 um
Wire on M5, M6, M7                109,010.5, 82,545.5,  the same
                                  25,098.4 um
Vias                              1,118,317             1,119,074
Setup slack at SS                 +9.9 ps               +6.1 ps
Hold slack at FF                  +10.1 ps              +10.1 ps
Power                             89.57 mW              89.58 mW
Static IR drop, workload          0.52% and 0.78%       0.52% and 0.78%
SLVT share                        5.8%                  5.8%
DRC, router violations            0, 0                  0, 0
================================  ====================  ====================

The frozen check of full_r:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 385 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS yangqin_lom_compact_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant check's survivors are the release's (9, 18, 22, 91 and 109),
none of them in ECO 2's lines; the bench's own mutants of the patch's lines
(38) were all killed.

6. Open and not checked
=======================

- A core reset in the one clk cycle between a dropping fill's done event and
  the lite edge that takes it clears the drop record first, so MAP_DONE is
  set without MAP_DROP. The specification's rule (MAP_DROPPED not zero) and
  the interface specification state it, and the bench checks it.
- The plan takes nets by their function over sampled vectors; only the
  equivalence checks prove the result, as eco2_m showed. A later change on
  this base should be run through both before its layout is trusted.
- The read path of IRQ_STATUS, IRQ_ENABLE and ID keeps +62 ps. The block's
  worst setup slack at SS went from +9.9 ps (the fit's covariance in the
  base) to +6.1 ps, on a path of the accumulator's multiplier 4, which the
  ECO does not touch; the cause was not traced further than the changed
  extraction around the new wires.
- The spare check cannot read dont_touch from a DEF; the insertion script
  sets it on the spare gates and ties.
