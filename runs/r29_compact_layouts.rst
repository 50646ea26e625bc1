.. ===========================================================================
.. r29_compact_layouts.rst : release 1.6 layouts and sign-off
.. ===========================================================================

==================================================
Runs R29 and R30: Release 1.6 Layouts and Sign-off
==================================================

1 Layouts
=========

Each R29 run is the whole flow of release 1.6 (make compact-gds: synthesis,
floorplan, scan, slot placement, placement, stitching, repair, the clock
trees with the SRAM clock gates, global route with repair, detailed route,
the ECO stage and GDS) on the moved floorplan of run R28, in 5 to 6 minutes
on 8 threads. Each run changed one thing, or the fixes of one review, over
the run before. Timing is the flow's, at SS after the ECO stage with the
grade's uncertainties and the SRAM check derates, and hold at FF. The SRAM
leads are the routed clock arrivals at each SRAM's clock pin ahead of the
registers' mean at SS (make compact-clock-report).

====== ================================================ ======== ======= ==================================
Run    Change                                           Setup    Hold    Result
====== ================================================ ======== ======= ==================================
R29a   First layout: release 1.5's 100 ps aims, eight   +26.1    +8.4    the tree missed grid bank 1 by
       taps tried an SRAM, reach 60 um                                   38.3 ps, grid bank 3 by 67.7 ps
                                                                         and the template macro by 88.5 ps
R29b   Two rounds of taps, timed at the SRAM's pin,     n/a      n/a     the grid banks still 38 to 88 ps
       reach 95 um                                                       short of 100 ps: no tap that early
R29c   Aims set to the leads the paths need: grid and   +25.9    +6.2    52,054 cells; routed leads grid
       template 55 ps, window 20 ps                                      63.2, 40.8, 47.3, 67.1, template
                                                                         88.6, window 31.9, 36.2, 14.0,
                                                                         37.9 ps
R29d   Output nets of the tree tried as taps            +25.9    +6.2    the same layout as R29c
R29e   Template aim 85 ps, the lead R29c gave           +25.9    +6.2    the same layout (DEF ccebf758);
                                                                         whole sign-off R30a
R29f   Review fixes (rows V1 to V11), north strip       +26.6    +7.1    PDN-0257 at the VSS rail above
       8.05 um                                                           window banks 0 and 2 remained
R29g   North strip 7.98 um                              n/a      n/a     the warning gone; the template
                                                                         lead 35.0 ps against its 85 ps
R29h   Reach counted to the nearest pin of a tap's net  +23.3    +7.6    the template lead 37.8 ps
R29i   Template aim 55 ps (DEF 1fd76ae1)                n/a      n/a     whole sign-off R30b failed
                                                                         electrical on 19 spare scan
                                                                         enables, 0.359 ns at SS
R29j   Repair with a 30% slew margin                    n/a      n/a     still 10 such pins at 0.345 ns;
                                                                         the margin was taken out again
R29k   Every buffer driving a spare scan enable sized   +23.9    +6.9    52,487 cells, SLVT 12.3%, 72.2%
       to BUFx4f after global route                                      routed, 0 overflow (DEF c04360be,
                                                                         GDS 5539138a); sign-off R30
====== ================================================ ======== ======= ==================================

The SRAM leads of R29c show the finding of section 2 of the review of
release 1.5: the tree builder balances the SRAM leaves with the registers,
so a lead comes only from the tap that a leaf hangs on. A lead of 100 ps
needs a tap near the root, and the few nets there each carry one SRAM leaf
at most. The aims were therefore set to what the paths need (Kokkola-KLT
Design Plan, section 15.5), and the flow's taps then reach them.

The template macro's lead moved between trees with the same aim (88.6 ps
in R29c and 35.0 ps in R29g, both at 85 ps): its paths leave any lead from
55 to over 200 ps open (inputs +234.9 ps, gate enable +218.4 ps, reads
+583.6 ps at 88.6 ps of lead, path script on R29c), so its aim is set to
55 ps like the grid banks', which the taps meet.

R29i's sign-off read 19 spare flops' scan enables at up to 0.359 ns at SS
against the 0.32 ns limit. The spare flops are held while repair runs, and
repair left one BUFx2 a row of clusters driving them. R29j gave repair a
30% slew margin, which left 10 such pins at 0.345 ns, since repair does
not size a buffer whose loads are held. R29k sizes each buffer that drives
a spare flop's SE pin to BUFx4f after global route (spare_enable_driver in
flow/settings_compact.tcl), ten buffers:

.. code-block:: text

   8_grt: 10 drivers of spare scan enables sized to BUFx4f_ASAP7_75t_L
   8_grt overflow: 0 congested places
   10_eco timing: setup WNS 23.9 ps, TNS 0.0 ps (slow), hold WNS slow 22.1, shift_slow 22.1, fast 6.9, shift_fast 6.9 ps
   10_eco area: 52487 cells, SLVT 6439 (12.3%), utilization 72.2%

Its tree placed every SRAM leaf within 25 ps of its aim at its pin:

.. code-block:: text

   cts: u_grid_interp.u_gb0.u_macro clocked below clkbuf_2_0__f_core_clk, 73.5 um away, 217.5 ps at its pin, aim 214.7 ps (55 ps ahead), 2.8 ps off, 16 taps tried
   cts: u_grid_interp.u_gb1.u_macro clocked beside clkbuf_3_4__f_core_clk, 11.0 um away, 210.6 ps at its pin, aim 214.7 ps (55 ps ahead), 4.1 ps off, 16 taps tried
   cts: u_grid_interp.u_gb2.u_macro clocked below clkbuf_2_3_0_core_clk, 28.0 um away, 227.4 ps at its pin, aim 214.7 ps (55 ps ahead), 12.7 ps off, 16 taps tried
   cts: u_grid_interp.u_gb3.u_macro clocked beside clkbuf_leaf_10_core_clk, 41.0 um away, 229.6 ps at its pin, aim 214.7 ps (55 ps ahead), 15.0 ps off, 16 taps tried
   cts: u_template_unit.u_tm.u_macro clocked beside clkbuf_leaf_11_core_clk, 10.9 um away, 238.1 ps at its pin, aim 214.7 ps (55 ps ahead), 23.4 ps off, 16 taps tried
   cts: u_window_gather.u_wb0.u_macro clocked beside clkbuf_leaf_7_core_clk, 92.9 um away, 251.1 ps at its pin, aim 249.7 ps (20 ps ahead), 1.4 ps off, 16 taps tried
   cts: u_window_gather.u_wb1.u_macro clocked below clkbuf_leaf_4_core_clk, 57.0 um away, 249.9 ps at its pin, aim 249.7 ps (20 ps ahead), 0.3 ps off, 16 taps tried
   cts: u_window_gather.u_wb2.u_macro clocked beside clkbuf_leaf_9_core_clk, 78.4 um away, 251.4 ps at its pin, aim 249.7 ps (20 ps ahead), 1.7 ps off, 16 taps tried
   cts: u_window_gather.u_wb3.u_macro clocked beside clkbuf_leaf_17_core_clk, 83.8 um away, 238.4 ps at its pin, aim 249.7 ps (20 ps ahead), 11.3 ps off, 16 taps tried

2 SRAM clock leads, routed
==========================

The routed leads at SS and FF (make compact-clock-report on R29k's final
layout, flow extraction) stand beside release 1.5's (run R26). Every lead of
release 1.6 is within 25 ps of its aim at SS; release 1.5's grid banks were
from 27 to 126 ps off theirs.

=============== ======== ======== ======== ======== ======== ========
SRAM            1.5 aim  1.5 lead 1.6 aim  1.6 lead Off aim  1.6 lead
                (SS)     (SS)     (SS)     (SS)     (SS)     (FF)
=============== ======== ======== ======== ======== ======== ========
Grid bank 0     100      39.1     55       58.6     +3.6     39.7
Grid bank 1     100      -26.1    55       62.7     +7.7     42.6
Grid bank 2     100      72.8     55       50.4     -4.6     31.3
Grid bank 3     100      54.4     55       44.2     -10.8    30.7
Template        100      57.6     55       38.1     -16.9    27.1
Window bank 0   20       -19.0    20       29.0     +9.0     18.5
Window bank 1   20       2.5      20       25.9     +5.9     16.3
Window bank 2   20       5.4      20       25.3     +5.3     18.4
Window bank 3   20       35.5     20       38.5     +18.5    25.8
=============== ======== ======== ======== ======== ======== ========

Leads are in ps, ahead of the core_clk registers' mean arrival.

3 Sign-off
==========

R30a, the whole sign-off of R29e's layout, ended in SIGNOFF PASS with 28
checks passed, at 51.212 mW, +31.6 ps setup and +6.0 ps hold. R30b, that of
R29i's layout with --record, failed electrical alone (the spare scan
enables above) at 51.007 mW, +32.3 ps setup and +7.3 ps hold, and its DRC
check passed on the 57 of 285 windows drawn.

R30 is the whole sign-off of R29k's layout with --record (signoff run
signoff/kokkola_klt_compact.toml -j 4 --record), in this checkout with the
locked limits beside it. It ended in SIGNOFF PASS with 28 checks passed in
under an hour, the lock check applying (3 of 3 items) and the goals 3 of
3, and wrote the release's 15 figures to runs/signoff.csv. The excerpt is
runs/r30_compact_signoff.txt.

.. code-block:: text

   figures: bench_cycles_per_iteration=64 bench_cycles_per_feature=512 synth_cells=43328 die_area_um2=27431 core_area_um2=26006 cell_area_um2=8826.2 wire_length_um=4.9964e+05 power_mw=51.01 period_ns=0.833 setup_slack_ns=0.032523 hold_slack_ns=0.007686 timed_endpoints=53009 exceptions=6 excepted_endpoints=1636 max_delays_ns=7.083
   SIGNOFF PASS kokkola_klt_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its static IR drop is 1.13% on VDD and 0.96% on VSS (release 1.5: 1.32%),
and its power 51.01 mW at TT on the workload: 29.66 mW in the macros, 6.25
mW in the clock tree, 10.61 mW in the registers and 4.49 mW in the logic,
repair, port, hold and spare cells (make power-breakdown). The project
checks on the same layout (make compact-checks) passed: scan flush,
four-state reset, utilization 65.2% at the floorplan and 72.2% after
routing, SLVT 12.2% (6,439 of 52,584 cells), slot displacement 97.1% of
1,102 registers within two rows (worst 4.6 rows), and the spare check with
48 of 48 clusters full, 1.92% of the cells and every register within 16.50
um of a full cluster. make compact-views-check read the views back (setup
+32.52 ps, hold +7.69 ps) and found the LEF's 1,401 signal pins equal to
release 1.0's by name, direction, layer, edge and order, on an outline of
188.838 x 145.26 um equal to the die.

The worst hold paths at FF of the run's timing tables (func and shift
give the same) are listed below, the five worst endpoints and then the
worst of each other class.

=========== ================================================ ====== =====================================
Class       Endpoint, from                                   Slack  Cause
=========== ================================================ ====== =====================================
Scan hop    u_grid_interp.s4_x[9] SI, from s4_x[8] QN        +7.7   a flop's QN straight into its chain
                                                                    neighbour's SI on one clock leaf;
                                                                    hold repair stops at its margin
Scan hop    u_template_unit.mul_b_q[19] SI, from mul_b_q[16] +8.1   the same
Spare hop   spare_c06_SDFHx1_1 SI, from spare_c06_SDFHx1_0   +8.1   the same, between a cluster's two
                                                                    spare flops
Scan hop    u_window_gather.s4_slot_base[3] SI               +8.1   the same
Scan hop    u_translation_update.mul_b_q[21] SI              +8.1   the same
Port        req_port_data[63] D, from req_tdata[63]          +11.4  the input's 0 ps minimum delay at the
                                                                    mean clock arrival, with the 5%
                                                                    derate on the capture clock
Scan-in     u_pixel_bus.s1_data[0] SI, from fab_scan_in[0]   +12.1  a scan input timed at the functional
                                                                    budget into a chain's first flop
                                                                    (release 1.5's worst class, +2.0)
Register    u_residual_accum.s12_slot[0] D, from s11_slot[0] +12.6  a register-to-register stage of the
                                                                    residual pipeline
SRAM input  u_grid_interp.u_gb3 wd_in[84]                    +15.6  the grid write data from the request
                                                                    ingress; the bank's clock leads the
                                                                    registers by 30.7 ps at FF
=========== ================================================ ====== =====================================

Slacks are in ps. Repair left 3,057 hold cells (release 1.5: 3,579; make
compact-hold-report), 514 of them on the window banks' write data and 512
on the pixel bus inputs.

4 DRC
=====

The drc check alone ran on R29k's GDS with seeds 2 to 12 (signoff run
signoff/kokkola_klt_compact.toml -j 1 --only drc --seed N, each in its own
folder: seeds 2 to 7 side by side with R30, seeds 8 to 12 beside the
release run R31), and each passed with no violation on its 57 windows.
With R30's default draw the twelve runs cover 182 of the die's 285 windows
(scripts/drc_windows.py --grid 19x15); 103 were never drawn, and the last
four seeds added two to five windows each:

.. code-block:: text

   build/signoff/kokkola_klt_compact/drc: 57 windows, 57 distinct, 57 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s2/drc: 57 windows, 57 distinct, 38 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s3/drc: 57 windows, 57 distinct, 21 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s4/drc: 57 windows, 56 distinct, 13 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s5/drc: 57 windows, 57 distinct, 14 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s6/drc: 57 windows, 57 distinct, 11 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s7/drc: 57 windows, 56 distinct, 6 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s8/drc: 57 windows, 57 distinct, 8 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s9/drc: 57 windows, 57 distinct, 3 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s10/drc: 57 windows, 57 distinct, 4 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s11/drc: 57 windows, 57 distinct, 2 not in an earlier folder
   build/signoff/drc16/kokkola_klt_compact_s12/drc: 57 windows, 57 distinct, 5 not in an earlier folder
   drc_windows: 182 distinct windows of 285 in 12 runs

Each seed took 53 to 62 minutes on one core with five to seven runs side
by side. The script names a window by the median centre of its shapes,
and gave seeds 4 and 7 56 distinct windows for 57 drawn, so the count may
fall short by a few.
