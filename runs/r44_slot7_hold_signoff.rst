.. ===========================================================================
.. r44_slot7_hold_signoff.rst : release 1.8 sign-off
.. ===========================================================================

=============================
Run R44: Release 1.8 Sign-off
=============================

R44 is the whole sign-off of release 1.8's layout R41i (final DEF
a155dc40) with --record (signoff run signoff/kokkola_klt_slot7_hold.toml
-j 8 --record), in about 1,600 s beside five DRC runs and the views. All
27 judged checks but goals passed with the lock applying, at +25.4 ps of
setup at SS, +4.9 ps of hold at FF, 7,708.9 um2 of cells, 418,490 um of
wire, 50.556 mW at TT and 1.26% IR drop. The goal power_mw failed:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 50.556 (at most 50.4)

The cell_area_um2 goal (at most 7,800) passed. The record check wrote 15
figures to runs/signoff.csv. The power miss was listed in tb/pending after
the run had read the list, so R44 ends in FAIL, where a run with the row
ends in SIGNOFF OPEN. The lines of the log are in
runs/r44_slot7_hold_signoff.txt.

R42, the whole sign-off of R41f, was stopped after 26 checks had passed,
before its mutants and goals checks, once its power check had given 50.66
mW. Its DRC seeds on R41f's GDS were stopped too.
