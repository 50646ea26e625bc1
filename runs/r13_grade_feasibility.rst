.. ===========================================================================
.. r13_grade_feasibility.rst : release 1.1's layout timed at 833 ps
.. ===========================================================================

==============================================
Run R13: Feasibility of the 1.2 GHz Grade
==============================================

1 Run
=====

Release 1.1's final database (run R11's layout, build/kokkola_klt_handoff)
was timed at SS with the functional constraints at a core_clk period of
833 ps, on the SPEF of its hand-off views, without any repair. The script
scripts/timing_classes.tcl times every endpoint once, sorts it into a class
by its path's start and end, and splits the worst path of each class into
cell delay, wire delay, macro access and clock skew.

::

    CLASS_DESIGN=build/kokkola_klt_handoff/final/kokkola_klt.odb \
    CLASS_SPEF=build/kokkola_klt_handoff/views/kokkola_klt_slow.spef \
    CLASS_PERIOD=833 CLASS_REPORT=.../classes_833.rpt scripts/timing_classes.tcl

The classes are SRAM read data into S2 and S6 (path from a macro), SRAM
address, enable and write data (path into a macro), clock gate enables
(path into an ICG), ports (path from or to a port), the datapath (end in
u_sample_gen, u_grid_interp, u_window_gather, u_template_unit,
u_residual_accum or u_translation_update) and the other registers.

2 Result
========

457 endpoints miss setup, by 71.4 ps at worst and 14.3 ns in total. The
report's table follows.

::

    class         failing   worst ps       TNS ps       cell     wire    macro     skew
    sram_read           0      511.8          0.0        0.0      1.0    239.8     29.1
    sram_input         32      -64.5      -1231.4      776.3     18.6      0.0     24.7
    datapath          383      -71.4     -11949.7      827.8      3.8      0.0     24.7
    clock_gate         14      -40.7       -528.0      665.7     16.2      0.0    111.4
    ports               0       31.3          0.0      266.3     19.6      0.0      0.0
    other              28      -61.6       -563.8      820.7      2.5      0.0     18.2

The failing endpoints by class and unit are listed below.

=============== ======================= =========
Class           Unit                    Failing
=============== ======================= =========
Datapath        u_translation_update    114
Datapath        u_template_unit         107
Datapath        u_grid_interp           83
Datapath        u_window_gather         35
Datapath        u_sample_gen            28
Datapath        u_residual_accum        16
SRAM inputs     u_window_gather         32
Clock gates     u_template_unit         14
Other           u_request_ingress       18
Other           u_scheduler             10
=============== ======================= =========

3 Worst paths
=============

The worst datapath path runs from u_grid_interp.s3_product_x[81] to
s4_x[13] through 9 full adders and 12 other gates, with 28 LVT and 18 SLVT
pins. Cell delay is 828 ps of the 852 ps data path, and the clock skew
25 ps.

The worst SRAM input path runs from u_grid_interp.s4_y[5] through the
window address adders to u_window_gather.u_wb0.u_macro/addr_in[6]. Two
hold buffers (HB1xp67, 54 ps) stand in front of the pin, because addr_in
must hold 50 ps after a clock that runs 20 ps ahead, and the pin is also
reached by short paths. The capture clock reaches the macro 34 ps before
the launching register.

The worst clock gate path runs from u_template_unit.det[2] to the enable of
g_inverse[13]'s gate, all in SLVT. Its clock skew, 111 ps, is the gated
subtree's depth: the gate's clock pin lies on the trunk, and its registers
one gate and two buffers further down.

The worst other path, u_scheduler.upd1_u[0] to upd2_offset[23], is an
adder of 16 SLVT full adders and 7 SLVT majority gates. It can only gain
from another structure, which synthesis at 833 ps picks.

SRAM read data has 512 ps to spare, and the worst port path 31 ps.

The worst SRAM input paths and the clock gate enables cannot be judged by
synthesis, which sees ideal clocks and no hold cells. 30 of the 32 failing
window inputs carry hold cells, and synthesis sees the clock gate enables
met with 70 ps in hand.

4 Plan that follows
===================

Every failing class is held up by cell delay; wires add under 20 ps. The
fixes are those of the Kokkola-KLT Design Plan, section 11.5: synthesis at
833 ps for every class, SLVT and sizing by repair on the critical cones,
and shallower gated subtrees if the clock gate enables still miss after the
tree. A trial synthesis of the patched sources at 833 ps meets the period
by its estimate with 3 ps to spare and 43,270 cells (10.8% SLVT), against
5 ps and 42,274 cells for release 1.0 at 941 ps. Release 1.0 gained 35 ps
from that estimate to sign-off, so the grade's first layout keeps release
1.0's floorplan, clocks and repair settings and changes only the period.
