.. ===========================================================================
.. r15_grade_signoff.rst : whole sign-off of the 1.2 GHz grade
.. ===========================================================================

==============================================
Run R15: Sign-off of the 1.2 GHz Grade
==============================================

1 Run
=====

Run R15 is the whole sign-off of signoff/kokkola_klt_1200.toml with
--record, on the layout of run R14g in build/kokkola_klt_1200, in this
checkout with the locked limits beside it, on 4 cores in 1,948 s. It ends
in SIGNOFF PASS and wrote the kokkola_klt_1200 rows of runs/signoff.csv.
Run R15a, the same command without --record on the layout of R14a, had
passed every check but the record.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  slack        36 of 36 items passed, 475 s
    PASS  clocks       16 of 16 items passed, 1117 s
    PASS  bench        16 of 16 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1345 s
    PASS  gatesim      24 of 24 items passed, 1541 s
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1948 s
    SIGNOFF PASS kokkola_klt_1200: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

2 Figures
=========

The worst slack of each port group at SS in func mode, read from the
sign-off's timing tables by scripts/port_slack.py, is listed below.

::

    group         setup ps   hold ps  worst setup path
    core_clk          21.5      22.2  res_tready to res_skid_data[64]$_DFFE_PP_/D
    fab_clk          287.9      31.5  pxw_s_valid to u_pixel_bus.u_s1_gate.u_icg/ENA
    request           61.0      68.2  req_tdata[50] to req_port_data[50]$_DFF_P_/D
    fill              70.1      60.4  fill_tdata[38] to fill_port_data[38]$_DFF_P_/D
    result            21.5      87.1  res_tready to res_skid_data[64]$_DFFE_PP_/D
    pixel in         287.9      32.5  pxw_s_valid to u_pixel_bus.u_s1_gate.u_icg/ENA
    pixel out        449.3      87.3  u_pixel_bus.pxw_n_valid$_DFF_P_/QN to pxw_n_valid
    scan              61.7      35.3  scan_in[11] to u_template_unit.mul_product[36]$_DFFE_PP_/SI

Hold at FF is +7.7 ps on core_clk and +7.1 ps on fab_clk. The other
figures are listed below.

::

    port_skew/func/SS/core_clk | 0.013866 ns (at most 0.04165)
    slew/func/TT | 23.641 ps (at most 60)
    ir drop/VDD | 1.6643 % (at most 3), 11.6 mV at clkbuf_leaf_0_core_clk
    ir drop/VSS | 1.573 % (at most 3), 11 mV at clkbuf_leaf_0_core_clk
    power total | 74.75 mW on the run test=workload,seed=1, mode func, corner TT
    mutants all | 90 % (at least 85), 27 of 30 caught
    mutants control | 90 % (at least 70), 18 of 20 caught
    equiv registers | 12278 of 12278 registers' next states proved equal

The power, the IR drop and every path that touches an SRAM rest on the
typical-only SRAM views and are estimates.

3 Project checks
================

The five project checks passed on the same layout (make grade-checks):

::

    PASS scan_flush: 20 of 20 chains shift as mapped (core_clk 16 of 703 to 704 flops,
         fab_clk 4 of 257 to 258 flops)
    PASS reset_xprop: rtl 0, synth 0, routed 0 unknown control samples
    PASS utilization: 53.6% at the floorplan (target 52%, 50 to 54%), 59.4% after routing
    PASS slvt_share: 14.9% SLVT (7936 of 53420 cells, at most 25%)
    PASS slot_displacement: 97.8% of 1102 registers within 2 rows (at least 95%)

make grade-views-check read the views back and compared the abstract with
release 1.0's:

::

    compare_lef_pins: 1403 pins with 1419 shapes, size 207.792 x 159.84, 0 differences

The comparison failed on a copy of the abstract with req_tdata[5] moved by
one M4 track ("FAULT: pin req_tdata[5] differs").

4 Not checked
=============

The DRC deck of this run covered 68 of the die's 336 windows. Further
seeds are recorded in runs/runs.rst.
