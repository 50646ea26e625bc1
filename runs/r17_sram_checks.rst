.. ===========================================================================
.. r17_sram_checks.rst : released layouts with derated SRAM checks
.. ===========================================================================

==================================================
Run R17: Released Layouts with Derated SRAM Checks
==================================================

1 Derates
=========

The SRAM macros have a typical view only, and the constraints derate their
arcs by 10% each way, but not their setup and hold checks. Release 1.3 adds
constraints/kokkola_klt_sram_checks.sdc, read after each mode's own files,
which derates the checks too. On one 256x128 input at SS the check values
moved as listed below, so the late factor scales the setup check and the
early factor the hold check, and both are set to 1.10.

=============================== ================ ================
Derate                          Setup check (ps) Hold check (ps)
=============================== ================ ================
none                            50.0             50.0
-cell_check -early 0.90         50.0             45.0
-cell_check -early 1.10         50.0             55.0
-cell_check -late 1.10          55.0             50.0
-cell_check -late 0.90          45.0             50.0
=============================== ================ ================

Only the SRAM check lines change. The standard cells' checks are as before.

2 Released layouts
==================

The final layouts of releases 1.0, 1.1 and 1.2 were timed with these
checks by scripts/timing_classes.tcl (make sram-checks), setup at
SS and hold at FF, each with its own extraction and the functional
constraints. The layouts and their constraints are unchanged, and their
sign-off stands as recorded. The worst SRAM input slack (class sram_input)
is listed below in ps, without and with the derated checks.

========== ======= ========== ============ ============ =============================
Release    Period  Corner     Without      With         Worst SRAM input, derated
========== ======= ========== ============ ============ =============================
1.0        941 ps  SS setup   +36.0        +31.0        u_wb0 addr_in[6]
1.0        941 ps  FF hold    +16.4        +11.4        u_wb3 addr_in[6]
1.1        941 ps  SS setup   +36.0        +31.0        u_wb0 addr_in[6]
1.1        941 ps  FF hold    +16.4        +11.4        u_wb3 addr_in[6]
1.2        833 ps  SS setup   +25.8        +20.8        u_wb3 addr_in[6]
1.2        833 ps  FF hold    +19.0        +14.0        u_gb0 wd_in[30]
========== ======= ========== ============ ============ =============================

Every SRAM input keeps positive slack, and each loses exactly the 5 ps of
the check. In release 1.2 the worst setup path at SS is then an SRAM
address input (+20.8 ps) instead of a result port path (+21.7 ps by this
script, +21.5 ps by sign-off).

3 Unchecked
===========

The script times func mode only. The class script's extraction gives
release 1.0 +26.9 ps of setup overall, the figure of the flow in run R06f,
against +40.3 ps from sign-off (R08), so its figures compare with each
other and not with sign-off's. Its hold figure for release 1.0 (+4.2 ps on
a port path) is lower than the sign-off's +5.9 ps, and the difference was
not traced.
