.. ===========================================================================
.. r08_signoff.rst : whole sign-off run R08 and the views read-back
.. ===========================================================================

================================================
Run R08: Whole Sign-off of the Released Layout
================================================

1 Result
========

Run R08 is the whole sign-off run, with --record, on the layout of commit
96f37e7 (slot registers released after global placement, scan chains
reordered by clock leaf, SRAM clocks advanced), in a checkout with the
locked limits beside it, so the lock check applied. It ended as follows.

::

    SIGNOFF PASS kokkola_klt: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The record check wrote the 15 figures of runs/signoff.csv. The main figures
are listed below beside those of run R04.

============================= ========================= =========================
Figure                        R04 (commit 0423744)      R08 (commit 96f37e7)
============================= ========================= =========================
Setup slack, func             +31.2 ps SS, +242.7 TT,   +40.3 ps SS, +236.5 TT,
                              +293.7 FF                 +287.4 FF
Hold slack, func              +15.6 ps SS, +12.2 TT,    +17.2 ps SS, +9.8 TT,
                              +8.0 FF                   +5.9 FF
Setup slack, shift, SS        +3,628 ps                 +3,625 ps
Clock latency, core_clk, SS   245 ps                    252 ps
Register skew, port skew      20.7 ps, 6.9 ps           37.6 ps, 15.0 ps
Clock slew at TT              22.7 ps                   23.4 ps
Static IR drop, VDD / VSS     1.67% / 1.52%             1.49% / 1.44%
Power at TT, workload         68.9 mW                   69.0 mW
Cells                         42,274 synth, 59,488      42,274 synth, 52,066
                              placed                    placed
Utilization after routing     60.5%                     59.0%
Die area                      33,213.5 um2              33,213.5 um2
DRC, router                   0 (37,049 stock), 0       0 (37,278 stock), 0
Coverage, lines and branches  100%, 99.6%               100%, 99.6%
Mutants, all and control      86.7%, 90%                90%, 90%
============================= ========================= =========================

2 Slack by clock and port group
===============================

scripts/port_slack.py reads the endpoint tables of the run
(build/signoff/kokkola_klt/timing) and gives the worst slack of each clock
and port group in func mode, listed below in ps. A port group's setup slack
is its margin against the budget in the constraints.

============ ========== ========= ========== ========= ====================
Group        Setup SS   Hold SS   Setup FF   Hold FF   Budget
============ ========== ========= ========== ========= ====================
core_clk     +40.3      +17.2     +287.4     +5.9
fab_clk      +288.2     +30.7     +391.0     +10.4
request      +189.5     +27.0     +304.9     +7.6      470 ps in and out
fill         +163.8     +46.5     +294.6     +11.7     470 ps in and out
result       +140.8     +69.1     +287.4     +26.2     425 ps in and out
pixel in     +288.2     +39.2     +391.0     +10.4     690 ps (pxw_s_*)
pixel out    +451.2     +88.2     +542.3     +41.0     560 ps (pxw_n_*)
scan         +231.9     +40.4     +337.0     +7.7      470 ps
reset        +810.9     n/a       +865.8     n/a       one period
============ ========== ========= ========== ========= ====================

The worst core_clk path runs from u_grid_interp.s3_product_x[81] to
u_grid_interp.s4_x[13], and the worst fab_clk path from pxw_s_valid to the
enable of the first pixel bus stage's clock gate.

3 Project checks and views
==========================

The project checks ran on the same layout (make checks) and passed, as
listed below.

=================== ===================================================
Check               Result
=================== ===================================================
Scan flush          20 of 20 chains shift as mapped (702 to 703 and 257
                    to 258 flops)
Four-state reset    0 unknown control samples on the RTL, the synthesized
                    and the routed netlist, in each of the core, fabric
                    and combined scenarios; scan outputs all unknown on
                    the routed netlist, as specified
Utilization         53.2% at the floorplan, 59.0% after routing
SLVT share          8.6% (4,468 of 52,066 cells)
Slot displacement   98.0% of 1,102 within two rows, worst 3.9 rows,
                    184 resized
=================== ===================================================

make views-check read the views of this layout back in fresh sessions. The
read-back and the sign-off figures are listed below in ps.

================ ============ ============ ===========
Check            Read-back    Sign-off     Difference
================ ============ ============ ===========
SS func setup    +40.26       +40.255      0.0
SS shift setup   +3,622.12    +3,624.8     -2.7
FF func hold     +5.94        +5.935       0.0
FF shift hold    +5.94        +5.935       0.0
================ ============ ============ ===========

The shift-mode difference comes from the reference pin of the port delays.
The written SDC names one register for all three corners, the one nearest
the mean at all of them together, while the sign-off run picks a pin for each
corner. At SS the two pins' late arrivals differ by 2.69 ps. The typical
corner was not read back.

4 Not covered
=============

The drc check ran the deck on 68 of the die's 336 windows, as the sign-off
command does by default. Antenna rules do not exist in the kit. LVS traced
metal and vias to the cells' pins, with the SRAMs as black boxes.

5 Release run R09
=================

Run R09 is make signoff in a fresh clone of commit c949f6a, the release
commit, placed beside the locked limits so that the lock check applied. It
rebuilt the block from the RTL to GDS and the hand-off views, ran the whole
sign-off and then the project checks, in 1,988 s. It ended as follows.

::

    PASS  lock         2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS kokkola_klt: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    5 passed, 0 failed

The record check found every figure of runs/signoff.csv again, so the
rebuilt layout equals that of run R08: setup +40.3 ps at SS, hold +5.9 ps
at FF, 42,274 synthesized cells, cell area 8,689.2 um2, power 69.0 mW and 64
cycles per iteration. Scan flush, four-state reset, utilization, SLVT share
and slot displacement passed on the rebuilt layout. The same commit passed
CI (make ci, 9 of 9 steps) from a clean clone with an empty HOME in 9.5
minutes. make views-check in the same clone read the rebuilt views back with
the figures of section 3 (+40.26 ps, +3,622.12 ps, +5.94 ps and +5.94 ps).
