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
  ECO does not touch. Section 7 traces it to coupling with the touched read
  decode nets net2912 and _062956_, which were routed on the M4 tracks
  either side of the path's net _021568_, and with touched nets beside its
  launching clock leaf. This is an expected effect of the new wiring and no
  fault.
- The spare check cannot read dont_touch from a DEF; the insertion script
  sets it on the spare gates and ties.

7. Worst setup path after ECO 2
===============================

ECO 2's worst setup path at SS runs inside multiplier 4 of the accumulator,
from ``u_accumulator.g_multiplier[4].ring[0]$_SDFF_PP1_`` to
``u_accumulator.g_multiplier[4].ring[167]$_SDFF_PP1_``, through 24 cells of
the multiplier's adder tree. Its cells and its 25 data nets are the base's,
with the same wiring.

Run eco2_trace_b timed the final layouts of full_q and full_r (the same
files as base_a's and eco2_n's) in OpenROAD at commit 23d081c. Each layout
was read from its DEF with its own extraction (6_final.rcx.spef, equal to
the sign-off run's parasitics), constraints/func.sdc with the propagated
clock and its 5% derates, and the kit's SS libraries. flow/trace_path.tcl
writes each layout's worst path, the worst path that starts or ends in
multiplier 4, and paths named pin by pin with their edges. flow/trace_path.py
writes the pin list of a path from one layout's report and compares the same
path in the two: stage delays, slews and loads, the launch and capture clock
paths, each net's capacitance, coupling and resistance from the SPEF, its
wiring from the DEF, and the touched nets on the same layer near it. Run
eco2_trace_a stopped in the comparison, because the report of the worst path
holds one path for each path group and the script read past the first. The
fix is in commit 23d081c.

The timer's slacks agree with the sign-off runs' reports (+9.905 and
+6.071 ps against +9.9 and +6.1 ps). The three paths compared, in ps:

==============================================================================  =======  =======
Path                                                                            Base     ECO 2
==============================================================================  =======  =======
Multiplier 4, ring[0] to ring[167], ECO 2's worst                               +10.568  +6.071
Fit covariance, difference[0][0][1] to g_entry[3].held[27], the base's worst    +9.905   +9.905
Multiplier 4, left[3] to product[27], the base's worst in multiplier 4          +10.285  +10.284
==============================================================================  =======  =======

The path ring[0] to ring[167] loses 4.50 ps. The following table gives its
stages in both layouts. Each delay is the cell's delay with the wire delay
to the next pin, and each load is the net's capacitance with the pins on it,
in fF.

=====================  ======================  ==========  ======  ======  =======  =======  ======
Stage (output pin)     Cell                    Net driven  Load    Load    Delay    Delay    Change
                                                           base    ECO 2   base     ECO 2
=====================  ======================  ==========  ======  ======  =======  =======  ======
ring[0]$_SDFF_PP1_/QN  SDFHx1_ASAP7_75t_L      _000673_      2.30    2.30    77.12    77.34   +0.22
_104657_/Y             INVx1_ASAP7_75t_L       _021568_      2.70    3.09    30.40    32.79   +2.39
_105636_/Y             NOR2x1_ASAP7_75t_L      _022621_      2.94    2.94    28.95    29.75   +0.80
_124850_/CON           FAx1_ASAP7_75t_L        _042341_      1.49    1.49    39.39    39.39   +0.00
_136146_/CON           FAx1_ASAP7_75t_L        _054831_      2.34    2.34    45.25    45.38   +0.13
_136150_/Y             OA222x2_ASAP7_75t_L     _054839_      2.21    2.21    51.44    51.46   +0.02
remap15547/Y           MAJIxp5_ASAP7_75t_L     _054841_      1.52    1.52    30.29    30.29   +0.00
_151006_/CON           FAx1_ASAP7_75t_SL       _071369_      1.22    1.22    26.55    26.55   +0.00
_151007_/Y             INVx2_ASAP7_75t_SL      _071371_      3.75    3.75    21.90    21.90   +0.00
_151008_/Y             AO21x1_ASAP7_75t_SL     _071372_      2.60    2.60    29.83    29.83   +0.00
_151011_/Y             AO21x1_ASAP7_75t_SL     _071376_      2.52    2.52    27.18    27.18   +0.00
_162074_/Y             MAJx2_ASAP7_75t_SL      _084111_      4.78    4.78    36.24    36.24   -0.00
_169373_/Y             AO221x2_ASAP7_75t_SL    _092405_      6.83    6.84    53.94    53.96   +0.02
_169420_/CON           FAx1_ASAP7_75t_SL       _092457_      1.03    1.03    23.67    23.68   +0.01
_169422_/Y             MAJx2_ASAP7_75t_SL      _092460_      2.17    2.17    37.86    37.86   +0.00
_169423_/CON           FAx1_ASAP7_75t_SL       _092461_      1.02    1.02    25.11    25.11   +0.00
_169425_/Y             MAJx2_ASAP7_75t_SL      _092464_      1.89    1.89    32.06    32.06   +0.00
_169427_/Y             MAJx2_ASAP7_75t_SL      _092466_      1.78    1.78    25.94    25.95   +0.01
_169428_/CON           FAx1_ASAP7_75t_SL       _092467_      1.56    1.56    22.51    22.51   +0.01
_169429_/CON           FAx1_ASAP7_75t_SL       _092469_      1.21    1.21    35.23    35.27   +0.04
_169430_/Y             INVx2_ASAP7_75t_SL      _092471_      2.79    2.83    15.07    15.21   +0.14
_169431_/Y             MAJx2_ASAP7_75t_SL      _092472_      2.29    2.29    32.56    32.60   +0.04
_169433_/Y             MAJx2_ASAP7_75t_SL      _092474_      1.26    1.26    28.07    28.07   +0.00
_169434_/Y             INVx1_ASAP7_75t_L       _092475_      0.51    0.51    10.72    10.72   +0.00
_169547_/Y             AO221x1_ASAP7_75t_SL    _092609_      0.53    0.53    25.71    25.71   +0.00
Data path, QN to D                                                          813.00   816.84   +3.84
=====================  ======================  ==========  ======  ======  =======  =======  ======

The clock paths and the rest of the check, in ps:

=============================================  ========  ========  ======
Figure                                         Base      ECO 2     Change
=============================================  ========  ========  ======
Launch clock at ring[0] CLK                    293.39    294.26    +0.87
(clkbuf_leaf_5__020520_ and its net)           (37.20)   (37.88)   (+0.68)
Data arrival at ring[167] D                    1,106.39  1,111.10  +4.70
Capture clock at ring[167] CLK, less a period  249.10    249.29    +0.19
Clock reconvergence pessimism                  35.59     35.60     +0.01
Setup time, uncertainty (27 ps)                -56.62    -56.61    +0.01
Data required time                             1,116.96  1,117.17  +0.21
Slack                                          +10.57    +6.07     -4.50
=============================================  ========  ========  ======

Launch and capture share the clock tree down to clkbuf_0__020520_. They part
at the leaf buffers clkbuf_leaf_5__020520_ (launch) and clkbuf_leaf_6__020520_
(capture), so the launch leaf's 0.68 ps is not taken back by the
reconvergence pessimism.

The following table gives the two nets whose parasitics changed most. Both
keep the base's wiring exactly, and their resistance is the same.

=================================  =====================  =====================
Figure                             _021568_               clknet_leaf_5__020520_
                                   base, ECO 2            base, ECO 2
=================================  =====================  =====================
Driver                             _104657_ (INVx1)       clkbuf_leaf_5__020520_
                                                          (BUFx4f)
Wiring (the same in both)          M2 0.32, M3 0.47,      M2 0.72, M3 17.00,
                                   M4 8.50 um, 8 vias     M4 14.11 um, 69 vias
Resistance                         318.8, 318.8 ohm       2,030.1, 2,030.1 ohm
Total capacitance (SPEF)           1.243, 1.634 fF        4.296, 4.800 fF
Ground capacitance                 0.838, 0.687 fF        2.819, 2.657 fF
Coupling capacitance               0.405, 0.947 fF        1.477, 2.142 fF
Coupling to touched nets           0.025, 0.719 fF        0, 0.876 fF
                                   (net2912 0.340,        (net2912 0.413,
                                   _062956_ 0.329,        _097722_ 0.311,
                                   eco2_net_19 0.039)     eco2_net_18 0.140)
=================================  =====================  =====================

eco2_net_18 and eco2_net_19 are the new nets eco2_net_18_word4_low_read4 and
eco2_net_19_not_word4_read4. The coupling of both nets to some untouched
neighbours fell, since the new wires now stand between them (_000704_ by
0.095 fF and _000494_ by 0.045 fF on _021568_, _000715_ by 0.102 fF on the
clock leaf).

The inverter _104657_ (x1) drives _021568_, whose wire is 8.5 um on
M4. ECO 2 rerouted the read address decodes net2912 (word 4) and _062956_
(word 3) whole, to reach their new spare gates, which took their wiring from
12.5 to 104.4 um and from 23.9 to 149.0 um. Each now runs on an M4 track
next to _021568_ (pitch 48 nm), net2912 below it for 3.28 um and _062956_
above it for 3.17 um, where the base had both more than 30 um away. The
extraction gives _021568_ 0.39 fF more in all, so the inverter's delay grows
by 2.4 ps and its slower edge adds 0.8 ps at the NOR2 that follows. net2912,
_097722_ and the new net eco2_net_18_word4_low_read4 also run beside the
launching clock leaf clknet_leaf_5__020520_ on M3 and M4 and add 0.50 fF to
it, which delays the launch by 0.68 ps on its own branch. The other 0.19 ps
of the launch clock lies in the shared part of the tree, where
spare_c02_dff0_scan_q now runs beside clknet_0__020520_ and
clknet_leaf_10_clk_trunk_033983, and is matched at capture. The remaining
0.65 ps of the data path comes mostly from the slower clock edge at ring[0]
(+0.22 ps), the slower edge passed on after the NOR2 (+0.13 ps at _136146_)
and _092471_, which took 0.11 fF of coupling from _062956_ on M3 (+0.14 ps
at _169430_).

The change is not a fault. The wiring of every untouched net is the
base's. The comparison of the two final DEF's NETS sections finds 63
entries that differ, all of them touched nets, and the rest of the two DEF
files is equal. The wire of _021568_ itself has the same shapes and
resistance, and its extraction changed only through its new neighbours. The
touched nets stayed on M2 to M4 as the stage requires, and the routing
session saw every other net as fixed wiring only, with no timing. The coupling
is therefore the expected cost of new wires beside old ones, and the layout
is not changed. The plan screens the tapped nets' own slack (at least
150 ps) but not that of the nets that their new wiring passes. A later
change on this base should time the paths beside its new wires, for which
this trace can serve.

Not checked:

- The timer counts coupling capacitance as grounded, as in the sign-off's
  timing. Crosstalk delay and noise from the new neighbours were not
  analysed.
- Only the three paths above were compared stage by stage. Other paths near
  the new wires were not listed, and hold at FF was not traced (the sign-off
  figure is +10.1 ps in both runs).
- The search for nearby touched nets uses the centre lines of the DEF's
  wires, without widths, within 0.5 um on the same layer.
- The timer found 1,594 drivers without parasitics in the base and 1,564 in
  ECO 2. They were not examined. Every net of the traced paths is in both
  SPEF files.
- The timer read the kit's sequential libraries, where the sign-off reads
  copies of its own with a changed ``when`` condition on the clock gates'
  tables. The slacks above agree with the sign-off's to 0.01 ps.
