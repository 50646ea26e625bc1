.. ===========================================================================
.. plan.rst : Kokkola-KLT implementation, floorplan and clocking
.. ===========================================================================

==========================================
Kokkola-KLT Design Plan
==========================================

1 Design
========

Kokkola-KLT refines image feature positions for the four fisheye cameras of
a parking-assist SoC. It is one flat ASAP7 level, kokkola_klt, closed at
1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C) with hold also met at
FF. The block holds nine SRAM macros and 59,488 placed cells (run R03). The
plan estimated 50,000, and the difference comes from hold repair, which
added far more buffers than planned (section 6.3). The behaviour at the ports is given in the Kokkola-KLT
Interface Specification. This plan covers the implementation.

The datapath takes one patch sample per cycle. A sample runs from its sphere
coordinate through the camera's distortion grid to a fisheye coordinate,
through the feature's window to an interpolated luma, and from there to a
gradient-weighted residual that is accumulated over the 64 samples of an
iteration. The translation update then moves the feature and tests
convergence. Features interleave by iteration, and the number that iterate
at once is the RTL parameter FEATURES_IN_FLIGHT, legal from 6 to 14. It was
planned at 8 and set once, after the first full synthesis, to the value whose
placed cell count came nearest 50,000. Run R01 synthesized and placed the
block at 6, 8 and 14, and the value is 6. The core was then checked against
the synthesis at 6 (section 6.1).

The cell counts of run R01 are listed below. The placed counts are without
taps, before any timing repair and with ideal clocks.

==================== ================== ====================== ==================
FEATURES_IN_FLIGHT   Synthesized cells  Placed cells           Placed setup WNS
==================== ================== ====================== ==================
6                    42,269             46,108                 -30.3 ps
8                    42,288             46,016                 -25.0 ps
14                   42,387             45,895                 -26.9 ps
==================== ================== ====================== ==================

The parameter only limits how many of the 14 slots iterate at once, so it
moves the count by about 200 cells. The value 6 gives the placed count
nearest 50,000 and also the shortest time in flight (section 4.2).

The 512-bit pixel write bus of the ISP crosses the block from the south edge
to the north edge on the fabric clock. It shares nothing with the tracker except
the floorplan.

2 Units
=======

Each unit is one or more modules under rtl/, one module per file. SRAMs,
clock gates and synchronizers sit behind the wrappers klt_sram_256x128,
klt_sram_256x64, klt_clock_gate and klt_reset_sync. The units are listed
below.

======================= ========================== ==================================================
Unit                    Module                     Job
======================= ========================== ==================================================
Top                     kokkola_klt                Port registers, unit wiring, reset synchronizers
Request ingress         klt_request_ingress        Packet decode, configuration registers, grid-load
                                                   beat assembly into the grid banks
Fill ingress            klt_fill_ingress           Header check, window beat assembly into the window
                                                   banks, template rows to the template unit
Feature scheduler       klt_scheduler              Feature table, slot allocation, iteration issue,
                                                   retirement, seam handoff, result records
Sample generator        klt_sample_gen             The 64 sphere coordinates of an iteration
Grid interpolator       klt_grid_interp            Grid cell and weights, four grid bank reads,
                                                   bilinear node interpolation
Window gather           klt_window_gather          Window-relative coordinate, four window bank
                                                   reads, bilinear pixel interpolation
Template unit           klt_template_unit          Gradients, Hessian, conditioning test and inverse,
                                                   template macro writes and per-sample reads
Residual accumulator    klt_residual_accum         Residual, gradient-weighted residual, the three
                                                   32-bit accumulators (Bx, By, Sa)
Translation update      klt_translation_update     Increment from the inverse Hessian, saturation,
                                                   position update, convergence test
Through bus             klt_pixel_bus              Two fab_clk stages of the pixel write bus
======================= ========================== ==================================================

3 Memories
==========

3.1 Banks and maps
------------------

Nine kit macros are used. All are single-port, and rd_out is unknown after a
cycle without ce_in, and each read result is registered before reuse. Their
Liberty views are typical only. Every figure in this plan that involves a
macro is therefore an estimate carrying a 10% derate. The banks and their
maps are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 6 60

   * - Instances
     - Macro
     - Count
     - Content and map
   * - Grid banks GB0 to GB3
     - fakeram_256x128 (16.72 x 84.0 um)
     - 4
     - Bank = node row parity x 2 + node column parity. A word is four nodes
       {x, y} of one camera, one node row and four consecutive columns of that
       parity. Address = camera x 64 + (row >> 1) x 4 + (col >> 3).
   * - Window banks WB0 to WB3
     - fakeram_256x64 (16.72 x 42.0 um)
     - 4
     - Bank = pixel row parity x 2 + pixel column parity. Slot s (0 to 13)
       holds the bank's 12 x 12 pixels (bank coordinates bx, by) as 18 tiles
       of 4 x 2 pixels, one tile a word. Address = s x 18 + (by >> 1) x 3 +
       (bx >> 2), byte = (by & 1) x 4 + (bx & 3). Words 252 to 255 are unused.
   * - Template TM
     - fakeram_256x128
     - 1
     - Template slot t (0 to 15) holds 16 words. A word is four samples, each
       32 bits of luma and x and y gradients.

The grid banks are written only during a grid load, which the scheduler
starts after the features in flight have drained. The template macro is read
once every four samples, and its writes take the cycles in between. The
window banks are read on every sample. The window gather keeps the last word
read from each bank with a valid bit, which reset and any write to that bank
clear, and skips a read whose word address equals a valid held word. Pending
fill writes, two words deep per bank, take the skipped cycles. A write that
has waited 64 cycles stalls sample issue for one cycle.

3.2 Macro pins
--------------

The macro input count sets the hold-buffer load of the floorplan (section
6.3). The inputs of each macro, taken from its pin list, are counted below.
The clock pin is left out because it is driven by the clock tree and takes
no hold buffer.

================= ======= ===== ===== ====== ======== ====== =======
Macro             addr_in we_in ce_in wd_in  Inputs   Count  Total
================= ======= ===== ===== ====== ======== ====== =======
fakeram_256x128   8       1     1     128    138      5      690
fakeram_256x64    8       1     1     64     74       4      296
All macros                                                   986
================= ======= ===== ===== ====== ======== ====== =======

The nine macros have 986 inputs that need hold buffers, or 995 pins with
the clocks.

The macro timing figures used in this plan come from the typical view and
are listed below.

================== ============ =================
Figure             Typical      With 10% derate
================== ============ =================
Clock to rd_out    218 ps       240 ps
Input setup        50 ps        55 ps
Input hold         50 ps        55 ps
================== ============ =================

In the typical-only view the hold figure applies at all corners, FF
included, where the cell delays are shortest.

4 Sample path and schedule
==========================

4.1 Stages
----------

The sample path runs from the sphere coordinate register (S0) to the weighted
residual register (S11) in 11 cycles, against a limit of 15. The S1 logic
drives the grid macros' address pins and the S5 logic the window macros'
address pins directly, and the macro's input capture serves as the register
of that stage. The stages are listed below.

======= ===================================================================
Stage   Work
======= ===================================================================
S0      Sphere coordinate (u, v) of the sample
S1      Grid-relative coordinate rounded half to even to 5 fraction bits,
        split into cell index and 5-bit weights, grid bounds on the rounded
        cell, grid bank addresses to the macro pins
S2      Grid bank read and node select, weight products
S3      Eight node-by-weight products, reduced to carry-save form per
        coordinate
S4      Carry-propagate sum, rounding to the 16-bit fisheye coordinate
S5      Window-relative coordinate, window bounds, pixel weights, window
        bank addresses, read-reuse compare
S6      Window bank read and byte select
S7      Pixel interpolation products
S8      Sum and rounding to the interpolated luma
S9      Residual against the template luma
S10     Gradient-weighted residual products
S11     Weighted residual register
S12     Accumulate
======= ===================================================================

The stage count is kept in the table below. A register added in a macro
channel, or any other wire stage that the floorplan needs, is entered here
and counts against the spare cycles.

============================= ==========
Item                          Cycles
============================= ==========
Limit, S0 to S11              15
Planned stages, S0 to S11     11
Wire registers                0
Spare                         4
============================= ==========

No wire register is planned. The longest wire in the path, the climb to the
grid address pins, fits the S1 budget without one (section 8.2).

Because the accumulators add integers without rounding, the order of samples
within an iteration does not change any result.

4.2 Throughput
--------------

The scheduler issues the 64 samples of one iteration back to back and takes
features in round-robin order. An iteration occupies the datapath
for 64 cycles, and one eight-iteration feature retires every 8 x 64 = 512
cycles. A feature spends about FEATURES_IN_FLIGHT x 512 cycles in flight,
which is listed below for the legal range.

==================== ============ ==========
FEATURES_IN_FLIGHT   Cycles       Time
==================== ============ ==========
6 (set in run R01)   3,072        2.9 us
8 (planned)          4,096        3.9 us
14                   7,168        6.7 us
==================== ============ ==========

At 6 the bench measures 64 cycles per iteration and 512 cycles per
eight-iteration feature (run R03).

A feature is eligible again once its previous iteration's update is written
back, and its next iteration issues 35 cycles after its last sample
issues. Twelve of these are the path to S12. Seventeen are the translation
update, 16 phases with its one pipelined multiplier and its output register.
Four are the scheduler's update stages before write-back: the update as
received, its offset from the grid origin, the offset one turn either way,
and the seam wrap with the band test. The last two are the scheduler's issue
offer and its take. Another feature's iteration occupies the datapath for
64 cycles meanwhile, which leaves 29 cycles of margin. Any two
eligible features therefore keep the datapath busy, and the rate holds at
every legal FEATURES_IN_FLIGHT. A feature alone in flight takes 64 + 35 =
99 cycles an iteration.

A feature needs one window slot and one template slot from its fill until it
retires. The 14 window slots and 16 template slots let fills run ahead of the
features in flight. At 14 features in flight no fill can run ahead, but the
other 13 features keep the datapath busy while a replacement fills.

4.3 Window read-skip floor
--------------------------

Fills cost no throughput when consecutive samples within a patch row lie at
most two fisheye pixels apart in each axis (the spacing bound of the
Kokkola-KLT Interface Specification, section 8). Within that bound a bank
coordinate moves at most one step per sample. Over the seven steps of a
patch row the tile row (by >> 1) can then change at most four times and the
tile column (bx >> 2) at most twice. A row of eight samples needs at most
1 + 4 + 2 = 7 reads in each bank, so at least one read per row is skipped in
any patch orientation.

The resulting free cycles are compared with the fill writes below.

====================================== ==========
Figure                                 Value
====================================== ==========
Free cycles per bank per iteration     8
Free cycles per bank per 512 cycles    64
Fill writes per feature per bank       18
Features retired per 512 cycles        1
====================================== ==========

The 64 free cycles cover the 18 writes with 46 to spare.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other
and no signal crosses between them.

========== =========== =========== ========== ========= ============ ====================
Clock      Period      Frequency   Setup unc. Hold unc. Shift mode   Domain
========== =========== =========== ========== ========= ============ ====================
core_clk   941 ps      1.0625 GHz  28 ps      8 ps      5 ns         All logic except
                                                                     klt_pixel_bus
fab_clk    1,250 ps    800 MHz     38 ps      8 ps      5 ns         klt_pixel_bus only
========== =========== =========== ========== ========= ============ ====================

The two modes are func and shift. In shift both clocks run at 200 MHz.
Clock gates (ICGx cells behind klt_clock_gate) gate each pipeline stage group
by its valid, each feature table entry, the configuration registers and the
pixel bus stages. Sign-off checks the skew at the port registers, and the
clock trees are balanced there.

The clock tree builder is held to 20 ps of skew. Without that bound the first
trees of run R02 spread the core registers over 63 ps to help setup paths,
and hold repair grew sharply. The SRAM clock pins hang on the register tree,
each through its own leaf buffer fed from a tree net near the macro, one
SRAM a net. Each macro aims at the registers' mean latency less an advance.
The grid and template banks run 100 ps ahead, because their read data has
over 500 ps to spare at SS and their inputs over 140 ps, and the advance
takes the macros' 50 ps hold time off the hold repair. The window banks'
address inputs carried the worst setup path of run R04, so they run only
20 ps ahead. The clock latencies of run R08 are listed below.

========== ========== ========== ==========
Clock      SS         TT         FF
========== ========== ========== ==========
core_clk   252 ps     195 ps     166 ps
fab_clk    226 ps     175 ps     148 ps
========== ========== ========== ==========

The register skew is 37.6 ps and the register clock pin slew 23.4 ps at TT.
The port registers sit within 15.0 ps of the mean arrival. After the tree is
built, the scan chains are reordered leaf by leaf in the tree's order, each
chain keeping its flops and its two ends, so that a shift hop rarely joins
two clock leaves (Runs R06 and R07: Released Slots and Hold Burden).

5.2 Resets
----------

Each reset is asynchronous at its pin and is synchronized in its own domain
by a two-flop synchronizer (klt_reset_sync) followed by one more register.
Every other register is reset synchronously, because the kit's scan flops
have no asynchronous reset. The logic takes its reset from the last register.
The handshake registers (req_tready, fill_tready, res_tvalid, and pxw_n_valid
in the fabric domain) take the OR of the synchronizer output and the last
register. They drop one cycle before the logic enters reset and rise only
after it has left, which keeps each port from accepting a transfer while the
logic behind it is in reset. A reset of one domain leaves the other domain
running. The latencies, the fate of beats accepted around assertion and each
reset's minimum length are given in the Kokkola-KLT Interface Specification,
section 9.

5.3 Test
--------

Every register is a scan flop. The scan structure of run R02 is listed
below.

================ ========= ============ ====================================
Domain           Chains    Ports        Length
================ ========= ============ ====================================
core_clk         16        scan_in,     702 to 703 flops
                           scan_out
fab_clk          4         fab_scan_in, 257 to 258 flops (1,026 bus flops
                           fab_scan_out and 3 reset flops)
================ ========= ============ ====================================

Chains never mix clocks, and no chain ends on a synchronizer's first stage.
The two first stages lie inside their chains, at position 216 of chain 7 and
position 3 of chain 18 (run R08). In shift, scan_en and test_mode are 1, the clock
gates are forced open and both reset synchronizers are bypassed, so each
domain's reset follows its pin.

6 Floorplan
===========

6.1 Core and die
----------------

The core is sized for 52% utilization by cells and macros, and the die is a
rectangle 1.3 times as wide as it is tall. The outline was derived from a
planning estimate of the cell area and checked against the synthesis of run
R01 at FEATURES_IN_FLIGHT = 6, which left it unchanged. The derivation is
given below.

==================================== =============================================
Item                                 Value
==================================== =============================================
Cell area                            6,500 um2 (planning estimate)
Macro area                           5 x 16.72 x 84.0 + 4 x 16.72 x 42.0
                                     = 7,022.4 + 2,809.0 = 9,831.4 um2
Core area at 52%                     (6,500 + 9,831.4) / 0.52 = 31,406 um2
Core height at 1.3:1                 sqrt(31,406 / 1.3) = 155.43 um, rounded up
                                     to 576 rows of 0.27 um = 155.52 um
Core margin                          2.16 um on each side
Die                                  1.3 x (155.52 + 4.32) = 207.792 um wide,
                                     159.84 um tall
Core width                           207.792 - 4.32 = 203.472 um (3,768 sites)
Core                                 203.472 x 155.52 um = 31,644 um2
Utilization                          16,331.4 / 31,644 = 51.6%
Utilization with hold buffers        (16,331.4 + 359.4) / 31,644 = 52.7%
==================================== =============================================

Rounding the height up to whole rows keeps the planned utilization at or
below 52%. The hold buffers of section 6.3 come after clock tree synthesis
and are not part of the synthesis figure. They were planned to add 1.1
points.

The measured figures are listed below.

==================================== ============== ==========================
Item                                 Run            Value
==================================== ============== ==========================
Cell area, synthesized               R01            6,666.8 um2
Cells and macros, synthesized        R01            16,498.2 um2
Utilization, synthesized             R01            16,498.2 / 31,644 = 52.1%
Utilization with taps (143 um2)      R01            53.2%
Cell area, routed                    R03            9,163.4 um2
Utilization, routed                  R03            60.5%
==================================== ============== ==========================

The synthesized cells take 166.8 um2 more than the estimate, which puts the
synthesized utilization 0.1 point above 52%. Because rows of 0.27 um and
sites of 0.054 um give an exact 1.3:1 die only for an even row count, the
next outline up has 578 rows and reads 51.8%. The 576 rows are kept, since
52.1% lies nearer the target. The routed figure is 7.3 points above the
floorplan, and most of the cells added after placement are the hold buffers
of section 6.3.

6.2 Macro band
--------------

The macros stand in one band 84.48 um tall, directly below the 8 um north
strip, from x = 14 um eastward in sample-path order. Macros that face a
channel are mirrored so that their pins face it, and the backs of
neighbouring groups are 2 um apart. The stacked window banks stand 0.48 um
apart. The plan had them abutting in a band 84 um tall, but in run R02 the
lowest pin of the upper bank lay too near the M4 blockage of the lower bank.
The band was therefore extended 0.48 um downward, and the upper banks kept
their place. The band width follows from the macro width and the gaps:

::

    7 x 16.72 + 3 x 10 (channels) + 3 x 2 (backs) = 153.04 um
    band from x = 14.00 to 167.04 um, east logic 203.47 - 167.04 = 36.43 um

The macro positions are given below as lower-left corners in micrometres
from the core's lower-left corner, before snapping to the placement grid
(0.054 um in x, 0.048 um in y). The band spans y = 63.04 to 147.52 um.

========== ========= ========= ============= =============================
Instance   x (um)    y (um)    Orientation   Pins face
========== ========= ========= ============= =============================
GB0        14.00     63.04     MY            East, channel 1
GB1        40.72     63.04     R0            West, channel 1
GB2        59.44     63.04     MY            East, channel 2
GB3        86.16     63.04     R0            West, channel 2
WB1        104.88    63.04     MY            East, channel 3
WB0        104.88    105.52    MY            East, channel 3
WB3        131.60    63.04     R0            West, channel 3
WB2        131.60    105.52    R0            West, channel 3
TM         150.32    63.04     MY            East, east logic
========== ========= ========= ============= =============================

In R0 and MY the read data pins lie at the low end of each macro edge,
nearest the datapath below the band. The address, ce_in, we_in and clock
pins lie at the north end (78.4 to 83.6 um up a 256x128 macro, 38.2 to
41.7 um up a 256x64 macro), with wd_in between. The S1 logic is therefore
placed at the north end of channels 1 and 2, and the S5 logic at mid-height
in channel 3, between the address pins of the lower and upper window banks.

6.3 Channels
------------

Each channel is 10 um wide, and 8 um of it is left for cells inside the 1 um
macro halos. It holds the bank muxes, the logic that drives the address pins
and the hold buffers of the macro inputs that face it. The hold requirement
of 50 ps at every corner needs about five buffers on each input. With
BUFx2 cells (0.073 um2) the load per channel is as follows.

=============== ============== ========== ========= ========== ===============
Channel         Macro inputs   Buffers    Area      Share of   Other content
                                                    672 um2
=============== ============== ========== ========= ========== ===============
1 (GB0, GB1)    2 x 138 = 276  1,380      101 um2   15%        Node select,
                                                               S1 logic
2 (GB2, GB3)    2 x 138 = 276  1,380      101 um2   15%        Node select,
                                                               S1 logic
3 (WB0 to WB3)  4 x 74 = 296   1,480      108 um2   16%        Byte select,
                                                               S5 logic,
                                                               held words
East of TM      138            690        50 um2                Template reads
All             986            4,930      359 um2
=============== ============== ========== ========= ========== ===============

Hold repair in run R02 added 11,502 buffers, 10,832 of them HB1 to HB4
delay cells, against the 4,930 planned above. The plan counted the macro
inputs alone, but data inputs with a minimum delay of 0 at the mean clock
arrival and the scan shift paths need hold buffers as well. The area of the
muxes and address logic is not reported apart from the synthesized total of
the block (section 6.1). Global routing in run R02 had no overflow,
with the fullest gcell at 108% and 0.1% of the die above 100%, and the
router ended with no violation.

Each channel also carries 256 read data wires out of its south end (two grid
banks of 128 bits, or four window banks of 64), against about 600 vertical
tracks on M3, M5 and M7 in 10 um. The grid bank write data comes from the
grid-load assembly in the west margin over the macros on M5 to M7, which the
macros leave free.

6.4 Regions
-----------

The regions below are a first plan, refined by placement results.
Coordinates are in micrometres from the core's lower-left corner.

=============== ========================== ==============================================
Region          Place                      Content
=============== ========================== ==============================================
North strip     y 147.52 to 155.52, full   Second pixel bus stage, north pins
                width
Macro band      y 63.04 to 147.52,         Grid banks, window banks and template macro
                x 14.00 to 167.04          with channels 1 to 3 (section 6.2)
West margin     x 0 to 14.00, beside the   Request and fill ingress, grid-load assembly
                band                       (1,176 um2)
East logic      x 167.04 to 203.47, beside Translation update, result records, scan
                the band                   ports, template hold buffers (3,060 um2)
Datapath        Below the band, under the  Sample path registers S2 to S12 in
columns         macro groups               bit-sliced columns, one column per stage, in
                                           stage order west to east
South logic     Between the datapath and   Scheduler, sample generator, template unit,
                the south strip            fill window writes
South strip     y 0 to 8.00, full width    First pixel bus stage, south pins
=============== ========================== ==============================================

About 20,300 um2 is left for cells outside the macros, their halos and the
gaps between backs. The 6,500 um2 estimate fills about a third of it, and so
do the 6,666.8 um2 of the synthesis (run R01). The 9,163.4 um2 of cells after
routing (run R03) fill under half. This leaves room for the denser channels
and strips.

The sample path registers from S2 to S12 are placed by script in their
columns before global placement, and the logic is placed around them. They
hold their slots through global placement only, and are then released like
any other cell to legalization, placement repair, the clock trees, hold
repair, routing and the ECO stage. After routing at least 95% of them must
lie within two rows of their slots (section 6.6).

6.5 Pins
--------

The ports are placed by edge as listed below, which keeps each stream next
to the unit that serves it.

====== ======================================================== ======
Edge   Ports                                                    Layer
====== ======================================================== ======
West   core_clk, core_rst_n, req_*, fill_*                      M4
East   res_*, scan_en, test_mode, scan_in, scan_out             M4
South  pxw_s_valid, pxw_s_data                                  M7
South  fab_clk, fab_rst_n, fab_scan_in                          M5
North  pxw_n_valid, pxw_n_data                                  M7
North  fab_scan_out                                             M5
====== ======================================================== ======

The pixel write bus puts bit i at the same x on the south and north edges,
spread over the die width on M7. The pitch is derived below.

======================================= ===========================================
Item                                    Value
======================================= ===========================================
Signals per edge                        513 bus (pxw_*_valid and 512 data bits)
                                        and 4 scan, 517 in all
Width used                              207.792 - 2 x 4.0 (corner keep-out)
                                        = 199.79 um
Mean pitch, all 517                     199.79 / 517 = 0.386 um, six M7 tracks
                                        (0.384 um)
Bus pin pitch                           199.79 / 513 = 0.389 um, six or seven
                                        M7 tracks
======================================= ===========================================

The south edge also carries fab_clk and fab_rst_n on M5, and its 519 pins
need 519 x 0.384 = 199.30 um, which still fits. The valid bit takes the
middle position, nearest the clock gates it enables.

Each of the two stages is placed under its pins, the first in the south
strip and the second in the north strip. One stage is 513 scan flops of
1.35 um, 692.6 um of row. In a slice of 0.389 um per bit the flops stack at
least four rows deep, and each stage is given six rows (1.62 um) of its strip,
57% full. Between the stages the bus crosses the band straight on M7 (M5
where needed), above the macros' M1 to M4 obstructions. About four bus bits
in each 21.6 um strap pitch sit over an M7 strap pair (section 7.2) and step
to a neighbouring free track.

6.6 Slot map
------------

The slot script (flow/preplace.tcl) finds the sample path registers by name.
A register named s<N>_<word>[<bit>] in one of the units from the sample
generator to the residual accumulator belongs to stage N, from S2 to S12,
and its word is the register name without the bit index. Each stage gets a
column under the macro band, the columns from west to east in stage order,
so the data flows east from column to column as it does through the
pipeline. Within a column each word is a lane, one flop wide plus a site,
and a word of more than 32 bits takes several lanes. Bit b of every word
sits on the same row, two rows apart from bit b + 1, starting 2 um below
the macros' halo, so a bit slice runs east along one row through all
stages. The band's width is shared out over the lanes, at least one flop and
one site each, and the columns stand 1 um apart. The rows between the bits
and the room left in each lane take the logic and the cells that are sized
up later.

The script writes the map to slot_map.tsv in the build folder, and make
views copies it into the hand-off views. Its columns are listed below, one
line per register.

=========== ==================================================================
Column      Content
=========== ==================================================================
instance    Register instance name in the layout
master      Cell at the time of slotting (the scan flop after the swap)
stage       Pipeline stage, 2 to 12
lane        Lane within the stage's column, from 0 at the column's west edge
word        Register name without the bit index
bit         Bit index within the word
row         Row index of the slot, counted from the core's bottom row
x_um, y_um  Lower-left corner of the slot, in um from the die origin
=========== ==================================================================

The displacement check (scripts/check_slot_displacement.py) compares the
final DEF with the map. It counts the straight-line distance between a
register's slot and its final lower-left corner in rows of 0.27 um, and
reports each stage column, the number of registers moved and resized, and
the worst one. The figures of run R08 (commit 96f37e7) are listed below.

======= ========== =========== ============ ========== ========
Stage   Registers  Within two  Mean (rows)  Worst      Resized
                   rows
======= ========== =========== ============ ========== ========
S2      184        96.2%       0.44         3.0        88
S3      220        97.3%       0.51         3.9        7
S4      76         98.7%       0.48         3.0        18
S5      73         98.6%       0.28         2.1        2
S6      89         100%        0.22         1.8        31
S7      86         96.5%       0.54         2.6        1
S8      125        100%        0.28         2.0        3
S9      48         100%        0.25         1.7        20
S10     57         94.7%       0.51         2.2        0
S11     57         100%        0.04         0.6        8
S12     87         98.9%       0.38         3.0        6
All     1,102      98.0%                    3.9        184
======= ========== =========== ============ ========== ========

Of the 1,102 registers 609 moved at all, most by a fraction of a row in
legalization beside cells that were sized up. The worst, 3.9 rows, is bit 54
of s3_product_x, which was sized up and pushed aside by its neighbours.

7 Power and layers
==================

7.1 Layers
----------

Signals route on M1 to M7, and M8 and M9 carry only the power mesh. The
layers are used as listed below.

====== ========== ============================================== ==========================
Layer  Direction  Power                                          Signals
====== ========== ============================================== ==========================
M1     Vertical   Row rails, 0.018 um, 0.54 um pitch             Cell pins
M2     Horizontal Row rails, 0.018 um, 0.54 um pitch             Local
M3     Vertical                                                  Local, channels
M4     Horizontal Macro supply pins                              West and east pins
M5     Vertical   Straps 0.12 um, 0.072 um apart, 5.4 um pitch.  South and north scan,
                  Over each macro 0.12 um at 2.7 um pitch,       clock and reset pins
                  joined to the macro's M4 pins
M6     Horizontal Straps 0.288 um, 0.096 um apart, 5.4 um pitch  Signals
M7     Vertical   Sparse straps 0.544 um, 0.544 um apart,        Pixel bus crossing, long
                  21.6 um pitch                                  wires
M8     Horizontal Mesh 1.6 um, 1.6 um apart, 21.6 um pitch       None
M9     Vertical   Mesh 1.6 um, 1.6 um apart, 21.6 um pitch,      None
                  block supply pins
====== ========== ============================================== ==========================

The sparse M7 straps are needed because M6 and M8 both run horizontally, and
without them the M9 feed would reach neither the cells nor the macros' M4
pins.

7.2 M7 strap pitch
------------------

The pixel bus crosses the macro band on M7, and the straps must leave at least
80% of the M7 tracks to signals. The kit gives M7 a 0.064 um pitch with
0.032 um wires, and a spacing of 0.072 um next to any wire wider than
0.033 um. The strap width is taken from the layer's width table. The
derivation is shown below.

====================================== ==============================================
Item                                   Value
====================================== ==============================================
Strap width                            0.544 um (width table entry)
Keep-out of a strap, centre to         0.544 / 2 + 0.072 + 0.032 / 2 = 0.36 um,
signal centre                          11 or 12 tracks
VDD and VSS pair, 0.544 um apart       centres 1.088 um apart, 22 to 24 tracks
Least pitch for 80% free               24 / 0.2 = 120 tracks = 7.68 um
Planned pitch                          21.6 um = 337.5 tracks
Tracks free at the planned pitch       1 - 24 / 337.5 = 92.9%
M7 tracks over the core                203.472 / 0.064 = 3,179
Pixel bus share                        513 / 3,179 = 16.1%
====================================== ==============================================

At the planned pitch the straps take about 7% of M7 and the bus 16%, which
leaves about 77% for the other long wires. Each M6 strap is fed from M7 every
21.6 um.

7.3 IR drop and threshold voltages
----------------------------------

Static IR drop must stay within 3% on each rail, using 3 mW for each
256x128 macro and 2 mW for each 256x64 macro. The budget is given below.

====================================== ==============================================
Item                                   Value
====================================== ==============================================
Drop limit per rail                    0.03 x 0.63 V = 18.9 mV, VDD and VSS each
Macro power                            5 x 3 mW + 4 x 2 mW = 23 mW (36.5 mA)
Logic power                            from the sustained workload's activity
                                       (below)
====================================== ==============================================

The power of run R03 at TT on the workload is listed below. It is an
estimate, because the SRAM views are typical only.

====================================== ==========
Figure                                 Power
====================================== ==========
Total                                  68.9 mW
Macros                                 50.1 mW
Internal                               38.5 mW
Switching                              6.0 mW
Leakage                                1.3 mW
Clock                                  5.6 mW
====================================== ==========

The macro figure is well above the 23 mW that the drop budget assumes. The
worst rail drops 1.67% (11.7 mV) in run R03, within the 3% limit. The
block is fed over the nine M9 pin shapes of each net. The SoC grid above
them has its own drop, and the drops of the two levels add. The block's 3%
must therefore be agreed with the SoC level as the block's share of the
total.

LVT cells are used without restriction. SLVT cells stay at or below 25% of
the cells, 12,500 at the 50,000 estimate, set by the product's leakage
budget. RVT is used only for the clock gate cells that the RTL instantiates.

8 Timing budgets
================

8.1 Ports
---------

Every stream port is registered at the block edge, and each port path is one
wire and at most a few gates between the pin and its register. The budgets
below are the specification's targets. The inside figure is the period less
the outside delay and the setup uncertainty, before the 5% late derate (for a
request input to its first register, 941 - 470 - 28 = 443 ps). With
the derate the inside path may take about 95% of it (422 ps of 443, for
example). All figures are in ps.

=========================== ===================================== ======== ======== ====== ========
Interface                   Ports                                 Period   Outside  Unc.   Inside
=========================== ===================================== ======== ======== ====== ========
Request in                  req_tvalid, req_tdata, req_tlast      941      470      28     443
Request out                 req_tready                            941      470      28     443
Fill in                     fill_tvalid, fill_tdata, fill_tlast   941      470      28     443
Fill out                    fill_tready                           941      470      28     443
Result out                  res_tvalid, res_tdata, res_tlast      941      425      28     488
Result in                   res_tready                            941      425      28     488
Core scan, func             scan_en, test_mode, scan_in,          941      470      28     443
                            scan_out
Pixel bus in                pxw_s_valid, pxw_s_data               1,250    690      38     522
Pixel bus out               pxw_n_valid, pxw_n_data               1,250    560      38     652
Fabric scan, func           fab_scan_in, fab_scan_out             1,250    470      38     742
Every port, shift, core     all core_clk ports                    5,000    1,000    28     3,972
Every port, shift, fabric   all fab_clk ports                     5,000    1,000    38     3,962
=========================== ===================================== ======== ======== ====== ========

Each input is driven by BUFx4_ASAP7_75t_R and each output loads 5 fF. The reset pins are asynchronous and are bounded to one
period of their clock to the synchronizer. The constraints give scan_en and
test_mode the scan budget, but both signed-off modes hold them constant by
case analysis, so no path from either pin is timed inside the block
(Kokkola-KLT Integration Notes, section 5).

8.2 Macro and internal paths
----------------------------

The macro paths and the pixel bus path are budgeted below in ps, with the
macro figures derated by 10%.

===================================== ======== ====== ============== =========
Path                                  Period   Unc.   Macro figure   Left
===================================== ======== ====== ============== =========
S0 register to grid addr_in (S1)      941      28     setup 55       858
S4 register to window addr_in and     941      28     setup 55       858
ce_in (S5)
Grid rd_out to S2 register            941      28     access 240     673
Window rd_out to S6 register          941      28     access 240     673
Pixel bus, first to second stage      1,250    38                    1,212
===================================== ======== ====== ============== =========

The S2 and S6 figures still include the setup of the capturing flop. Every
macro input also needs at least 50 + 8 = 58 ps (63 ps with the derate) from
the launching clock edge at every corner, which the hold buffers of section
6.3 provide.

The placed block of run R01 missed setup by 30.3 ps at SS before any repair,
with ideal clocks. The slack after each repair stage of the layout of run
R08 (commit 96f37e7) is listed below, setup at SS and hold at FF, from the
flow's own timing.

=================================== ========== ==========
Stage                               Setup      Hold FF
=================================== ========== ==========
Placement repair                    +24.9 ps
Clock tree, after repair            +5.5 ps    +6.9 ps
Global route, after repair          +17.8 ps   +6.3 ps
Detailed route, extracted           +26.9 ps   +6.1 ps
Sign-off (run R08)                  +40.3 ps   +5.9 ps
=================================== ========== ==========

The flow's extraction gives 12 to 14 ps less setup slack than the sign-off
extraction of the same DEF. After routing the worst setup path runs from
u_grid_interp.s3_product_x[81] to u_grid_interp.s4_x[13]. The S5 path into
the window banks' addr_in, the worst of run R04, now has more than 36 ps.

The longest wires of these paths are estimated below with the kit's
extraction figures, as distributed RC before buffering.

==================================== ========= ======== ========== ========
Wire                                 Layer     Length   R, C       RC / 2
==================================== ========= ======== ========== ========
S0 register to grid address pins     M5        135 um   2.6 kohm,  30 ps
                                                        23 fF
Pixel bus, first to second stage     M7        148 um   1.9 kohm,  20 ps
                                                        22 fF
==================================== ========= ======== ========== ========

The S1 climb runs from the south logic past the datapath columns to the
address pins near the top of the band. Its 30 ps fit the 858 ps of S1
without a wire register. The pixel bus wire needs no repeater in the band,
where no cell can be placed, because 1,212 ps are available between the
stages.

9 Sign-off
==========

The block is flat, with no hierarchy below kokkola_klt, so no flat-timing
script across levels is needed. The sign-off command signoff judges it with
the configuration in signoff/, which includes the locked limits. Figures
that rest on the typical-only SRAM views are estimates with a 10% derate,
and the documents that report them say so. Short scripts of the project cover
what the command does not measure: utilization, the SLVT share, register
slot displacement, the scan shift simulation through every chain and the
four-state reset simulation.

The targets and the measured figures are listed below. Setup and hold are
in func mode unless shift is named.

===================================== =================================== =============================== =====
Target                                Limit                               Figure                          Run
===================================== =================================== =============================== =====
Setup at SS                           941 ps and 1,250 ps, uncertainty    +40.3 ps core_clk, +288.2 ps    R08
                                      28 ps and 38 ps                     fab_clk (TT +236.5, FF +287.4)
Setup at SS, shift                    5 ns                                +3,625 ps                       R08
Hold at FF                            8 ps uncertainty                    +5.9 ps core_clk, +10.4 ps      R08
                                                                          fab_clk (SS +17.2, TT +9.8)
Port budgets at SS                    470, 425, 690 and 560 ps            +140.8 ps or more on every      R08
                                                                          group
Placed WNS                            0 ps or better                      -30.3 ps before repair,         R01,
                                                                          +24.9 ps after                  R08
Cell count                            cells = 100000 in the limits        42,274 synthesized,             R08
                                                                          52,066 placed
FEATURES_IN_FLIGHT                    6 to 14                             6                               R01
Cycles per iteration                  at most 64                          64                              R08
Sample path                           at most 15 cycles                   11
Outline                               33,213 to 33,214 um2                33,213.5 um2                    R08
Utilization                           52% starting                        52.1% synthesized,              R01,
                                                                          59.0% routed                    R08
SLVT share                            at most 25% of cells                8.6% (4,468 of 52,066)          R08
Static IR drop                        3% per rail                         1.49% (10.4 mV)                 R08
Top signal layer                      M7                                  M7
M7 tracks free of straps              at least 80%                        92.9% (planned)
Register slot displacement            95% within two rows                 98.0% of 1,102 registers        R08
===================================== =================================== =============================== =====

The cells = 100000 entry is twice the 50,000 estimate, because synthesis
settings alone move the count by half. The size check allows 1.5 times that
figure in the synthesized netlist, and the 42,274 cells are well inside it.
The placed WNS target is met only after placement repair (section 8.2).

Run R08, the whole sign-off of the layout of commit 96f37e7 with --record,
ends in SIGNOFF PASS. Its results are listed below.

===================================== ==================================================
Check                                 Result
===================================== ==================================================
Bench                                 12 of 12 runs pass
Gate-level simulation                 Pass (the bench runs on the synthesized and final
                                      netlists)
Equivalence and RTL checks            Pass
Line coverage                         100%
Branch coverage                       99.6%
Mutants caught                        90% of 30, and 90% of 20 in control logic
Timing exceptions                     6, covering 1,612 endpoints
Scan flush                            Pass on all 20 chains
DRC                                   0 violations (37,278 markers of stock classes)
LVS and routing                       Pass, 0 router violations
Antenna                               N/A (the kit has no antenna rules)
===================================== ==================================================

10 Release 1.1: handoff mask
============================

10.1 Change
-----------

Release 1.1 adds the handoff mask of the Kokkola-KLT Interface
Specification, sections 4.1, 4.2 and 7.9, to the signed-off layout of
release 1.0 as a functional ECO. The RTL, constraints and flow scripts of
release 1.0 stay as they are, and make still rebuilds its database. The RTL
and test changes are patches in eco/handoff_mask/, which make applies to a
copy under build/.

The RTL change is listed below.

======================= ================================================================
Module                  Change
======================= ================================================================
klt_request_ingress     New register cfg_handoff_off[3:0], written from bits 89:86 in the
                        same clocked block as cfg_threshold and cfg_turn, behind the
                        global configuration's clock gate u_global_gate, and cleared
                        through that gate by reset
klt_scheduler           When a slot is loaded into the retirement registers,
                        retire_handoff takes slot_handoff of the slot with bit 0 cleared
                        if handoff_off of camera (c + 3) mod 4 is 1, and bit 1 cleared if
                        handoff_off of camera (c + 1) mod 4 is 1, for the slot's camera c
kokkola_klt             Wiring of cfg_handoff_off from the ingress to the scheduler
======================= ================================================================

slot_handoff holds at most one set bit, because the band test picks the
lower handoff first. Clearing that bit leaves retire_handoff at 0, so
retire_done ends the retirement after the result record and the other
neighbour is never tried. The result record does not read retire_handoff.
A global configuration takes effect only after every earlier feature has
retired (specification, section 4.3), so the mask never changes while a
feature is in flight, and the retirement stage reads the value that was in
force when the feature was accepted.

Two registers change their next-state function, u_scheduler.retire_handoff[0]
and [1]. Four registers are added, u_request_ingress.cfg_handoff_off[0] to
[3]. Every other register keeps its name and its function as the RTL gives
it. u_scheduler.retire_camera[0] and [1] read the same slot as the new mask
select, and the two syntheses decode the slot numbers 14 and 15, which do
not exist, differently. Their cones are copied as well, so the ECO netlist
equals the resynthesized one register by register (Run R10).

10.2 ECO on the released database
---------------------------------

The ECO starts from a copy of release 1.0's final database and runs these
steps in one script:

1. The patched RTL is synthesized with release 1.0's synthesis script and
   settings. This netlist is files.synth of the ECO's sign-off
   configuration.
2. A script (eco/handoff_mask/cones.py) reads both synthesized netlists.
   Registers present only in the new one are the added registers. The
   changed registers are named by the RTL change, because synthesis
   restructures logic far from it (7,155 registers have a D cone of another
   structure, run R10), and the sign-off equivalence checks prove that no
   other register changed function.
3. For each added and changed register, the script lists the gates of its
   D-input cone back to register, macro and clock gate outputs and ports.
   A net whose cone has the same structure as a net of the old netlist that
   the database still holds ends the cone as well, so logic that exists is
   reused and not copied. Register names match between the netlist and the
   database, and gate and net names do not.
4. The cone gates are created under the prefix ``eco_handoff_``, and the
   changed registers' D pins move to the new cones. Gates of the old cones
   that are left without loads are removed, repeatedly, until none is left.
5. Each new cell is placed at the mean of the other pins on its nets,
   repeated until the cones settle between their fixed ends.
6. The added registers take one leaf net of the u_global_gate tree, the one
   that clocks the register nearest to their mean place, and move halfway
   to that register. No clock cell is added. They are stitched in one run
   between two chain neighbours on the same leaf, so every new shift hop
   starts and ends on one leaf net. The chain grows by four flops, its
   inversion parity stays, and both scan-chain maps are written again.
7. Fillers are removed only within 6 um of the new cells, and the new cells
   are legalized with every start cell LOCKED.
8. The wires of nets whose pins changed are destroyed and routed again by
   incremental global routing and detailed routing. Fillers are inserted
   again before the detailed route.
9. Setup and hold are timed on extracted parasitics at SS and FF. A result
   below the release flow's routed margins (3 ps setup, 2 ps hold) stops the
   stage, because a repair would need another legalization and route. The
   GDS and views are then written from the ECO database by the release's
   own make rules.

10.3 Equivalence and sign-off
-----------------------------

The sign-off configuration of the ECO includes the same locked limits, and
its design file names the patched copy of the RTL. Its equiv check proves
the ECO's final netlist equal to the resynthesized patched RTL, and its rtl
check proves it equal to the patched RTL, both register by register. The
[frozen] table compares the ECO's final DEF with release 1.0's final DEF.

===================== ==============================================================
Entry                 Value
===================== ==============================================================
start                 Release 1.0's final DEF
keep                  ports, pins, pin_order, outline, placement, clock_tree
except                The four added flops (clock_tree) and the removed gates by
                      name (placement), with a reason
layers                M8 and M9 (power mesh) with V7 and V8, which no signal uses
===================== ==============================================================

Added gates are not start cells, so no kept item lists them, and except
names only what the kept items report. M7 carries signals and is not held.

The ECO's own targets are goals on the frozen figures: cells_moved 0, and
cells_added and nets_rerouted at most twice the estimate written in the
ECO's run record before its first run.

10.4 Documents
--------------

The change updates the Kokkola-KLT Interface Specification (sections 4.1,
4.2 and 7.9), this section, the Kokkola-KLT Integration Notes (section 10,
with the new register count and scan chain) and the review table. Release
1.0's testbench notes stay as they are, and the testbench patch carries the
notes of the new cases.

11 Release 1.2: 1.2 GHz speed grade
===================================

11.1 Grade
----------

Release 1.2 is the function of release 1.1 implemented again at a core_clk
period of 833 ps (1.2 GHz) at SS. It is built from the same patched sources
as release 1.1, with synthesis, floorplan, clock trees and closure of its
own, on release 1.0's outline and with release 1.0's pins, so that it takes
the same place in the SoC floorplan. The sign-off limits equal release
1.0's except the core_clk period in func mode. The fabric clock stays at
800 MHz, shift at 200 MHz, and every port's outside delay stays as the
specification gives it in ps.

The grade's constraints are release 1.0's. The functional and flow
constraints take the period from grade_core_period where it is set, which
the grade's layout settings (flow/settings_1200.tcl) and its sign-off
configuration do, and from 941 ps otherwise. The build folder is
build/kokkola_klt_1200.

11.2 Clocking and throughput
----------------------------

The clock structure is release 1.0's (section 5.1). Each SRAM's clock hangs
on the register tree with the advances of section 5.1 unless a run of the
grade's record changes them. The throughput at each clock is listed below.
The cycle counts are those of section 4 and do not change.

================================== ================= =================
Figure                             941 ps            833 ps
================================== ================= =================
Sample path, 11 cycles             10.35 ns          9.16 ns
Iteration, 64 cycles               60.2 ns           53.3 ns
Feature retired, 512 cycles        481.8 ns          426.5 ns
Features per second                2.076 million     2.345 million
================================== ================= =================

11.3 Budgets at 833 ps
----------------------

The port budgets of section 8.1 at the grade's period are listed below in
ps. The fabric clock's budgets and those of shift mode do not change. With
the 5% late derate the inside path may take about 95% of the figure.

=========================== ========= ========= ====== ========= =========
Interface                   Period    Outside   Unc.   Inside    941 ps
=========================== ========= ========= ====== ========= =========
Request in and out          833       470       28     335       443
Fill in and out             833       470       28     335       443
Result out and in           833       425       28     380       488
Core scan, func             833       470       28     335       443
Pixel bus in                1,250     690       38     522       522
Pixel bus out               1,250     560       38     652       652
=========================== ========= ========= ====== ========= =========

The macro paths at 833 ps are listed below in ps. Each SRAM's clock runs
ahead of the registers' mean by its advance of section 5.1 (grid and
template banks 100 ps, window banks 20 ps), which shortens the paths into
the macro and lengthens those out of it. The access figure carries the 10%
derate of the constraints. The setup figure is the view's own 50 ps,
because the constraints derate the macros' delays and not their checks. The
figures rest on the typical-only SRAM views and are estimates.

===================================== ======== ====== ========= ============== ========= =========
Path                                  Period   Unc.   Advance   Macro figure   Left      941 ps
===================================== ======== ====== ========= ============== ========= =========
S0 register to grid addr_in (S1)      833      28     -100      setup 50       655       763
S4 register to window addr_in and     833      28     -20       setup 50       735       843
ce_in (S5)
Grid rd_out to S2 register            833      28     +100      access 240     665       773
Window rd_out to S6 register          833      28     +20       access 240     585       693
===================================== ======== ====== ========= ============== ========= =========

Every macro input must hold 50 ps after the macro's own clock edge, plus
the 8 ps hold uncertainty, at every corner. At FF the window banks' clock
reaches them up to 30 ps after their launching registers, so those inputs
need up to about 78 ps from the launching edge. The requirement does not
depend on the period.

Three core_clk inputs are not registered at the edge. res_tready fans out
to 259 register enables, and req_tvalid and fill_tvalid drive the enables
of the port clock gates u_req_port_gate and u_fill_port_gate, whose clock
pins lie about 100 ps ahead of the registers. At 833 ps these three keep
+31.3, +82.1 and +56.4 ps on release 1.1's layout, and the grade's run
record gives their slack after routing.

11.4 Feasibility
----------------

Release 1.1's routed database, timed at 833 ps at SS on its own extraction
without any repair, misses setup at 457 endpoints, by 71.4 ps at worst and
14.3 ns in total (Run R13: Feasibility of the 1.2 GHz Grade). The misses by
class are listed below, with the makeup of each class's worst path.

=============== ========= ======== ========== ========= ======= ======= =====
Class           Failing   WNS ps   TNS ps     Cell ps   Wire    Macro   Skew
=============== ========= ======== ========== ========= ======= ======= =====
SRAM read       0         +511.8   0          0         1.0     239.8   29.1
SRAM inputs     32        -64.5    -1,231     776.3     18.6    0       24.7
Datapath        383       -71.4    -11,950    827.8     3.8     0       24.7
Clock gates     14        -40.7    -528       665.7     16.2    0       111.4
Ports           0         +31.3    0          266.3     19.6    0       n/a
Other           28        -61.6    -564       820.7     2.5     0       18.2
=============== ========= ======== ========== ========= ======= ======= =====

Every failing class is held up by cell delay. Wires add under 20 ps and the
macros' access is not on a failing path. The datapath misses lie in the
translation update's multiplier (114 endpoints), the template unit's
products and inverse Hessian (107), the grid interpolation (83), the window
gather (35), the sample generator (28) and the residual accumulator (16).
They are adder and multiplier trees built for 941 ps, mostly from LVT full
adders. The worst SRAM input path computes a window address through a chain
of full adders and carries two hold buffers (54 ps) in front of addr_in,
and 30 of the 32 failing window inputs carry hold cells. The 14 clock gate
enables (g_inverse[0] to [13]) are sampled at the gate's clock pin, which
the tree reaches about 110 ps before the registers behind the gate, and
their paths are SLVT already. Of the other class, 18 endpoints are
u_request_ingress.feat_u and 10 lie in the scheduler.



11.5 Closure plan
-----------------

Each class must gain its miss, the 3 ps that the flow keeps after routing
and the 12 to 14 ps by which the flow's extraction reads worse than the
sign-off's. The gains needed and the fixes are listed below.

=============== ======== ====================================================
Class           Needed   Fix
=============== ======== ====================================================
Datapath        88 ps    Synthesis at 833 ps, whose estimate meets the period
                         by 3 ps as release 1.0's met 941 ps by 5 ps, so the
                         adder and multiplier trees are built anew. SLVT
                         cells by repair within the 25% share. Swapping
                         every LVT cell of the failing paths on release
                         1.1's layout gains 40 ps on the worst path and
                         leaves 195 endpoints failing, so the new structure
                         carries most of the gain.
SRAM inputs     81 ps    As the datapath for the address adders. Hold is
                         repaired at 833 ps, so the repair sees which hold
                         cells cost setup. The window banks keep their 20 ps
                         advance, because a later clock needs as many hold
                         cells on addr_in as the setup that it gains.
Clock gates     57 ps    The enable is timed against the early clock of the
                         gate. Synthesis at 833 ps restructures the det
                         compare chain with 70 ps in hand. If that is not
                         enough, the 14 gates take the SLVT clock gate,
                         which needs 18 ps less setup than the RVT one. The
                         tree builder sets one depth for every gated
                         subtree, so the subtrees are not changed.
Other           78 ps    Synthesis at 833 ps for the scheduler adder, a
                         ripple of SLVT full adders, and for feat_u.
Ports           none     31 ps in hand at 833 ps (section 11.3).
SRAM read       none     512 ps in hand.
=============== ======== ====================================================

Release 1.0's floorplan, pins, power grid, slot map and scan structure are
kept as they are. Each setting that the grade changes stands in
flow/settings_1200.tcl or in the grade's hooks file in tools/, with the run
that gives its reason.

11.6 Threshold voltages, power and IR drop
------------------------------------------

Synthesis maps the logic to LVT and SLVT, and repair adds SLVT where setup
needs it. At 833 ps synthesis gives 4,663 SLVT cells of 43,270 (10.8%),
against 3,422 of 42,535 for release 1.1 at 941 ps. The grade aims at no
more than 20% of the placed cells, which leaves a margin under the 25% share
for the repair after routing. Each stage's log gives the share. Hold at FF
is repaired after each threshold swap, because an SLVT cell shortens the
short paths as well.

Release 1.0 draws 69.0 mW at TT on the workload (run R08). Of that, 50.1 mW
is the macros at their views' internal power, 1.3 mW leakage, of which the
nine macros take 1.16 mW, and the rest the cells and the clock. Switching
and internal power scale with the clock, so the grade is expected at about
(69.0 - 1.3) x 941 / 833 = 76.5 mW plus 1.4 mW of leakage, about 78 mW,
before the internal power of the added SLVT cells (about 5% more in the
combinational cells for a 3-point SLVT rise at the default activity).

The static IR drop is computed by the sign-off command at TT, with the
specification's 3 mW per 256x128 macro and 2 mW per 256x64 macro (23 mW)
and the cells at their workload power, and is read against 3% of the 0.7 V
supply (21 mV). Release 1.0 drops 1.49% (10.4 mV). On that basis the grade
draws 23 + 21.4 mW and is expected at about 1.6% (11 mV). Were the macros
at their workload power scaled to 833 ps (56.5 mW), the same linear scaling
would give about 2.8%. The SRAM share of these figures rests on the
typical-only views and is an estimate.

11.7 Results
------------

The grade's layout is run R14g, the first layout with the period changed
(R14a) plus the threshold swap of the ECO stage and release 1.0's pins
(Run R14: Layouts of the 1.2 GHz Grade). The settings that it changes are
listed below.

============================ ============ ============ ==========================================
Setting                      Release 1.0  Grade        Reason
============================ ============ ============ ==========================================
grade_core_period            unset (941)  833 ps       The grade's period
Pin placement                by edge      copied       Same pins as release 1.0 (run R14e)
eco_vt_swap_margin           0            25 ps        LVT-rich multiplier paths at +9.7 ps (R14a)
route_slack_floor            -20 ps       -40 ps       test_mode paths at -31 ps that sign-off does
                                                       not time at 833 ps (R14f)
============================ ============ ============ ==========================================

The whole sign-off of that layout, run R15, ends in SIGNOFF PASS. Its
figures are listed below beside the plan's.

================================== ==================== ====================
Figure                             Plan                 Run R15
================================== ==================== ====================
Setup at SS, core_clk              met                  +21.5 ps
Hold at FF, core_clk and fab_clk   met                  +7.7 ps and +7.1 ps
Worst port group                   +31 ps               +21.5 ps (result)
SLVT share                         at most 20%          14.9% (7,936 of
                                                        53,420)
Power at TT, workload              about 78 mW          74.7 mW
Static IR drop                     about 1.6%           1.66% (11.7 mV)
Hold cells                         n/a                  3,398 (release 1.0:
                                                        4,125)
Register clock skew at SS          n/a                  28.5 ps
================================== ==================== ====================

The power figure rests on the typical-only SRAM views (53.4 mW of it is the
macros), and so does the IR drop, so both are estimates.

12 Release 1.3: spare cells in the 1.2 GHz grade
================================================

12.1 Purpose
------------

Release 1.3 is release 1.2's function (release 1.1's patched sources) at
833 ps, implemented again with clusters of spare cells in its base layers,
so that a late change can be made in metal alone. Outline, pins,
constraints and sign-off limits are release 1.2's, and every pin is copied
from release 1.0's floorplan. The build folder is build/kokkola_klt_spares,
the layout settings are flow/settings_spares.tcl, which reads the grade's
settings first, and the sign-off configuration is
signoff/kokkola_klt_spares.toml with the grade's locked limits.

12.2 Mix
--------

The mix follows the cells that release 1.1's functional ECO added (86: 82
copied gates and 4 scan flops) and the cells in the D-input cones of the
sample-path units' registers in the grade's synthesis (14,068 cells). Both
are summarized below by function.

================ =============== ======================================
Function         Release 1.1     Sample-path cones
                 ECO (86)        (14,068)
================ =============== ======================================
INV              13              3,665 (26%)
FA               0               1,781 (13%)
AO32             2               1,657 (12%)
OR2              17              856
OA332            16              542
AND2             6               539
OAI21, AO21      0               1,061
AO221            2               298
XOR2, XNOR2      0               499
OA21             1               289
OA222, OA22      8               473
NAND2, NOR2      0               464
OAI22            4               185
AND3 to AND5     7               231
Scan flop        4               5,029 registers
================ =============== ======================================

A full adder is not taken, since a late change rarely adds arithmetic and
two XOR2 with an AO21 or OA21 make one. AND3 to AND5 and OR3 are built
from two-input spares. Every cluster holds the mix below, all LVT, and one
tie cell of each kind.

==================== ======= =========================================
Master               Count   Role
==================== ======= =========================================
SDFHx1               2       Spare register, on a scan chain
INVx1                2       Inversion, also of a spare flop's QN
INVx4                1       Stronger inversion for a longer net
BUFx4                1       Drive or isolation of a long net
NAND2x1, NOR2x1      1 each  General two-input logic
AND2x2, OR2x2        1 each  Decodes, enables and their trees
XOR2x2               1       Parity, compare, adder bit with AO21
AO21x1, OA21x2       1 each  Muxing of an enable, reset terms
AO22x1, OAI22x1      1 each  Two-way select
AO32x1, OA332x1      1 each  Wide and-or terms, as in the cones
AO221x1              1       Select with a set or clear term
HB1xp67              1       Hold delay on a new short path
TIELOx1, TIEHIx1     1 each  Constants for the spare inputs
==================== ======= =========================================

A cluster holds 21 cells and 2.55 um2, 9.45 um of row. With the
substitutions of section 12.7, one cluster computes up to seven two-input
ANDs or ORs, three NANDs or NORs and four inversions, but only one XOR2
and two flops.

12.3 Count and clusters
-----------------------

The clusters stand on a grid of 25.4 x 25.92 um over the core (8 columns
and 6 rows), the first point half a pitch in. A point that falls within
3 um of a macro, or whose cluster would come within one row of a slot
register, moves to the nearest free point on the site and row grid within
half a pitch (12.7 um), or is dropped. This puts clusters in the 10 um
channels that face the macro pins, along the upper edge of the macro band
and beside the slot columns under it, where the sample-path logic is
densest. Run R18d, which cleared the macros alone, put five clusters on the
top slot row and moved six slot registers more than two rows.
With 46 clusters the spares are 966 cells, 1.8% of the 52,500 placed cells
expected, inside the target of 1 to 2%. No register may lie farther than
25 um from the centre of a full cluster, where a full cluster holds every
master of the mix. On a regular grid the farthest point lies 18.1 um from
a grid point, so the reach leaves 7 um for legalization and for the
clusters that move off the macros and the slot columns.

The reach bounds distance, not time. A used spare adds wire to the nets of
its inputs, and an existing net whose paths are near the limit loses a few
ps for every micron: a what-if of the review moved a slot register onto
its nearest spare flop, 12 um away, and lost 59 ps of setup. A change on a
path with little slack must therefore take its spare near the driver, or
leave the critical net alone, and the mapping stage stops when the change
leaves setup or hold below zero.

The spares add 117 um2 of cells, 0.37% of the core. Release 1.2 routed at 59.4% with no congestion
overflow, so no routing effect is expected beyond the ties' short wires.
The spares are all LVT, so they lower the SLVT share slightly. The share
is counted with them, and stays at most 25% (release 1.2: 14.9%).

12.4 Ties
---------

The inputs of each spare gate alternate between the cluster's TIELO and
TIEHI nets, and each spare flop's D is on the TIELO net. A tie net then
serves about 24 pins of its own cluster within 5 um, and neither tie
output has a capacitance limit in Liberty. The tie cells, the gates and
both tie nets are dont_touch, so repair neither removes nor buffers them.
A used spare takes its pins off the tie nets, and the mapping may take a
constant from the nearest cluster's tie net.

12.5 Spare flops
----------------

Each spare flop is the design's scan flop (SDFHx1), on the core_clk root
net from the start. The tree builder then takes it as a sink, so a change
that uses it needs no clock edit and the [frozen] clock_tree stays as it
is. Its SE is on scan_en and its SI joins a chain when the chains are
stitched by place, so the flop stays testable and keeps its chain place
when it is used. The flops are left free through the tree and the scan
reorder, and are set dont_touch before the repairs that follow, so they
keep the mix's master.

The cost is 92 more sinks on the core_clk tree (0.82% of its 11,249
sinks in release 1.2, 45 fF of clock pins), about 0.05 mW of clock power
at 1.2 GHz, and 92 more flops in the 16 core chains, about 6 a chain. The
spare flops hang on ungated leaves, so at FF they can clock up to 14 ps
after the gated registers beside them, and a short path from such a
register straight into a used spare flop can miss hold unless it goes
through the cluster's HB1. The spare
gates' inputs are tied and their outputs unread, so their stuck-at faults
cannot be tested. The project has no ATPG figure, and the SoC's test
coverage will count about 6,100 such stuck-at faults (two for each of the
2,250 tied inputs and for each of the 782 spare gate outputs). A used spare
gate becomes testable with its new logic.

12.6 Flow
---------

The spares enter after global placement, before the first design repair
and detailed placement (flow/spares.tcl from the placement stage). The
placer has spread the logic at 62% density by then, and detailed placement
legalizes each cluster within a few microns of its point. The slot
registers are released in the same stage, and the clusters keep a row away
from them.

Three findings of release 1.2's review are fixed in this build.

- The flow times the two modes that sign-off times, func and shift, each
  from its own constraint files, with a slow and a fast scene each. The
  test controls are no longer left free at the functional budget, so no
  path from test_mode or scan_en is timed where sign-off does not time
  it, and shift hold is repaired in shift mode. No exception is added.
  The routing floor returns to release 1.0's -20 ps.
- The SRAM setup and hold checks take the 10% of the macros' typical-only
  views (constraints/kokkola_klt_sram_checks.sdc, read after each mode's
  files by the flow and by sign-off). The late factor scales the setup
  check and the early factor the hold check. Releases 1.0 to 1.2 keep
  their signed-off constraints and are timed with the derated checks by
  the class script only.
- The window banks' addr_in hold is mended at each bank pin before the
  general hold repair of the tree stage (flow/sram_hold.tcl), so that the
  delay cells stay off the segment that the long address paths share. The
  repairs after global routing and after routing may still add cells
  there.

12.7 Metal-only ECO method
--------------------------

A metal-only ECO keeps every cell's place and master, the ports, pins and
outline, the clock tree with its sinks, the fill, and the layers from V7
up (V7, M8, V8 and M9, which carry only the supply grid). The layers that
may change are M1 (the landing pads of new VIA12 cuts on cell pins), V1,
M2 to M7 and V2 to V6. The change is made on a copy of release 1.3's
routed database, as a scripted stage.

- The changed RTL is synthesized twice. Its own synthesis, with the
  grade's settings, is the netlist that sign-off compares the layout
  with. A second synthesis may use only the mix's gates, the tie cells
  and the plain flop, so each gate of its cones has a spare of its
  master.
- The cones of the added and changed registers are taken from that
  second netlist by the cone script of release 1.1's ECO, with registers
  matched by name and the nets that the database already holds reused.
- Each cone cell and each added register is mapped onto a free spare,
  cells with the most pins on existing nets first, each on the spare
  nearest the weighted mean place of its neighbours. A pin on an existing
  net weighs four times a pin on a new net, so the new wire goes onto the
  cone's own nets. A cell takes a spare of its own master or of a master
  that computes its function with inputs tied to the cluster's tie nets
  (an AND2 as AO21, OA21, AO22, AO32, AO221 or OA332, an OR2 likewise, a
  NAND2 or NOR2 as OAI22, an inverter as NAND2, NOR2 or the other
  inverter, a buffer as AND2 or OR2, an AO21 as AO22, AO32 or AO221).
  Constants come from the nearest cluster's tie net, and a port input
  from the net behind its port buffer. No cell is added, moved, resized
  or removed. The cells of a changed register's old cone stay in place,
  unread.
- An added register takes a spare flop, which keeps its clock and its
  chain place. Spare flops hang on the core_clk root tree, so a new
  register must be written on the root clock, with any enable as logic in
  front of D, and the mapping stops on a register behind a clock gate.
  The fab_clk domain has no spare flops, so a new fab_clk register needs a
  full mask set.
- Only nets whose pins change lose their wires: the cone nets, the cone
  inputs that gain a load, the tie nets of the used spares and the old D
  nets. The router then routes them in incremental mode with the other
  wires in place, and may move a few neighbours to resolve spacing.
- Equivalence is proved by the sign-off checks equiv (the layout against
  the changed RTL's own synthesis) and rtl (against the changed RTL). The
  [frozen] table starts from release 1.3's final DEF and keeps ports,
  pins, pin_order, outline, placement, clock_tree and base_layers with no
  exception, with the held layers listed. The goals are cells_added 0,
  cells_moved 0 and nets_rerouted at most twice the estimate.

A change that needs a master outside the mix is made from the mix by the
second synthesis: AND3 to AND5 and OR3 to OR5 as two-input trees, a mux as
AO22 or AO221, an adder bit as XOR2 and AO21. A change that needs more of a
master than the nearest clusters hold takes it from farther clusters, at
the cost of wire, and XOR2 and flops, which have no substitute, run out
first.

12.8 Trial ECO
--------------

The trial change lies in the residual accumulator (eco/trial): a new
register, s12_open, marks an iteration open from its first sample to its
last, and a later sample that finds it closed sets s12_window_out. The
patch applies to a copy of release 1.1's patched sources and no release
carries it. Its cones in the second synthesis are 20 gates and the new
register. The nets whose pins change are counted by the mapping stage
before routing; with a few moved neighbours the estimate is 50 rerouted
nets, and the goal is at most 100.

12.9 Results
------------

Release 1.3's layout is run R18g (Run R18: Layouts of Release 1.3 with
Spare Cells), and its whole sign-off, run R19, ends in SIGNOFF PASS. The
final settings were judged on two placement seeds (R18e and R18f, +25.3 and
+26.8 ps of setup in the flow). The settings that differ from release 1.2's
are listed below.

============================ ============ ============ ==========================================
Setting                      Release 1.2  Release 1.3  Reason
============================ ============ ============ ==========================================
Flow constraints             one SDC,     func and     Sign-off's modes, section 12.6 (R18a)
                             test pins    shift each
                             free
route_slack_floor            -40 ps       -20 ps       No test_mode paths at 833 ps (R18a)
SRAM check derates           none         10%          Review row G3 (R17)
sram_hold_pins               none         window       Review row G2 (R18a)
                                          addr_in
spare_mix, spare_pitch       none         section      Section 12.2 and 12.3
                                          12.2
Spare holds                  n/a          from         Resized spare flops (R18a, R18c), scan
                                          insertion    ports without buffers (R19a)
Slot clearance of clusters   n/a          one row      Slot rows pushed (R18d)
============================ ============ ============ ==========================================

Its figures are listed below beside the plan's.

================================== ==================== ====================
Figure                             Plan                 Run R19
================================== ==================== ====================
Setup at SS                        met                  +23.5 ps
Hold at FF, core_clk and fab_clk   met                  +7.8 ps and +7.2 ps
Spares                             1 to 2%              966 (1.81% of 53,466)
Register to full cluster           25 um at most        19.06 um
Tie fanout and reach               about 24, 5 um       26 at most, 4.94 um
SLVT share                         at most 25%          11.0%
Utilization after routing          59.4% + 0.37%        59.6%
Hold cells                         n/a                  3,845 (release 1.2:
                                                        3,398)
Register skew at SS                n/a                  29.0 ps (release 1.2:
                                                        28.5 ps)
Power at TT, workload              n/a                  74.8 mW
Static IR drop                     at most 3%           1.72%
================================== ==================== ====================

The trial ECO (run R20) mapped 20 cone cells and one register onto 21
spares in five clusters, 12 of the cells through tied-input forms, with no
cell added, moved, resized or removed and 45 nets rerouted against the goal
of 100. Its sign-off groups logic, timing, layout and decks pass, with
+22.7 ps of setup at SS and +7.2 ps of hold at FF, and only M1 to M7 and V1
to V6 change. The first mapping, before the review's fixes, had cost 19 ps
of setup on release 1.3's earlier layout R18b.

13 Release 1.4: iteration cap on release 1.3's spares
=====================================================

13.1 Change
-----------

Release 1.4 adds a per-feature iteration cap, set by the global
configuration, so that a frame's last features can trade accuracy for
latency (Kokkola-KLT Interface Specification, sections 4.2 and 7.8).
Global configuration bits 85:82 load a new register, max_iter, which the
core reset clears. The cap is max_iter for 1 to 8 and 8 for 0 and for 9 to
15, so a source that writes 0 there sees release 1.3's results. The
function is release 1.1's patched sources with the patches in
eco/max_iter, and the change is made in metal alone on a copy of release
1.3's routed database by the method of section 12.7, at 833 ps with the
grade's locked limits. The build folder is build/kokkola_klt_maxiter and
the sign-off configuration signoff/kokkola_klt_maxiter.toml.

The RTL writes max_iter on the root clock with its enable in front of D,
since spare flops hang on the core_clk root tree (section 12.7), and not
behind u_global_gate as the other global registers are. The two forms are
equal in functional mode (scan_en at 0, since the gate opens on scan_en),
and sign-off's equivalence checks prove the layout against the patched RTL.

13.2 Cone
---------

Release 1.3's netlist already holds most of what the change needs, so the
gates are written by hand against its nets (eco/max_iter/cone.tcl) in place
of the two syntheses of section 12.7. The old compare with eight is one
cell, _052679_ (AND4 of the count's QN outputs 0 to 2 and of QN 3 through an
inverter), whose output net _019659_ feeds the retire decision (OR3
_075846_ and AO32 _052680_). The mapping moves that cell's output to a new
net, and the cap gate drives _019659_ in its place, so every load of the
old compare reads the new one and no existing gate changes. The next state
of max_iter reads two kinds of existing nets. The enable of u_global_gate
is take_global or the core reset, and the D nets of camera 0's origin_v
bits 8 to 11 are bits 82 to 85 of the request with the core reset (its
test_mode bypass included) already applied. With the enable high the
register loads that net, which is 0 in reset, and with it low it holds.
check_cone.py evaluates the gates for all 8,192 combinations of field,
count, enable and data against that function.

The registers and gates are listed below.

=============================== ======= ===========================================
Cell                            Count   Function
=============================== ======= ===========================================
cfg_max_iter[0..3] (SDFHx1)     4       Added registers on spare flops
NOR2, AO21 per bit              8       Next state: enable ? data : held value
XOR2                            3       Count bits 0 to 2 differ from the field
INV, AND2, AO21                 3       Default cap: field bit 3 set, or bits 0 to 2
                                        all 0
OR2, OR2, OR2, NOR2             4       Match: field used, and no bit differs
AO21                            1       Default ? old compare : match, onto _019659_
=============================== ======= ===========================================

The cone's inputs from the database are listed below.

============================================= ===================================
Net (pin of release 1.3's database)           Read by
============================================= ===================================
u_global_gate enable (u_icg/ENA)              4 NOR2 and 4 AO21
origin_v[8..11] D of camera 0                 AO21 of each bit
upd4_iterations[0..2] QN                      XOR2 of each bit
QN 3 inverted (_052679_/D)                    OR2 with bit 2's difference
_052679_ output, moved to a new net           the cap AO21
============================================= ===================================

13.3 Estimate of rerouted nets
------------------------------

The estimate is made from the cone alone, before any mapping run, by
counting the nets whose pins change.

============================================= ====== =========================================
Nets                                          Count  Reason
============================================= ====== =========================================
New gate outputs and the moved compare output 19     18 gate outputs and the AND4's new net
Existing nets gaining loads                   9      Enable, four D nets, three QN nets and
                                                     QN 3 inverted
Old compare net _019659_                      1      New driver
Spare flop outputs                            4      QN feeds the cone besides the next SI
Cluster tie nets                              10     Two a cluster, five clusters (two for
                                                     the flops and their logic near
                                                     u_request_ingress, three for the XOR2s)
Total                                         43
============================================= ====== =========================================

The goal nets_rerouted is therefore at most 86. A hold cell in front of a
spare flop (section 13.6) adds three nets, its output, the old D net and the
tie net it leaves, and the router may move a few neighbours.

13.4 Spares by cluster
----------------------

The mapping's choice of spares, run with nothing changed (make
maxiter-plan) before the first mapping run, takes 23 spares in six
clusters, 12 of the gates through tied-input forms, as listed below.

======== ==================================================== ==========================
Cluster  Spares taken                                         Cells
======== ==================================================== ==========================
c10      SDFHx1 (2), AO32, AO221, AO21, AO22, OAI22, NOR2,    max_iter[0] and [3], next
         NAND2                                                state of bits 0 to 3,
                                                              hold of bits 0 and 1, the
                                                              inverted field bit 3
c11      SDFHx1 (2), XOR2, AO32, AO22                         max_iter[1] and [2],
                                                              differ 0, default cap
c12      XOR2, AO32, OA332, AO221, NOR2                       differ 1, cap, match
c04      XOR2, AO22                                           differ 2, its OR2
c18      NOR2                                                 hold of bit 2
c09      OAI22                                                hold of bit 3
======== ==================================================== ==========================

Bits 2 and 3 take their hold NOR2 from c18 and c09, about 20 um from their
places, since c10 has one NOR2 and one OAI22, and the XOR2 of bit 2 comes
from c04, 31.8 um away, because c11 and c12 have one XOR2 each. Six
clusters, against the five of section 13.3, add two tie nets to the
estimate's 43, and the goal stays at 86.

13.5 Starting slack
-------------------

The paths that the change touches were timed on release 1.3's routed
layout at 833 ps, with its extracted parasitics and the SRAM check derates,
by scripts/path_slack.tcl (run R22a). Their worst slack is listed below.

============================================ ============ ============ ======================================
Path                                         Setup at SS  Hold at FF   Worst endpoint (SS)
============================================ ============ ============ ======================================
Through the old compare (_052679_/Y)         +206.0 ps    +71.6 ps     u_scheduler.iterating[3]
Through upd4_iterations[0] QN                +211.0 ps    +39.4 ps     u_scheduler.iterating[3]
Into u_global_gate enable                    +220.8 ps    +156.5 ps    the gate's ENA
Into camera 0 origin_v[8..11] D              +383.2 ps    +66.6 ps     the registers' D
Through the retire OR3 (_075846_/Y)          +206.0 ps    +62.6 ps     u_scheduler.iterating[3]
============================================ ============ ============ ======================================

The cap compare adds four gate levels (XOR2, OR2, OR2 and NOR2 into the cap
AO21) in front of the retire decision. The plan expected about 100 ps at SS
against 206 ps of slack. On the mapped layout (run R22b) the path through
the cap gate has +44.9 ps, a loss of 161 ps, because bit 0's XOR2 lies in
c11, 43 um from the count registers, and the field's QN nets run up to
93.4 um (review row Q2). The eight new loads on the enable net take
u_global_gate's enable from +220.8 to +145.9 ps, with a slew of 237 ps
against the limit of 320 ps (row Q3). The field's own path from the spare
flops through the same gates is static in use but is timed as any other.

13.6 Spare flops, hold and scan
-------------------------------

The four flops are spare_c10_SDFHx1_0 and _1 and spare_c11_SDFHx1_0 and
_1. They hang on core_clk leaves (clknet_leaf_65_core_clk for c10), while
the other global registers are behind u_global_gate, so the new register
clocks at the root tree's arrival and its D paths come from ungated skid
and reset registers. A used spare flop whose D misses hold at FF by the
stage's margin (0 ps in the release) takes the nearest free HB1, or two
inverters of one cluster, in front of D, and the wires are routed again in
a second round (review row P6). Each flop keeps its SE on scan_en and its
SI and QN in the chain, so it keeps its chain place, and its QN gains the
cone's loads beside the next SI. The scan flush check runs on the layout
with the chain order of release 1.3.

13.7 Spares left
----------------

Of the 874 spare gates and flops (966 with the tie cells), the change takes
23, so 851 stay free, among them 88 of the 92 spare flops and 43 of the 46
XOR2. Six clusters are no longer full. The worst distance from a register
to a full cluster rises from 19.06 to 30.12 um, and 393 registers lie beyond
the 25 um reach of section 12.3, which no longer holds after release 1.4.
The worst distance to a free spare flop rises from 18.92 to 25.70 um (run
R22c, review row Q4). scripts/check_spares_eco.py
counts the used and free spares of the layout by kind and cluster against
the mapping's record, fails on any spare used but not recorded or removed,
and gives each register's distance to the nearest free spare flop and to
the nearest cluster that still holds each kind. It fails a distance above
twice the reach (50 um).

13.8 Results
------------

The mapping stage (run R22a) takes 11 s. It maps the 19 gates and 4
registers onto 23 spares in the six clusters of section 13.4, routes 45
nets again in one round and needs no hold cell, since hold at FF into the
used flops is +55.1 to +101.0 ps. On a copy, the short-path case of review
row P6 (a register straight from a gated neighbour's QN, +17.6 ps) took the
cluster's HB1 at a margin of 30 ps and rose to +32.7 ps. The sign-off
groups of run R22 find no cell added, moved, resized or removed, 46 nets
rerouted against the goal of 86, and only M1 to M7 and V1 to V6 changed,
with V7, M8, V8 and M9 held. The five project checks and the spare check
after an ECO pass on the layout, and its LEF pins and outline equal release
1.0's. The whole sign-off is run R23.


14 Release 1.5: power recovery in the 1.2 GHz grade
===================================================

14.1 Purpose
------------

Release 1.4 draws 74.78 mW at TT on the workload (run R23), and release 1.5
must draw at most 64.0 mW with release 1.4's function, the grade's locked
limits, release 1.0's outline and pins and release 1.3's spare clusters.
Release 1.5 is a new implementation at 833 ps. Its RTL is release 1.4's
patched sources with the patch in eco/low_power, its build folder
build/kokkola_klt_low_power and its sign-off configuration
signoff/kokkola_klt_low_power.toml.

14.2 Breakdown of release 1.4
-----------------------------

Run R25 reads release 1.4's sign-off power run (scripts/power_breakdown.py
on the power table, the activity and the figures of run R23). The macros
take 53.42 mW. Of that, 23 mW is the specification's fixed 3 mW for each
256x128 macro and 2 mW for each 256x64 macro, 1.16 mW is their leakage and
29.1 mW is their views' internal power. The views charge 1.345 pJ on each
clock edge at the clock pin (3.23 mW at 1.2 GHz), whatever ce_in holds, and
next to nothing at the other pins. Every macro is clocked on every cycle
today.

The macros' share of the workload's 83,678 core_clk cycles is listed below.
A read is a cycle with ce_in high and we_in low.

================ ======= ============ ========= ============ =========
Macro            Count   ce high      Writes    Reads        Internal
================ ======= ============ ========= ============ =========
Grid banks       4       98.2%        0.31%     97.9%        3.229 mW
Template bank    1       27.5%        3.06%     24.5%        3.238 mW
Window banks     4       31.3-31.7%   3.44%     27.8-28.3%   3.236 mW
================ ======= ============ ========= ============ =========

The standard cells take 21.36 mW, as listed below.

=============== ======= ========== ================================================
Group           Cells   Power      Content
=============== ======= ========== ================================================
Clock tree      1,221   6.35 mW    Tree buffers and the nine SRAM clock leaves
                                   (0.19 mW)
Registers       12,390  10.35 mW   Flops and clock gates, mostly clock pin power
Logic           30,676  3.12 mW    Combinational cells
Repair buffers  2,969   0.85 mW    Buffers added by timing repair
Port buffers    1,399   0.40 mW    Input and output buffers
Hold cells      3,845   0.16 mW    Delay cells of hold repair
Spare cells     966     0.14 mW    Spare flops on the clock tree
=============== ======= ========== ================================================

Leakage is 1.33 mW, of which the cells take 0.17 mW.

14.3 Levers
-----------

Each lever's saving is estimated from the breakdown. A lever that saves
under 0.3 mW in the estimate is not built.

================================ ============ ==================================================
Lever                            Estimate     Basis
================================ ============ ==================================================
L1 Clock gate in each SRAM       11.45 mW     3.23 mW times the share of cycles without
wrapper                                       access: window banks 8.87, template bank
                                              2.35, grid banks 0.23
L2 Grid reads skipped while      12.27 mW     Grid banks clocked on 2.9 to 3.6% of cycles in
the bank holds the word                       place of 98.2% (probe below), with L1
L3 Hold cells                    under 0.16   Their whole share is 0.16 mW: not built
L4 Threshold voltage swap        under 0.17   Cell leakage is 0.17 mW: not built
Cost of L1 and L2                -0.10 mW     Nine clock gates, 36 flops and four 8-bit
                                              compares
Total                            23.62 mW     74.78 mW down to about 51.2 mW
================================ ============ ==================================================

L1 puts the project's clock gate wrapper (klt_clock_gate) into both SRAM
wrappers, with the wrapper's ce as its enable and scan_en as its test
enable, so that a macro's clock stops on every cycle without an access.
ce_in still carries the enable, so a macro sees the same pins on every
cycle that it is clocked.

L2 keeps each grid bank's last read address and a valid flag. A sample
whose address equals a valid kept address leaves the bank's ce low, and the
S1 blend takes the bank's read data as it stands, since the macro's output
changes only on a clock edge and the bank's clock is stopped. A write into
the bank (a grid load) and the core reset clear the flag. The probe that
gives the estimate ran the workload on release 1.4's RTL with this rule
beside the grid unit: 81,920 samples needed 2,146, 2,693, 2,168 and 2,716
reads in banks 0 to 3, so that with the writes (0.31%) the banks are
clocked on 2.9 to 3.6% of the cycles. A bank word holds eight node columns,
so a patch mostly keeps its words, and the reads come from the next
feature's first sample and from node row changes.

The clock tree keeps its structure. Its register share follows from the
12,390 flops, and the SRAM clock leaves now drive a clock gate in place of a
macro pin.

14.4 Estimates and the SRAM model
---------------------------------

The macros' share of the saving (23.72 mW of the 23.62 mW net) rests on the
typical-only views, which charge the energy of an access on every clock
edge, so it is an estimate. A macro with per-access energy draws little on
an edge with ce low. There, L1 would save only the idle clock pin's share
on the window and template banks, and L2 would save the energy of 97% of
the grid reads (from 97.9% of the cycles to 2.6 to 3.2% in each of the four
banks), since those reads are accesses.

14.5 Gate enables
-----------------

Each gate's enable is the wrapper's ce, so its setup is checked at the
gate's clock pin, which runs one gate delay ahead of the macro's. On
release 1.4's layout (run R23, SS with the SRAM check derates) the grid
banks' ce had 290.8 ps and their address 72.9 ps with the banks 100 ps
ahead, and the window banks' ce 64.4 ps and their address 34.9 ps at 20 ps
ahead. The template bank's inputs had 232.6 ps. L2 puts an 8-bit compare of
the address behind the rounding onto the grid banks' ce, about four gate
levels or 40 ps, plus the gate's setup and its own delay, which leaves an
estimated 10 to 20 ps. If the gate enable misses at SS, the grid banks'
advance comes down from 100 ps (their read data had 370.5 ps to spare),
and hold repair then takes the inputs' hold. Hold at FF into a gate's
enable gains the advance, since the enable starts from registers on the
mean clock.

14.6 Clocking and layout
------------------------

Each gate is placed beside its macro's clock pin and drives that pin
alone. The SRAM clock leaf of section 5.1 drives the gate's clock pin in
place of the macro's, and its aim is the macro's advance plus the gate's
delay, so that the macro pin keeps release 1.3's arrival. The tree is built
through the gates. Every other stage, the spare clusters and the settings
are release 1.3's, and the settings file of release 1.5 lists each change.

14.7 Test, resets and the sample path
-------------------------------------

scan_en opens every SRAM gate, so during shift each macro is clocked on
every cycle with ce_in and we_in from the logic, as in release 1.4. The
valid flags have a synchronous core reset on the free clock, so every core
reset clears them, after a test too. A core reset leaves every camera
unconfigured, and the grid load that must come before the next sample
clears the flags as well, so no bench run can see the reset term. An RTL
assertion holds it (review row W2). L2 adds no stage: the
compare sits in S0 beside the address, so the sample path keeps its 15
cycles and an iteration its 64 cycles.

14.8 Results
------------

The first layout of release 1.5, run R26a, met every target, so it is the
release's layout. The settings that differ from release 1.3's are listed
below.

============================ ============== ============== ==========================================
Setting                      Release 1.3    Release 1.5    Reason
============================ ============== ============== ==========================================
SRAM clock gates             none           one a macro,   Plan section 14.6
                                            at its pin
sram_clock_gate_master       n/a            ICGx3 (SLVT)   The gate drives the 25 fF clock pin alone
sram_clock_gate_delay        n/a            25 ps          Added to each SRAM leaf's advance
============================ ============== ============== ==========================================

The breakdown of run R26, lever by lever beside run R25, is listed below.
Run R26 is the recorded whole sign-off of that layout.

================================ ============ ============ ============ ============
Group                            R25          R26          Estimate     Measured
================================ ============ ============ ============ ============
Window banks (L1)                21.51 mW     12.64 mW     -8.87 mW     -8.87 mW
Template bank (L1)               6.48 mW      4.08 mW      -2.35 mW     -2.40 mW
Grid banks (L1 and L2)           25.44 mW     12.94 mW     -12.50 mW    -12.50 mW
Registers                        10.35 mW     10.50 mW     +0.10 mW     +0.15 mW
Clock tree                       6.35 mW      6.34 mW      n/a          -0.01 mW
Other cells                      4.66 mW      4.54 mW      n/a          -0.12 mW
Total                            74.78 mW     51.03 mW     -23.62 mW    -23.74 mW
================================ ============ ============ ============ ============

The grid banks are clocked on 2.9 to 3.6% of the cycles, the template
bank on 27.5% and the window banks on 31.3 to 31.7%, each exactly its ce
share. The other cells are the logic and the repair, port, hold and spare
cells, and the hold cells fell from 3,845 to 3,579.

The SRAM leaves aim at the registers' mean less the advance. As in release
1.3, the aim is set on the placed tree and the routed arrivals differ from
it, as listed below (SS, lead on the registers' mean, make clock_report).

=================== ============================== ==============================
SRAM                Release 1.3 lead               Release 1.5 lead
=================== ============================== ==============================
Grid banks 0 to 3   63.7, 103.8, 39.5, 7.6 ps      39.1, -26.1, 72.8, 54.4 ps
Template bank       49.4 ps                        57.6 ps
Window banks 0 to 3 -17.6, -16.1, -23.7, -14.2 ps  -19.0, 2.5, 5.4, 35.5 ps
=================== ============================== ==============================

No grid bank keeps the 100 ps aim in either release. Grid bank 1 found no
tree buffer within reach near its aim and is clocked 26.1 ps after the
mean. The read side of every grid bank still has over 300 ps of setup
slack at SS, and the inputs' hold is repaired, so sign-off passes with
these arrivals. A closer lead would need a leaf of its own for that bank.

15 Release 1.6: compact derivative of release 1.5
=================================================

15.1 Purpose and outline
------------------------

Release 1.6 implements release 1.5's function, with the patches of
releases 1.1, 1.4 and 1.5 and no RTL change, at 833 ps on a die of at most
27,600 um2, about 17% less than release 1.0's 33,213 um2. The shape rule of
section 6.1 stays: a rectangle 1.3 wide per unit of height, width and height
whole sites and rows, with release 1.0's 2.16 um margin. Its build folder
is build/kokkola_klt_compact, its settings flow/settings_compact.tcl and its
sign-off configuration signoff/kokkola_klt_compact.toml, which adds a power
goal of at most 52.0 mW at TT to the locked limits (release 1.5: 51.03 mW,
run R26).

The outline is derived below. A die of exactly 1.3:1 needs an even row
count (section 6.1).

==================================== =============================================
Item                                 Value
==================================== =============================================
Largest die height at 1.3:1          sqrt(27,600 / 1.3) = 145.71 um
Core rows                            (145.71 - 4.32) / 0.27 = 523.7, even: 522
Core height                          522 x 0.27 = 140.94 um
Die                                  1.3 x (140.94 + 4.32) = 188.838 um wide,
                                     145.26 um tall, 27,430.6 um2
Core width                           188.838 - 4.32 = 184.518 um (3,417 sites)
Core                                 184.518 x 140.94 = 26,006 um2
Next even row count                  524 rows, 27,634.9 um2, over the limit
==================================== =============================================

15.2 Area budget
----------------

The budget below splits the core of the "moved" floorplan of section 15.3,
which keeps release 1.5's band, channels and strips. The macro groups are
counted with their 1 um halos and the 2 um gaps between backs, which hold
no cells. Heights are die coordinates and run from the band's lower halo
(y = 49.64 um) to its upper one (y = 136.12 um).

============================== ====================== =========== ============================
Region                         Size (um)              Area (um2)  Content
============================== ====================== =========== ============================
Macros, halos and back gaps    four groups, 131.1     11,337      9,831 um2 of macros and
                               wide in all, 86.5 tall             1,506 um2 kept free
Channels 1 to 3                3 x 8.0 x 86.5         2,078       Bank muxes, address logic,
                                                                  macro input hold cells
West margin                    13.0 x 86.5            1,123       Request and fill logic
                                                                  beside the west pins
East logic                     16.4 x 86.5            1,419       Translation update, result
                                                                  records, template reads
North strip                    184.5 x 7.0            1,288       Second pixel bus stage,
                                                                  fill ingress
Below the band                 184.5 x 47.5           8,761       Datapath columns, south
                                                                  logic, first pixel bus stage
Core                           184.5 x 140.9          26,006
============================== ====================== =========== ============================

The cells may use the 14,669 um2 outside the macro groups. Release 1.5's
cells and taps take 7,130 um2 at the floorplan (48.6% of that area) and
8,845 um2 after routing (60.3%, run R26). Counted as in section 6.1, with
the macros, that is 65% of the core at the floorplan and 72% after
routing. The requirements ask for 52% at the floorplan, which would need a
core of about 32,600 um2, more than the die limit allows, so the derivative
starts at 65% (review row V3). The utilization check aims at 65%, 63 to
67% at the floorplan, and the floorplan check allows the placed design,
with placement repair and the spares, up to 72%.

The spare clusters of section 12.2 (19 cells and two ties each) stand on a
grid of ten columns and six rows at 18.4 x 23.49 um. Release 1.5's eight
columns, shrunk to the smaller core, put three columns onto the back-to-back
macro pairs, where the nine points in the band found no free place within
half a pitch and only 39 clusters remained (review row V4). Ten columns
drop twelve points in the band and keep 48 clusters, every register within
25 um of a full one.

The tracks are budgeted as before (section 7.2). M7 has 184.518 / 0.064 =
2,883 tracks over the core. The nine strap pairs at 21.6 um take about
7.5% of them. The 513 pixel bus bits would take 17.8% if they crossed on
M7, but the router takes most of them over the band on M5 (343 of 512 in
run R29c, 143 on M7 and 26 on M3), as in release 1.5, with some repeaters
in the channels (review row V7). The power grid keeps every width and
pitch of section 7. Its M9 straps start 5 um in, not 10, so that each net
keeps nine straps over the narrower core (review row V10).

A smaller die is limited first by the band. Its macros, channels and west
margin span 167 um of the core's 184.5, so the east logic is 16.4 um wide.
Without a new band arrangement the core cannot fall much below about 177
um (a die of about 25,300 um2), and at that size the cells would fill over
70% of the free area after routing, with the channels no wider. Placement
repair, the clock tree and hold repair add 1,700 um2 to the floorplan's
cells in release 1.5, and that room is the next limit.

15.3 Floorplans of run R28
--------------------------

Two floorplans on the new outline were taken through global placement, the
clock trees and global route (make compact-trial), with release 1.5's
settings otherwise and the grade's period, uncertainties and SRAM check
derates. The "moved" floorplan is release 1.5's band, channels and strips
moved onto the new core: the band from 14 um east of the core's west
edge, hanging below the 8 um north strip. The "flow" floorplan was drawn
for the smaller die from the sample-path data flow. In release 1.5 the west
margin held 71 um2 of cells, since the request logic is placed beside the
scheduler below the band and the fill logic beside the fill pins above it.
Only 53 west pins lie beside the band (45 bits of req_tdata, core_clk and
seven fill pins), and 5 um of margin give them over 100 vertical tracks.
The band therefore moves 8 um west, and the east logic, where the translation
update, the result records, the template reads and the east ports meet,
grows from 16.4 to 24.4 um. The column order, channel widths, strips and
slot columns follow the band as before.

Run R28 took both through global route twice: first with release 1.5's
clock settings (R28a, before the first layout R29a), then with the
release's final settings (R28b). The figures are listed below, at SS with
the grade's uncertainties and the SRAM check derates, hold at FF, after the
repair that follows global route.

================================= ==================== ====================
Figure                            Moved                Flow
================================= ==================== ====================
Band, x in the die                16.16 to 169.27 um   8.16 to 161.28 um
East logic beside the band        16.4 um              24.4 um
Global route overflow (R28a, b)   0, 0                 0, 0
Fullest tile outside the macros   79%                  77%
Setup WNS after repair (R28a)     +15.0 ps             +7.7 ps
Setup WNS after repair (R28b)     +18.3 ps             +21.3 ps
Hold WNS at FF (R28a, R28b)       +5.9, +7.4 ps        +7.3, +7.9 ps
Cells, SLVT share (R28b)          52,487, 12.1%        52,624, 11.1%
Spare clusters (R28b)             48                   51
SRAM taps over 25 ps off (R28b)   none                 template 55.6 ps,
                                                       grid 1 and 3
Slot registers within two rows    97.1%                97.4%
Cells west of the band, east      513, 804 um2         176, 1,137 um2
================================= ==================== ====================

The worst path of each class at 833 ps (R28b, make compact-trial with the
class script) is listed below. Both floorplans leave every class positive,
and at 793 ps both fail the same classes: window bank addresses, the
multipliers of the template and translation units, and a few clock gates.

================= ========================================== ==========================================
Class             Moved                                      Flow
================= ========================================== ==========================================
SRAM read         +533.6 ps, window held word                +498.8 ps, template word
SRAM input        +22.6 ps, window bank 2 addr_in            +25.7 ps, window bank 3 addr_in
Datapath          +18.2 ps, template multiplier              +19.6 ps, template multiplier
Clock gate        +27.3 ps, grid bank 3 gate enable          +43.6 ps, template inverse gate
Ports             +49.6 ps, res_tdata                        +74.2 ps, res_tdata
Other             +28.0 ps, scheduler                        +40.5 ps, request ingress
================= ========================================== ==========================================

The "moved" floorplan is the release's. The flow floorplan gives the east
logic and the result ports more room, but its timing gain does not hold:
it was 7 ps worse than the moved one in R28a and 3 ps better in R28b, and
every class has at least 18 ps either way. Its tree could not meet the SRAM
aims (the template macro 55.6 ps off), and it would need the slot columns
and spare grid checked anew. The moved floorplan keeps release 1.5's
channels and band, which the review of section 15 and the first layouts
were judged on. The choice was taken from R28a, ahead of R29a, and this
section was written after R29a. Neither floorplan overflows, and the
congestion maps (runs/r28_congestion_moved.png, runs/r28_congestion_flow.png)
show no tile outside the macros above 80%. The placement pictures are
runs/r28_placement_moved.png and runs/r28_placement_flow.png.

15.4 Pins
---------

Every port keeps release 1.0's edge, layer, shape and order. Each pin is
spread from release 1.0's floorplan onto the new edge (flow/pins_spread.tcl):
its place along the edge between the 4 um corner keep-outs is scaled by the
ratio of the two edges' lengths and put on the nearest track of its layer.
The rules of section 6.5 are linear in the edge's length, so the pixel bus
slots and the scan chain stretches come out as those rules place them on
the new die, and the ports that the pin placer set in release 1.0 keep
their order. Each pin keeps as many tracks to its neighbour as in release
1.0, up to two, so the 128-bit request and result buses stay at 0.096 um,
and a pin that would run into the corner keep-out stops the floorplan. The
pixel bus pitch becomes 180.838 / 513 = 0.3525 um, five or six M7 tracks. The make target compact-views-check
compares the abstract's pins with release 1.0's by name, direction, layer,
edge and order, and its outline with the new die.

15.5 SRAM clock leads
---------------------

Release 1.5's leaves took the tap whose tree buffer output came nearest the
aim. The wire from the tap to the leaf buffer and the clock gate's delay
were left out, and the routed grid banks led by 39.1, -26.1, 72.8 and 54.4
ps against 100 ps (run R26). In release 1.6 up to 16 taps are tried for
each SRAM and timed at the SRAM's own clock pin on the placed tree: eight
nearest the aim by their buffer's output, then eight nearest it once that
output is shifted by the delay measured in the first round. The best is
kept. The reach grows from 60 to 95 um, since the early taps stand higher
in the tree.

Even so a 100 ps lead was out of reach for most grid banks (38 to 88 ps
short, run R29b), since the taps that early are a few nets near the root,
each of which feeds one SRAM leaf at most. The aims are therefore set to
the lead that each SRAM's paths need. The reach is counted to the nearest
pin of a tap's net, so that the upper nets of the tree can serve.

================ ========= =====================================================
SRAM             Aim (SS)  Reason
================ ========= =====================================================
Grid banks       55 ps     The lead serves the inputs' 50 ps hold time, 55 ps
                           with the check derate. Any more is taken from the
                           setup slack of addr_in and ce_in, while the read data
                           has over 300 ps to spare at any lead.
Template macro   55 ps     Its paths leave any lead from 55 ps to over 200 ps
                           open (inputs +234.9 ps, reads +583.6 ps at 88.6 ps of
                           lead, run R29c). An aim of 85 ps was met on one tree
                           and missed by 53 ps on the next (runs R29c, R29g).
Window banks     20 ps     Unchanged. Their address inputs hold the worst setup
                           path.
================ ========= =====================================================

The aims and leads are at SS. At FF, where hold is timed, the tree's
delays and the leads are about two thirds as long, and hold repair covers
the rest of the 55 ps (review row V9).

The routed leads of the release's layout (run R29k, flow extraction at SS)
are within 25 ps of every aim: the grid banks 58.6, 62.7, 50.4 and 44.2 ps
(aim 55), the template macro 38.1 ps (aim 55), and the window banks 29.0,
25.9, 25.3 and 38.5 ps (aim 20). Release 1.5's were 39.1, -26.1, 72.8 and
54.4 ps against 100, 57.6 ps against 100, and -19.0, 2.5, 5.4 and 35.5 ps
against 20 (run R26). At FF the leads are 30.7 to 42.6 ps for the grid
banks, 27.1 ps for the template macro and 16.3 to 25.8 ps for the window
banks. The class script on the same layout gives the SRAM inputs +28.9 ps
of setup (window bank 1's addr_in[4]) and the SRAM reads +538.4 ps at SS,
and the SRAM inputs +22.6 ps of hold at FF (the template macro's
addr_in[2]). The table beside release 1.5's is in Runs R29 and R30:
Release 1.6 Layouts and Sign-off, section 2.

15.6 Settings
-------------

The settings that differ from release 1.5's are listed below, each with its
reason in flow/settings_compact.tcl.

============================ ================ ================ ==============================
Setting                      Release 1.5      Release 1.6      Section
============================ ================ ================ ==============================
Core                         203.472 x 155.52 184.518 x 140.94 15.1
Pins                         copied           spread, in order 15.4
Utilization target           52% (50 to 54)   65% (63 to 67)   15.2
Placed utilization limit     65%              72%              15.2
North strip                  8.0 um           7.98 um          15.2 (review row V6)
Second stage valid register  placed freely    under its pin    15.2 (review row V5)
M9 strap offset              10 um            5 um             15.2
Spare cluster pitch          25.4 x 25.92 um  18.4 x 23.49 um  15.2
SRAM clock leaf choice       by buffer output timed at the pin 15.5
SRAM clock reach             60 um            95 um            15.5
SRAM clock leads             100, 100, 20 ps  55, 55, 20 ps    15.5
Spare scan enable drivers    as repair leaves BUFx4f           15.7
============================ ================ ================ ==============================

The macro band's columns and channels, the placement density, the grid's
widths and pitches below M9 and every other stage setting are release
1.5's.

15.7 Results
------------

The release's layout is run R29k and its whole sign-off run R30, which
ends in SIGNOFF PASS (Runs R29 and R30: Release 1.6 Layouts and Sign-off).
The die is 27,430.6 um2 against the limit of 27,600 um2, and the power
51.01 mW at TT on the workload against the goal of 52.0 mW (release 1.5:
51.03 mW), so neither needed a further attempt. The figures of R30 beside
release 1.5's are listed below.

============================== ==================== ====================
Figure                         Release 1.5 (R26)    Release 1.6 (R30)
============================== ==================== ====================
Die and core area              33,213.5, 31,644 um2 27,430.6, 26,006 um2
Utilization, floorplan/routed  53.6%, 59.5%         65.2%, 72.2%
Wire length                    484,462 um           499,636 um
Power at TT                    51.03 mW             51.01 mW
core_clk setup at SS           +31.3 ps             +32.5 ps
Hold at FF                     +2.0 ps              +7.7 ps
SLVT share                     11.1%                12.2%
Static IR drop, worst rail     1.32%                1.13%
Hold cells                     3,579                3,057
Spare clusters, reach          46, 18.99 um         48, 16.50 um
============================== ==================== ====================

The smaller die costs 3.1% more wire and 1.1 points more of the cells in
SLVT, and leaves the power within 0.02 mW of release 1.5's, with 5,638 um2
taken off the core. What bounds a smaller die is given in section 15.2: the
macros and their halos stay, and the routed design already stands at
72.2%. The DRC check draws 57 of the die's 285 windows a run; its coverage
over runs with other seeds is given in the README.


16 Release 1.7: seven window slots
==================================

16.1 Purpose and outline
------------------------

Release 1.7 holds seven feature slots in place of fourteen (Kokkola-KLT
Interface Specification, section 13), so each window bank is the kit's
fakeram7_128x64, 16.72 x 21.6 um, in place of a fakeram_256x64 of 16.72 x
42.0 um. The new macro has the pins of the old one with a 7-bit address, a
typical view only and no layout. The grid banks, the template macro, the
pins and the function are otherwise release 1.6's, at 833 ps on a die of at
most 25,800 um2. Its build folder is build/kokkola_klt_slot7, its settings
flow/settings_slot7.tcl and its sign-off configuration
signoff/kokkola_klt_slot7.toml, which adds a power goal of at most 51.5 mW
at TT to the locked limits (release 1.6: 51.01 mW, run R30).

The release departs from the requirements in its window memories. The
requirements name four 256x64 window macros holding fourteen slots, and
give the IR budget for 256x128 and 256x64 macros only. Release 1.7 uses
four fakeram7_128x64 holding seven slots, and takes 2 mW for each of them
from its locked limits, which state that figure for the new macro.

The constraints of release 1.6 derate the SRAM arcs and checks by their
cell name, */fakeram_*, which fakeram7_128x64 does not match.
constraints/kokkola_klt_slot7.sdc gives it the same 10% on its arcs and its
setup and hold times, and is read last in both modes.

The shape rule of section 15.1 stays: a rectangle 1.3 wide per unit of
height within one site or row, width and height whole sites and rows, with
release 1.0's 2.16 um margin. The outline is derived below.

==================================== =============================================
Item                                 Value
==================================== =============================================
Largest die height at 1.3:1          sqrt(25,800 / 1.3) = 140.88 um
Core rows                            (140.88 - 4.32) / 0.27 = 505.8, even: 504
Core height                          504 x 0.27 = 136.08 um
Die                                  1.3 x (136.08 + 4.32) = 182.52 um wide,
                                     140.40 um tall, 25,625.8 um2
Core width                           182.52 - 4.32 = 178.2 um (3,300 sites)
Core                                 178.2 x 136.08 = 24,249.5 um2
Next even row count                  506 rows, 25,823.3 um2, over the limit
Odd row count                        505 rows of 3,307 sites, 182.898 x 140.67
                                     um = 25,728.3 um2 at 1.3002:1
==================================== =============================================

An odd row count gives no exact 1.3:1 die, but 505 rows of 3,307 sites come
within half a site of it and stay under the limit with 102.5 um2 more. The
even count is kept, so that the die is exactly the specification's
rectangle, as in every earlier release. The larger die would lower the
utilization by a quarter of a point.

16.2 Area budget
----------------

The budget below splits the core of the column floorplan of section 16.3.
The macros come to 5 x 16.72 x 84.0 + 4 x 16.72 x 21.6 = 8,467.0 um2
(release 1.6: 9,831.4 um2). The macro groups are counted with their 1 um
halos and the 2 um gaps between backs, which hold no cells. Heights are
die coordinates, and the band with its halos runs from y = 41.48 to 131.32
um.

=============================== ====================== =========== ============================
Region                          Size (um)              Area (um2)  Content
=============================== ====================== =========== ============================
Macros, halos and back gaps     four groups, 112.3     9,731       8,467 um2 of macros and
                                wide in all, 86.0 and              1,264 um2 kept free
                                89.8 tall
Channels 1 to 3                 3 x 8.0, 86.0 to       2,095       Bank muxes, address logic,
                                89.8 tall                          macro input hold cells
Above the grid banks and        109.6 x 3.84           421         Joins the north strip
template macro                                                     and channels 1 and 2
West margin                     13.0 x 89.8            1,168       Request and fill logic
East logic                      28.8 x 89.8            2,590       Template reads, result
                                                                   records, east ports
North strip                     178.2 x 6.92           1,233       Second pixel bus stage
Below the band                  178.2 x 39.32          7,007       Datapath columns, south
                                                                   logic, first pixel bus stage
Core                            178.2 x 136.08         24,249
=============================== ====================== =========== ============================

The seven slots take 1,544 flops out, all but two of them in the
scheduler, the template unit and the window gather (two are in the fill
ingress), and the synthesis of run R32 gives 6,247.1 um2 of cells (39,514
cells) against release 1.6's 6,985.7 um2. The cells may use
the 14,518 um2 outside the macro groups. With taps they take 6,376 um2 at
the floorplan (43.9% of that area) and 8,009 um2 after global route (55.2%,
run R33). Counted as in section 6.1, with the macros, that is 61.2% of the
core at the floorplan, against release 1.6's 65.2%, and 67.9% after global
route. The utilization check aims at 61%, 59 to 63% at the floorplan, and
the floorplan check allows the placed design up to 68% (65.0% in run R33).

The requirements ask for 52% at the first synthesis, which this outline
cannot give. At 52% the cells, taps and macros (6,376 + 8,467 um2) need a
core of 28,544 um2 and a die of about 197.6 x 152.0 um (30,036 um2), more
than the locked limit of 25,800 um2, so the floorplan starts at 61.2%. This
is an open deviation, as it was for release 1.6 at 65.2% (review rows V3
and D7).

The spare clusters of section 12.2 stand on a grid of nine columns and six
rows at 19.8 x 22.68 um. Nine of the 54 points fall in the band and find no
free place within half a pitch, which leaves 45 clusters of 21 cells, every
register within 15.3 um of a full one (run R34b). Release 1.6's pitch would put ten
columns on the narrower core, and with the smaller cell count the 945
spare cells of 45 clusters stand at 1.99% of the 47,503 routed cells of run
R34b, the top of the share that section 12.3 allows. At global route the
share was 1.98% of 47,837 cells (run R33), but the spare check judges the
routed layout.

The tracks are budgeted as in section 15.2. M7 has 178.2 / 0.064 = 2,784
tracks over the core, of which the nine strap pairs take about 7.8% and
the 513 pixel bus bits 18.4% if they all crossed on M7. The power grid
keeps release 1.6's widths, pitches and offsets. The ninth VDD strap on M9
falls beyond the 178.2 um core, so VDD keeps eight M9 straps and VSS nine.

16.3 Band and floorplans of run R33
-----------------------------------

A stack of two window banks is 2 x 21.6 + 0.48 = 43.68 um tall, half the
height of a grid bank, and four of them stacked are 4 x 21.6 + 3 x 0.48 =
87.84 um. Two arrangements of the band were taken through global placement,
the clock trees and global route (make slot7-trial), with the release's
settings otherwise, and timed at SS with the grade's uncertainties, the
SRAM check derates and the window memories' derates, and hold at FF:

- "Column" stacks the four window banks in one column behind grid bank 3,
  facing channel 3, and puts the template macro at the band's east end
  with its pins toward the east logic, where the template reads, the
  result records and the east ports meet. Six columns take 6 x 16.72 + 3 x
  10 + 2 x 2 = 134.32 um from 14 um east of the core's west edge, which
  leaves 29.8 um of east logic. The band is 87.84 um tall, and the grid
  banks and template macro stand on its floor with 3.84 um above them.
- "Pairs" keeps release 1.6's seven columns, 7 x 16.72 + 3 x 10 + 3 x 2 =
  153.04 um, with the window banks in two facing stacks of two on the
  band's floor. The band starts 6 um from the core's west edge, as run
  R28's flow floorplan did, which leaves 19.1 um of east logic.

The figures of run R33 are listed below, after the repair that follows
global route.

================================= ==================== ====================
Figure                            Column               Pairs
================================= ==================== ====================
Band, x in the die                16.16 to 150.53 um   8.16 to 161.28 um
Band, y in the die                42.48 to 130.32 um   46.22 to 130.22 um
East logic beside the band        29.8 um              19.1 um
Global route overflow             0                    0
Fullest tile outside the macros   81%                  82%
Setup WNS after repair            +26.8 ps             +23.7 ps
Hold WNS at FF                    +7.9 ps              +7.3 ps
Cells, SLVT share                 47,837, 11.7%        48,478, 11.2%
Spare clusters                    45                   47
SRAM taps over 25 ps off          template macro       six of nine
Slot registers within two rows    98.7%                96.5%
================================= ==================== ====================

The worst path of each class at 833 ps is listed below. Both floorplans
leave every class positive at SS and at FF.

================= ========================================== ==========================================
Class             Column                                     Pairs
================= ========================================== ==========================================
SRAM read         +508.8 ps, template word                   +458.6 ps, template word
SRAM input        +30.5 ps, window bank 1 addr_in[2]         +24.2 ps, window bank 1 addr_in[5]
Datapath          +26.8 ps, window gather pending head       +23.7 ps, grid multiplier
Clock gate        +35.3 ps, grid bank 1 gate enable          +34.3 ps, grid bank 0 gate enable
Ports             +51.4 ps, res_tdata                        +53.4 ps, fill port gate enable
Other             +38.2 ps, scheduler                        +41.2 ps, scheduler
================= ========================================== ==========================================

The column floorplan is the release's. It is 3.1 ps better at global route
and 6.3 ps better on the window bank addresses, release 1.6's worst class,
although its four address groups stand 22 um apart up one column. It holds
more slot registers in place, and its tree missed one SRAM aim where the
pairs' tree missed six. Its 45 spare clusters stay within 2% of the cells, where
the pairs' 47 would not. The wider east logic takes 1,248 of the template
unit's 2,065 named cells beside the template macro's pins, against 714 in
the pairs. The choice was taken from run R33, before any detailed
routing (Run R33: Floorplans of Release 1.7 on Its Outline). The macro
positions of the column floorplan are given below as lower-left corners
in micrometres from the core's lower-left corner, after snapping to the
placement grid.

========== ========= ========= ============= =============================
Instance   x (um)    y (um)    Orientation   Pins face
========== ========= ========= ============= =============================
GB0        13.986    40.32     MY            East, channel 1
GB1        40.716    40.32     R0            West, channel 1
GB2        59.454    40.32     MY            East, channel 2
GB3        86.184    40.32     R0            West, channel 2
WB0        104.922   106.56    MY            East, channel 3
WB1        104.922   84.48     MY            East, channel 3
WB2        104.922   62.40     MY            East, channel 3
WB3        104.922   40.32     MY            East, channel 3
TM         131.652   40.32     MY            East, east logic
========== ========= ========= ============= =============================

The band hangs 7.9 um below the core's top in place of release 1.6's 7.98
um. With 7.98 um its lower halo ended 0.074 um above the VDD rail under the
band, and the grid generator cut that rail's vias under every macro
(PDN-0195, PDN-0257). At 7.9 um both halo edges clear the rails.

16.4 What limits a smaller die
------------------------------

The die is the largest under the limit, and a smaller one would still fit.
The routed design of release 1.6 stood at 72.2%, and at that figure release
1.7's cells and macros would need a core of about 22,900 um2, a die of 490
rows and about 24,300 um2. The column band with its west margin spans 148.4
um of the core's width, so a core of 173.3 um would keep 24.9 um of east
logic, and the band of 87.84 um would leave 36.6 um of rows below it for
the datapath columns and the south strip. Below about 24,300 um2 the
repair, the tree and the hold cells (1,633 um2 from the floorplan to global
route in run R33) would have to fit in rows fuller than release 1.6's. The
largest die is taken because it keeps the utilization 4 points below
release 1.6's, with the same pins, band and power grid, though still 9
points above the requirements' 52% (section 16.2).

16.5 Pins
---------

Every port keeps release 1.0's edge, layer, shape and order, spread onto
the new edges by release 1.6's rules (section 15.4, flow/pins_spread.tcl).
The pixel bus pitch becomes (182.52 - 8.0) / 513 = 0.340 um, five or six M7
tracks. To keep release 1.0's spacing of up to two tracks, 92 of the 200
west pins and 55 of the 165 east pins moved on along their edge, and no pin
reached a corner keep-out. The make target slot7-views-check compares the
abstract's pins with release 1.0's by name, direction, layer, edge and
order, and its outline with the new die. make slot7-pin-table writes the
pin coordinates to doc/slot7_pins.csv.

16.6 SRAM clock leads
---------------------

The aims of section 15.5 stay: 55 ps for the grid banks and the template
macro and 20 ps for the window banks, at SS. The registers' mean latency
is 238 ps in release 1.7 against 270 ps, and a 55 ps lead takes a tap on
one of the five nets of the tree's second level. Each such net fed one
SRAM leaf, and the four grid banks, timed first, took the nets near the
template macro, which was clocked 49.7 ps late in run R33. Each tree net
may now feed two SRAM leaves (sram_clock_net_leaves), and at the tree
stage of run R34a, timed on placement parasitics, every SRAM leaf came
within 14.3 ps of its aim at its pin (Runs R34: Release 1.7 Layouts). The
routed leads of the release's layout, run R34b, come within 17.9 ps and
are listed below (make slot7-clock-report, flow extraction).

=============== ======== ======== ======== ========
SRAM            Aim (SS) Lead     Off aim  Lead
                         (SS)     (SS)     (FF)
=============== ======== ======== ======== ========
Grid bank 0     55       49.3     -5.7     29.9
Grid bank 1     55       49.2     -5.8     29.9
Grid bank 2     55       37.1     -17.9    26.0
Grid bank 3     55       67.5     +12.5    43.3
Template        55       64.5     +9.5     40.2
Window bank 0   20       34.7     +14.7    23.8
Window bank 1   20       24.3     +4.3     15.3
Window bank 2   20       24.9     +4.9     15.9
Window bank 3   20       23.6     +3.6     20.6
=============== ======== ======== ======== ========

Leads are in ps, ahead of the core_clk registers' mean arrival. Grid banks
0 and 1 share a tap, and so do window banks 1 and 2. The class script on
the same layout gives the SRAM inputs +40.2 ps of setup at SS (window bank
0's addr_in[6]) and +16.9 ps of hold at FF (grid bank 2's wd_in[68]), and
the SRAM reads +535.0 ps at SS (Runs R34: Release 1.7 Layouts, section 3).

16.7 Settings
-------------

The settings that differ from release 1.6's are listed below, each with its
reason in flow/settings_slot7.tcl.

============================ ================== ================== ==========
Setting                      Release 1.6        Release 1.7        Section
============================ ================== ================== ==========
Core                         184.518 x 140.94   178.2 x 136.08     16.1
SRAM masters                 fakeram_256x128,   fakeram_256x128,   16.1
                             fakeram_256x64     fakeram7_128x64
Mode constraints             release 1.5's      and the window     16.1
                                                memories' derates
Macro columns                seven, window      six, window        16.3
                             banks in pairs     banks in a column
North strip                  7.98 um            7.9 um             16.3
Utilization target           65% (63 to 67)     61% (59 to 63)     16.2
Placed utilization limit     72%                68%                16.2
Spare cluster pitch          18.4 x 23.49 um    19.8 x 22.68 um    16.2
SRAM leaves a tree net       one                two                16.6
Scan enable tree             as repair leaves   repaired with      16.7
                                                scan_en unheld
============================ ================== ================== ==========

Both modes hold scan_en constant, so the flow's repairs leave the scan
enable tree untimed, where sign-off reads its slews. Run R34a failed the
electrical check on one INVx1 of that tree, 0.365 ns at 14 loads against
0.32 ns, which the flow had seen at 52.5 ps. After global route the tree is
therefore repaired once more with the case analysis taken off scan_en, 10%
inside the slew limit (run R34b).

The channels, the placement density, the power grid and every other stage
setting are release 1.6's.

16.8 Results
------------

Release 1.7's layout is run R34b. Its whole sign-off under the locked
limits as corrected, run R38 with --record (Run R38: Release 1.7 Sign-off
under the Corrected Limits), ends in SIGNOFF PASS with 28 checks passed and
the lock applying. The earlier run R36 had stopped power and ir on a locked
macro power for fakeram_256x64, which the release does not have, and its
stand-in run R36a had measured the figures that R38 now gives. The main
figures are listed below beside release 1.6's.

============================== ==================== ====================
Figure                         Release 1.6 (R30)    Release 1.7 (R38)
============================== ==================== ====================
Die                            27,430.6 um2         25,625.8 um2
Synthesized, placed cells      43,328, 52,584       39,514, 47,503
Standard-cell area             8,826 um2            7,836 um2
Utilization, floorplan/routed  65.2%, 72.2%         61.2%, 67.8%
Wire length                    499,636 um           425,673 um
Setup at SS, hold at FF        +32.5 ps, +7.7 ps    +35.4 ps, +7.7 ps
Power at TT, workload          51.01 mW             50.40 mW
Static IR drop, VDD and VSS    1.13%, 0.96%         1.38%, 1.20%
SLVT share                     12.2%                11.3%
Slot displacement              97.1%                98.5%
Spare clusters, share, reach   48, 1.92%, 16.50 um  45, 1.99%, 15.23 um
Hold cells                     3,057                3,062
============================== ==================== ====================

The die stays 174.2 um2 under its limit and the power 1.1 mW under its
goal. The window memories save 1,364 um2 of macro area and the seven slots
1,544 flops, and the power is almost unchanged: the window banks keep their
2 mW of fixed power each, their clock gates already leave them clocked on
about three cycles in ten (31.3 to 31.6%, R36a and R38), and the flops that go held
slot state that rarely toggled.
The IR drop rises by a quarter of a point on the smaller grid with one VDD
strap fewer on M9. Power and IR drop rest on the SRAMs' typical-only views
and are estimates.

17 Release 1.8: hold cells in the seven-slot derivative
========================================================

Release 1.8 is release 1.7's function, outline, pins, floorplan, periods
and uncertainties, laid out again with fewer hold-repair cells. Release 1.7
(layout R34b) carries 3,062 of them among 47,503 placed cells, 224.6 um2 of
its 7,835.9 um2 of cell area. The targets are at most 2,000 hold cells in
the project's hold report, at most 7,800 um2 of cell area and at most 50.4
mW at TT on the workload, with hold margins no smaller than release 1.7's
flow's (3 ps at the tree, 4 ps at global route, 2 ps at the ECO stage) and
no less than 0 ps of hold at FF and SS with the 8 ps uncertainty.

17.1 Causes
-----------

The hold report (make slot7-hold-cells, section 6 of its report) follows
each hold cell to the endpoint it serves, times that endpoint's worst hold
path at FF with the SRAM check derates, and takes the cells' own delay off
its slack, which gives the delay that the path needed before repair. The
figure leaves out the load that the cells add, so it is an estimate. Each
endpoint gets one cause, in this order: a path from an input port (port
minimum delay), an SRAM input pin (SRAM hold time), launch and capture on
different clock leaves with a need that the skew explains (clock skew), a
scan hop through repeaters alone, and else a path short by construction.
Release 1.7's cells are listed below by class.

================================ ========= ======= ======== ======= ======= ==============
Class, cause                     Endpoints Cells   Area um2 Worst   Median  Clock offset
                                                            need ps need ps or skew ps
================================ ========= ======= ======== ======= ======= ==============
Pixel bus inputs, port delay     513       743     65.8     20.1    15.7    +16.5
Fill port registers, port delay  66        238     17.8     23.4    17.9    +22.9
Request port registers, port     130       190     14.8     1.6     -2.8    -0.7
Scan-in ports, port delay        20        45      3.5      18.6    10.5    +16.8
Window bank write data, SRAM     256       386     32.7     31.4    20.2
Grid and template write data     448       434     27.5     13.7    -5.6
Other SRAM pins                  18        18      1.1      2.6     -2.3
Scan hops, clock skew            179       223     13.3     16.9    -7.2    skew 13.6
Register to register, skew/short 574       655     39.2     21.5    -12.3   skew 19.5
Logic gate inputs                299       130     9.1      24.0    -11.2
Total                            2,503     3,062   224.6    31.4    -3.6
================================ ========= ======= ======== ======= ======= ==============

The clock offset is the capture register's clock arrival less the port's
reference arrival at FF, and the skew the capture clock less the launch
clock. Figures are from the hold report on R34b.

Four causes account for the cells:

- Padding by the router. 1,404 of the 2,503 endpoints had no need at FF
  before repair, and the 1,327 cells that serve them take 82.1 um2. The
  router's hold repair pads ends that already meet the hold margin, against
  coupling that sign-off does not time: at global route it found one end
  under the 4 ps margin and added 1,063 cells, then 172 more (release 1.7,
  8_grt log). This is the largest cause in every class but the ports and
  the window banks' write data.
- The ports' minimum delay. Every input has 0 ps of minimum delay at the
  clock arrival of the register nearest the mean, and the capture register
  takes that arrival with the early and late 5% derates on two clock paths
  with no common part, the 8 ps uncertainty and its hold time. The pixel
  bus's first stage sits 16.5 ps after the reference at FF behind its own
  clock gate, so each pixel input needed 15.7 ps (median).
- The SRAMs' hold time. The views give 50 ps, 55 ps with the check derate,
  plus the 8 ps uncertainty, against the launching register's clock to
  output and the SRAM clock lead. The window banks aim 20 ps ahead at SS
  (15.2 to 23.8 ps at FF), so their write data needed 20.2 ps (median).
- Clock skew between leaves, on register, scan and logic paths. With the
  padding left out, 26 register endpoints and 11 scan hops needed delay.

17.2 Fixes
----------

Each fix is made at its cause. Release 1.8's settings file
(flow/settings_slot7_hold.tcl) gives each value that differs from release
1.7 with its reason and class.

- Padding, every class. The router's hold repair runs with padding off
  (hold_padding 0, which the layout hooks turn into the router's own
  option) at the tree, global route and ECO stages. The margins stay 3
  and 4 ps at the tree and global route, the ECO stage's rises to 7 ps
  (section 17.3), and every end under its margin is still repaired. The cells
  at ends without need should go, about 1,330 cells and 82 um2.
- Pixel bus inputs. The first stage's clock gate (u_pixel_bus.u_s1_gate)
  was to take its clock from the input of the tree buffer that drove it,
  one stage up, so that the 512 first-stage registers capture ahead of the
  port reference. The inputs had +288 ps of setup in release 1.0 (+359 ps
  at SS in R34b), the first stage to the output stage +41 ps of hold at FF,
  and sign-off's port window is 5% of the 1,250 ps period (62.5 ps) from
  the mean at every corner. Section 17.3 gives the two trials and why
  release 1.8 does not keep the fix: the inputs keep their cells.
- Scan-in ports, fill and request ports. Their need has the pixel bus's
  cause, on core_clk, whose port registers hang on leaves shared with other
  registers. An early leaf of their own would save about 370 cells (37 um2)
  and is not built in release 1.8.
- SRAM write data. A lead that covers the window banks' median need at FF
  would be 20 ps more, about 30 ps more at SS. The window banks' address
  inputs, timed on the same clock pin, have +36.5 ps of setup at SS with
  padding off (R41a), so 30 ps more lead would leave them +6.5 ps, under
  the +25 ps that release 1.7's setup keeps. The aims stay 55, 55 and 20
  ps and the write data keep their cells. The grid and template banks' median need is below 0,
  and their cells were padding.
- Scan hops, register and logic paths. The chains are already ordered by
  clock leaf. The hops that still cross leaves (1,404 of 10,844) need a cell
  only where the skew exceeds the hop's own delay, 11 hops in release 1.7.
  Nothing beyond the padding fix is made for them.
- Cell choice. Repair chooses the delay cell for each need from HB1 to HB4
  (0.058 to 0.102 um2), and the largest gives the most delay for its area,
  so the choice is left to it.

17.3 Layouts
------------

Four layouts were made, each judged at global route before any detailed
routing (Runs R41: Release 1.8 Layouts). The hold cells of each, by the
classes of section 17.1, are listed below against release 1.7's at the
same stage. Release 1.7 and R41a add no cell after global route, so their
global route and final counts are equal.

================================ ========== ========== ========== ==========
Class                            Release    R41a       R41b       R41c
                                 1.7        padding    first      first
                                            off        stage      stage
                                                       early,     early
                                                       output
                                                       late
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
Cell area of the hold cells      224.6 um2  131.9 um2  135.2 um2  78.3 um2
================================ ========== ========== ========== ==========

R41a turns the padding off and nothing else. It removed 1,592 cells, most
of them at ends with no need, and left the causes of section 17.1: the
ports' minimum delay and the window banks' SRAM hold time take 1,172 of
the 1,470 cells that remain. Its setup at SS is +32.8 ps and its hold at
FF +0.5 ps in sign-off's own timing, so no hold margin of the flow was
given up, but the 7.7 ps that release 1.7's padding left at the worst end
is gone.

R41b clocked the first stage one tree stage early and the output stage one
buffer late. The pixel bus inputs lost every cell, but the two stages drew
apart by more than the 41 ps that the first stage to the output stage had,
and global route repair put 663 cells on the output stage's inputs. It was
stopped at global route.

R41c clocked the first stage early alone and was routed, with 937 hold
cells and +28.6 ps of setup in the flow. Sign-off then failed hold on 519
ends, the pixel bus and fabric scan inputs, by up to 18.2 ps at FF. The
port budgets count from the register nearest the mean clock arrival, and
the early stage, 26.9 ps ahead at FF, splits the 1,026 fabric registers
into two groups with the mean between them. Sign-off times each corner on
its own and took a register of the early stage as the reference at FF and
TT, against which the inputs gained nothing, while the flow, which loads
the corners together, took pxw_n_valid and added no cell (review row H1).
A split that keeps a register at the mean would need the two stages
equally far from it, no more than about 18 ps each at FF for the 41 ps
between them, which is about the pixel inputs' median need of 15.7 ps.
Release 1.8 therefore keeps R41a's clocking, and the pixel bus inputs keep
their cells.

R41a left 945 spare cells at 2.06% of its routed cells, over the spare
check's 2% (review row H4), and its sign-off hold at FF was +0.45 ps, the
flow's 2 ps ECO margin less the 2 to 5 ps by which sign-off's extraction
reads some SRAM inputs shorter than the flow's (review row H2). R41e takes
one INVx1 out of each of the 45 clusters (900 spares, 1.97%) and repairs
hold to 7 ps at the ECO stage. Its sign-off hold rose to +6.0 ps, but the
ECO stage's hold repair put a delay cell on window bank 0's addr_in[4],
where the address's short and long paths meet, and took its setup to the 3
ps setup margin: +5.0 ps in the flow, +13.0 ps in sign-off. R41f keeps 20
ps of setup at the ECO stage (eco_setup_margin 20), which resized that
path and swapped 46 cells to SLVT: +20.4 ps of setup and +7.1 ps of hold
in the flow, with 1,329 hold cells. R41e and R41f are the same layout up
to detailed routing. Their hold cells by class, at global route and in
R41f's final layout, are listed below.

================================ ========== ========== ==========
Class                            R41e/R41f  R41f       Release
                                 global     final      1.7
                                 route
================================ ========== ========== ==========
Pixel bus inputs                 524        524        743
Fill port registers              65         66         238
Request port registers           207        207        190
Scan-in ports                    25         25         45
Window bank write data           324        324        386
Grid and template write data     12         12         434
Other SRAM pins                  11         12         18
Scan hops                        49         77         223
Register to register             24         64         655
Logic gate inputs                18         18         130
Total                            1,259      1,329      3,062
Cell area of the hold cells      116.6 um2  120.7 um2  224.6 um2
================================ ========== ========== ==========

The classes move between layouts as the placement moves: R41e's fill and
grid write data inputs needed far fewer cells than R41a's, its request
inputs more. The ports' minimum delay and the window banks' SRAM hold time
hold 1,146 of R41f's 1,329 cells.

R41a, built again from its settings at the flow's thread count (R41d),
came out bit for bit the same (final DEF fed0339b), and the synthesized
netlist of every run equals release 1.7's (974aa072).


The power goal was missed with the hold cells cut. R41f drew 50.66 mW
against at most 50.4: its 1,329 hold cells saved 0.057 mW against release
1.7, while its new clock tree drew 0.152 mW more and the port input
buffers, which repair no longer sized into delay cells, 0.059 mW more.
R41h gave the setup slack above the ECO stage's 20 ps margin to power
(eco_recover_power), which resized 2,716 cells, 1,219 of them down and
1,147 to a higher threshold, and saved 0.10 mW (50.56 mW). R41i offered
every path with slack and came out bit for bit as R41h. R41i is release
1.8's layout (final DEF a155dc40).

17.4 Results
------------

Release 1.8's whole sign-off, run R44 with --record on R41i, passes every
check but the power goal (Runs R41 and R44). The main figures are listed
below beside release 1.7's.

============================== ==================== ====================
Figure                         Release 1.7 (R38)    Release 1.8 (R44)
============================== ==================== ====================
Hold cells, their area         3,062, 224.6 um2     1,326, 120.5 um2
Standard-cell area             7,835.8 um2          7,708.9 um2
Placed cells                   47,503               45,781
Utilization, floorplan/routed  61.2%, 67.8%         61.2%, 67.2%
Wire length                    425,673 um           418,490 um
Setup at SS, hold at FF        +35.4 ps, +7.7 ps    +25.4 ps, +4.9 ps
Power at TT, workload          50.40 mW             50.56 mW
Static IR drop, VDD and VSS    1.38%, 1.20%         1.26%, 1.05%
SLVT share                     11.3%                10.6%
Slot displacement              98.5%                97.8%
Spares, share, reach           945, 1.99%, 15.23 um 900, 1.97%, 15.18 um
============================== ==================== ====================

The hold cells fall by 57% and the cell area by 126.9 um2, under the 2,000
cells and 7,800 um2 of the targets. The power goal of 50.4 mW is missed by
0.16 mW, and the miss stands in the project's list of open items with its
cause. The ports' minimum delay and the window banks' SRAM hold time hold
1,146 of the 1,326 cells, and the fixes at those causes (an early first
stage with a register kept on the mean, early core port registers, a
longer window bank lead with room on the window addresses) are not built.
Power and IR drop rest on the SRAMs' typical-only views and are estimates.
