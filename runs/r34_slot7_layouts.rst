.. ===========================================================================
.. r34_slot7_layouts.rst : release 1.7 layouts
.. ===========================================================================

=================================
Runs R34: Release 1.7 Layouts
=================================

1 Layouts
=========

Each R34 run is the whole flow of release 1.7 (make slot7-gds: synthesis,
floorplan, scan, slot placement, placement, stitching, repair, the clock
trees with the SRAM clock gates, global route with repair, detailed route,
the ECO stage and GDS) on the column floorplan of run R33, on eight
threads, in about nine minutes. A change of the settings file reruns every
stage, since each stage's stamp holds it. Timing is the flow's, at SS after
the ECO stage with the grade's uncertainties, the SRAM check derates and
the window memories' derates, and hold at FF. Each layout was then timed by
the sign-off's slack, electrical and clocks checks (signoff run
signoff/kokkola_klt_slot7.toml -j 4 --only slack,electrical,clocks, in
build/signoff/slot7_timing_RUN).

====== ============================================ ======== ======= ====================================
Run    Change                                       Setup    Hold    Result
====== ============================================ ======== ======= ====================================
R34a   Column floorplan, utilization target 61%,    +25.3    +7.8    47,404 cells, 67.8% routed, every
       two SRAM leaves a tree net                                    SRAM lead within 17.7 ps of its aim;
                                                                     sign-off slack passed (+34.6 ps
                                                                     setup), electrical failed on 15
                                                                     scan enable pins at 0.365 ns
                                                                     (DEF 69bda2b3)
R34b   Scan enable tree repaired after global       +28.1    +7.7    47,410 cells, 67.8% routed;
       route with the case analysis off scan_en                      sign-off slack, electrical and
                                                                     clocks passed (+35.4 ps setup,
                                                                     +7.7 ps hold; DEF a5647604)
====== ============================================ ======== ======= ====================================

R34a is the layout that run R33 chose, with the tap change that R33 called
for. Its tree placed every SRAM leaf within 14.3 ps of its aim at its pin,
where R33's had clocked the template macro 49.7 ps late: each net of the
tree may now feed two SRAM leaves (sram_clock_net_leaves in
flow/settings_slot7.tcl), and grid banks 0 and 1 and window banks 1 and 2
share a net. An intermediate trial that only timed the template macro
first met its aim but left grid bank 3 28.1 ps off, since the two still
wanted the same net.

.. code-block:: text

   cts: u_grid_interp.u_gb2.u_macro clocked below clkbuf_2_2__f_core_clk, 27.9 um away, 197.1 ps at its pin, aim 182.8 ps (55 ps ahead), 14.3 ps off, 16 taps tried
   cts: u_template_unit.u_tm.u_macro clocked beside clkbuf_2_4__f_core_clk, 62.4 um away, 188.6 ps at its pin, aim 182.8 ps (55 ps ahead), 5.8 ps off, 16 taps tried
   10_eco timing: setup WNS 25.3 ps, TNS 0.0 ps (slow), hold WNS slow 20.8, shift_slow 20.8, fast 7.8, shift_fast 7.8 ps

R34a's sign-off failed the electrical check alone. Fifteen pins of one net
of the scan enable tree stood at up to 0.365 ns of slew at SS against the
0.32 ns limit, in both modes:

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst req_skid_data[0][125]$_DFFE_PP_/SE 0.3647 ns (at most 0.32)

The net is driven by one INVx1 (rebuffer1550) at (36.5, 70.2) um, with 14
loads over 50 um: the scan enables of eight request skid buffer flops, two
skid counters, a first-beat register and three camera clock gates, and
26 to 29 fF in all. The flow saw 52.5 ps at the same pin. Both of its modes
hold scan_en constant by case analysis, so the timer gives the tree's
drivers no transition and repair never sees that tree's slews, where
sign-off times them. Release 1.6's spare scan enables, of which the flow
saw none over the limit either (run R30b), were mended by sizing their
drivers alone.

R34b repairs the scan enable tree once more after global route with the
case analysis taken off scan_en in every mode, 10% inside the slew limit
(scan_enable_slew_margin, flow/grt.tcl). The repair found two slew
violations and four nets too near the limit, resized four cells and put
six buffers on four nets. Sign-off then passed slack and electrical.

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
   10_eco timing: setup WNS 28.1 ps, TNS 0.0 ps (slow), hold WNS slow 20.8, shift_slow 20.8, fast 7.7, shift_fast 7.7 ps
   10_eco area: 47410 cells, SLVT 5378 (11.3%), utilization 67.8%

2 Checks
========

The figures of R34a and R34b are listed below. The sign-off rows are its
slack, electrical and clocks checks, the SRAM leads make slot7-clock-report
(flow extraction, routed), and the rest the project checks (make
slot7-checks) and make slot7-views-check.

============================== ================== ==================
Figure                         R34a               R34b
============================== ================== ==================
Sign-off setup at SS           +34.6 ps           +35.4 ps
Sign-off hold at FF            +7.7 ps            +7.7 ps
Sign-off electrical            15 slew misses     pass, 13 of 13
Sign-off clocks                pass, 16 of 16     pass, 16 of 16
Scan flush, reset check        pass               pass
Utilization, floorplan/routed  61.2%, 67.8%       61.2%, 67.8%
SLVT share                     11.3%              11.3% (5,378 of 47,503)
Slot displacement              98.5% of 1,101     98.5% of 1,101
                               (worst 3.7 rows)   (worst 3.7 rows)
Spares                         45 full, 1.99%,    45 full, 1.99%,
                               15.23 um           15.23 um
LEF pins against release 1.0   0 differences      0 differences
Hold cells                     n/a                3,062
============================== ================== ==================

The routed SRAM leads of R34b at SS are 49.3, 49.2, 37.1 and 67.5 ps for
the grid banks (aim 55), 64.5 ps for the template macro (aim 55) and 34.7,
24.3, 24.9 and 23.6 ps for the window banks (aim 20), every one within 25
ps of its aim (Kokkola-KLT Design Plan, section 16.6). At FF they are 26.0
to 43.3 ps, 40.2 ps and 15.3 to 23.8 ps.

3 Sign-off timing of R34b
=========================

R34b's sign-off checks (build/signoff/slot7_timing_r34b) ended as below.
The layout is the release's candidate (DEF a5647604): the three checks
pass, the five project checks and the spare check pass, and every SRAM
lead is within 25 ps of its aim.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 372 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 1206 s
   figures: period_ns=0.833 setup_slack_ns=0.035439 hold_slack_ns=0.007689

The worst setup path at SS runs from the grid interpolator's s3_product_y
into s4_y, and the worst hold at FF is a scan hop between two flops of the
window gather's s4_origin_x, where hold repair stops at its margin, as in
release 1.6. The clock reaches the core_clk port registers within 17.2 ps
of the registers' mean (limit 41.7 ps), with 37.0 ps of skew and 22.1 ps
of clock slew. The class script on the same layout (make slot7-classes,
flow extraction) gives every class positive:

============ ============================================== ============================================
Class        Setup at SS                                    Hold at FF
============ ============================================== ============================================
SRAM read    +535.0 ps, window held word                    +127.4 ps, template word
SRAM input   +40.2 ps, window bank 0 addr_in[6]             +16.9 ps, grid bank 2 wd_in[68]
Datapath     +28.1 ps, grid s3_product_x[43]                +7.7 ps, grid s2_slot[2] SI (scan hop)
Clock gate   +39.9 ps, template inverse gate enable         +73.1 ps, window gather stage 8 gate
Ports        +77.3 ps, fill_port_data[15]                   +16.3 ps, req_port_data[69]
Other        +43.4 ps, scheduler upd3_offset_down[25]       +10.0 ps, scheduler issue_v[6] SI
============ ============================================== ============================================

Repair left 3,062 hold cells (release 1.6: 3,057; make slot7-hold-report),
386 of them on the window banks' write data, 434 on the grid banks' and
741 on the pixel bus inputs.

4 Other checks
==============

The spare check's grid coverage takes its macros by master name, and
release 1.6's script knew only ``fakeram_`` masters. On R34b's layout it took
the window column for free core and failed three grid points inside it,
(111.1, 58.9), (111.1, 81.5) and (111.1, 104.2) um; with ``fakeram7_`` masters
counted as macros the check passes, and its report on release 1.6's final
layout is unchanged, byte for byte.

The flow's CI part passes on R34b's stitched placement: make
slot7-floorplan-check (65.0% placed, every floorplan and scan target), make
slot7-place-spares, make slot7-equivalence (the placed netlist equal to the
RTL, 21 s) and make slot7-early (lock, placement, exceptions, constrained
and sdc). After the settings were put in stage order, make slot7-gds built
the same final DEF again (a5647604, GDS f23f7342), so the layout does not
depend on the run that built it.

The two shared flow scripts that changed keep the earlier releases'
layouts. flow/cts.tcl with sram_clock_net_leaves unset rebuilt release
1.6's tree stage from its placement to the same DEF (a301f0dd), and
release 1.0's final DEF, rebuilt after the change, is still a94373b5.
flow/grt.tcl runs its new step only with scan_enable_slew_margin set,
which only flow/settings_slot7.tcl sets.

5 Open
======

The spare cells are 945 of 47,503 cells, 1.99%, within the 2% bound by
253 cells. A change that takes more cells than that out of the routed
design, or adds a cluster, would fail the spare check. Power, IR drop and the rest of
the sign-off were not run here: the whole sign-off of the layout is the
next step. The views' timing models are written from the functional
constraints alone, as in releases 1.3 to 1.6, so the window memories'
derates do not reach them.
