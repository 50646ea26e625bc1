.. ===========================================================================
.. r39_slot7_probes.rst : release 1.7 checks failing on bad inputs
.. ===========================================================================

=======================================
Run R39: Probes of Release 1.7 Checks
=======================================

1 Runs
======

Run R39 shows two checks of release 1.7 failing on a bad input, each
reported by its own message. The first is run latency's lower limit past
the fill latency bound (Kokkola-KLT Release 1.7: Seven Window Slots,
section 3), and the second is the four-state reset check's hold on a window
bank's held read flag through a core reset. Neither had been seen to fail
before. Each target runs its check once on the release as it is, which must
pass, and once on the bad input, where it must fail with the expected
message and no other. The commands were:

::

    make slot7-sources
    make slot7-probe-latency-limit
    make slot7-probe-reset-flag
    make slot7-probes

The bad inputs are kept in eco/slot7/probes and listed below.

======================== ================================================
File                     Bad input
======================== ================================================
plant_slots.sv           With +plant_slots=N, the bench's slot count is
                         set to N as the measurement starts
klt_window_gather.sv.sed Bank 0's held_valid is left out of the reset
                         branch of the window gather
======================== ================================================

Every simulation runs under a time-out of 90 s, and a run that is stopped,
a missing log line or a result other than the expected one fails the
target. The targets ran on the machine beside the sign-off of release 1.7,
one simulation at a time. Their wall times are listed below.

============================== ========
Target                         Time
============================== ========
slot7-probe-latency-limit      8 s
slot7-probe-reset-flag         23 s
slot7-probes                   31 s
============================== ========

2 Lower limit past the bound
============================

Run latency far past the bound (+test=latency +seed=18 +slots=7
+fill_delay=6000 +fill_bound=1100) is played with the plant file compiled
beside the bench. The requests are gated to seven open features when the
case is appended, and the plant then writes 6 into the bench's slot count,
so the limit becomes (L + 1,024) / 6 while seven features stay open. The
run without the plusarg is unchanged and passes. The planted run fails on
the lower limit alone:

.. code-block:: text

   PLANT slots 7 to 6 at core cycle 19
   INFO latency: 127.88 cycles per iteration, 1023.00 per eight-iteration feature, 1191.09 from (L + 1024) / 6
   ERROR 90522526 core cycle 108670: latency: 1023.00 cycles per feature, faster than 6 slots allow at L = 6122.5 (1191.09)
   BENCH FAIL latency with 1 errors

The target requires the plant line, the lower limit's message as the first
error and exactly one bench error. The results are compared below.

================== ============= ============ ================ ========
Run                L mean        Cycles per   Lower limit      Result
                                 feature      (less 2%)
================== ============= ============ ================ ========
No plant           6,122.5       1,023.00     1,000.51         pass
+plant_slots=6     6,122.5       1,023.00     1,167.27         fail
================== ============= ============ ================ ========

3 Held read flag through reset
==============================

The recipe changes one line of klt_window_gather.sv, so that the reset
clears held_valid[3:1] and bank 0's flag keeps its value. The check takes
the register list of release 1.7 and the design file of the release, and
its RTL run uses the edited copy while the synthesized and routed netlists
stay as built. The check passes without the recipe and fails with it:

.. code-block:: text

   PASS reset_xprop: rtl 0, synth 0, routed 0 unknown control samples and rtl 0, synth 0, routed 0 unknown register samples in three scenarios
   Edited by eco/slot7/probes/klt_window_gather.sv.sed
   rtl: UNKNOWN both u_window_gather.held_valid at 3.764 ns
   rtl: both registers 16 unknown of 64 samples
   rtl: core registers 12 unknown of 48 samples
   rtl: fabric registers 59 unknown of 236 samples
   FAIL reset_xprop: rtl 0, synth 0, routed 0 unknown control samples and rtl 87, synth 0, routed 0 unknown register samples in three scenarios

Bank 0's flag stays unknown in every sample, because no read or write of
bank 0 comes in the check, and no control output goes unknown. The target
requires the recipe's line, the result line above with no unknown control
sample, and u_window_gather.held_valid as the only register named in the
RTL run's unknown samples. The results are compared below.

================== ================ ================= ========
Input              Control samples  Register samples  Result
                   unknown (RTL)    unknown (RTL)
================== ================ ================= ========
Release as built   0 of 416         0 of 348          pass
With the recipe    0 of 416         87 of 348         fail
================== ================ ================= ========

The RTL holds an assertion that the grid interpolator's held_valid is zero
after reset, and none for the window gather's, so no bench run with the
assertions on holds the window bank's flag to its reset.

4 Trials and open items
=======================

The trials that did not reach the lower limit, and the checks of the
targets themselves, are listed below.

===================================== =======================================================
Input                                 Outcome
===================================== =======================================================
+slots=6, no plant                    The far check fails first: 1,263.65 cycles at
                                      L = 6,122.4, more than 2% above 1,191.07
+slots=8, no plant                    The far check fails: 927.41 against 893.53
+fill_delay=800 +fill_bound=900       Past the bound (L at most 1,023), but 509.97 cycles
                                      pass the 512-cycle floor less 2%
+plant_slots=7                        The planted run passes, and the target fails
+plant_slots=8                        The far check fires (1,023.00 against 893.32), and the
                                      target fails on the first error
Recipe on klt_grid_interp.sv          Caught as u_grid_interp.held_valid (87 samples), and
                                      the target fails on the register named
Recipe that changes no line           The check refuses it, and the target fails
Recipe that adds a comment            The check passes, and the target fails
Time-out of 1 s                       The run without a bad input is stopped, and the
                                      target fails
===================================== =======================================================

No plusarg alone reaches the lower limit. A slot count other than seven
changes both the open features and the limit, and the far check fires
instead, while near the bound the 512-cycle floor governs. The limit can
fail only when the bench's count of open features and the slot count of
its limit disagree. A block that iterated more than seven features at once
would also pass it in these runs, because run latency never offers more
than +slots features, so mutant eighth_slot cannot reach it.

The first version of the latency target gave scripts/run_release_bench.sh
a design file with no bench runs. The script then played one run without
plusargs (run workload) from the empty line. The target now gives the run
without a plant as the design file's only run.

The following items were not checked. The recipe edits the RTL only, so the
register check's flop lists for the synthesized and routed netlists were
not probed. Each probe uses one seed. check_reset_xprop.sh works in
build/checks/reset_xprop, so slot7-probe-reset-flag must not run beside
make checks.
