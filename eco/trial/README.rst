.. ===========================================================================
.. README.rst : Trial metal-only ECO, residual accumulator open flag
.. ===========================================================================

===================================================
Kokkola-KLT Trial ECO: Residual Accumulator Guard
===================================================

1 Change
========

The residual accumulator loads its three sums (Bx, By, Sa) and its two
fault flags from an iteration's first sample (k = 0) and adds every later
sample to them. The trial adds a flag, s12_open, which the first sample of
an iteration sets and its last sample (k = 63) clears. A later sample that
finds the flag clear would be added to sums that no first sample loaded,
either another iteration's or the unknown values left by a core reset. Such
an iteration is reported with s12_window_out set, so the translation update
takes a fault (OUT_OF_WINDOW, or OUT_OF_GRID where s12_grid_out is also set)
and the feature retires without a position update from those sums.

Every iteration starts with sample 0 in normal operation, so the flag is
always set when a later sample arrives, and no result changes. The new
register is reset to 0 in the same clocked block and by the same
synchronous reset as the stage valids. The patch touches
klt_residual_accum only. The registers added and changed are listed below,
named as synthesis names them.

======================================== ======= ============================================
Register                                 Kind    Next state
======================================== ======= ============================================
u_residual_accum.s12_open$_DFFE_PP_      added   On a valid S11 sample, 1 when k is 0 or
                                                 s12_open is 1, and k is not 63. Reset to 0.
u_residual_accum.s12_window_out$_DFF_P_  changed On samples after the first, also set when
                                                 s12_open is 0
======================================== ======= ============================================

2 Status
========

The change exists to try a metal-only ECO on the spare-cell clusters of
release 1.3, the grade with spares. It is small, its logic lies under the
macro band, and its cones map onto the spare mix without a new cell. No
failure calls for it and the Kokkola-KLT Interface Specification does not
describe it, so no release carries it and no document or test case is
changed for it.

The patch applies with ``patch -p1`` to a copy that holds rtl/ of release
1.1's patched sources. The design file names that copy under
build/kokkola_klt_trial/src/rtl/, with the 1.2 GHz grade's clocks, since
the trial is mapped onto release 1.3's layout at 833 ps, and release 1.1's
testbench and model. trial.mk builds the trial, and
signoff/kokkola_klt_trial.toml signs off its layout. The mapping onto
release 1.3's spares and the sign-off of its groups are run R20 (Run R20:
Trial Metal-Only ECO on Release 1.3 Spares). The counts below come from the
grade's synthesis of the trial; the mapping takes its cones from a second
synthesis with only the spare masters, which gives 20 cells.

3 Cones
=======

Release 1.1's sources and the patched copy were each synthesized with the
1.2 GHz grade's settings, and eco/handoff_mask/cones.py was run on the two
netlists with s12_window_out named as changed and no database. The totals
are listed below.

============================== ============ ============
Figure                         Release 1.1  Trial
============================== ============ ============
Synthesized cells              43,270       43,294
Registers                      12,278       12,279
Cone cells, added and changed  n/a          14
Cone edges                     n/a          13
============================== ============ ============

The cone cells are counted by kind in the table below. Four of them (the
NAND2, the OR2, one AND2 and the INVx8) are the core reset with its
test_mode bypass, which every reset register shares. The AND5, OR3 and
OR4 decode k = 0 and k = 63 and have no master in the spare mix. They can
be mapped onto two-input spares, or onto AO32 and OA332 with inputs tied.

=========== ======= ===================================
Kind        Count   Masters in the netlist
=========== ======= ===================================
INV         4       INVx1 (3), INVx8
AND2        3       AND2x2 (2), AND2x6
NAND2       1       NAND2x1
OR2         1       OR2x2
AO32        1       AO32x1
OA332       1       OA332x1
AND5        1       AND5x1
OR3         1       OR3x1
OR4         1       OR4x1
Total       14
=========== ======= ===================================

Before the change the cone of s12_window_out held 4 cells (AND2, two AND3
and OAI21). With the 1.2 GHz grade's final DEF given as the database,
cones.py takes two nets from it and the cones shrink to 12 cells.

4 Simulation
============

A directed test drove the accumulator alone with five sample streams, each
with luma 10 + k against a template luma of 2 and unit gradients, so Bx, By
and Sa are equal. The reports at k = 63 are listed below.

========================================== ======= ============= =============
Stream                                     Sums    window_out,   window_out,
                                                   release 1.1   trial
========================================== ======= ============= =============
k = 5 to 63, right after reset             x       x             1
k = 0 to 63                                2,528   0             0
k = 20 to 63                               4,706   0             1
k = 0 to 63, sample 40 out of window       2,528   1             1
k = 0 to 63                                2,528   0             0
========================================== ======= ============= =============

The third stream shows the hazard, since release 1.1 reports the previous
iteration's 2,528 plus this stream's 2,178 without a fault. The assertion
a_sample_latency held throughout. The twelve bench runs of the design file
pass in four states with assertions on, and their logs are the same with
and without the patch.
