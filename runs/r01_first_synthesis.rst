.. ===========================================================================
.. r01_first_synthesis.rst : first full synthesis and FEATURES_IN_FLIGHT
.. ===========================================================================

===========================================
Run R01: First Full Synthesis and Placement
===========================================

1 Purpose
=========

The design plan sets FEATURES_IN_FLIGHT once, after the first synthesis, to
the value within 6 to 14 whose placed cell count comes nearest 50,000. The
same synthesis sizes the core for 52% utilization at a 1.3:1 die.

2 Runs
======

The full RTL (every unit, all nine macros) was synthesized at the SS corner
with LVT and SLVT cells, then floorplanned and globally placed with the
project flow, once for each value. The table gives the figures.

================== ================= ===================== =================
FEATURES_IN_FLIGHT Synthesized cells Placed cells (no tap) Placed setup WNS
================== ================= ===================== =================
6                  42,269            46,108                -30.3 ps
8                  42,288            46,016                -25.0 ps
14                 42,387            45,895                -26.9 ps
================== ================= ===================== =================

The parameter only limits how many of the 14 slots iterate at once, so it
moves the count by about 200 cells, which is less than the spread between
placement runs. The value 6 gives the placed count nearest 50,000 and is now
the RTL default. It also gives the shortest time in flight, 3,072 cycles
(2.9 us). The bench at 6 measures 64 cycles per iteration and 512 cycles per
eight-iteration feature.

3 Core size
===========

Synthesis at 6 gives 16,498.2 um2 of cells and macros (macros 9,831.4 um2).
Rows of 0.27 um and sites of 0.054 um with the 2.16 um core margin give an
exact 1.3:1 die only for an even row count. At 576 rows the core is
203.472 x 155.52 um (31,644 um2) and the synthesized utilization is 52.1%,
the nearest to 52% (578 rows give 51.8%). The outline therefore stays at a
die of 207.792 x 159.84 um. Taps add 143 um2, so the placed floorplan reads
53.2% with them.

4 Not checked
=============

The placed WNS figures are before any timing repair and with ideal clocks.
