.. ===========================================================================
.. r19_spares_signoff.rst : whole sign-off of release 1.3
.. ===========================================================================

==============================================
Run R19: Sign-off of Release 1.3 with Spares
==============================================

1 Run
=====

Run R19 is the whole sign-off of signoff/kokkola_klt_spares.toml with
--record, on the layout of run R18g in build/kokkola_klt_spares, in this
checkout with the locked limits beside it, on 4 cores in about 2,330 s. It
ends in SIGNOFF PASS and wrote the kokkola_klt_spares rows of
runs/signoff.csv. The configuration includes the grade's locked limits and
changes none.

Run R19a, the same command on the layout of R18e, was stopped after its
electrical check failed port_buffers on scan_out[1], scan_out[13] and
scan_out[14]. Those chains ended on spare flops that were held dont_touch
from the stitch stage, so the port buffers passed them by. R18g holds the
flops only after the port buffers, and every scan output has its buffer.
An earlier start on R18e had been stopped after eight minutes, when a sub-make
without the release's sources overwrote the build folder, which was then
rebuilt.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  slack        36 of 36 items passed, 572 s
    PASS  bench        16 of 16 items passed, 1263 s
    PASS  ir           2 of 2 items passed, 1315 s
    PASS  clocks       16 of 16 items passed, 1569 s
    PASS  gatesim      24 of 24 items passed, 1836 s
    PASS  drc          3 of 3 items passed, 2056 s
    PASS  mutants      2 of 2 items passed, 2307 s
    SIGNOFF PASS kokkola_klt_spares: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

2 Figures
=========

The worst slack of each port group at SS in func mode, read from the
sign-off's timing tables by scripts/port_slack.py, is listed below.

::

    group         setup ps   hold ps  worst setup path
    core_clk          23.5      17.1  res_tready to res_skid_data[101]$_DFFE_PP_/D
    fab_clk          286.0      32.0  pxw_s_valid to u_pixel_bus.u_s1_gate.u_icg/ENA
    request          100.4      54.2  req_tdata[74] to req_port_data[74]$_DFF_P_/D
    fill              91.7      51.8  fill_tdata[26] to fill_port_data[26]$_DFF_P_/D
    result            23.5      87.2  res_tready to res_skid_data[101]$_DFFE_PP_/D
    pixel in         286.0      33.3  pxw_s_valid to u_pixel_bus.u_s1_gate.u_icg/ENA
    pixel out        497.8      89.2  u_pixel_bus.pxw_n_data[382]$_DFF_P_/QN to pxw_n_data[382]
    scan              96.4      34.3  scan_in[6] to res_tdata[5]$_DFFE_PP_/SI

Hold at FF is +7.8 ps on core_clk and +7.2 ps on fab_clk, and shift mode
has +3,615.5 ps of setup at SS. The other figures are listed below.

::

    port_skew/func/SS/core_clk | 0.013757 ns (at most 0.04165)
    slew/func/TT | 22.825 ps (at most 60)
    ir drop/VDD | 1.7151 % (at most 3), 12 mV at clkbuf_0__013281_ (108.432, 155.79)
    ir drop/VSS | 1.625 % (at most 3), 11.4 mV at clkbuf_0__013281_ (108.432, 155.52)
    power total | 74.78 mW on the run test=workload,seed=1, mode func, corner TT
    mutants all | 90 % (at least 85), 27 of 30 caught
    mutants control | 90 % (at least 70), 18 of 20 caught
    equiv registers | 12333 of 12333 registers' next states proved equal

The figures beside release 1.2's (run R15) are listed below.

========================== ================ ================
Figure                     Release 1.2      Release 1.3
========================== ================ ================
Setup at SS                +21.5 ps         +23.5 ps
Hold at FF, core, fabric   +7.7, +7.1 ps    +7.8, +7.2 ps
Placed cells               53,420           53,466
Utilization                59.4%            59.6%
Wire length                474,575 um       482,077 um
Power at TT                74.75 mW         74.78 mW
IR drop, worst rail        1.66%            1.72%
Register skew at SS        28.5 ps          29.0 ps
Clock slew at TT           23.6 ps          22.8 ps
========================== ================ ================

The power, the IR drop and every path that touches an SRAM rest on the
typical-only SRAM views and are estimates. The SRAM setup and hold checks
are derated here, unlike in release 1.2. The register skew is the project's
clock report (make spares-clock-report) over every core_clk register.

3 Project checks
================

The five project checks and the spare check passed on the same layout
(make spares-checks):

::

    PASS scan_flush: 20 of 20 chains shift as mapped (core_clk 16 of 708 to 709 flops,
         fab_clk 4 of 257 to 258 flops)
    PASS reset_xprop: rtl 0, synth 0, routed 0 unknown control samples
    PASS utilization: 53.6% at the floorplan (target 52%, 50 to 54%), 59.6% after routing
    PASS slvt_share: 11.0% SLVT (5862 of 53466 cells, at most 25%)
    PASS slot_displacement: 96.8% of 1102 registers within 2 rows (at least 95%)
    spares: PASS 46 of 46 clusters full, share 1.81%, farthest register 19.06 um

make views-check read release 1.3's views back and compared its abstract
with release 1.0's:

::

    compare_lef_pins: 1403 pins with 1419 shapes, size 207.792 x 159.84, 0 differences

4 Not checked
=============

The DRC deck of this run covered 68 of the die's 336 windows. Further
seeds are recorded in runs/runs.rst.
