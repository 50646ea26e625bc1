.. ===========================================================================
.. r33_slot7_floorplans.rst : floorplans of release 1.7 on its outline
.. ===========================================================================

==================================================
Run R33: Floorplans of Release 1.7 on Its Outline
==================================================

1 Runs
======

Two floorplans of release 1.7's RTL on its outline (182.52 x 140.40 um,
25,625.8 um2) were taken from synthesis through global placement, the
clock trees and global route with its repair (make slot7-trial
SLOT7_FLOORPLAN=column or pairs, in build/kokkola_klt_slot7_column and
build/kokkola_klt_slot7_pairs), each in about eight minutes on four
threads beside the other. Both used the committed settings of commit
96f1052 and synthesized the same netlist as run R32 (39,523 cells). They
differ in the band's arrangement (Kokkola-KLT Design Plan, section 16.3):

- "column" stacks the four window banks in one column behind grid bank 3,
  87.84 um tall and facing channel 3, and puts the template macro at the
  band's east end with its pins toward 29.8 um of east logic. The band has
  six columns from 14 um east of the core's west edge.
- "pairs" keeps release 1.6's seven columns, with the window banks in two
  facing columns of two, 43.68 um tall on the band's floor. The band starts
  6 um from the core's west edge and leaves 19.1 um of east logic.

Timing is the flow's at SS after the repair that follows global route, with
the grade's uncertainties, the SRAM check derates and the window memories'
derates (constraints/kokkola_klt_slot7.sdc), and hold at FF.

================================= ==================== ====================
Figure                            Column               Pairs
================================= ==================== ====================
Band, x in the die                16.16 to 150.53 um   8.16 to 161.28 um
Band, y in the die                42.48 to 130.32 um   46.22 to 130.22 um
East logic beside the band        29.8 um              19.1 um
Placed setup WNS, before repair   -13.3 ps             -39.1 ps
Global route overflow             0                    0
Fullest tile outside the macros   81%                  82%
Setup WNS after repair            +26.8 ps             +23.7 ps
Hold WNS at FF                    +7.9 ps              +7.3 ps
Cells, SLVT share                 47,837, 11.7%        48,478, 11.2%
Utilization, floorplan and route  61.2%, 67.9%         61.2%, 68.1%
Spare clusters, farthest register 45, 14.98 um         47, 15.72 um
Slot registers within two rows    98.7% (worst 3.6)    96.5% (worst 3.8)
SRAM taps over 25 ps off          template 49.7 ps     grid 1, 2, 3, template,
                                                       window 2, 3 (28 to 83)
================================= ==================== ====================

Neither floorplan overflows. The congestion maps (make slot7-congestion,
OpenROAD's global router on the tree stage's placement) show the fullest
tile outside the macros at 81% and 82%, with 0.1% of the pairs floorplan's
tiles above 80%. As in run R28, the macros carry most of their M5 to M7
tracks, and grid banks 1 and 2 the most, where the grid write data
crosses.

.. code-block:: text

   congestion: kokkola_klt_slot7_column: 3724 tiles of 2.16 um outside the macros, worst 81%, over 80% 0.0%, over 90% 0.0%, over 100% 0.0%
   congestion: kokkola_klt_slot7_pairs: 3645 tiles of 2.16 um outside the macros, worst 82%, over 80% 0.1%, over 90% 0.0%, over 100% 0.0%

2 Paths
=======

The class script (make slot7-classes SLOT7_FLOORPLAN=NAME, on each global
route) gives every class positive at SS and at FF. The worst path of each
class is listed below.

============ ============================================ ============================================
Class        Column                                       Pairs
============ ============================================ ============================================
SRAM read    +508.8 ps, template word                     +458.6 ps, template word
SRAM input   +30.5 ps, window bank 1 addr_in[2]           +24.2 ps, window bank 1 addr_in[5]
Datapath     +26.8 ps, window gather pend_head[1]         +23.7 ps, grid s3_product_x[75]
Clock gate   +35.3 ps, grid bank 1 gate enable            +34.3 ps, grid bank 0 gate enable
Ports        +51.4 ps, res_tdata[37]                      +53.4 ps, fill port gate enable
Other        +38.2 ps, scheduler upd3_offset_down[24]     +41.2 ps, scheduler upd3_offset_down[24]
Hold at FF   +7.9 ps, grid s2_slot[2] SI (scan hop)       +7.3 ps, grid s2_weight[43] SI (scan hop)
SRAM input,  +21.8 ps, template macro wd_in[116]          +13.8 ps, window bank 0 addr_in[1]
hold at FF
============ ============================================ ============================================

The window banks' address inputs, the worst class of release 1.6 (+22.6 ps
in R28b), come out 6.3 ps better in the column, although its four address
groups stand 22 um apart up one column, where the pairs put them within 22
um of each other across a channel. The cause was not traced. The datapath's
worst path moves from the grid multipliers (pairs) to the window gather's
pending head (column), both within 3 ps.

3 Placement and clocks
======================

The template unit's cells lie mostly in the east logic of the column (1,248
of 2,065 of the cells that keep its name, against 714 in the pairs), beside
the template macro's pins and the result ports. The translation update
stays below the band in both (670 and 715 of 755). The pictures
runs/r33_placement_column.png and runs/r33_placement_pairs.png show the
placement after the tree with the slot registers (green), pixel bus stages
(yellow) and control units highlighted, and runs/r33_congestion_column.png
and runs/r33_congestion_pairs.png the congestion maps, white to red at
100%, with the macros outlined.

The SRAM clock leaves took release 1.6's method and aims (55 ps for the
grid banks and the template macro, 20 ps for the window banks, 16 taps
tried). In the column every lead but the template macro's came within 25
ps of its aim, and the template macro was clocked 49.7 ps late. In the pairs
six SRAMs missed by 28 to 83 ps:

.. code-block:: text

   cts: u_template_unit.u_tm.u_macro clocked beside clkbuf_4_4_0_core_clk, 10.6 um away, 232.4 ps at its pin, aim 182.8 ps (55 ps ahead), 49.7 ps off, 16 taps tried (over 25 ps)
   cts: u_template_unit.u_tm.u_macro clocked beside clkbuf_4_12__f_core_clk, 36.9 um away, 262.6 ps at its pin, aim 179.5 ps (55 ps ahead), 83.1 ps off, 16 taps tried (over 25 ps)

The registers' mean latency is 238 ps (release 1.6: 270 ps), so a 55 ps
lead needs a tap of the tree's second level, whose five nets each feed one
SRAM leaf. The four grid banks, timed first, took the nets near the
template macro. Runs R34 take this up.

4 Choice
========

The column floorplan was taken, and is the settings' default. It is 3.1 ps
better at global route, 6.3 ps better on the window bank addresses, the
worst class of release 1.6, and holds more slot registers in place (98.7%
against 96.5%). Its tree missed one SRAM aim where the pairs missed six.
Its 45 spare clusters stay within the spare check's share of 1 to 2% on
this cell count (945 of 47,837 cells, 1.98%), where the pairs' 47 would
stand at 2.04%. Neither floorplan overflows, and the congestion maps differ by one
point. The choice was made from these runs, before detailed routing of
either.

Two things went unchecked. Both runs used four threads, and the release's
layout is built at eight, so its figures may differ from these by a few
picoseconds. The floorplans were not taken beyond global route.
