.. ===========================================================================
.. r06_closure.rst : runs R06 and R07, released slots and hold burden
.. ===========================================================================

==================================================
Runs R06 and R07: Released Slots and Hold Burden
==================================================

1 Released slot registers
=========================

Up to run R05 the 1,102 sample path registers stayed FIRM from their slots
to the end, so repair could not touch them and the displacement check had
nothing to measure. From commit 4a9782e they hold their slots through global
placement only. Step a of run R06 is the first layout with the registers
released. It changed setup at route from +20.6 to +28.5 ps, and the
displacement check gave 98.3% of the registers within two rows, the worst at
3.9 rows, with 285 resized.

2 Hold cells by class
=====================

Hold repair had added 11,720 cells to the layout of step a, 10,832 of them HB
delay cells. The classification report (scripts/hold_report.tcl, make
hold_report) traces each hold cell to the pins it serves. Its lines for the
layout of step a are listed below (delay at TT, slack at FF, in ps).

::

    class                            endpoints hold cells  delay mean slack mean
    scan hop SI (flop to flop)           5,029      6,967        25.4       22.1
    SRAM wd_in, 256x128 / 256x64     640 / 256  1,402/843   89.0/131.6  34.7/39.8
    port register D, all buses             712      1,380        53.8       21.4
    register to register D                 537        592        17.4       24.0
    other: logic gate inputs               367        271        40.2       34.3

    5,028 of the 5,029 repaired flop-to-flop hops run between different
    clock leaves; 1,909 of the 7,225 hops without hold cells do.

The skew across the repaired hops averaged only +0.5 ps. What set them apart
was the capture side's requirement beyond its own clock arrival, 14.2 ps on
hops between leaves against 1.5 ps within a leaf. Below the leaves' common
buffer the 5% derate acts on both clock paths and no reconvergence credit
comes back. The chains had been stitched by location after the first global
placement, before the clock tree existed, so 57% of the hops crossed leaves.

The SRAM clock pins arrived 6 to 19 ps after the flops that launch into
them, on top of the macros' 50 ps hold time and the 8 ps uncertainty. The
stage margins (5, 8 and 5 ps at the tree, global route and ECO stages) came
on top of the uncertainty as well, while the repair also pads the ends that
meet hold narrowly, which added 300 cells at global route on its own.

3 Fixes
=======

Each fix was judged on a full layout from the RTL, about a minute each (runs
R06a to R06g of the run table). The
steps are listed below. Setup is at SS and hold at FF, from the flow after
the ECO stage.

===== ================================================ ========== ======== ======== ========
Step  Change                                           Hold cells Placed   Setup    Hold
===== ================================================ ========== ======== ======== ========
a     Slot registers released (commit 4a9782e)          11,720     59,703   +28.5    +8.0
b     Grid and template banks clocked 60 ps ahead       10,671     58,708   +23.8    +7.7
c     Scan chains reordered by clock leaf               4,577      52,438   +25.3    +6.8
d     Hold margins 3, 4 and 2 ps                        4,487      52,347   +20.9    +7.8
e     Banks 100 ps and 20 ps ahead                      3,851      51,734   +22.1    +7.6
f     One SRAM tap per tree net (commit 96f37e7)        4,125      52,065   +26.9    +6.1
g     SRAM tap reach 80 um instead of 60 um             3,907      51,902   +17.5    +7.4
===== ================================================ ========== ======== ======== ========

Step c keeps each chain's flops and ends and takes its inner flops leaf by
leaf in the order of the tree. Hops between leaves fell from 6,849 to 1,696,
and the scan hops now hold 275 hold cells. In steps b and e the SRAM clock
tap may be any buffer of the register tree. The grid and template banks'
read data has over 500 ps to spare at SS and their inputs over 140 ps, so
their clocks aim 100 ps ahead of the registers' mean. In step f that came
out 35 to 58 ps ahead of the launching flops at FF, and their write data
needs no hold cells, except in grid bank 1, which found no free tap near its
aim and runs only 17 ps ahead (135 hold cells). The window banks' address inputs carried the worst setup path
of run R04 (+31.2 ps), so they aim only 20 ps ahead.

Step e put three SRAM buffers on one tree net, which slowed the registers
below it and spread the register clock arrivals over 38 ps at SS. Step f
allows one tap a net. It gives back some hold cells (one grid bank found no
tap near its aim) and gains 4.8 ps of setup, and was kept. The padding of
ends that meet hold narrowly is the repair's own and was left on, since the
sign-off hold slack of run R04 (+8.0 ps) matched the flow's figure of +7.8 ps
within 0.3 ps. Step g let the taps reach further. It saved 218 hold cells
but cost 9.4 ps of setup, and was not kept.

4 Sign-off of step f (run R07)
==============================

Run R07 is the sign-off command on the layout of step f with the bench groups
left out (--only, every layout and timing check). It passed every check that
it ran. The goals check failed only because no bench ran to measure the
cycles per iteration. Its figures are listed below beside those of run R04.

============================= ========================= =========================
Figure                        R04 (commit 0423744)      R07 (commit 96f37e7)
============================= ========================= =========================
Setup slack, func, SS         +31.2 ps                  +40.3 ps
Hold slack, func, FF          +8.0 ps                   +5.9 ps
Setup slack, shift, SS        +3,628 ps                 +3,625 ps
Placed cells                  59,488                    52,066
Hold cells                    11,502                    4,125
Utilization after routing     60.5%                     59.0%
Clock skew                    20.7 ps                   37.6 ps
Clock slew at TT              22.7 ps                   23.4 ps
Port skew, core_clk           6.9 ps                    15.0 ps
Static IR drop, VDD / VSS     1.67% / 1.52%             1.49% / 1.44%
Power at TT                   68.9 mW                   69.0 mW
Die area                      33,213.5 um2              33,213.5 um2
DRC, router                   0, 0                      0, 0
============================= ========================= =========================

The worst setup path of run R04 ran through two HB1 cells into addr_in of
window bank 3. In run R07 the worst path runs from
u_grid_interp.s3_product_x[81] to u_grid_interp.s4_x[13] (+40.3 ps), and the
worst path through any hold cell has +36.0 ps, into addr_in of window bank 0.
The register skew grew with the SRAM taps on higher tree nets, and the port
registers stay within 15.0 ps of the mean arrival, against the limit of
47.1 ps.

5 Open
======

The pixel bus input registers hold 1,040 hold cells for 512 bits. Their input
delay has a minimum of 0 ps at the mean clock arrival, and the 5% derate on
both clock paths, with no common path inside the block, asks about 22 ps
more at FF. This is the SoC's budget and was not changed. The window banks'
write data holds 594 hold cells for 256 pins, which a larger advance would
take from the window address paths.
