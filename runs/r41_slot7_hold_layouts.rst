.. ===========================================================================
.. r41_slot7_hold_layouts.rst : release 1.8 layouts
.. ===========================================================================

=============================
Runs R41: Release 1.8 Layouts
=============================

1 Runs
======

Each run lays out release 1.7's synthesized netlist (974aa072, equal to
release 1.7's) on release 1.7's floorplan with flow/settings_slot7_hold.tcl
and was judged at global route with the hold report (make
slot7-hold-cells SLOT7_HOLD_STAGE=8_grt) before any detailed routing. The
hold report of release 1.7 at the same stage (build/kokkola_klt_slot7,
8_grt) gives the reference.

====== ================================================ ===========================
Run    What changed                                     Outcome
====== ================================================ ===========================
R41a   The router's hold repair without padding         1,470 hold cells, routed,
       (hold_padding 0), margins 3, 4 and 2 ps kept      release 1.8's layout
R41b   R41a, the pixel bus first stage's clock gate     1,591 hold cells at global
       one tree stage early and the output stage's      route, 663 of them on the
       gate behind a BUFx4 (RVT)                        output stage; stopped
R41c   R41a, the first stage's gate early alone         936 hold cells, routed;
                                                        sign-off hold -18.2 ps at FF
R41d   R41a's settings as committed, at the flow's      bit for bit R41a
       thread count of 8 (R41a's early stages ran on
       4)
R41e   R41a with 20-cell spare clusters (900 spares)    1,329 hold cells; sign-off
       and a 7 ps ECO hold margin                       setup +13.0 ps, hold +6.0
R41f   R41e with a 20 ps ECO setup margin               1,329 hold cells, release
                                                        1.8's layout
====== ================================================ ===========================

2 Hold cells by class
=====================

The hold cells of each run at global route are listed below by the classes
of the plan, section 17.1 (make slot7-hold-cells, section 6 of the
report). Release 1.7 and R41a add no hold cell after global route, and
R41c one.

================================ ========== ========== ========== ==========
Class                            1.7 (R34b) R41a       R41b       R41c
================================ ========== ========== ========== ==========
Pixel bus inputs                 743        531        1          1
Fill port registers              238        132        132        132
Request port registers           190        128        128        127
Scan-in ports                    45         32         27         27
Window bank write data           386        349        349        349
Grid and template write data     434        127        123        129
Other SRAM pins                  18         3          2          0
Scan hops                        223        54         57         55
Register to register             655        57         721        63
Logic gate inputs                130        57         51         53
Total                            3,062      1,470      1,591      936
Area of the hold cells           224.6 um2  131.9 um2  135.2 um2  78.3 um2
================================ ========== ========== ========== ==========

3 Padding (R41a)
================

In release 1.7 the tree stage's hold repair found 1,213 ends under the 3 ps
margin and added 1,773 cells, and global route's found one end under 4 ps
and added 1,063, then 172 more, with the message that narrow ends were
padded for coupling and variation. With padding off the tree stage added
1,359 cells for the same 1,213 ends, and global route 56:

.. code-block:: text

   release 1.7  [INFO RSZ-0046] Found 1 endpoints with hold violations.
                [INFO RSZ-0032] Inserted 1063 hold buffers.
   R41a         [INFO RSZ-0046] Found 7 endpoints with hold violations.
                [INFO RSZ-0032] Inserted 15 hold buffers.

R41a's flow ends with setup +25.1 ps at SS and hold +3.0 ps at FF, and
45,818 cells against release 1.7's 47,410 in the flow's count. Sign-off's
slack, electrical and clocks checks on it (signoff run --only
slack,electrical,clocks,placement,size) passed: setup +32.8 ps at SS, hold
+0.45 ps at FF at a window bank address input (u_window_gather.u_wb1,
addr_in[3]), 7,752.9 um2 of cells.

4 Early first stage (R41b, R41c)
================================

R41b and R41c move the pixel bus's first stage by its clock gate (plan,
section 17.2). In R41b the first stage's inputs lost all of their cells,
but the skew between the stages took the 41 ps of hold that the first
stage to the output stage had at FF, and global route repair put 663 cells
on the output stage. R41c moved the first stage alone and routed with 937
hold cells and +28.6 ps of setup in the flow, but sign-off's timing failed:

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 431 s
           fail hold/func/FF: -0.018222 ns (at least 0), pxw_s_data[79] to u_pixel_bus.s1_data[79]$_DFF_P_/D; 519 of 22708 endpoints miss, by 7.79 ns in all
           fail hold/func/TT: -0.019905 ns (at least 0), fab_scan_in[0] to u_pixel_bus.s1_data[0]$_DFF_P_/SI; 516 of 22708 endpoints miss, by 7.836 ns in all

The port budgets count from the clock arrival of the register nearest the
mean. The early gate moved the first stage 26.9 ps ahead at FF and 35.5 ps
at SS, and the 1,026 fabric registers formed two groups with the mean
between them, where the nearest register can fall in either. Sign-off times
each corner in a session of its own and took a register of the early stage
(u_pixel_bus.s1_data[76]) at FF and TT, against which the inputs, which no
longer had cells, missed by up to 18 ps; at SS it took pxw_n_valid. The
flow loads the slow and fast corners together and took pxw_n_valid at
every corner, so it saw +6.1 ps on the inputs and added no cell (review
row H1). Release 1.8 keeps R41a.

5 Spares and margins (R41e, R41f)
================================

R41a's 945 spares were 2.06% of its routed cells, over the spare check's
2%, and its sign-off hold of +0.45 ps sat 2.6 ps under the flow's own
reading of the same end (review rows H2 and H4). R41e keeps 20 cells in
each of the 45 clusters and repairs hold to 7 ps at the ECO stage:

.. code-block:: text

   spares: PASS 45 of 45 clusters full, share 1.97%, farthest register 15.18 um
   R41e sign-off --only slack,size: setup_slack_ns=0.012967 hold_slack_ns=0.005981

The ECO stage's hold repair had put an HB2 on window bank 0's addr_in[4],
where the address's short and long paths share their last segment, and
stopped at the 3 ps setup margin (+5.0 ps in the flow). R41f keeps 20 ps
of setup at the ECO stage. It routed 30 nets again and swapped 46 cells to
SLVT, and ended at +20.4 ps of setup and +7.1 ps of hold in the flow, with
1,329 hold cells (1,259 at global route) and final DEF 1db56bdc.

6 Not done
==========

No split of the fabric registers that keeps a register on the mean was
tried; it would need both stages equally far from the mean and no more than
about 18 ps apart from it at FF. The fill, request and scan-in ports and
the window banks' write data keep the cells of their causes (plan, section
17.2).
