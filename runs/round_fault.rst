.. ===========================================================================
.. round_fault.rst : a fault in the unused rounding module
.. ===========================================================================

==================================
Fault in the rounding module
==================================

1. The fault
============

The high clamp of ``lom_round`` inverted at line 37 of its RTL
(``if (!(signed_result > HIGH))``) passed every step of CI at b6feca8. The
module is in the design's file list, but no unit of the block instantiates
it. The units that narrow compute ``rnd`` and ``satN`` (datasheet, section 3)
in their own logic.

2. Run round_mut_a
==================

Run round_mut_a synthesized the block at b6feca8 twice at 8 threads, each
into a build folder of its own: once from the design's files, and once with
``rtl/lom_round.sv`` replaced by a copy that carries the fault. The
commands were ``make synth`` and ``make synth BUILD=DIR RTL_FILES=LIST``.
The two netlists are byte-identical, as the following lines show.

.. code-block:: text

   9c15f89381b50432...  build/synth/lanes8/yangqin_lom.v        (key 9b35e2862b06cc77)
   9c15f89381b50432...  <fault copy>/synth/lanes8/yangqin_lom.v (key 99ae69f2f1111a49)
   cells 95643, registers 19714, area 22533.2 um2, WNS -227.0 ps in both summaries

Since the fault leaves the netlist unchanged, no output of the block can
show it, in simulation or in silicon. The testbench of the block and the
fit and match unit harnesses, whose file lists name the module, never
instantiate it either.

3. Test at the module's ports
=============================

The fault is seen only at the ports of ``lom_round``. The rounding unit
harness (tests/unit/round) checks the module there against the datasheet's
definitions and became a CI step. Run round_a (``make -C tests/unit/round
check verilator`` at 6b728db) gave these results.

- 306,130 values in six parameter sets passed, in the simulator and in
  Verilator.
- The self-test's four faulty copies all failed. The inverted high clamp
  mismatched 294,780 values, the first at value -8193 (result 32767,
  expected -1).

The RTL is unchanged.
