.. ===========================================================================
.. r26_low_power.rst : release 1.5 layout and sign-off
.. ===========================================================================

==============================================
Run R26: Release 1.5 Layout and Sign-off
==============================================

1 Layout
========

Run R26a is the first layout of release 1.5 (make lowpower-gds): release
1.4's patched sources with eco/low_power's RTL patch, synthesized and laid
out by release 1.3's stages and settings with the SRAM clock gates of
flow/settings_low_power.tcl (Kokkola-KLT Design Plan, section 14.8). It
took 2 min 34 s on 8 threads. Synthesis gave 43,337 cells, and the tree
stage placed the nine gates at their SRAMs' clock pins.

.. code-block:: text

   cts: 9 SRAM clock gates placed at their SRAMs
   cts: u_grid_interp.u_gb1.u_macro clocked beside clkbuf_6_14__f_core_clk, 44.9 um away, aim 157.7 ps (125 ps ahead), 99.4 ps off
   8_grt overflow: 0 congested places
   10_eco timing: setup WNS 25.2 ps, TNS 0.0 ps (slow), hold WNS slow 21.9, shift_slow 21.9, fast 8.0, shift_fast 8.0 ps
   10_eco area: 53003 cells, SLVT 5904 (11.1%), utilization 59.5%

The router's DRC and antenna reports were empty. Review row W1 feared the
grid gate enables at SS. scripts/path_slack.tcl on the final layout (flow
extraction, SS, SRAM check derates) gave the figures below, beside release
1.4's (run R23's layout).

================================ ============== ==============
Path end                         Release 1.4    Release 1.5
================================ ============== ==============
Grid gate enables                n/a            +56.9 ps
Grid ce_in                       +290.8 ps      +72.0 ps
Grid addr_in                     +72.9 ps       +82.7 ps
Grid read data                   +370.5 ps      +340.1 ps
Template gate enable             n/a            +218.7 ps
Window gate enables              n/a            +67.1 ps
Window ce_in                     +64.4 ps       +66.0 ps
Window addr_in                   +34.9 ps       +27.8 ps
================================ ============== ==============

The RTL patch then gained the assertion of review row W2. The netlist that
synthesis wrote from it was bit for bit the same, so the layout stands.

2 Sign-off
==========

R26a's whole sign-off of signoff/kokkola_klt_low_power.toml passed 28
checks and failed only the record check, since runs/signoff.csv had no row
for the configuration yet. Its first attempt stopped at the design check
("14 runs (at most 12)"): sign-off's bench takes twelve runs, so the cap
run and the regrid case run in lowpower-bench-assertions instead.

R26 is the same layout's whole sign-off with --record, which ended in
SIGNOFF PASS with 28 checks passed in 40 min. The excerpt is
runs/r26_low_power_signoff.txt.

The sign-off's mutant draw on the patched RTL caught 27 of 30 and 18 of 20
(90% and 90%). Three of its mutants lie in the new logic, and all three were
caught by the bounds run: the reuse condition stuck at 0 and inverted in
klt_grid_interp.sv, and a grid bank's gate enable inverted at the macro's
ce_in. The five survivors are release 1.4's, outside the new logic, with
their reasons in the testbench notes (Kokkola-KLT Top-Level Testbench,
section 9).

3 Power
=======

make power-breakdown on R26 gives 51.03 mW against release 1.4's 74.78 mW
(run R25). Each macro's clock pin now toggles on exactly its ce share of
the cycles, and the measured savings match the estimates of plan section
14.3 lever by lever (plan section 14.8).

4 Project checks
================

make lowpower-views-check and make lowpower-checks passed: the LEF pins and
outline equal release 1.0's (1,403 pins, 0 differences), scan flush 20 of
20 chains, the four-state reset check with the valid flags in its list,
utilization 53.6% at the floorplan and 59.5% after routing, SLVT 11.1%
(5,904 of 53,096), slot displacement 97.5% of 1,102 within two rows, and
the spare check (46 of 46 clusters full, 1.82%, 18.99 um to the farthest
register). The bench runs and mutants of the new logic passed
(lowpower-bench-assertions 14 of 14, lowpower-mutant-test 4 of 4 caught).

5 Open
======

Worst hold at FF is +2.0 ps, from scan_in[10] into the head of a chain
under the functional budget (release 1.4: +7.2 ps). The grid banks' clock
leads at SS are 39.1, -26.1, 72.8 and 54.4 ps against an aim of 100 ps
(release 1.3: 63.7, 103.8, 39.5 and 7.6 ps). DRC covered 184 of the 336
windows with no violation, over the default draw (R26 and R27) and seeds 2
to 7.
