.. ===========================================================================
.. README.rst : Release 1.4 iteration cap
.. ===========================================================================

==============================================
Kokkola-KLT Release 1.4: Iteration Cap
==============================================

1 Testbench
===========

The cap is tested by a test of the top-level testbench, max_iter, which
tb.patch adds. The sign-off bench allows twelve runs, so the cap test
follows case seam at the end of the converge run (+test=converge +seed=2),
and release 1.4's design file keeps release 1.1's twelve runs. The run
+test=max_iter +seed=13 plays the cap test alone, and make
maxiter-bench-assertions runs both in four states with the RTL's assertions
on. The cap test plays three
cases that the patched case generator writes into eco/max_iter/cases, and
every record is compared bit for bit with the reference model's record, as
in the release's own runs. The run takes about 43,000 core cycles. The
generated cases carry the generator's header line and are never edited by
hand. The cases are listed below.

========== ======== ======= =====================================================
Case       Features Records Content
========== ======== ======= =====================================================
cap        71       83      Every cap from 1 to 8, fields 0, 9, 12 and 15
cap_set    16       16      A cap of 2, cut by a core reset after four results
cap_reset  20       22      Cap from reset, then a cap of 5
========== ======== ======= =====================================================

Case cap runs the ring of case converge with a threshold of 24. Its first
global configuration sets max_iter to 4, and eleven more follow, with the
fields 1, 0, 2, 9, 3, 15, 5, 6, 12, 7 and 8. Every change moves the cap
(4, 1, 8, 2, 8, 3, 8, 5, 6, 8, 7, 8), so the features on either side of a
change retire differently under the other cap. Each of these global
configurations carries random values in bits 123:122, 81:64 and 63:0,
which the block must ignore. Under each cap the case sends one group of
features:

1. MAX_ITERATIONS at the cap, between the bands.
2. MAX_ITERATIONS at the cap, inside a band, with no handoff.
3. CONVERGED at the cap's iteration inside a band, with its handoff. The
   lower and upper bands alternate from group to group.
4. CONVERGED before the cap, for caps above 1.
5. OUT_OF_GRID at the cap's iteration, with cap - 1 updates applied.
6. OUT_OF_WINDOW at the cap's iteration, with cap - 1 updates applied.

With a cap of 1 the last two fail in the first iteration, as without a cap.
The first change of cap comes behind features in flight. The run checks
that it waits at the head of the request buffer with exactly two feature
requests behind it, and the records show that the features ahead of it
kept the old cap.

Case cap_set runs 16 features under a cap of 2, each ending with
MAX_ITERATIONS after two updates. The run cuts it by a core reset of 4 to
11 cycles in mid-traffic after its fourth result. Case cap_reset then loads
the cameras and grids with no global configuration, so threshold, turn and
max_iter keep their reset value 0. Its first eight features run eight
iterations, which a max_iter kept through the reset would stop after two.
A global configuration with a cap of 5 follows, with two groups of
features as in case cap.

Case handoff of release 1.1 carries random values in bits 85:82 of its
global configurations, which release 1.4 reads as max_iter (caps 2, 3 and
4 among them). Its records in tests/cases hold for those bits at 0, where
release 1.4 must give the results of release 1.1 bit for bit. The patched
run converge therefore clears those bits before it plays the case. The
patched generator writes the case unchanged and models its records with
the same bits cleared, so the case in tests/cases stays valid for every
release.

The patched bench also holds every result of every run to the iteration
cap (Kokkola-KLT Interface Specification, sections 6.2 and 7.8): it notes
the cap in effect as each feature request transfers, from the last global
configuration before it or 8 after a core reset, and fails a result whose
iteration count exceeds that cap, or whose MAX_ITERATIONS comes at another
count. Each run prints how many results it held so.

The make targets below check the model, the cases and the run. Each
runs on the patched copy in build/kokkola_klt_maxiter/src.

========================== =====================================================
Target                     Check
========================== =====================================================
maxiter-model-check        Reference model self-check, with the cap table, the
                           cap against the window and grid faults, and global
                           configurations written by hand
maxiter-cases-check        Every case that the generator writes equals its
                           committed copy, in tests/cases or eco/max_iter/cases
                           and in one of them only
maxiter-bench-assertions   The max_iter run and the converge run, in four
                           states with the RTL's assertions on
maxiter-mutant-test        The same runs without assertions fail on every mutant
                           of eco/max_iter/mutants and pass without one
========================== =====================================================

The mutants below each change the patched RTL in one place. Every one is
caught by a result mismatch in both runs, and all but cap_before_converged
by the cap assertion too; maxiter-mutant-test prints its error count for
each mutant.

====================== ============================================ =============================================
Mutant                 Change                                       First mismatch
====================== ============================================ =============================================
cap_early              Retires one iteration before the cap         MAX_ITERATIONS after 3 updates under a cap
                                                                    of 4
cap_zero               Field 0 taken as a cap of 0                  Feature runs a ninth iteration and converges
cap_zero_one           Field 0 taken as a cap of 1                  MAX_ITERATIONS after 1 update under field 0
cap_low_bits           Fields 9 to 15 taken modulo 8                MAX_ITERATIONS after 1 update under field 9
cap_before_converged   Cap tested ahead of convergence              MAX_ITERATIONS where the iteration at the cap
                                                                    converged
cap_kept_in_reset      max_iter register without reset              MAX_ITERATIONS after 2 updates in case
                                                                    cap_reset
====================== ============================================ =============================================
