.. ===========================================================================
.. mutant_attempts_match.rst : induction proofs of mutants 91 and 108
.. ===========================================================================

=======================================
Mutants 91 and 108, proofs by induction
=======================================

1. Attempt
==========

Mutants 91 and 108 of the draw of run full_c survive the sign-off mutant
check. A probe at the block's ports (run mut_probe_a) did not tell them from
the design, and a proof from reset of each mutated RTL copy against the
synthesized netlist (run mut_proof_a) gave no answer for 108 and found 91
different only at the enable pin of a map bank macro (Yangqin-LOM top-level
testbench, section 9.1). This third attempt is of another kind. The
invariant that the test plan's argument names is proved by k-induction from
a reset, on the smallest units that hold the change and the invariant's
registers, and the outputs of those units are proved equal under it. No
directed case was written, because that argument, now proved, leaves no
port at which either mutant differs.

The equivalence checker's help prints its usage and the keys of a job file.
No key takes an assertion, an invariant or a depth of induction, and its
hint files, which could carry invariants, are not described on this machine
(Yangqin-LOM build tools, section 4). The proofs therefore run in SymbiYosys
with Yosys (read_slang) and Yices, on the RTL of commit ee9fd8b.

``make mutant-attempts-match`` runs every job (tests/mutants/match.mk), and
``MUTANT_ATTEMPT_JOBS`` selects some. Each job writes its folder under
``$(BUILD)/mutant_attempts``, with ``MUTANT_ATTEMPT_WALL`` (1,200 s) as its
time limit. The script prints one line per job and ends with ``mutant
attempts: N passed, N failed``. It exits 0 only when every proof job passes
and every job named ``*_wrong`` ends in a counterexample from reset. A
time-out, a read error or an induction step that fails counts as a failure.

2. Method
=========

Every job reads the design's RTL, and the mutated module where it has one,
with a harness of tests/mutants/match. The mutated module is written by
tests/mutants/survivors.py, as for the earlier proofs, and renamed
(``lom_lane_m91``, ``lom_transform_m108``), so that both versions stand in
one harness. The following holds for all jobs.

- The clock gate cell is a box. After flattening, every flip-flop on a gated
  clock becomes a flip-flop on the gate's clock with an enable of
  ``ENA | SE`` (gate_enables.py), which is what the gate's latch samples
  before the edge. scan_en is held at 0, as in the earlier proofs.
- rst_n is low in the first cycle. Registers without a reset start free.
- Where a harness holds two sides, each pair of namesake flip-flops starts
  equal, since both stand for one power-up state, and the pairs named in
  the job are also claimed equal in every later cycle.
- Multipliers that carry only data are cut out and left free. Where both
  sides hold one, the harness assumes the same result for the same operands.
- The phase commands come from the design's phase control
  (``lom_control``) with free command toggles, lite reset and done inputs,
  so no pass starts while one is busy.
- The match control's own check that no output buffer stall meets a match
  pass is taken as an assumption. The output buffer stalls only while
  selection is busy, and the phase control starts no pass then. This is the
  test plan's argument and is not proved here.
- Every bucket count is at most 8, because the map fill adds to a count only
  while its bit 3 is clear, and FEAT_COUNT is at most 1,024, because the
  selector stops counting there. Both are assumed.

3. Mutant 91
============

3.1 Invariant
-------------

The mutant keeps lane 2's ``reading`` through rst_n and ``clear``, so the
lane reads on after a reset or a cancel. The test plan's argument is that
these reads end at the first cycle of the next feature and that their words
reach a list that no fit uses. The proof names that list. A monitor of lane
2 sets ``list_dirty`` at a reset or clear and drops it at the next
``offset_start``, when the list is emptied, and ``finished_stale`` takes the
value of ``list_dirty`` at every write of the finished list. A stale
finished list is thus the first one written after a reset or clear. The
invariant is that no feature stands in the merge's middle or last stage
while the finished list is stale. The merge takes lane 2 in phase 1 and
loads the fit from it at the next phase 0, after its middle stage has
shifted to the last.

3.2 Parts proved
----------------

The proof is split into three jobs, because one miter of the match
subsystem less its map store did not finish its base case: while the
harness was built, it reached step 17 of 24 in 4.5 minutes. The following
table gives the parts.

========  =========================================  =======================================================
Job       Unit                                       Claim
========  =========================================  =======================================================
lane91    the design's lane and the mutated lane     The finished lists are equal whenever the design's is
          (``KEEP_READING`` = 1), same inputs        not stale. Reads of one address in both banks give one
                                                     word in the next cycle, and any other cycle leaves both
                                                     words free. The squares are free, equal for equal
                                                     offsets.
stale91   phase control, match control, transform,   The invariant of section 3.1, with the tokens' order:
          lane 2 and merge of the design             no feature outside a pass or behind the end token, the
                                                     slot counter within its last cycle, and the phase and
                                                     its one-hot copy in step.
flow91    phase control, match control and two       The fit outputs are equal (fit_valid and pass_flushed
          merges of the design, one fed with lane    always, the fit data whenever fit_valid), when the two
          2's list and one with a free list          lists of lane 2 may differ only while the merge's
                                                     middle and last stages hold no feature, and no feature
                                                     is issued outside a pass. lane91 and stale91 prove
                                                     both conditions.
========  =========================================  =======================================================

Together they show the mutant equal to the design at the match subsystem's
outputs. The mutated lane differs only in a stale finished list (lane91),
which no fit takes (stale91, flow91). Bank 2's macro also takes the stray
reads, but its words go to lane 2 alone, and a map write takes the bank
before a lane read, so the map and the other lanes are unchanged. No port
of the block reads the macro's enable pin, where run mut_proof_a found the
difference.

3.3 Results
-----------

Run mut_attempt_91 is

.. code-block:: sh

   make -f Makefile -f tests/mutants/match.mk mutant-attempts-match \
     BUILD=build/mut_match \
     MUTANT_ATTEMPT_JOBS="lane91 lane91_wrong stale91 stale91_wrong flow91 flow91_wrong"

on commit ee9fd8b with the harnesses of this record, one job at a time
(at most two solver processes). It took 941 s and printed:

.. code-block:: text

   ok   lane91         expected PASS got PASS       12.8 s  smtbmc yices, depth 6  k-induction
   ok   lane91_wrong   expected FAIL got FAIL       91.5 s  smtbmc yices, depth 16  counterexample from reset at step 11
   ok   stale91        expected PASS got PASS       12.8 s  smtbmc yices, depth 16  k-induction
   ok   stale91_wrong  expected FAIL got FAIL       12.9 s  smtbmc yices, depth 24  counterexample from reset at step 14
   ok   flow91         expected PASS got PASS      336.3 s  smtbmc yices, depth 8  k-induction
   ok   flow91_wrong   expected FAIL got FAIL      471.1 s  smtbmc yices, depth 24  counterexample from reset at step 16
   mutant attempts: 6 passed, 0 failed

For a proof job the depth is the number of steps of the induction, and for
a job named ``*_wrong`` the bound of its search from reset. Runs with other
depths, made while the harnesses were built, found the smallest that passes
among those tried: 4 for lane91 (2 and 3 failed the induction step) and 14
for stale91 (12 failed). flow91 was run at depth 8 alone.

Each check was seen to fail once on a wrong input, in the same run:

- lane91_wrong opens the stale window at a reset but not at a clear, with
  the invariants left out. The base case ends at step 11: a clear meets lane
  2 while it reads, the mutated lane reads on, and the next finished list
  differs.
- stale91_wrong claims that no feature stands in any merge stage while the
  list is stale. The base case ends at step 14, where the first feature of a
  pass enters the merge's first stage while the first list after the reset
  stands. The true invariant leaves that stage out.
- flow91_wrong lets lane 2's two lists differ in every cycle, with the
  invariants of the pair and running lists left out. The base case ends at
  step 16, where the first fit of a pass loads a different far distance.

4. Mutant 108
=============

4.1 Invariant
-------------

The mutant ties the clock enable of the transform's late token registers
high, so they copy the middle ones in every cycle. The test plan's argument
is that the issue registers take them only at step 6 and at a flush, where
only the type bit may differ, and that this bit then reaches no lane
compare and no fit. The proof states it with a monitor per lane.
``loose[l]`` takes ``!issue_valid`` whenever lane l's feature copy loads
(``lane_settle``). The invariants are that the issue type is equal whenever
the issue register holds a feature, that lane l's type copy is equal unless
``loose[l]``, and that a lane compares no word (``point_valid``) while
``loose[l]`` is set.

4.2 Parts proved
----------------

The following table gives the parts.

========  =========================================  =======================================================
Job       Unit                                       Claim
========  =========================================  =======================================================
core108   phase control, and twice match control,    match_done, the stall sources, fs_rd_en and fs_rd_addr,
          transform and merge, the design's and      issue_valid, issue_end, issue_count, the lanes' start,
          the mutated transform                      settle, clear and count copies, fit_valid and
                                                     pass_flushed are equal in every cycle, the issue type
                                                     whenever a feature is issued, the lane type copies
                                                     unless loose, and fit_type whenever fit_valid. 66 of
                                                     79 paired registers (control, tokens and type words)
                                                     are claimed equal throughout.
type108   phase control, match control, transform,   No lane compares a word while its type copy is loose.
          the eight lanes and merge of the design    A lane reads on only below its count copy, which is
                                                     at most 8.
fan-out   the mutated transform, in core108's job    The registers that the late token registers reach are
                                                     issue_valid, issue_end, issue_type, issue_count and the
                                                     lanes' type and count copies (27 registers), all
                                                     compared by core108.
========  =========================================  =======================================================

core108 does not compare coordinates, voxel corners, buckets or merge lists.
The mutant reaches none of their registers (fan-out), their enables come
from registers that core108 proves equal, and they start from one power-up
state, so they stay equal. The bucket of each bank is therefore cut out and
kept equal on both sides. With type108, the lanes see equal inputs except a
type copy that no compare reads, so their lists, the merge and the fit
registers are equal too.

4.3 Results
-----------

Run mut_attempt_108 is the same make call with
``MUTANT_ATTEMPT_JOBS="core108 core108_wrong type108 type108_wrong"``. It
took 52 s and printed:

.. code-block:: text

   ok   core108        expected PASS got PASS       17.2 s  smtbmc yices, depth 12  k-induction
   ok   core108_wrong  expected FAIL got FAIL        6.2 s  smtbmc yices, depth 40  counterexample from reset at step 3
   ok   type108        expected PASS got PASS       15.8 s  smtbmc yices, depth 18  k-induction
   ok   type108_wrong  expected FAIL got FAIL       10.0 s  smtbmc yices, depth 24  counterexample from reset at step 13
   mutant attempts: 4 passed, 0 failed

The smallest depths that passed among those tried are 10 for core108 (4, 6
and 8 failed the induction step) and 16 for type108 (8, 12 and 14 failed).

Each check was seen to fail once on a wrong input:

- core108_wrong claims the issue type equal also without a feature. The
  base case ends at step 3. After one cycle out of reset the mutated late
  register holds the middle type and the design's does not, and the flush
  of the next reset copies the two into the issue registers. This is the
  difference that the test plan names, and the true claim allows it.
- type108_wrong claims the reverse (no compare while the type copy is not
  loose). The base case ends at step 13 with a lane comparing a word, so
  the claim of type108 is not empty.
- The fan-out check was run once, outside the make target, with issue_count
  and the lanes' count copies left out of the allowed registers. It failed
  with 27 registers reached, naming ``g_lane[4].count_copy[0]`` and
  ``issue_count[7]`` among those outside.

5. Outcome
==========

The following table gives the three attempts for each survivor.

======  ==================  =======================  ===========================================
Mutant  Probe at the ports  Proof from reset         Proof by induction (this record)
        (mut_probe_a)       against the netlist
                            (mut_proof_a)
======  ==================  =======================  ===========================================
91      no difference       not equivalent at a      equivalent at the match subsystem's
                            map bank's ce_in pin     outputs under the stale-list invariant,
                                                     proved by parts (mut_attempt_91)
108     no difference       no answer in 600 s       equivalent at the match subsystem's
                                                     outputs under the type-copy invariant,
                                                     proved by parts (mut_attempt_108)
======  ==================  =======================  ===========================================

6. Not proved
=============

- The output buffer stall is assumed never to meet a match pass, from the
  match control's own check and the test plan's argument. The bench checks
  it in every run, but it is not proved.
- Bucket counts of at most 8 and FEAT_COUNT of at most 1,024 are read from
  the map fill and the selector and assumed.
- The bank macros are taken as deterministic reads of one memory on both
  sides, and nothing more of them is modelled.
- scan_en is held at 0.
- The joining of the parts (sections 3.2 and 4.2) is an argument over the
  proved claims, not one proof. The data registers that core108 does not
  compare rest on the fan-out listing and on their enables being proved
  equal.
- The sign-off mutant check still counts both mutants as survivors, since it
  runs the bench and reads no proof.
