.. ===========================================================================
.. r36_slot7_signoff.rst : release 1.7 sign-off and power stand-in
.. ===========================================================================

=================================
Run R36: Release 1.7 Sign-off
=================================

1 Runs
======

R36 is the whole sign-off of release 1.7's layout R34b (final DEF a5647604)
with --record (signoff run signoff/kokkola_klt_slot7.toml -j 6 --record),
in 2,054 s beside six DRC runs. R36a is the stand-in power run of the same
layout (make slot7-power-standin). runs/r36_slot7_signoff.txt holds the
lines of both logs.

Twenty-five checks passed with the lock applying, at +35.4 ps of setup at
SS and +7.7 ps of hold at FF, with the bench at 64 cycles an iteration and
512 a feature, 39,514 synthesized cells and 425,673 um of wire. The record
check wrote 14 figures to runs/signoff.csv. Power and ir stopped at once,
and goals lacked the power figure:

.. code-block:: text

   ERROR power        0 of 1 items passed, 1143 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR goals        3 of 4 items passed, 0 s
           error power_mw: this run measured no figure power_mw; ...

2 Cause and stand-in
====================

The locked limits of release 1.7 keep release 1.6's macro power of 2 mW for
fakeram_256x64 beside the new 2 mW for fakeram7_128x64, and the command
refuses a macro power for a macro that the layout does not hold. The locked
file cannot change in the project, and the design is not changed to carry
an unused macro, so power, ir and the power goal stand in signoff/pending
on tool rows, and the configuration ends in SIGNOFF OPEN from now on.

scripts/slot7_power_standin.py writes a configuration under build/ that
equals release 1.7's but for that one entry, and refuses a limits file that
does not name it once (seen on a copy without it). R36a runs the command's
placement, bench, power, ir and goals checks with it on the same layout:

============================== ==================== =====================
Figure                         Goal or limit        R36a
============================== ==================== =====================
Power at TT, workload          at most 51.5 mW      50.40 mW
Macros (fixed 23.0 mW)         reported             29.64 mW
Static IR drop, VDD and VSS    3% per rail          1.38%, 1.20%
Die area                       at most 25,800 um2   25,625.8 um2
Cycles a feature, iteration    512, 64              512, 64
============================== ==================== =====================

The figures are the command's own, taken on the SRAMs' typical-only views,
so power and IR drop are estimates, and R36a is no sign-off.

The stand-in script and its make target were retired once the locked
limits listed only release 1.7's macros and run R38 measured the same
figures in the whole sign-off; they remain in the history at commit
d3968d8.
