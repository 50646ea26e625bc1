.. ===========================================================================
.. r03_signoff.rst : whole sign-off runs R03 and R04
.. ===========================================================================

================================
Runs R03 and R04: Whole Sign-off
================================

1 Result
========

The routed layout of run R02, rebuilt from the RTL at FEATURES_IN_FLIGHT =
6 with the template-lane fix, was judged by the whole sign-off run in both
modes at SS, TT and FF. Run R03 passed 28 checks and failed only its record
check, because runs/signoff.csv did not exist yet. Run R04 repeated it on the
same layout with --record and ended as follows.

::

    SIGNOFF PASS kokkola_klt: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures of run R04 are listed below. Runs R03 and R04 gave the same
figures.

============================= ==========================================
Figure                         Value
============================= ==========================================
Setup slack, func             +31.2 ps at SS, +242.7 at TT, +293.7 at FF
Hold slack, func              +15.6 ps at SS, +12.2 at TT, +8.0 at FF
Setup slack, shift            +3,628 ps at SS
Clock latency, core_clk       245 ps SS, 191 ps TT, 162 ps FF
Clock skew, port skew         20.7 ps, 6.9 ps
Clock slew at TT              22.7 ps
Static IR drop                VDD 1.67% (11.7 mV), VSS 1.52% (10.6 mV)
Power at TT, workload         68.9 mW (macros 50.1 mW)
Cells                         42,274 synthesized, 59,488 placed
Utilization after routing     60.5%
DRC                           0 violations, 37,049 stock-class markers
Coverage                      lines 100%, branches 99.6%
Mutants                       86.7% of 30, 90% of 20 in control logic
Bench                         64 cycles per iteration, 512 per feature
============================= ==========================================

2 Report lines
==============

The worst setup path at SS runs into the address pins of window bank 3, as
in run R02. The last lines of it read::

    0.9837 ^ _46264_/Y (OA332x1_ASAP7_75t_L)
    1.0071 ^ hold17783/Y (HB1xp67_ASAP7_75t_L)
    1.0372 ^ hold15883/Y (HB1xp67_ASAP7_75t_L)
    1.0707 v _46265_/Y (INVx2_ASAP7_75t_L)
    1.0800 v u_window_gather.u_wb3.u_macro/addr_in[3] (fakeram_256x64)
    1.0800   data arrival time
    0.0312   slack (MET)

Two hold buffers sit on this setup path, because the macro asks for 50 ps
of hold on every input. The IR analysis of VDD ends with::

    Worstcase IR drop: 1.17e-02 V
    Percentage drop  : 1.67 %

3 Estimates and gaps
====================

Paths through the SRAM macros, their power and so the IR drop rest on the
macros' typical-only views with a 10% derate and are estimates. The power
check's activity comes from the workload without cell delays, so glitch
power is left out. The IR drop is computed at the typical corner, with VDD
and VSS fed over their nine M9 pin shapes as ideal sources. The SoC's own
drop on top of that is not known here. The rtl check rests 558 of 38,462
compare points on 20,000 random cycles rather than a proof. The kit has no
antenna rules, so that check does not apply. The project checks (scan flush,
four-state reset, utilization, SLVT share, slot displacement) were run on
the same layout and all pass.

4 Picture
=========

runs/layout.png is the routed layout of run R04, drawn from the final DEF by
flow/picture.tcl at 0.45 um a pixel (make final_picture draws it at 0.2).
