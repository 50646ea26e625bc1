.. ===========================================================================
.. r38_slot7_signoff.rst : release 1.7 sign-off under the corrected limits
.. ===========================================================================

========================================================
Run R38: Release 1.7 Sign-off under the Corrected Limits
========================================================

1 Run
=====

R38 is the whole sign-off of release 1.7's layout R34b (final DEF
a5647604, GDS f23f7342, synthesized netlist 974aa072) with --record
(signoff run signoff/kokkola_klt_slot7.toml -j 8 --record), in 1,412 s.
The locked limits of the release now give macro powers for
fakeram_256x128 and fakeram7_128x64 alone, the macros that the layout
holds, and nothing else in them changed. The layout, netlist and GDS are
the ones that run R36 judged and that release run R37 rebuilt. The lines
of the log are in runs/r38_slot7_signoff.txt.

The run ends in SIGNOFF PASS with 28 checks passed and the lock applying:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kokkola_klt_slot7: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Figures
=========

The power and IR drop figures equal those of the stand-in run R36a, which
judged the same layout with a configuration that lacked only the stale
entry. The table lists both.

============================== ==================== ============ ============
Figure                         Goal or limit        R36a         R38
============================== ==================== ============ ============
Power at TT, workload          at most 51.5 mW      50.40 mW     50.40 mW
Macros                         reported             29.64 mW     29.64 mW
Clock tree                     reported             6.04 mW      6.04 mW
Static IR drop, VDD            3%                   1.38%        1.38%
Static IR drop, VSS            3%                   1.20%        1.20%
Die area                       at most 25,800 um2   25,625.8 um2 25,625.8 um2
Cycles a feature, iteration    512, 64              512, 64      512, 64
Setup at SS, hold at FF        +25 ps, 0            n/a          +35.4, +7.7 ps
============================== ==================== ============ ============

The record check added power_mw, 50.4001 mW, to the 14 figures of R36 in
runs/signoff.csv. Power and IR drop rest on the SRAMs' typical-only views
and are estimates.

3 What changed with it
======================

The three 'tool:' rows of power, ir and the power goal are gone, and with
them the stand-in run (make slot7-power-standin). The project's two listed
misses of the locked runs at seven slots moved to tb/pending, the one list
of open items, as rows narrower than the locked list's single row. The
timing models of the hand-off views now read the SRAM check derates and the
window memories' own, as the hand-off SDC files already did: the typical
and fast models' core_clk minimum period rose by 5 ps, the slow model did
not change, and make slot7-views-check passed with the LEF pins equal to
release 1.0's.
