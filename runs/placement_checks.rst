.. ===========================================================================
.. placement_checks.rst : placed checks seen to fail on bad inputs
.. ===========================================================================

==================================
Placed checks against bad inputs
==================================

1. Floorplan and scan check
===========================

``make check-floorplan`` runs flow/check_floorplan.py on the placed DEF, the
floorplan DEF and the flow settings. On run place_f all 22 checks passed,
among them these lines:

.. code-block:: text

   PASS  outline frozen         die 244.296 x 189.000 um, frozen 244.296 x 189.000 um
   PASS  utilization start      54.1% after the scan swap (target 54.0 +- 3.0)
   PASS  channels               feature store 17.95, north pair 0 17.97, north pair 1 17.97, south pair 0 17.97, south pair 1 17.97 um (at least 14.0)
   PASS  scan chains            12 of 12 chains, 390 to 1710 flops
   PASS  flops on chains        19198 of 19198 on a chain

The lite_clk chain holds the 390 flops of that clock, and the eleven clk
chains hold about 1,710 flops each.

The check was then run on a copy of the placed DEF with map bank 1 turned to
MY, s_pt_tdata[5] moved to the north edge and the SI pin of one fit flop
removed from its net, and on a copy of the settings with M8 as the top
routing layer. It exited with 1 and these lines:

.. code-block:: text

   FAIL  map bank rows          north 4 banks, pairs not facing, south 4 banks
   FAIL  pin sides              s_pt_tdata[5] on north, not west
   FAIL  routing layers         signals M1 to M8, clocks from M4 (top M7)
   FAIL  scan chains            chain 2 splits or stops after u_accumulator.g_multiplier\[3\].ring\[23\]$_SDFF_PP0_ (0 next stops); chain 2 ends at None
   FAIL  flops on chains        17990 of 19198 on a chain, such as u_accumulator.g_multiplier\[0\].ring\[104\]$_SDFF_PP0_ off them
   check_floorplan: 17 passed, 5 failed

2. Placed design check
======================

``make check-placed`` runs flow/check_placed.tcl on the placed database with
the SS libraries and the functional constraints, and then searches the flow's
logs. It was run on a copy of the database of place_f with map bank 1 turned
to R90 and unfixed and one cell's VDD pin disconnected, and on a copy of the
functional constraints without the input delays of the map stream and with a
delay on an unknown port. It exited with 1 and these lines:

.. code-block:: text

   FAULT: Warning: There are 66 input ports missing set_input_delay.
   FAULT: Warning: There are 64 unconstrained endpoints.
   FAULT: unconnected supply pin _104704_/VDD
   FAULT: macro u_match.u_map_store.g_bank\[1\].u_sram.u_macro is not fixed (PLACED)
   FAULT: macro u_match.u_map_store.g_bank\[1\].u_sram.u_macro has the orientation R90
   FAULT: macros u_match.u_map_store.g_bank\[1\].u_sram.u_macro and u_match.u_map_store.g_bank\[0\].u_sram.u_macro overlap
   faults: 136
   check-placed: the placed design has faults

The unknown port was reported in the check's log as not found. That run
stopped on the database faults before the log search, so the search of the
flow logs for it was not seen to fail here.

3. Not checked
==============

The SLVT share check of the placed design was not run on a bad input. The
check for a chain that ends on a synchronizer has never seen one, because
the design has no synchronizers.
