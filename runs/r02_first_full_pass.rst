.. ===========================================================================
.. r02_first_full_pass.rst : scan, clock trees, routing and GDS
.. ===========================================================================

===================================
Run R02: First Pass from RTL to GDS
===================================

1 Purpose
=========

The placed block of run R01 was taken through scan stitching, placement
repair, clock trees, hold repair, global and detailed routing, the ECO stage
and the GDS merge, at FEATURES_IN_FLIGHT = 6, with every stage saved as a
database and a DEF. The figures are the flow's own timing after each stage
(SS for setup, SS and FF for hold, derates and uncertainty in).

2 Stages
========

The table gives the figures at each stage.

=================================== ========= ====== ======= ======= ======= =====
Stage                               Setup WNS TNS    Hold SS Hold FF Cells   SLVT
=================================== ========= ====== ======= ======= ======= =====
Placement, no repair, ideal clocks  -27.6 ps  -215   -6.9    n/a     46,261  7.5%
Placement repair                    +23.7 ps  0      +9.0    n/a     46,866  7.7%
Clock tree, before repair           -9.8 ps   -57    -33.4   -52.1   48,001  9.8%
Clock tree, after repair            +11.6 ps  0      +14.9   +5.6    54,603  8.9%
Global route, before repair         +11.6 ps  0      +11.4   -14.6   54,603  8.9%
Global route, after repair          +16.9 ps  0      +20.8   +8.2    59,487  7.0%
Detailed route, extracted           +20.6 ps  0      +15.2   +7.8    59,487  7.0%
ECO stage (nothing to repair)       +20.6 ps  0      +15.2   +7.8    59,487  7.0%
=================================== ========= ====== ======= ======= ======= =====

Global routing had no overflow, with the fullest gcell at 108% and 0.1% of
the die above 100%. The router ended with no violation. The worst setup
path after routing runs from u_window_gather.s4_origin_x[0] to the address
pins of window bank 3, the S5 path that the plan drives straight into the
macro.

3 Causes and fixes
==================

At placement the worst path ran from u_grid_interp.s2_weight into the S3
node-by-weight products. Sizing, buffering and LVT to SLVT swaps in the
placement repair cured it, so no RTL change was needed.

The first clock trees spread the core registers over 63 ps, because the
tree builder spends skew on setup paths. Hold repair then grew sharply. The
skew is now bounded at 20 ps, and the trees read 20.7 ps of skew, 245 ps of
mean insertion at SS and 22.7 ps of register clock-pin slew at TT. Port
registers sit within 6.9 ps of the mean arrival.

4 Weaknesses
============

Hold repair added 11,502 buffers (10,832 of them HB1 to HB4 delay cells),
far above the planned 4,930 for the macro inputs alone. Data inputs with a
minimum delay of 0 at the mean arrival and the scan shift paths need them
as well. Clocking the SRAMs early would remove some, but the S5 address
path above has only 20.6 ps to spare, so the SRAM clock advance stays at 0.
Utilization rose from 53.2% at the floorplan to 60.5% after routing.

The floorplan check script reads wires only on an unrouted database, so it
runs on the placed database alone.

5 Clock report
==============

The project's clock report (make clock_report) gives the insertion delay by
clock and register group. Its slow-corner lines read::

    clock     corner    group                pins      min     mean      max    skew  off mean
    core_clk  slow      SRAM pins               9    253.5    256.6    258.9     5.4     15.3
    core_clk  slow      port registers        478    239.7    242.6    248.2     8.5      4.6
    core_clk  slow      other flops         10767    237.2    243.7    252.8    15.6      9.2
    fab_clk   slow      pixel bus stage 2     513    224.4    225.9    227.2     2.8      3.5
    fab_clk   slow      pixel bus stage 1     513    219.5    221.7    227.6     8.1      4.3

The two pixel-bus stages lie within 4.2 ps of each other in mean insertion
at SS, and 0.0 ps at FF, so the bus is balanced from the south strip to the
north strip.
