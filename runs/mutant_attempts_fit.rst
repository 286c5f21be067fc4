.. ===========================================================================
.. mutant_attempts_fit.rst : formal attempts on survivors 9, 18 and 22
.. ===========================================================================

======================================
Formal attempts on the fit's survivors
======================================

1. Survivors and method
=======================

Survivors 9, 18 and 22 of the mutant draw over all modules (sign-off runs
full_c and full_d) change u_fit. No test at the ports was found for them
(run mut_probe_a), and the proofs from reset of each mutated RTL against the
synthesized netlist gave no answer in 600 s (run mut_proof_a). The test
plan's reason for each (Yangqin-LOM top-level testbench, section 9.1) is an
invariant over registers that the equivalence checker did not find. For 9 it
is the slot phase of the fit stages in a stall, and for 18 and 22 it is the
bounds of the fit matrix.

This third attempt states the invariant as an assertion, proves it with
SymbiYosys (Yosys with its built-in SystemVerilog reader, ABC's PDR and
Yices), and proves the mutated unit equal to the design's under it. The
equivalence checker's help was read first. Its jobs compare two designs and
take intermediate netlists or machine-checked proofs as guidance, but it has
no way to state an assertion or an invariant to be proven, so it was not
used. No directed test was tried, because every reason of the test plan
says that the state in which the mutant differs is never reached.

The harnesses are in tests/mutants/fit/ and are run by
``tests/mutants/fit/prove.py``. It writes each mutated copy with
tests/mutants/survivors.py, renames the changed modules so that the design
and the mutant can sit side by side, and runs one SymbiYosys job for each
harness. Every harness keeps the following rules:

- The clock gates are the bench's ICG model (tb/models/icg_cell.sv), a latch
  and an AND gate, so the clocked jobs run with ``multiclock on`` and the
  clock is a free input. A step of a trace is half a clock cycle or more.
  Every clocked run starts with two clock edges in reset. norm11_window.sv
  has no clock.
- The design and the mutant are the RTL as it stands. Registers without a
  reset, and the latches of their clock gates, power up alike in the two
  copies.
- scan_en is held at 0, as in the bench's runs.
- The RTL's own assertions are not proof targets, because the bench checks
  them and a unit cut from the block can break the rules that its
  neighbours keep.
- Only PASS from the prover counts as a proof. A time-out, an error or an
  undecided run fails the job.

The following table lists the harnesses.

==================  ====================================================================
File                Use
==================  ====================================================================
prove.py            jobs, mutated copies, SymbiYosys files and the outcome of each job
flags_core.sv       match pass control, merge and fit, with the mutant's flag line (9)
flags_phase.sv      the same with the phase control, transform and output buffer (9)
selector_end.sv     phase control and selector, for the selector's rule of flags_phase
norm11_window.sv    norm11 of power iteration 1 against the mutant's copy (18)
matrix_bound.sv     fit matrix against the mutant's copy under the covariance bound (22)
fit_data.sv         bounded checks of the data conditions of 18 and 22 in lom_fit
==================  ====================================================================

2. Results
==========

The following table gives every job of the runs, with its outcome and wall
time. A job whose name ends in ``bad`` states something false on purpose
and must fail. All runs used the RTL of commit ee9fd8b, with four jobs at a
time at most.

==================  ====================================================  ============  =========  ======
Job                 Statement                                             Engine        Outcome    Time
==================  ====================================================  ============  =========  ======
m9_core             no record at stage 12 in a stall of the match pass,   PDR           PASS       55 s
                    and the mutant's flag line equal to the design's
m9_core_bad         no record at stage 11 in such a stall                 PDR           FAIL       74 s
m9_phase            as m9_core, for every stall, with selection and the   PDR           TIMEOUT    1202 s
                    output buffer in the unit
m9_phase_match      m9_phase with the output buffer stall held low        PDR           TIMEOUT    902 s
m9_phase_bad        m9_phase at stage 11                                  PDR           TIMEOUT    902 s
m9_selector         no sweep end in a cycle of sel_start                  PDR           PASS       3 s
m9_selector_bad     no sweep end at all                                   PDR           FAIL       2 s
m18_norm11          mutant 18's norm11 equal to the design's unless       k-induction   PASS       11 s
                    0 < max abs(N v) < 2^15
m18_norm11_bad      the same without the condition                        k-induction   FAIL       1 s
m18_power           max abs(N v) of power iteration 1 is 0 or at least    BMC, 46       TIMEOUT    902 s
                    2^15 where iteration 2 takes it
m18_power_bad       the same with 2^23, on a known record                 BMC, 46       TIMEOUT    902 s
m22_matrix          mutant 22's matrix unit equal to the design's under   PDR           PASS       225 s
                    the covariance bound
m22_matrix_bad      the same without the bound on M01                     PDR           FAIL       32 s
m22_covariance      the covariance at stage 7 lies in the bound           BMC, 24       TIMEOUT    902 s
m22_covariance_bad  the same with 4 abs(M01) <= M00 + M11, on a known     BMC, 24       FAIL       397 s
                    record
==================  ====================================================  ============  =========  ======

3. Mutant 9 (run mut_attempt_9)
===============================

Run mut_attempt_9 was made as two calls of the make target, the second
(folder mut_attempt_9_core) for the jobs m9_core and m9_core_bad.

The mutant clocks hop 2 of u_fit.u_flags, the flag line from stage 4 to the
unit of v, whenever stage 12 holds a record, stalled or not. At LANES = 8
the hops of that line are at stages 4, 8, 12 to 32 and 34. The mutant's
enable differs from the design's only in a cycle where the fit is stalled
and stage[12] is set, so the invariant is P: no record stands at stage 12
in a stall.

Each harness for 9 holds lom_fit as the top level connects it and, beside
u_fit.u_flags, the mutated lom_fit_delay with the inputs of u_fit.u_flags.
It asserts P and that the two lines' taps and outputs are equal in every
cycle after the reset. The inputs of u_flags do not depend on its outputs,
so equal outputs in every reachable state make the mutant's block act as the
design's.

m9_core proves P, and the equality of the two lines, for the match pass's
own stall. Its unit is lom_match_control, lom_merge and lom_fit, wired as
lom_match and yangqin_lom wire them, with the output buffer stall held low.
match_start, match_abort, feat_count, the accumulator's busy output, the
transform's issue outputs and the lane lists are free in every cycle. PDR
proved it in 55 s on 1,616 latches of the cone. m9_core_bad asks P at stage
11 and failed with a trace of 53 steps that ends in a stall with a record at
stage 11.

The output buffer stall is raised only during a selection, and P holds for
it if the fit holds no record then. m9_phase is to prove that. Its unit
adds lom_control, lom_transform and lom_feature_outbuf to that of m9_core
(2,795 latches), and the parts left out have the outputs in the following
table.

=====================================  ==============================================================
Left out                               Outputs in m9_phase
=====================================  ==============================================================
lom_selector                           sel_done as the selector's register of advance and sweep_end;
                                       feature_valid, feature_data and sweep_end free, with no sweep
                                       end in a cycle of sel_start (proven by m9_selector); feat_count
                                       at most FEATURES (1,024), where the selector stops a sweep
lom_map_store and the lanes            bucket counts and lane lists free
lom_regs                               commands, lite_reset, pose and limits free
lom_accumulator                        busy free
=====================================  ==============================================================

m9_selector proves its rule on lom_control and lom_selector with both stall
sources free, so it holds for any stall that the rest of the block makes.
The bound on feat_count is read from lom_selector and not proven. Without
it the feature counter of lom_match_control could wrap and fetch past the
end token.

m9_phase ran out of its 1,200 s (the last PDR pass at frame 28), and
m9_phase_match, the same unit with the output buffer stall held low, ran
out of its 900 s, although m9_core proves its statement on the smaller
unit. m9_phase_bad ran out of its 900 s as well (frame 44), so the m9_phase
harness was never seen to fail.

Mutant 9 still stands. What is proven is that the match pass's own stall
never meets a record at stage 12, so the mutant acts as the design in a
match pass with the output buffer quiet. That the fit holds no record
during a selection rests on the RTL as read: lom_control never runs a
selection beside a match pass, a pass ends only with an empty fit, and an
abort clears the fit, the merge and the transform.

4. Mutant 18 (run mut_attempt_18)
=================================

The mutant sets bit 1 of the length in the norm11 of power iteration 1
(u_fit.g_power[1].u_power.u_norm11, WIDTH 25, TWICE 0) after the step of
bit 14. The proof is split into a local statement and the condition C that
it leaves.

m18_norm11 compares that norm11 with the mutated copy over every input. The
copy has SET_BIT set, as lom_fit sets it for g_power[1] alone. The results
are proven equal unless C holds, where C is that the largest magnitude of
N v is neither 0 nor at least 2^15. The zero flag is left out because
lom_fit reads the zero flag of the last iteration only. Without the
condition the job fails, as m18_norm11_bad shows.

m18_power is to show that C never holds where iteration 2 takes v (stage
18). Its unit is lom_fit with free inputs and a free stall, and records
keep the rule of lom_fit's own assertion (at least ISSUE advancing steps
apart). The test plan's reason is a property of positive semidefinite
matrices (the Rayleigh quotient along the iteration), which needs the
products of the covariance, the matrix and two iterations at once. The
bounded check, to depth 46, ran out of its 900 s in step 39, about where
the first record after the reset can reach stage 18, so it covered no
record. m18_power_bad, which feeds a known edge record and asks a bound that
every record misses, ran out of its 900 s in step 36 as well, so this check
was never seen to fail.

Mutant 18 still stands. What is proven is that it can only differ from the
design where C holds. That C never holds rests on the argument of the test
plan alone.

5. Mutant 22 (run mut_attempt_22)
=================================

The mutant clears bit 11 of the non-negative result of the scale of entry
3 (M01) in u_fit.u_matrix. Bit 11 is set only when the aligned value is
4,095, which needs a magnitude of at least 4,095 * 2^(length - 12), where
length is the length of the trace T for edges and of 2T for planes. The
invariant is the covariance bound I on the M that the matrix takes at stage
7:

- M00, M11 and M22 lie in [0, 2^27), so their low 27 bits are exact.
- 2 abs(M01) <= M00 + M11.

Under I, abs(M01) is at most T / 2, below half of 2^length, so the aligned
value stays below 2,048.

m22_matrix proves the mutated lom_fit_matrix, with its mutated
lom_fit_scale, equal to the design's from the first start column after the
reset, N and the start vector both, with I assumed on every covariance that
the matrix takes. The step input is stages 7 to 9 of the fit's step chain,
moved and cleared as in lom_fit, and a record may enter in any step. PDR
proved it in 225 s. With the bound on M01 dropped (m22_matrix_bad) it
failed with a trace of 9 steps, with N and the start vector both differing.

I follows from lom_fit_covariance, whose entries are A_ab = 5 sum u_ia u_ib
- s_a s_b with no wrap (the unit's comment and its widths). With w_i = u_i0
- u_i1 or u_i0 + u_i1, M00 + M11 -+ 2 M01 is 5 sum w_i^2 - (sum w_i)^2,
which is the sum over pairs i < j of (w_i - w_j)^2 and so never negative,
and each M_aa is at most 5 * 5 * 2048^2, below 2^27. No tool checked this
algebra against the RTL. m22_covariance, a bounded check of I on lom_fit
to depth 24 with free inputs, a free stall and records at least ISSUE steps
apart, ran out of its 900 s in step 17. That is the first step in which a
record can reach stage 7, as the trace of m22_covariance_bad shows, so the
check covered no record. On a known record the same harness found the
false bound of m22_covariance_bad in step 17, in 397 s.

Mutant 22 still stands. It is proven equal to the design over u_matrix
under I, and I rests on the algebra above.

6. Checks seen to fail
======================

Every harness was run on a false statement. The following table gives the
results.

==================  ==========================================================  ================================
Job                 Bad input                                                   Result
==================  ==========================================================  ================================
m9_core_bad         P asked at stage 11, where stalled records stand            FAIL, trace of 53 steps
m9_phase_bad        the same on the m9_phase unit                               TIMEOUT after 902 s (not seen)
m9_selector_bad     no sweep end ever                                           FAIL, trace of 21 steps
m18_norm11_bad      the condition on N v dropped                                FAIL, combinational
m18_power_bad       2^23 asked on a known edge record, five points on x = y     TIMEOUT after 902 s (not seen)
m22_matrix_bad      the bound on M01 dropped                                    FAIL, trace of 9 steps
m22_covariance_bad  4 abs(M01) <= M00 + M11 asked on the same known record      FAIL, trace of 17 steps
==================  ==========================================================  ================================

7. Open
=======

The following items are open, so all three mutants still stand and stay
listed with their three attempts (probe at the ports, proof from reset,
and this one).

- 9: P for the output buffer stall (m9_phase and m9_phase_match timed out),
  and the bound on feat_count, which is read from the selector.
- 9: the m9_phase harness was not seen to fail (m9_phase_bad timed out).
- 18: C never holding (m18_power timed out). The local statement is proven.
- 22: the covariance bound I (m22_covariance timed out). The equivalence
  under I is proven.
- 18 and 22 are proven at LANES = 8 only, and every job runs with scan_en
  held at 0.
- 18: the bounded check of fit_data.sv was not seen to fail
  (m18_power_bad timed out in step 36 on a known record).

8. Rerunning
============

``make mutant-attempts-fit`` runs every job into build/mutant_attempts_fit
and fails unless each ends as section 2 expects, so it fails while the
items of section 7 are open. MUTANT_FIT_JOBS picks jobs, MUTANT_FIT_TIMEOUT
sets the time-out (900 s, and 1,200 s for m9_phase) and MUTANT_FIT_PARALLEL
the number of jobs at a time (4). The runs were made with the following
calls, side by side, in a build folder of their own:

.. code-block:: text

   make mutant-attempts-fit MUTANT_FIT_DIR=build/mut_attempt_9 MUTANT_FIT_PARALLEL=2 \
     MUTANT_FIT_JOBS="m9_phase m9_phase_match m9_phase_bad m9_selector m9_selector_bad"
   make mutant-attempts-fit MUTANT_FIT_DIR=build/mut_attempt_9_core MUTANT_FIT_PARALLEL=1 \
     MUTANT_FIT_JOBS="m9_core m9_core_bad"
   make mutant-attempts-fit MUTANT_FIT_DIR=build/mut_attempt_18 MUTANT_FIT_PARALLEL=1 \
     MUTANT_FIT_JOBS="m18_norm11 m18_norm11_bad m18_power_bad m18_power"
   make mutant-attempts-fit MUTANT_FIT_DIR=build/mut_attempt_22 MUTANT_FIT_PARALLEL=1 \
     MUTANT_FIT_JOBS="m22_matrix m22_matrix_bad m22_covariance_bad m22_covariance"

The calls took 1,807 s (mut_attempt_9), 132 s (mut_attempt_9_core), 1,818
s (mut_attempt_18) and 1,559 s (mut_attempt_22) of wall time, and all but
mut_attempt_9_core ended in failure, as section 7 explains. One call with
every job and four at a time was not timed. From the job times above it
would take about 2,000 s, set by the time-outs.
