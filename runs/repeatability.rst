.. ===========================================================================
.. repeatability.rst : what the layout depends on
.. ===========================================================================

===========================
Repeatability of the layout
===========================

1. The miss
===========

A placement of commit f5d9751 outside continuous integration read a worst
setup slack of -4.9 ps, where the CI clone of the same commit read +12.2 ps
(run place_j). The build folder of the -4.9 ps run no longer exists, so its
stages could not be read back.

2. What was tried
=================

==========================================  ========================================  =====================
Build                                       Result                                    Run
==========================================  ========================================  =====================
f5d9751, clean clone, 4 threads, place      WNS +12.2 ps, TNS 0                        rep_f5_t4
f5d9751, clean clone, 8 threads, place      WNS +12.2 ps, TNS 0; 3_place.def equal     rep_f5_t8
                                            to rep_f5_t4 byte for byte
aae16f6, second folder, 8 threads, to ECO   6_final.def equal byte for byte to the     rep_head
                                            build of route_c that run full_c read
floorplan stage of the same netlist, with   2_floorplan.odb equal in both              rep_env
the whole environment and with env -i
==========================================  ========================================  =====================

Neither the folder nor the thread count (4 or 8) changes the placement, and
the environment of this machine does not change the floorplan. A stage
reused from older inputs does. The flow reads every setting of config.mk at
every stage, and the floorplan stage runs timing repair, which reads the
repair settings. The stage keys covered only each stage's own section of
config.mk, so a repair setting in the Placement section left the floorplan's
key unchanged. This was seen: a run with SKIP_PIN_SWAP set in the Placement
section (run flow_a), then a run with it taken out (run flow_b), whose
floorplan stage was taken over from flow_a. That floorplan differs from a
fresh one with flow_b's settings in 1,754 lines of its DEF (seven cells fewer,
other sizes and Vt). At f5d9751 the clock tree key also left out
flow/cts_pre.tcl. Either gap can hand a later stage a database that the
committed files no longer give, which is what the -4.9 ps run most likely
read; which stage it was cannot be known now.

3. Fix
======

- The whole of config.mk and the flow command of flow/flow.mk key the first
  layout stage, so any edit of a setting reruns the layout from the netlist.
- The flow's own scripts and the platform's settings files key it as well,
  so a changed installation reruns it.
- The flow runs in an environment of its own (env -i, with the path, the
  home and temporary folders and the locale), since it takes any of its
  settings from the environment too.
- Every script that a stage sources is in that stage's key.

4. Two clean builds
===================

Commit 7304fca was cloned into two folders, one for run full_d (`make signoff`)
and one for run rep2 (`make eco`, then the project's checks),
each with an empty build/, and built at 8 threads side by side. A third
build of the same flow files in a worktree (run flow_e) came before them.

==============================  ================  ================  ================
Figure                          full_d            rep2              flow_e
==============================  ================  ================  ================
final DEF, sha256               dbd34a9d...231b   dbd34a9d...231b   same figures
ECO report, setup at SS         +2.29 ps          +2.29 ps          +2.29 ps
ECO report, hold at FF          +10.32 ps         +10.32 ps         +10.32 ps
SLVT cells taken back to LVT    11,267            11,267            11,267
cells without taps and fill     112,078           112,078           112,078
==============================  ================  ================  ================

The two clones' final DEFs are equal byte for byte, so their cells, wire
length (672,118 um in full_d) and timing are the same. The sign-off
figures of full_d are in runs/signoff_release.rst.
