.. ===========================================================================
.. r18_spares_layouts.rst : layouts of release 1.3, the grade with spares
.. ===========================================================================

=================================================
Run R18: Layouts of Release 1.3 with Spare Cells
=================================================

1 Runs
======

Each layout ran the whole flow from release 1.1's patched sources to GDS in
build/kokkola_klt_spares (seed 2 in a scratch folder), in about three
minutes on 8 threads. Every run times func and shift as sign-off does, with
the derated SRAM checks, the window banks' pin hold cells and a routing floor
of -20 ps (Kokkola-KLT Design Plan, section 12.6). Setup is at SS and hold
at FF, from the flow's own timing after the ECO stage, which sign-off also
reads within a few ps here, because the flow now times the same modes. The
runs are listed below.

====== ============================================ ======= ======= ====== ====== ======= ============
Run    Settings                                     Tree    Routed  Final  Hold   SLVT    Spare check
====== ============================================ ======= ======= ====== ====== ======= ============
R18a   Modes, floor -20 ps, SRAM checks, pin hold   -79.4   +10.8   +19.3  +7.6   9.8%    fail
       cells, spares with free flops
R18b   R18a, spare flops held after the tree        -39.6   +26.4   +26.4  +7.9   9.4%    pass
R18c   R18b, placement seed 2                       -69.4   +16.5   +24.0  +7.5   10.3%   fail
R18d   Every spare held from insertion              -75.1   +9.6    +25.3  +6.8   10.0%   pass
R18e   R18d, clusters a row clear of slot           -76.2   +23.3   +25.3  +7.8   10.4%   pass
       registers
R18f   R18e, placement seed 2                       -36.6   +19.9   +26.8  +7.0   11.2%   pass
R18g   R18e, spare flops held after the port        -75.0   +18.9   +25.2  +7.8   11.0%   pass
       buffers (final)
====== ============================================ ======= ======= ====== ====== ======= ============

Tree is the worst setup slack after the tree stage's repair, Routed after
detailed routing, and Final after the ECO stage and its threshold swap.
Global routing had no overflow in any run, and every routed run ended with
no router violations. R18e and R18f are the final placement settings on two
seeds, and both pass. R18g is R18e with the spare flops held only from the
port buffers on, after the first whole sign-off of R18e (R19a) found three
scan outputs without a port buffer, and is the layout of release 1.3.

2 Modes
=======

Release 1.2's flow timed scan_en and test_mode at the functional budgets,
so its worst paths after routing (-23.2 ps) ran from test_mode through the
reset bypass muxes, which sign-off never times. With each mode timed from
its own constraints, the first layout (R18a) came out at +19.3 ps with a
floor of -20 ps, with fewer cells (52,472 against 53,419) and a lower SLVT
share (9.8% against 14.9%), since repair no longer chased those paths. The
hold repair now covers shift mode with the scan enables held, as sign-off
does, and adds 3,845 hold cells in R18g against 3,398 in release 1.2.

3 Spares
========

Each run placed 46 clusters (966 cells) after global placement. Two grid
points inside the macro band found no free point within half a pitch and
were dropped.

- R18a left the spare flops free of dont_touch, and the tree stage's and
  global route's repairs resized three of them to SDFHx2 and SDFHx3. Three
  clusters were then not full, and 58 registers near them lay beyond the
  25 um reach (33.9 um at most).
- R18b held the spare flops from the tree on, and the check passed, but
  its second seed (R18c) lost one flop to the repair before the tree.
- From R18d on every spare is dont_touch from insertion, and the flops are
  let go only while the chains are stitched and while the tree is built and
  the chains reordered.
- R18d still put five clusters on the top slot row, where the grid points
  at the macro band's lower edge landed. From R18e on a cluster's cells
  clear every slot register by a row, and 26 grid points move up to half a
  pitch to find such a place.

The spare check on R18g reads as follows.

::

    spares: PASS 46 of 46 clusters full, share 1.81%, farthest register 19.06 um
    ties: 92 tie nets driven, largest fanout 26 (spare_c27_low), farthest load 4.94 um

Slot displacement is 96.9% of 1,102 within two rows in R18e and 96.8% in
R18g (96.4% in R18d, 97.8% in release 1.2, at least 95% required), and
97.2% in R18f.

4 SRAM inputs
=============

The window banks' address hold is mended at the bank pins in the tree
stage. In R18e and R18g the stage put 32 delay cells on the 32 window
addr_in pins, taking their worst hold from -43.4 ps to +6.4 ps before the
general repair.
The SRAM input class of the final layout, by scripts/timing_classes.tcl with
the derated checks, is listed below beside release 1.2's (run R17).

========================= ================= ================= =================
SRAM input class          Release 1.2       R18e              R18g (release)
========================= ================= ================= =================
Setup at SS               +20.8 ps          +26.4 ps          +29.0 ps
Hold at FF                +14.0 ps          +16.3 ps          +14.4 ps
Worst setup endpoint      u_wb3 addr_in[6]  u_wb2 addr_in[2]  u_wb1 addr_in[3]
========================= ================= ================= =================

The tree stage's own setup figure falls when the pin cells go in (R18a:
-44.6 ps after the tree, -79.4 ps after its repair, on window address
paths), and the repairs after global routing recover it. The repairs after
the tree stage do not use the pin cells, so a later hold repair can still
add cells on the shared segment.

5 Unchecked
===========

Each setting of R18a to R18e was judged on the flow's timing and the spare
check, and the final settings on two seeds. R18e's clock report gives a
register skew of 29.9 ps at SS (28.5 ps in release 1.2) and a mean latency
of 264.0 ps (256 ps), and R18g's 29.0 ps and 264.1 ps. One aborted run between R18d and R18e moved every grid
point, because the search for a free point missed the point itself, and was
stopped before the tree.
