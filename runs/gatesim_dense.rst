.. ===========================================================================
.. gatesim_dense.rst : stall case on the synthesized netlist
.. ===========================================================================

=====================================
Gate simulation of the dense case
=====================================

1. Setup
========

The run covers finding R2 of the design review table (Findings on the
plan): a feature-store read issued in the cycle before a stall must survive
the stall. ``make gatesim-dense`` runs the testbench's ``+test=dense`` on the
synthesized netlist (``build/synth/lanes8/yangqin_lom.v``, synthesis key
858848f473326713, RTL of commit b1e537b, 95,711 cells) in two-state
simulation. The build uses the platform's ASAP7 cell models and the kit's
models fakeram_256x64 and fakeram_256x128, read in place from
``$FLOW_HOME/platforms/asap7/verilog``, with the testbench, its package and
its protocol checker, all as committed in b1e537b. The bench holds scan_en
and scan_in at 0.

The simulator builds the bench with Verilator's options ``--binary --timing
--x-initial unique --x-assign unique`` and starts it with
``+verilator+rand+reset+2``, so every register and memory starts at a random
value. The kit's specify blocks hold zero delays and no SDF is read, so the
run is zero-delay and has no timing checks. The build is reused while the
content key of its files and options is unchanged.

Two inputs are prepared in the build folder, and neither the netlist nor a
model is edited:

* The kit's cell models exist for RVT only. A copy of the netlist names
  the 29,966 LVT and 7,140 SLVT cells by their RVT twins. The Liberty
  functions of the output pins and the sequential groups of all 131
  flavour pairs in the netlist were compared in the SS libraries, and none
  differed.
* A bound module sets every word of the ten SRAM models to zero at time 0
  (section 3).

2. Results
==========

The runs are listed in the following table. Run gate_a is the make target
(seed 1). The RTL run is the four-state testbench script on the same RTL.

============  ==========  ===============================================  ===========  ========  ======
Run           States      Input                                            PASS_CYCLES  Start to  Result
                                                                                        irq
============  ==========  ===============================================  ===========  ========  ======
rtl_dense     four        RTL                                              1110         1117      PASS
gate_a        two         netlist, seed 1                                  1110         1117      PASS
gate_b        two         netlist, seed 2                                  1110         1117      PASS
gate_c        two         netlist, seed 3                                  1110         1117      PASS
gate_four     four        netlist, SRAMs zeroed                            1110         1117      PASS
============  ==========  ===============================================  ===========  ========  ======

The model's slot sum for the case is 1,030 cycles. Run gate_a took 19.7 s
of wall time, of which 10 s were the build and 7.7 s the run, at a peak of
854 MB. A second ``make gatesim-dense`` reused the build and took 8.9 s.
The target printed:

.. code-block:: text

   gate_sim: built in 10 s
   PASS  gate dense            7.7 s

The bench log of gate_a ends with these lines:

.. code-block:: text

   INFO dense dense: PASS_CYCLES 1110, slot sum 1030, start to irq 1117
   INFO dense: case dense done, 131 features
   RESULT dense PASS
   BENCH PASS

3. SRAM model
=============

The kit's SRAM model ORs each write into the old word. A single write into a zeroed word is exact, so
the run is exact only when the memories start at zero and every address is
written once. The dense run plays one sweep, one map fill and one match
pass. The reference model places its words as follows (``store_location``
and the buckets of ``MapStore.fill`` on ``tests/cases/dense``):

================  =========  =========  ========================
Store             Words      Addresses  Most writes at an address
================  =========  =========  ========================
feature store     66         66         1
map banks         408        408        1
================  =========  =========  ========================

The RTL writes each feature pair as one 128-bit word (at the odd partner or
at the sweep end). It drops a write issued in a stall cycle and issues it
again, so no address is written twice in this run. No map word is dropped
and the fullest bucket holds 8 words.

Without the zeroing, the same two-state build failed (run gate_nozero, 44
check errors), because the random start state leaves stray ones in every
stored word. In four-state simulation from X, every bit that a write leaves
at 0 stays X, so the four-state run without zeroing failed as well (run
gate_four_nozero). With the memories zeroed at time 0, the four-state run
passed (gate_four). The following table compares the runs.

================  ==========  ====================================================  ======
Run               States      Bench result                                          Result
================  ==========  ====================================================  ======
gate_nozero       two         44 check errors, 0 protocol errors                    FAIL
gate_a            two         0 errors                                              PASS
gate_four_nozero  four        1 check error, 4,050 protocol errors (irq x)          FAIL
gate_four         four        0 errors                                              PASS
================  ==========  ====================================================  ======

The four-state runs were started by hand from the same file list and are
not part of the make target.

4. Stall onset
==============

A probe bound into the testbench counted the cycles in which the feature
store is held, in a separate build of the same files run with seed 1 (run
gate_probe, which passed with the figures of gate_a). The hold was taken as the
inverse of the enable of the clock gate that synthesis inferred for the
held request registers (instance ``clockgate$_377``), and the request was
read at the pins of the two macros a quarter period before each edge. The
probe is not kept in the repository. It counted the following:

==============================================================  =======
Quantity                                                        Count
==============================================================  =======
stall cycles                                                    786
stall onsets                                                    150
onsets with a read issued to macro 0 in the cycle before        64
onsets with a read issued to macro 1 in the cycle before        0
held cycles after such an onset with the same read at the pins  247
held cycles after such an onset with another request            0
==============================================================  =======

Macro 1 holds features 512 and up, so the 131 features of the case never
read it, and its hold path is not exercised by this run.

5. Bad inputs
=============

The run was seen to fail on three bad inputs, all with the same build
options:

* A copy of the case with bit 0 of JTJ[12] flipped in ``results.hex``
  (run gate_bad, through ``GATE_SIM_CASES``). The bench printed ``ERROR
  dense edge 3859: dense JTJ[12]  low read 0xfd7495a0, expected
  0xfd7495a1`` and the script printed ``FAIL  gate dense  5.8 s  exit 0,
  BENCH FAIL``.
* A copy of the netlist with instance ``_146248_`` changed from AND2x2 to
  OR2x2 (run gate_mutant, through ``GATE_SIM_NETLIST``). The bench reported
  24 check errors and ended in BENCH FAIL.
* The R2 fault itself. The probe of section 4 forced ce_in of macro 0 low
  in every held cycle after a read, so that the held read became an idle
  cycle and the model drove a random word (run gate_force). The bench
  reported 37 check errors in the sums, for example ``dense JTR[3]  low
  read 0x0137413a, expected 0x027fe6a0``.

6. Not checked
==============

* The final netlist was not simulated, because no routed netlist was in the
  build folder at the time of the run.
* The run is zero-delay. The bench's timing against gate delays and every
  timing check were not exercised.
* Seeds 1 to 3 were given to the run, but whether the random start state
  differed between them was not confirmed. A start from all ones was not
  run.
* The hold of macro 1 is not reached by the case.
* Only the dense run is shown to write each SRAM address once. Runs that
  play more than one sweep or map fill (select, backpressure, core_reset and
  lite_reset among them) write addresses again, so they cannot run on the
  kit's model from one zeroing. The writes of the other runs were not
  counted, and the script has been run on dense alone.
