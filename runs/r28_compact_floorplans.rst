.. ===========================================================================
.. r28_compact_floorplans.rst : floorplans of release 1.6 on its outline
.. ===========================================================================

==================================================
Run R28: Floorplans of Release 1.6 on Its Outline
==================================================

1 Runs
======

Two floorplans of release 1.5's function on the compact outline (188.838 x
145.26 um, 27,430.6 um2) were taken from synthesis through global placement,
the clock trees and global route with its repair (make compact-trial
COMPACT_FLOORPLAN=moved or flow, in build/kokkola_klt_compact_moved and
build/kokkola_klt_compact_flow), each in about two minutes on 8 threads.
"Moved" is release 1.5's band, channels and strips on the new core; "flow"
moves the band 8 um west, giving the east logic 24.4 um in place of 16.4 um
(Kokkola-KLT Design Plan, section 15.3). Synthesis wrote the same netlist as
release 1.5's, bit for bit (43,337 cells).

R28a ran with release 1.5's clock settings, before the first layout R29a.
R28b ran again with the release's final settings (commit d7d63fa), and its
moved floorplan equals the release's layout up to global route. Timing is
the flow's at SS after the repair that follows global route, with the
grade's uncertainties and the SRAM check derates, and hold at FF. R28a's
flow database was overwritten before its spare count was read.

====== ========= ======== ======== ======= ======= ======== ======= =============
Run    Floorplan Overflow Setup    Hold    Cells   SLVT     Spares  Slots within
                                                                    two rows
====== ========= ======== ======== ======= ======= ======== ======= =============
R28a   moved     0        +15.0    +5.9    52,352  11.2%    39      98.4%
R28a   flow      0        +7.7     +7.3    52,931  12.3%    n/a     98.1%
R28b   moved     0        +18.3    +7.4    52,487  12.1%    48      97.1%
R28b   flow      0        +21.3    +7.9    52,624  11.1%    51      97.4%
====== ========= ======== ======== ======= ======= ======== ======= =============

Neither floorplan overflows. The congestion maps (make compact-congestion,
OpenROAD's global router on the tree stage's placement, since the layout
tool writes no such map) show the fullest tile outside the macros at 79%
(moved) and 77% (flow), none above 80%. The band's macros carry 70 to 90%
of their M5 to M7 tracks, most over grid banks 1 and 2, where the grid
write data crosses.

.. code-block:: text

   congestion: kokkola_klt_compact_moved: 3902 tiles of 2.16 um outside the macros, worst 79%, over 80% 0.0%
   congestion: kokkola_klt_compact_flow: 3784 tiles of 2.16 um outside the macros, worst 77%, over 80% 0.0%

2 Paths
=======

The class script on each R28b database gives every class positive at 833
ps. At 793 ps the moved floorplan fails 19 window bank address pins, 124
multiplier endpoints of the template and translation units, two clock gate
enables and one scheduler register (worst -21.8 ps), and the flow
floorplan 15, 84, none and none (worst -20.4 ps): the same classes, within
a few ps. The worst path of each class at 833 ps is listed in plan section
15.3.

3 Placement
===========

The cells beside the band split as below (standard-cell area by region,
R28b). The flow floorplan moves the west margin's cells east, where the
result ports and the translation update gain room (ports class +74.2 ps
against +49.6 ps).

================ ============ ============
Region           Moved        Flow
================ ============ ============
West margin      512.9 um2    176.3 um2
Channel 1        429.1 um2    446.5 um2
Channel 2        342.6 um2    420.3 um2
Channel 3        453.1 um2    445.9 um2
East logic       804.3 um2    1,137.3 um2
North strip      970.6 um2    938.4 um2
Below the band   5,439.6 um2  5,374.8 um2
================ ============ ============

The pictures runs/r28_placement_moved.png and runs/r28_placement_flow.png
show the placement after the tree with the slot registers (green), pixel bus
stages (yellow) and control units highlighted, and runs/r28_congestion_moved.png
and runs/r28_congestion_flow.png the congestion maps, white to red at 100%,
with the macros outlined.

4 Choice
========

The moved floorplan was taken. The flow floorplan's setup was 7 ps worse
in R28a and 3 ps better in R28b, so no timing gain holds, and its tree left
the template macro 55.6 ps and grid banks 1 and 3 over 25 ps from their
clock aims. The choice was made from R28a, before the first layout R29a.
