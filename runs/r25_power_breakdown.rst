.. ===========================================================================
.. r25_power_breakdown.rst : power of release 1.4 by macro and cell group
.. ===========================================================================

===========================================
Run R25: Power Breakdown of Release 1.4
===========================================

Run R25 reads the power and activity checks of release 1.4's whole
sign-off (run R23) with ``make power-breakdown
POWER_RUN=build/signoff/kokkola_klt_maxiter`` (scripts/power_breakdown.py).
The script adds the specification's fixed 3 mW for each 256x128 macro and 2
mW for each 256x64 macro to the macros' own power, as the sign-off does,
and fails when its table's sum is more than 1% off the sign-off's
power_mw. It was seen to fail on a power table cut to its first 100,000
instances (54.8 against 74.8 mW).

The table's sum is 74.776 mW, equal to the sign-off's figure. The macros
take 53.42 mW, of which 29.1 mW is the views' clock pin power. Every macro
is clocked on every core_clk cycle, and each clock edge costs 1.345 pJ in
the views whether ce_in is high or not. The grid banks are enabled on
98.2% of the cycles, the template bank on 27.5% and the window banks on
31.3 to 31.7%.

The standard cells take 21.36 mW: registers 10.35 mW (mostly clock pin
power), the clock tree 6.35 mW, combinational logic 3.12 mW, and repair,
port, hold and spare cells 1.55 mW between them. The 3,845 hold cells take
0.16 mW and the cells' leakage 0.17 mW, so neither is worth a change.
Combinational cells carry no unit in their names after flat synthesis, so
they are given as one group. Registers outside the units are the port and
skid registers of the top level.

The levers and their estimates are in the plan's section 14.3. The excerpt
below is the script's report.

.. code-block:: text

   power breakdown of build/signoff/kokkola_klt_maxiter

   sign-off figures (mW)
     power_mw                   74.776
     macro_power_mw             53.421
     clock_power_mw              6.438
     sequential_power_mw        10.391
     combinational_power_mw      4.527
     internal_power_mw          43.607
     switching_power_mw          6.840
     leakage_power_mw            1.330

   macros: power (mW), clock pin cycles, ce and we high, as a share of core_clk cycles
     instance                           cell             internal  switch   leak  fixed   total  clocked      ce      we    read
     u_grid_interp.u_gb0.u_macro        fakeram_256x128     3.229  0.0009  0.129    3.0   6.359   1.0000  0.9820  0.0031  0.9790
     u_grid_interp.u_gb1.u_macro        fakeram_256x128     3.229  0.0011  0.129    3.0   6.360   1.0000  0.9820  0.0031  0.9790
     u_grid_interp.u_gb2.u_macro        fakeram_256x128     3.229  0.0009  0.129    3.0   6.359   1.0000  0.9820  0.0031  0.9790
     u_grid_interp.u_gb3.u_macro        fakeram_256x128     3.229  0.0011  0.129    3.0   6.360   1.0000  0.9820  0.0031  0.9790
     u_template_unit.u_tm.u_macro       fakeram_256x128     3.238  0.1090  0.129    3.0   6.476   1.0000  0.2753  0.0306  0.2447
     u_window_gather.u_wb0.u_macro      fakeram_256x64      3.236  0.0101  0.129    2.0   5.375   1.0000  0.3170  0.0344  0.2826
     u_window_gather.u_wb1.u_macro      fakeram_256x64      3.236  0.0156  0.129    2.0   5.381   1.0000  0.3139  0.0344  0.2795
     u_window_gather.u_wb2.u_macro      fakeram_256x64      3.236  0.0108  0.129    2.0   5.376   1.0000  0.3159  0.0344  0.2814
     u_window_gather.u_wb3.u_macro      fakeram_256x64      3.236  0.0101  0.129    2.0   5.375   1.0000  0.3128  0.0344  0.2784
     sum                                                                           23.0  53.421

   standard cells by group (mW)
     group              cells  internal   switch    leak    total
     clock tree          1221     3.084    3.201   0.059    6.345
     registers          12390     9.708    0.592   0.046   10.345
     logic              30676     1.205    1.862   0.054    3.120
     repair buffers      2969     0.114    0.727   0.007    0.848
     port buffers        1399     0.163    0.232   0.001    0.396
     hold cells          3845     0.094    0.066   0.001    0.161
     spare cells          966     0.138    0.000   0.001    0.140
     sum                53466                      0.170   21.355

   registers and logic by unit (mW)
     unit                   registers       mW   logic       mW
     top (port registers)        1053    1.528   30675    3.120
     u_scheduler                 2914    1.559       0    0.000
     u_template_unit             2609    1.443       0    0.000
     u_pixel_bus                 1028    1.156       0    0.000
     u_translation_update         755    1.153       0    0.000
     u_window_gather             1612    1.140       1    0.000
     u_grid_interp                484    1.074       0    0.000
     u_residual_accum             253    0.537       0    0.000
     u_fill_ingress               627    0.380       0    0.000
     u_sample_gen                 134    0.215       0    0.000
     u_request_ingress            913    0.148       0    0.000
     u_core_reset_sync              3    0.005       0    0.000
     u_fab_reset_sync               3    0.003       0    0.000
     u_req_port_gate                1    0.003       0    0.000
     u_fill_port_gate               1    0.003       0    0.000

   sum of the table: 74.776 mW, sign-off power_mw 74.776 mW
