.. ===========================================================================
.. r14_grade_layouts.rst : layouts of the 1.2 GHz grade
.. ===========================================================================

==============================================
Run R14: Layouts of the 1.2 GHz Grade
==============================================

1 Runs
======

Each layout ran the whole flow from the patched sources to GDS in its own
build folder, in 90 to 150 s on 8 threads. The settings of each are listed
below. Setup is from the flow's own timing with the flow constraints, which
also time scan_en and test_mode at the functional budgets, and the worst
class slack is from scripts/timing_classes.tcl on the final layout with the
functional constraints and its own extraction.

===== =============================================== ======== ======== ======== ========= ======
Run   Settings                                        Resize   Tree     Routed   Classes   SLVT
===== =============================================== ======== ======== ======== ========= ======
R14a  Release 1.0's, period 833 ps                    -53.4    -69.4    -0.9     +2.4      12.0%
R14b  R14a, repair at high effort and 10% area per    -13.4    -37.1    -5.3     n/a       11.9%
      1% of period at every stage
R14c  R14a, 10% area per 1% of period at every stage  -13.4    -38.4    -4.2     n/a       14.8%
R14d  R14a, 10% area per 1% of period from the tree   -53.4    -64.4    -7.0     n/a       15.1%
R14e  R14a, threshold swap under 25 ps after routing  -53.4    -69.4    -0.9     +19.5     13.9%
R14f  R14e, pins copied from release 1.0              -37.4    -51.3    stopped  n/a       n/a
R14g  R14f, routing floor -40 ps (final)              -37.4    -51.3    -23.2    +21.7     14.9%
===== =============================================== ======== ======== ======== ========= ======

Global routing had no overflow in any run, and every routed run ended with
no router violations. All figures are in ps at SS.

2 First layout
==============

R14a changed only the period. Synthesis at 833 ps rebuilt the adder and
multiplier trees, and the layout closed every class of run R13 by its own
extraction, with 2.4 ps left on the worst datapath path. The whole sign-off
of that layout (R15a) passed every check but the record, with +9.7 ps of
setup at SS and +8.1 ps of hold at FF. Its worst paths were multiplier
trees with most cells in LVT:

::

    u_template_unit.mul_low[31]          0.0097
    u_translation_update.mul_high[32]    0.0106
    u_template_unit.mul_high[32]         0.0107
    u_grid_interp.s3_product_y[106]      0.0115

3 Repair price
==============

Every repair of R14a stopped before its margin with RSZ-9933, which reported
that the tool priced 1% of the period at 1.6 to 2.8% of area while about
6,500 um2 of the core stayed free. R14b to R14d raised the price to 10%.
Placement repair then came to -13.4 ps instead of -53.4 ps, but the tree
took the worst path back to -127 ps before its repair, and every one of
them ended 3 to 6 ps behind R14a after routing with more SLVT cells. The
price was left at its default, and the option was removed again.

4 Threshold swap
================

The worst paths of R14a held LVT cells on routed wires, and the SLVT share
was 12%. The ECO stage (flow/eco.tcl) now swaps the LVT cells on every
setup path under eco_vt_swap_margin at SS to their SLVT twins, which have
the same footprint and pins, so no wire changes. Hold cells keep their
threshold, paths from the test controls are left out, and a round that
takes hold at FF under the ECO's hold margin is taken back. Release 1.0
keeps the margin at 0, so its layout does not change. At 25 ps, R14e
swapped 971 cells in two rounds, hold at FF stayed at +8.5 ps, and the
worst class slack rose from +2.4 to +19.5 ps for 1.9 points of SLVT.

5 Pins
======

The views check of R14e found 332 pins away from release 1.0's places,
because the floorplan's pin placement follows the netlist, which synthesis
at 833 ps had changed. The grade now copies every signal pin of release
1.0's floorplan DEF shape for shape (flow/pins_copy.tcl), which stops the
floorplan on a port without a pin or a pin without a port. A copy of the
DEF without req_tdata[5] stopped it with "port req_tdata[5] has no pin in
the DEF".

With those pins R14f stopped before detailed routing, at -31.2 ps against
the floor of -20 ps. Every path under -20 ps started at test_mode and ran
through the reset bypass muxes, for example

::

    test_mode -> u_template_unit.divide_entry[0]     -31.2
    test_mode -> u_request_ingress.u_global_gate     -30.6
    test_mode -> u_fill_ingress.state[2]             -22.5

The flow constraints time test_mode at the functional budget, 335 ps inside
at 833 ps, while sign-off holds it at 0 in func mode and times it at 5 ns
in shift mode. R14g lowers the grade's floor to -40 ps and is the grade's
layout. Its flow figure of -23.2 ps after routing is such a test_mode path.

6 Final layout by class
=======================

The classes of run R13 (release 1.1's layout at 833 ps) and of the final
layout R14g are listed below, worst slack in ps.

=============== =============== ===============
Class           R13             R14g
=============== =============== ===============
SRAM read       +511.8          +493.7
SRAM inputs     -64.5 (32)      +25.8
Datapath        -71.4 (383)     +25.2
Clock gates     -40.7 (14)      +31.9
Ports           +31.3           +21.7
Other           -61.6 (28)      +38.3
=============== =============== ===============

The worst port path now runs from res_tready into the result skid
register, +21.7 ps. The clock gate enables keep the tree's skew of about
119 ps and met through synthesis at 833 ps, so the SLVT clock gate of the
plan was not needed. The window address paths still carry hold cells in
front of addr_in.

7 Hold cells and clock skew
===========================

The hold cells of the final layouts by class are listed below
(scripts/hold_report.tcl). A cell that serves endpoints of two classes
counts in both, so the classes add up to a little more than the total.

=================================== ============== ==============
Class                               Release 1.0    Grade (R14g)
=================================== ============== ==============
SRAM wd_in (256x128 and 256x64)     729            659
SRAM addr_in and ce_in              43             27
Scan hops and scan-in               304            356
Pixel bus inputs                    1,042          716
Other port registers                311            504
Output ports                        112            0
Register to register                1,268          1,001
Other                               330            141
Total                               4,125          3,398
=================================== ============== ==============

The register clock arrivals of core_clk spread over 28.5 ps at SS in the
grade (min 247.8, mean 256.4, max 276.3 ps), against 33.5 ps on release
1.0's layout rebuilt in this session by the same script
(scripts/clock_report.tcl). The 37.6 ps quoted for release 1.0 in the
Kokkola-KLT Design Plan, section 5.1, came from an earlier version of that
report. The grade's SRAM clocks keep release 1.0's advances.

8 Not checked
=============

Each setting was judged on one layout, without further placement seeds,
so the 3 to 6 ps between R14a and R14b to R14d lies within the spread that
a new seed can give. Moving the window banks' hold cells onto the short
branches was not tried.
