.. ===========================================================================
.. integration.rst : Kokkola-KLT integration notes for the SoC
.. ===========================================================================

=============================
Kokkola-KLT Integration Notes
=============================

1 Block
=======

Kokkola-KLT is delivered as one flat hard block, kokkola_klt, on the ASAP7
kit. Its behaviour at the ports is given in the Kokkola-KLT Interface
Specification and its implementation in the Kokkola-KLT Design Plan. The
main figures of the block are listed below.

================== ==========================================================
Item               Value
================== ==========================================================
Top cell           kokkola_klt
Kit                ASAP7
Die                207.792 x 159.84 um (33,213.5 um2)
Core               203.472 x 155.52 um, placed 2.16 um inside the die on
                   every side
Signal layers      M1 to M7
Power layers       M8 and M9 carry only the power mesh, supply pins on M9
SRAM macros        5 fakeram_256x128 and 4 fakeram_256x64
Registers          12,274, all of them scan flops (run R08)
================== ==========================================================

Unless another run is named, the figures of this document come from run R08,
the whole sign-off of the layout of commit 96f37e7, which ends in SIGNOFF
PASS (Run R08: Whole Sign-off of the Released Layout). In func mode the
block meets setup with +40.3 ps at SS and hold with +5.9 ps at FF. In shift
mode setup is met with +3,624.8 ps at SS.

2 Hand-off views
================

2.1 Files
---------

The make target views writes the hand-off views from the final layout into
build/kokkola_klt/views/. The files are listed below.

============== ========================= ==============================================
View           File                      Made from
============== ========================= ==============================================
Layout         kokkola_klt.gds           Copy of the final GDS, SRAM macros as empty
                                         cells
Abstract       kokkola_klt.lef           Abstract of the final layout, with pins and
                                         obstructions on M1 to M9
Netlist        kokkola_klt.v             Final netlist with scan, without the
                                         physical-only cells (fill, decap, tap)
Constraints    kokkola_klt_func.sdc      constraints/kokkola_klt_func.sdc, read on the
                                         final layout with all three SPEF files
Constraints    kokkola_klt_shift.sdc     constraints/kokkola_klt_shift.sdc, read the
                                         same way
Timing, SS     kokkola_klt_slow.lib      Timing model of func mode, written in a
                                         session with only the slow libraries loaded
Timing, TT     kokkola_klt_typical.lib   The same with the typical libraries
Timing, FF     kokkola_klt_fast.lib      The same with the fast libraries
Parasitics     kokkola_klt_slow.spef     OpenROAD's extraction of the final DEF with the
               kokkola_klt_typical.spef  kit's rules, as the sign-off run extracts it
               kokkola_klt_fast.spef
Slot map       slot_map.tsv              Copy of the map of the sample path register
                                         slots
Scan map       scan_chains.tsv           Copy of the scan chain map of the stitch stage
Listing        README.txt                Every file above with its SHA-256 sum, and
                                         notes on the SRAM merge and timing use
============== ========================= ==============================================

The target views-check reads the written views back in fresh timing
sessions, one for each corner and mode, and checks the abstract against the
die.

2.2 Use of the views
--------------------

The Liberty models cover func mode. They are written from constraints
without the port driving cells, so the SoC's own drivers and loads apply.
Shift mode is timed on the netlist with the SPEF of the corner and
kokkola_klt_shift.sdc.

Each SDC file stands alone. It sources no other file and names no path of
the build machine. The inputs are driven by BUFx4_ASAP7_75t_R, written
without its library so that the file serves all corners, and the outputs
are loaded with 5 fF. Each port delay is referenced to the register clock
pin nearest the mean clock arrival (-reference_pin), and the file header
gives that mean for each clock and corner in ps.

The kit has one set of extraction rules, so the three SPEF files carry the
same parasitics. Run R08 found 69.76 pF of wire capacitance at each corner.

The SRAM models fakeram_256x128 and fakeram_256x64 have no layout in the
kit. The GDS holds them as empty cells of those names, and the integrator
must merge their layout into it before DRC and LVS. The DRC and LVS of run
R08 took the macros as black boxes with their LEF pins. Their Liberty views
are typical only and serve all three corners with a 10% derate each way,
which both SDC files carry. Timing that involves them is an estimate
(section 9).

3 Pins
======

3.1 Placement rules
-------------------

Each signal pin sits on a die edge, and the supply pins are described in
section 7.1. The port groups are listed below with their edge, layer and
position rule.

==================================== ====== ===== ============================================
Ports                                Edge   Layer Position
==================================== ====== ===== ============================================
core_clk, core_rst_n, req_*, fill_*  West   M4    Pin placer, y from 31.692 to 155.724 um
res_*, scan_en, test_mode            East   M4    Pin placer, y from 24.588 to 62.604 um
scan_in[i], scan_out[i]              East   M4    Band of chain i, section 3.3
pxw_s_valid, pxw_s_data              South  M7    Bus slots, section 3.2
pxw_n_valid, pxw_n_data              North  M7    Same x as the south pin of the same bit
fab_clk, fab_rst_n                   South  M5    Pin placer, x = 109.452 and 109.548 um
fab_scan_in[i]                       South  M5    Quarter of chain i, section 3.3
fab_scan_out[i]                      North  M5    Same x as fab_scan_in[i]
==================================== ====== ===== ============================================

The pin placer keeps the west and east pins at least two M4 tracks
(0.096 um) apart and at least 4.0 um from the die corners. The east scan
pins are placed before the others on their own rule, and in four places one
of them stands one M4 track (0.048 um) from a res_tdata pin. The exact position of every
pin is given in the LEF. The pin shapes are listed below.

====== ============================ =============================
Layer  Shape (across x along edge)  Pins
====== ============================ =============================
M4     0.084 x 0.024 um             West and east pins
M5     0.084 x 0.024 um             fab_clk, fab_rst_n, fabric scan
M7     0.070 x 0.032 um             Pixel write bus
====== ============================ =============================

3.2 Pixel write bus
-------------------

Bit i of pxw_s_data and bit i of pxw_n_data lie at the same x, so the SoC
can run the bus straight through the block's column. The die width less the
corner keep-out at each end is shared into 513 equal slots, and each pin
takes the M7 track nearest the centre of its slot. pxw_s_valid and
pxw_n_valid take the middle slot (256). Bits 0 to 255 take slots 0 to 255
and bits 256 to 511 take slots 257 to 512. The derivation is given below.

====================================== ==============================================
Item                                   Value
====================================== ==============================================
Slots per edge                         512 data bits and the valid bit, 513
Width shared                           207.792 - 2 x 4.0 = 199.792 um
Slot width                             199.792 / 513 = 0.3895 um
M7 track                               0.064 um pitch, first track at x = 0.016 um
Pin steps after snapping               0.384 um (6 tracks) 468 times and
                                       0.448 um (7 tracks) 44 times
====================================== ==============================================

The positions in the final DEF of run R08 are listed below.

====================================== ==============================================
Pin                                    x
====================================== ==============================================
pxw_s_data[0], pxw_n_data[0]           4.176 um
pxw_s_data[255], pxw_n_data[255]       103.504 um
pxw_s_valid, pxw_n_valid               103.888 um
pxw_s_data[256], pxw_n_data[256]       104.272 um
pxw_s_data[511], pxw_n_data[511]       203.600 um
====================================== ==============================================

In that DEF the south and north pins of all 512 bits and of the valid bit
share one x, and the x rises with the bit index. A beat crosses the block in
two fab_clk cycles (Kokkola-KLT Interface Specification, section 10).

3.3 Scan ports
--------------

Each chain has its ports at its own stretch of the die. Core chain i enters
and leaves on the east edge around y = 2.16 + (i + 0.5) x 9.72 um, with
scan_in[i] 0.5 um below and scan_out[i] 0.5 um above that line, each on the
nearest M4 track. Chain 0 therefore has its pins at y = 6.540 and 7.500 um,
and chain 15 at y = 152.316 and 153.324 um. Fabric chain i has both pins at
x = 2.16 + (i + 1/16) x 50.868 um on the nearest M5 track, fab_scan_in[i]
on the south edge and fab_scan_out[i] on the north edge. These x are
5.340, 56.220, 107.052 and 157.932 um.

4 Clocks
========

4.1 Definitions
---------------

The block has two clocks, listed below. They are asynchronous and must be
timed as unrelated clocks at the SoC level. No signal crosses between them
inside the block.

========== ========== =========== ============ =========== ============
Clock      Period     Frequency   Setup unc.   Hold unc.   Shift mode
========== ========== =========== ============ =========== ============
core_clk   941 ps     1.0625 GHz  28 ps        8 ps        5 ns
fab_clk    1,250 ps   800 MHz     38 ps        8 ps        5 ns
========== ========== =========== ============ =========== ============

4.2 Insertion delay and skew
----------------------------

The port budgets of section 5 count from the mean clock arrival at the
block's registers. The SoC must therefore balance the registers that launch
into and capture from the block against that mean, which is the block's
clock insertion delay. The mean arrivals from the clock pin of run R08 are
listed below.

========== ========== ========== ==========
Clock      SS         TT         FF
========== ========== ========== ==========
core_clk   251.5 ps   195.4 ps   166.0 ps
fab_clk    225.9 ps   174.7 ps   148.0 ps
========== ========== ========== ==========

Sign-off checks how far each port register lies from that mean. The worst
distances of run R08 are listed below, for 478 port registers on core_clk
and 1,027 on fab_clk.

========== ========== ========== ========== ==========
Clock      SS         TT         FF         Limit
========== ========== ========== ========== ==========
core_clk   15.0 ps    13.2 ps    12.4 ps    47.1 ps
fab_clk    4.6 ps     5.6 ps     7.1 ps     62.5 ps
========== ========== ========== ========== ==========

Over all registers the clock arrivals of core_clk spread over 37.6 ps at SS
in run R08, and those of fab_clk over 9.2 ps.

5 Port budgets
==============

The budgets are the SoC's share of each port path. The outside delay is the
largest delay that the SoC may take on its side, counted from the mean clock
arrival of section 4.2. The minimum delay is 0 at the same mean, so the SoC
must meet hold on its side with its own delay. In shift mode every port has
1,000 ps outside at the 5 ns period. The reset pins are asynchronous and
their paths to the synchronizers are bounded to one period of their clock
inside the block, with no hold check.

The func mode budgets and the block's worst slack on each group in run R08
are listed below, in ps. The slacks come from scripts/port_slack.py on the
sign-off timing tables, and each is the block's margin inside its share.

=========== ================================= ========== ======== ======== ======== ======== ========
Group       Ports                             Clock      Outside  Setup SS Hold SS  Setup FF Hold FF
=========== ================================= ========== ======== ======== ======== ======== ========
Request     req_tvalid, req_tdata, req_tlast, core_clk   470      189.5    27.0     304.9    7.6
            req_tready
Fill        fill_tvalid, fill_tdata,          core_clk   470      163.8    46.5     294.6    11.7
            fill_tlast, fill_tready
Result      res_tvalid, res_tdata, res_tlast, core_clk   425      140.8    69.1     287.4    26.2
            res_tready
Pixel in    pxw_s_valid, pxw_s_data           fab_clk    690      288.2    39.2     391.0    10.4
Pixel out   pxw_n_valid, pxw_n_data           fab_clk    560      451.2    88.2     542.3    41.0
Scan        scan_in, scan_out,                both       470      231.9    40.4     337.0    7.7
            fab_scan_in, fab_scan_out
Reset       core_rst_n, fab_rst_n             own        one      810.9             865.8
                                                         period
=========== ================================= ========== ======== ======== ======== ======== ========

The test pins scan_en and test_mode are held constant in both signed-off
modes, 0 in func and 1 in shift, by case analysis in the sign-off and
hand-off constraints, so no path from either pin is timed inside the block.
The SoC must time the scan_en transition ahead of capture itself. The
budgets assume the BUFx4_ASAP7_75t_R driver and the 5 fF load of section
2.2.

6 Resets
========

6.1 Latencies
-------------

Each reset pin is asynchronous and is synchronized inside the block in its
own domain, so the SoC may drive it from any domain. The rules below restate
the Kokkola-KLT Interface Specification, section 9 (Resets). A0 is the first
rising edge of the reset's own clock at which the pin is sampled low, and R0
the first rising edge at which it is sampled high again. The events are
listed below.

=============================== ============================= =============================
Event                           core_rst_n (core_clk edges)   fab_rst_n (fab_clk edges)
=============================== ============================= =============================
Minimum low time                4 core_clk periods            4 fab_clk periods
Handshake outputs forced low    After A0 + 2 (req_tready,     After A0 + 2 (pxw_n_valid)
                                fill_tready, res_tvalid)
Logic enters reset              A0 + 3                        A0 + 3
First edge of normal operation  R0 + 3                        R0 + 3
First transfer                  R0 + 4                        Beat presented at R0 + 3
=============================== ============================= =============================

A pixel bus beat presented at edge A0 or earlier is still delivered, and
beats presented from edge A0 + 1 to edge R0 + 2 are lost.

6.2 Effect of each reset
------------------------

A core reset discards every beat accepted at edge A0 + 2 or earlier that
has not left the block, every feature in flight, every queued record and
the configuration registers. Grid, window and template memories keep their
contents but are unused, because the reset clears the configured flags.
The SoC must therefore send the camera and global configurations and the
grid loads again before it requests features. The pixel write bus keeps
running through a core reset.

A fabric reset acts only on the pixel write bus, and the tracker keeps
running through it. Both resets asserted together, each for its minimum
length, act as each does alone.

After every core reset both ingress ports drop beats through the next
tlast, because a packet may have been cut by the reset. The request source
must send a null packet first (one beat, type 0 in bits 127:124, with
req_tlast), and the fill source a null fill packet first (one header beat
with fill_tlast).

In shift mode test_mode is 1 and both synchronizers are bypassed, so each
domain's reset follows its pin. The logic is in reset at edge A0 and the
handshake outputs are low after it, and R0 is the first edge of normal
operation.

7 Power
=======

7.1 Supply pins
---------------

The block takes VDD and VSS on vertical M9 straps that run across the core.
The SoC mesh must land on them. The pins of the final DEF of run R08 are
listed below, with k from 0 to 8.

====== ========= ======= ======= ==================== ====================
Net    Direction Layer   Shapes  Centre x             y extent
====== ========= ======= ======= ==================== ====================
VSS    inout     M9      9       12.16 + 21.6 k um    2.151 to 157.689 um
VDD    inout     M9      9       15.36 + 21.6 k um    2.151 to 157.689 um
====== ========= ======= ======= ==================== ====================

Every strap is 1.6 um wide, and the two straps of a pair stand 1.6 um apart.
Each net repeats at a pitch of 21.6 um. The abstract obstructs M1 to M9
over the whole die, so no SoC wire crosses the block and it is reached only
at its pins.

7.2 IR drop
-----------

The static IR drop limit of 3% per rail is the block's own share. The drop
of the SoC grid above the pins adds to it, so the SoC budget must leave the
block its 3%. The budget of the Kokkola-KLT Design Plan, section 7.3,
assumes 3 mW for each 256x128 macro and 2 mW for each 256x64 macro, 23 mW
for the 5 + 4 macros. The figures are listed below.

====================================== ==============================================
Item                                   Value
====================================== ==============================================
Limit per rail                         3%, 18.9 mV at the SS supply of 0.63 V
Macro power assumed by the budget      5 x 3 mW + 4 x 2 mW = 23 mW
Drop on VDD, run R08                   1.49% (10.4 mV)
Drop on VSS, run R08                   1.44% (10.1 mV)
Analysis of run R08                    Static, ideal sources on the 9 M9 pin shapes
                                       of each net, typical corner at 0.70 V
Power in the analysis, run R08         69.0 mW in func mode at TT on the
                                       workload, 50.1 mW of it in the macros
====================================== ==============================================

The analysis of run R08 took the macro power from the workload, about 6.0 mW
for each 256x128 macro and 5.0 mW for each 256x64 macro. That is more than
twice the budget's assumption, and the drop still stays within half the
limit.

8 Scan
======

Every register is a scan flop, and every chain shifts one bit a cycle from
its input port to its output port. The chains of the scan map are listed
below.

============================ ========== ================================= ======= =======
Chains                       Clock      Ports                             Length  Parity
============================ ========== ================================= ======= =======
0, 5, 10                     core_clk   scan_in[i] to scan_out[i]         702     0
1 to 4, 6 to 9, 11 to 15     core_clk   scan_in[i] to scan_out[i]         703     1
16, 17, 18                   fab_clk    fab_scan_in[i - 16] to            257     1
                                        fab_scan_out[i - 16]
19                           fab_clk    fab_scan_in[3] to fab_scan_out[3] 258     0
============================ ========== ================================= ======= =======

The core chains hold 11,245 flops and the fabric chains 1,029. The kit's
scan flop (SDFH) has only an inverted output, so each flop inverts the bit
it passes on. A chain of parity 1 therefore hands out the complement of
what was shifted in, and the parity of every chain is given in
scan_chains.tsv.

In shift mode scan_en and test_mode are 1 and both clocks run at 5 ns
(200 MHz). With scan_en at 1 the clock gates are forced open, and with
test_mode at 1 both reset synchronizers are bypassed. Chains never mix clocks, and none ends on
a synchronizer's first stage. Only the func and shift modes are signed off,
and capture with scan_en at 0 and test_mode at 1 has no mode of its own.

In functional operation scan_en and test_mode must be 0. The scan outputs
scan_out and fab_scan_out then show the last register of each chain, which
can be a data register without reset, so they have no defined value and can
stay unknown after reset. The SoC must not use them in functional mode.

9 Estimates
===========

The SRAM Liberty views are typical only, and every figure that rests on
them is an estimate. These figures are listed below.

====================================== ==============================================
Figure                                 Reason
====================================== ==============================================
Setup and hold of paths to and from    SRAM arcs from the typical view at every
the SRAM macros, at every corner       corner, with the 10% derate
SRAM minimum period and pulse width    The same view
Power, 69.0 mW with 50.1 mW in the     Macro power is what the typical Liberty
macros (run R08)                       states
Static IR drop, 1.49% on VDD and       Rests on the power above
1.44% on VSS (run R08)
====================================== ==============================================

In the sign-off timing tables of run R08 no port path starts or ends at an
SRAM macro, so the port slacks of section 5 and the arcs of the Liberty
models do not rest on the SRAM views.

10 Release 1.1 handoff mask
===========================

Release 1.1 adds the handoff_off register of the Kokkola-KLT Interface
Specification (sections 4.1, 4.2 and 7.9). Release 1.1 has the same pins,
outline, clocks, port budgets and scan ports as release 1.0. It holds
12,278 registers, and its four new scan flops lie in core chain 2, which
grows from 703 to 707 flops with its parity of 1 kept (run R10). Its views
are written to build/kokkola_klt_handoff/views by make views, in the set of
section 2. The SoC software must handle the mask as listed below.

=========================================== ==================================================
Event                                       What the software writes
=========================================== ==================================================
A camera becomes unavailable or available   A global configuration with bit 86 + n set for
                                            every unavailable camera n
Any change of threshold or turn             The same global configuration, with the current
                                            mask in bits 89:86
Core reset                                  The global configuration with the current mask,
                                            among the configurations that follow every reset
=========================================== ==================================================

Every global configuration writes the whole mask, so a global configuration
with bits 89:86 at 0 makes every camera available again. The mask acts after
every feature accepted before the configuration has retired, so handoffs of
those features still go to a camera that has just been masked. A global configuration, like every configuration packet, holds back
the requests behind it until those features have retired. A core reset
clears the mask. Release 1.0 ignores bits 89:86 and sends every handoff
record, so an SoC that may run release 1.0 must drop handoff records for an
unavailable camera itself.

11 Release 1.2 speed grade
==========================

Release 1.2 is the function of release 1.1, handoff mask included,
implemented again for a core_clk of 1.2 GHz (833 ps) at SS. Its outline,
pins, pin shapes, power straps, port budgets, fabric clock and scan ports
are release 1.0's, so it takes the same place in the SoC floorplan, and
make views-check holds its LEF to release 1.0's pin for pin. The SoC may
run release 1.2 at any core_clk period of 833 ps or longer. The outside
delays of the ports are the same in ps as for the other releases, so the
SoC logic around the block needs no change. Its views are written to
build/kokkola_klt_1200/views by make views, in the set of section 2, and
its functional SDC gives the 833 ps period.

The figures that change with the grade are listed below (runs R14 and
R15).

=================================== ==================== ====================
Figure                              Release 1.1          Release 1.2
=================================== ==================== ====================
core_clk period at SS               941 ps               833 ps
Features retired per second         2.076 million        2.345 million
core_clk mean register latency      SS 252, TT 195,      SS 256, TT 198,
                                    FF 166 ps            FF 168 ps
Registers                           12,278               12,278
Scan chains, core_clk               16 of 702 to 707     16 of 703 to 704
                                    flops                flops
=================================== ==================== ====================

The scan-chain and slot maps of release 1.2 are its own, written with its
views, because its registers are placed anew. Power and IR drop are given
in the README with the run that measured them.

12 Release 1.3 spare cells
==========================

Release 1.3 is release 1.2's function at 833 ps, implemented again with 46
clusters of spare cells in its base layers for metal-only changes. Its
outline, pins, pin shapes, power straps, port budgets and scan ports are
release 1.0's, and make views-check holds its LEF to release 1.0's pin for
pin, so it takes the same place in the SoC floorplan as releases 1.0 to
1.2. Its views are written to build/kokkola_klt_spares/views by make views.

The figures that change against release 1.2 are listed below (runs R18 and
R19).

=================================== ==================== ====================
Figure                              Release 1.2          Release 1.3
=================================== ==================== ====================
core_clk mean register latency      SS 256, TT 198,      SS 264, TT 204,
                                    FF 168 ps            FF 172 ps
core_clk sinks                      11,249               11,341 (92 spare
                                                         flops)
Scan chains, core_clk               16 of 703 to 704     16 of 708 to 709
                                    flops                flops
=================================== ==================== ====================

The spare flops are scan flops on the core chains, so the chain lengths of
the scan-chain map count them, and a metal-only change that uses one keeps
its chain place. The spare gates' inputs are tied and their outputs unread,
so the SoC's ATPG will report their stuck-at faults as untestable (about
6,100). Release 1.3's sign-off derates the SRAM setup and hold checks by
10%, but its hand-off SDC files are written from the functional and shift
constraints as for release 1.2, without those derates.

13 Release 1.5 power recovery
=============================

Release 1.5 is release 1.4's function, iteration cap included, implemented
again at 833 ps with a clock gate at each SRAM and grid read reuse, and
draws 51.0 mW at TT on the workload against release 1.4's 74.8 mW (runs
R25 and R26, estimates on the SRAMs' typical-only views). Its outline,
pins, pin shapes, power straps, port budgets, scan ports and spare clusters
are release 1.3's, and make views-check holds its LEF to release 1.0's pin
for pin. Its views are written to build/kokkola_klt_low_power/views by make
views.

Each SRAM's clock runs through a clock gate placed at its clock pin, whose
test enable is scan_en. While the chains shift, every SRAM is therefore
clocked on every cycle with the ce and we that the logic drives, as in
release 1.4. The core chains hold 711 to 712 flops each (release 1.3: 708
to 709), with the grid unit's kept addresses and valid flags and release
1.4's cap register among them.

14 Release 1.6 compact derivative
=================================

Release 1.6 is release 1.5's function, with the same RTL, ports, port
budgets, clocks, modes and scan ports, implemented again at 833 ps on a
smaller outline for a slot of at most 27,600 um2 (runs R28 to R30). Its
views are written to build/kokkola_klt_compact/views by make views, in the
set of section 2, and make views-check holds its LEF pins to release 1.0's
by name, direction, layer, edge and order (make compact-views-check). It
does not fit release 1.0's place in the SoC floorplan: the outline, every
pin's coordinate and the supply straps move.

14.1 Outline
------------

=================================== ==================== ====================
Figure                              Releases 1.0 to 1.5  Release 1.6
=================================== ==================== ====================
Die                                 207.792 x 159.84 um  188.838 x 145.26 um
Die area                            33,213.5 um2         27,430.6 um2
Aspect ratio, width to height       1.3                  1.3
Core (2.16 um from each edge)       203.472 x 155.52 um  184.518 x 140.94 um
Rows                                576                  522
=================================== ==================== ====================

The block keeps its origin at the die's lower-left corner. Each interface
stays on its edge: requests and fill on the west, results, scan and the
test controls on the east, the pixel bus input and the fabric clock on the
south, and the pixel bus output on the north. The abstract obstructs M1 to
M9 over the whole die, as before.

14.2 Pins
---------

Each pin keeps release 1.0's edge, layer, shape and order, and is spread
onto the new edge in proportion to its length (Kokkola-KLT Design Plan,
section 15.4). The table below gives each port group's first and last pin
centre along its edge, in um from the die's lower-left corner, and its
least pitch. It is generated by scripts/pin_table.py from the abstract
(make compact-pin-table), and doc/compact_pins.csv, from the same script,
gives the centre and size of each of the 1,401 signal pins.

===== ===== ============ ==== ========== ========= ================
Edge  Layer Port         Pins First (um) Last (um) Least pitch (um)
===== ===== ============ ==== ========== ========= ================
east  M4    scan_in      16   6.300      138.060   8.688
east  M4    scan_out     16   7.164      138.972   8.736
east  M4    res_tdata    128  22.620     41.244    0.096
east  M4    res_tlast    1    39.372     39.372    -
east  M4    test_mode    1    39.468     39.468    -
east  M4    res_tready   1    41.340     41.340    -
east  M4    res_tvalid   1    41.436     41.436    -
east  M4    scan_en      1    56.988     56.988    -
north M5    fab_scan_out 4    5.196      143.340   45.984
north M7    pxw_n_data   512  4.176      184.656   0.320
north M7    pxw_n_valid  1    94.416     94.416    -
south M5    fab_scan_in  4    5.196      143.340   45.984
south M5    fab_clk      1    99.468     99.468    -
south M5    fab_rst_n    1    99.564     99.564    -
south M7    pxw_s_data   512  4.176      184.656   0.320
south M7    pxw_s_valid  1    94.416     94.416    -
west  M4    fill_tready  1    29.052     29.052    -
west  M4    req_tdata    128  32.412     59.628    0.096
west  M4    core_rst_n   1    44.412     44.412    -
west  M4    req_tlast    1    45.276     45.276    -
west  M4    req_tready   1    45.372     45.372    -
west  M4    req_tvalid   1    46.044     46.044    -
west  M4    core_clk     1    61.068     61.068    -
west  M4    fill_tvalid  1    73.020     73.020    -
west  M4    fill_tdata   64   135.084    141.228   0.096
west  M4    fill_tlast   1    135.468    135.468   -
===== ===== ============ ==== ========== ========= ================

West and east pins are given by y, south and north pins by x. The pixel
bus bits stand 0.32, 0.384 or 0.448 um apart on the M7 tracks, 0.3525 um on
average, in release 1.0's order (there 0.384 or 0.448 um, 0.3895 um on
average), so the logic that abuts the block on the south and north must
move its pins to the same places. The
128-bit request and result buses keep release 1.0's 0.096 um pitch on M4.

14.3 Supply straps
------------------

The block takes VDD and VSS on nine vertical M9 straps each, 1.6 um wide
and 1.6 um apart within a pair, at a pitch of 21.6 um, as in release 1.0
but closer to the west edge (k from 0 to 8; read from the abstract):

====== ========= ======= ======= ==================== ====================
Net    Direction Layer   Shapes  Centre x             y extent
====== ========= ======= ======= ==================== ====================
VSS    inout     M9      9       7.16 + 21.6 k um     2.151 to 143.109 um
VDD    inout     M9      9       10.36 + 21.6 k um    2.151 to 143.109 um
====== ========= ======= ======= ==================== ====================

14.4 Clocks and scan
--------------------

The mean register arrivals from the clock pins, to which the port budgets
count, are listed below (make compact-clock-report, flow extraction, run
R29k), with the worst distance of a port register from that mean.

========== ========== ========== ========== ===========================
Clock      SS         TT         FF         Port registers off the mean
========== ========== ========== ========== ===========================
core_clk   262.6 ps   200.7 ps   168.2 ps   8.7, 9.9, 11.9 ps (478)
fab_clk    192.7 ps   147.6 ps   123.9 ps   3.1, 5.1, 6.5 ps (1,029)
========== ========== ========== ========== ===========================

The core chains hold 711 or 712 flops each, the 96 spare flops among them,
and the fabric chains 257 or 258. The scan-chain and slot maps are the
release's own, written with its views.

14.5 What the SoC floorplan changes
-----------------------------------

- The slot shrinks to 188.838 x 145.26 um, and the block's neighbours move
  in by 18.954 um in x and 14.58 um in y.
- Every pin moves along its edge, so the SoC's routes to the block and the
  abutting pixel bus logic follow the table above and doc/compact_pins.csv.
- The SoC mesh lands on the M9 straps at their new x positions.
- Port budgets, clock periods, uncertainties and modes are release 1.5's,
  so the SoC's constraints need no change beyond the block's new views, and
  the SoC balances its port registers to the latencies above.
- Power and IR drop are given in the README with the run that measured
  them; they are estimates on the SRAMs' typical-only views.

15 Release 1.7 seven-slot derivative
====================================

Release 1.7 is release 1.5's function with seven feature slots on window
memories of 128 words, implemented at 833 ps on an outline of at most
25,800 um2 (runs R32 to R36). Its ports, port budgets, clocks, modes and
scan ports are release 1.5's, and its views are written to
build/kokkola_klt_slot7/views by make views, in the set of section 2. make
slot7-views-check holds its LEF pins to release 1.0's by name, direction,
layer, edge and order, and its outline to the derivative's die. Like
release 1.6, it does not fit release 1.0's place in the SoC floorplan.
Release 1.7 is signed off at its targets (run R38). Its timing models
carry the SRAM check derates and the window memories' own, as its SDC
files do.

15.1 Outline
------------

The outline is listed below beside release 1.6's.

=================================== ==================== ====================
Figure                              Release 1.6          Release 1.7
=================================== ==================== ====================
Die                                 188.838 x 145.26 um  182.52 x 140.40 um
Die area                            27,430.6 um2         25,625.8 um2
Aspect ratio, width to height       1.3                  1.3
Core (2.16 um from each edge)       184.518 x 140.94 um  178.2 x 136.08 um
Rows                                522                  504
=================================== ==================== ====================

The origin stays at the die's lower-left corner, every interface stays on
its edge, and the abstract obstructs M1 to M9 over the whole die.

15.2 Pins
---------

Each pin keeps release 1.0's edge, layer, shape and order, and is spread
onto the new edge by release 1.6's rules (Kokkola-KLT Design Plan, section
16.5). The table below gives each port group's first and last pin centre
along its edge, in um from the die's lower-left corner, and its least
pitch. It is generated by scripts/pin_table.py from the abstract (make
slot7-pin-table), and doc/slot7_pins.csv, from the same script, gives the
centre and size of each of the 1,401 signal pins.

===== ===== ============ ==== ========== ========= ================
Edge  Layer Port         Pins First (um) Last (um) Least pitch (um)
===== ===== ============ ==== ========== ========= ================
east  M4    scan_in      16   6.204      133.308   8.304
east  M4    scan_out     16   7.068      134.220   8.448
east  M4    res_tdata    128  21.948     39.996    0.096
east  M4    res_tlast    1    38.124     38.124    -
east  M4    test_mode    1    38.220     38.220    -
east  M4    res_tready   1    40.092     40.092    -
east  M4    res_tvalid   1    40.188     40.188    -
east  M4    scan_en      1    55.116     55.116    -
north M5    fab_scan_out 4    5.148      138.444   44.400
north M7    pxw_n_data   512  4.176      178.384   0.320
north M7    pxw_n_valid  1    91.280     91.280    -
south M5    fab_scan_in  4    5.148      138.444   44.400
south M5    fab_clk      1    96.108     96.108    -
south M5    fab_rst_n    1    96.204     96.204    -
south M7    pxw_s_data   512  4.176      178.384   0.320
south M7    pxw_s_valid  1    91.280     91.280    -
west  M4    fill_tready  1    28.140     28.140    -
west  M4    req_tdata    128  31.404     57.660    0.096
west  M4    core_rst_n   1    42.972     42.972    -
west  M4    req_tlast    1    43.836     43.836    -
west  M4    req_tready   1    43.932     43.932    -
west  M4    req_tvalid   1    44.556     44.556    -
west  M4    core_clk     1    59.052     59.052    -
west  M4    fill_tvalid  1    70.572     70.572    -
west  M4    fill_tdata   64   130.236    136.380   0.096
west  M4    fill_tlast   1    130.620    130.620   -
===== ===== ============ ==== ========== ========= ================

West and east pins are given by y, south and north pins by x. The
pixel bus keeps the same x on the south and north edges, so the abutting
logic on both sides moves its pins to the same places.

15.3 Supply straps
------------------

The block takes VDD on eight and VSS on nine vertical M9 straps, 1.6 um
wide, at a pitch of 21.6 um (k from 0), read from the abstract:

====== ========= ======= ======= ==================== ====================
Net    Direction Layer   Shapes  Centre x             y extent
====== ========= ======= ======= ==================== ====================
VSS    inout     M9      9       7.16 + 21.6 k um     2.151 to 138.249 um
VDD    inout     M9      8       10.36 + 21.6 k um    2.151 to 138.249 um
====== ========= ======= ======= ==================== ====================

15.4 Clocks and scan
--------------------

The mean register arrivals from the clock pins, to which the port budgets
count, are listed below (make slot7-clock-report, flow extraction, run
R34b), with the worst distance of a port register from that mean.

========== ========== ========== ========== ===========================
Clock      SS         TT         FF         Port registers off the mean
========== ========== ========== ========== ===========================
core_clk   238.7 ps   183.8 ps   155.3 ps   15.1, 14.4, 15.6 ps (479)
fab_clk    189.7 ps   144.9 ps   121.4 ps   3.5, 4.1, 5.4 ps (1,029)
========== ========== ========== ========== ===========================

The core chains hold 614 or 615 flops each, the spare flops among them,
and the fabric chains 257 or 258. The scan-chain and slot maps are the
release's own, written with its views.

15.5 Seven slots and fill latency
---------------------------------

The block holds seven features between acceptance and retirement, against
fourteen in releases 1.0 to 1.6 (Kokkola-KLT Interface Specification,
section 13). A source keeps release 1.5's throughput, one eight-iteration
feature every 512 cycles, when each fill's last beat transfers within
1,100 cycles of its request's transfer. Later fills cost throughput but
never change a result, as the specification's table of run R35 gives. A
source that leaves fills out must keep within the seven slots, counting
the features still iterating, or a fill is dropped and its request waits
for good. With every slot held, 11 requests transfer before req_tready
falls (release 1.6: 18).

15.6 What the SoC changes
-------------------------

- The slot shrinks to 182.52 x 140.40 um, and the block's neighbours move
  in by 6.318 um in x and 4.86 um in y against release 1.6.
- Every pin moves along its edge, so the SoC's routes to the block and the
  abutting pixel bus logic follow the table above and doc/slot7_pins.csv.
- The SoC mesh lands on the M9 straps at their new x positions.
- The fill source must meet the bound of section 15.5 to keep the
  throughput, and the request source must not count on more than seven
  features outstanding.
- Port budgets, clock periods, uncertainties and modes are release 1.5's,
  so the SoC's constraints need no change beyond the block's new views, and
  the SoC balances its port registers to the latencies above.
- Power and IR drop are given in the README with the run that measured
  them (R38 for release 1.7); they are estimates on the SRAMs'
  typical-only views.

16 Release 1.8 hold-cell recovery
=================================

Release 1.8 is release 1.7's function, outline, pins, supply straps,
ports, port budgets, clocks, modes and scan ports, laid out again with
fewer hold-repair cells (runs R41 and R42). Its views are written to
build/kokkola_klt_slot7_hold/views by make views, and make
slot7-hold-views-check holds its LEF pins to release 1.0's and to release
1.7's by name, direction, layer, edge and order, and its outline to release
1.7's die. It takes release 1.7's place in the SoC floorplan unchanged, and
the pin table of section 15.2 (doc/slot7_pins.csv) and the straps of
section 15.3 stand.

16.1 Clocks
-----------

The clock trees are built again, so the mean register arrivals differ from
release 1.7's by a few ps. They are listed below (make
slot7-hold-clock-report, flow extraction, run R41f) with the worst
distance of a port register from that mean. The pixel bus stages stay on
the mean, as in release 1.7.

========== ========== ========== ========== ===========================
Clock      SS         TT         FF         Port registers off the mean
========== ========== ========== ========== ===========================
core_clk   246.4 ps   189.3 ps   159.4 ps   8.9, 7.9, 8.3 ps (479)
fab_clk    195.5 ps   150.0 ps   126.1 ps   4.0, 2.9, 5.0 ps (1,029)
========== ========== ========== ========== ===========================

The hand-off SDC files count the port delays from the register nearest
the mean, which each file names in its header with the arrivals of every
corner.

16.2 What the SoC changes
-------------------------

- Nothing in the floorplan, the pins, the straps or the constraints: the
  SoC takes release 1.8's views in place of release 1.7's.
- The SoC balances its port registers to the latencies above.
- The fill latency bound and the seven slots of section 15.5 stand.
- Power and IR drop are given in the README with the run that measured
  them (R42); they are estimates on the SRAMs' typical-only views.
