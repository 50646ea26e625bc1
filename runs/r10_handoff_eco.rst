.. ===========================================================================
.. r10_handoff_eco.rst : handoff mask ECO on the release 1.0 layout
.. ===========================================================================

==========================================================
Run R10: Handoff Mask ECO on the Released Layout
==========================================================

1 Estimate
==========

The estimate below was written before the first ECO run on the layout. It
rests on the cone report of the patched netlist (build/kokkola_klt_handoff/
cones.rpt), which lists 4 added registers, 2 changed registers and 79
logic cells in their D-input cones, with 98 cone inputs, of which 84 are
register outputs and 14 are nets that the database already holds.

==================== ======== ==================================================
Figure               Estimate Basis
==================== ======== ==================================================
cells_added          85       79 cone cells, 4 scan flops, 2 repair cells
cells_removed        25       The old retirement mux of retire_handoff, as far
                              as nothing else reads it
cells_moved          0        Every start cell is LOCKED in legalization
nets_rerouted        280      83 new nets, 98 cone inputs, about 25 nets of
                              removed cells, 5 scan and clock nets, and about
                              30% more for neighbours that the router moves,
                              as seen in a trial that copied the unchanged
                              cones of retire_handoff (105 nets touched, 135
                              counted by the frozen check)
==================== ======== ==================================================

The goals of the ECO's sign-off configuration are twice these figures:
cells_added at most 170 and nets_rerouted at most 560, with cells_moved at 0.

2 Runs
======

The ECO stage runs on a copy of release 1.0's final database (run R09's
layout, rebuilt equal to R08) and takes about ten seconds. Two layouts were
signed off in full, each with the locked limits beside the checkout.

======= ============================================== =====================================
Run     Change                                         Result
======= ============================================== =====================================
R10a    Cones of the 4 added and the 2 retire_handoff  SIGNOFF FAIL, 28 passed, equiv
        registers copied                               failed on retire_camera[0] and [1]
R10     The cones of retire_camera[0] and [1] copied   SIGNOFF PASS, 29 passed, recorded
        as well                                        in runs/signoff.csv
======= ============================================== =====================================

In R10a the equiv check reported that two registers of the ECO netlist
differ from the resynthesized netlist.

::

    FAIL  equiv   5 of 6 items passed
          fail registers: 2 of 12278 registers' next states differ from the
          synthesised netlist: u_scheduler.retire_camera[0], u_scheduler.retire_camera[1]

retire_camera takes slot_camera of the picked slot, and the new mask select
reads the same slot. The slot arrays hold 14 entries and retire_pick has
four bits, so slots 14 and 15 do not exist, and the two syntheses decode them
differently. The rtl check, which takes the RTL's unknown values as free,
passed. The cones of retire_camera were copied too, which added 3 cells,
since most of the mux is shared with the mask select, and swept 14 more old
cells. A trial ECO with that change in a scratch folder passed the equiv
check (12,278 of 12,278 registers) before R10 was built.

3 How the cones were found
==========================

eco/handoff_mask/cones.py reads the release's synthesized netlist and the
netlist of the patched RTL, both with their registers under their RTL
names. The registers that only the new netlist holds are the added ones
(u_request_ingress.cfg_handoff_off[0] to [3]). The changed ones are named
in eco/handoff_mask/eco.mk, because synthesis restructured the logic far
from the change: 7,155 registers have D-input cones of another structure,
drive strengths and thresholds aside, so a structural comparison cannot
find them. The equiv check of the sign-off proves that no other register
changed. For each named register the script walks back from its D pin
through logic cells to register, macro and clock gate outputs and ports. A
net whose cone has the same structure as a net of the old netlist that the
release's final DEF still holds ends the walk too, and the database net is
used. In R10 this gave 82 cells, 100 cone inputs (86 register outputs and
14 database nets) and no port.

4 Result
========

The ECO's figures are listed below beside the estimate and release 1.0.

======================== ============ ============ ================== =========
Figure                   Estimate     Goal         R10                R08
======================== ============ ============ ================== =========
cells_added              85           170          86                 n/a
cells_removed            25           n/a          28                 n/a
cells_resized            n/a          n/a          0                  n/a
cells_moved              0            0            0                  n/a
nets_rerouted            280          560          301                n/a
Setup slack, SS          n/a          0            +40.2 ps           +40.3 ps
Hold slack, FF           n/a          0            +5.9 ps            +5.9 ps
Setup slack, shift, SS   n/a          0            +3,622.7 ps        +3,624.8 ps
Placed cells             n/a          n/a          52,124             52,066
Synthesized cells        n/a          150,000      42,526             42,274
Power at TT              n/a          n/a          69.03 mW           69.02 mW
Static IR drop, VDD      n/a          3%           1.49%              1.49%
======================== ============ ============ ================== =========

The 86 added cells are 82 copied gates and the four scan flops. No repair
cell was needed: the ECO stage's own timing after routing equals the
release's (setup +26.9 ps at SS, hold +6.1 ps at FF on its own extraction),
and no path through the new cells is the worst at any corner. The four
flops sit on clknet_leaf_1__13199_, the u_global_gate leaf of
cfg_threshold[5], and lie in chain 2 between cfg_threshold[3] and
cfg_threshold[5], which grows from 703 to 707 flops with its parity kept.
Fillers were cleared within 6 um of the new cells (7,852 of them) and
inserted again, and the new cells were legalized at most 2.9 um from their
targets.

The frozen check's lines of R10 are listed below.

::

    pass ports, pins, pin_order, outline: 0 changes
    pass placement: 0 changes
    pass clock_tree: 0 changes
    pass layer/M8, layer/V8, layer/M9, layer/V7: 0 changes
    pass listed: 0 frozen.except names that match no change
    figures: cells_added 86, cells_removed 28, cells_resized 0,
             cells_moved 0, nets_rerouted 301

The ECO stage destroyed and rerouted the wires of 213 nets whose pins
changed. The frozen check counts 301, so the detailed router also moved 88
neighbouring nets while it cleared its own spacing markers. That misses the
aim that only touched nets are rerouted. The held-net method of the
sign-off command's ECO notes (every other net made special before routing)
was not tried. The estimate counted such neighbours, and the goal holds.

5 Checks
========

The project checks passed on the ECO layout (make eco-checks): scan flush
of all 20 chains (core chains of 702 to 707 flops), the four-state reset
check with cfg_handoff_off required known after each reset (0 unknown
control and register samples on the RTL, the synthesized and the routed
netlist), utilization 59.0% after routing, SLVT share 8.6% (4,491 of
52,124 cells) and slot displacement 98.0% of 1,102 within two rows, equal
to release 1.0, since no slot register moved. The reset check fails on a
patched RTL whose cfg_handoff_off keeps its value through reset (87
unknown register samples, tests/cases/checks/reset_handoff_off).

make eco-views-check read release 1.1's views back: setup +40.24 ps at SS
and hold +5.94 ps at FF in func mode, shift setup +3,622.81 ps, and the
LEF's 1,403 pins equal to release 1.0's.

The DRC check ran on 68 of the die's 336 windows in R10. Two more runs of
the drc check with --seed 2 and 3 on the same GDS also passed (0
violations). scripts/drc_windows.py names each window by its cell in the
21 x 16 grid of the die, and counts 133 distinct windows in the three runs
(68, then 40 and 25 not seen before), so 203 windows were never checked.

Mutants with the default draw: 27 of 30 and 18 of 20 caught on the patched
design, with the five survivors of release 1.0. With --seed 2, both release
1.0 and release 1.1 catch 26 of 30 and 18 of 20, and leave the same six
survivors listed below. No mutant of either draw fell in the new mask logic.

============ ======================================================================
Mutant       Change
============ ======================================================================
5 (all)      u_request_ingress.cfg_turn[8] stuck at 0
7 (all)      u_core_reset_sync.rst_n stuck at 1 in the reset of u_grid_interp.s1_valid
15 (all)     win_wr_valid stuck at 0 in '!win_wr_valid' of u_fill_ingress.emit_row
22 (all)     bit 3 of 'upd2_offset + cfg_turn' stuck at 0 (u_scheduler.upd3_offset_up)
105 (ctrl)   'pend_age[b][e] != 127' inverted (u_window_gather.pend_age)
108 (ctrl)   bit 4 of 'pend_age[b][e] + 1' inverted (u_window_gather.pend_age)
============ ======================================================================

After release run R11, the ECO's bench gained two tests for these
survivors, in its testbench patch. Case seam runs the ring with a turn of
101 units (bit 8 set) and puts band edges exactly on the converged offsets
one turn above a negative difference, which catches mutants 5 and 22. A
second pass of the lastword phase leaves the last bank 3 word in entry 1,
which catches mutant 105. Run R12 (groups lock, design, bench, coverage
and mutants of the ECO configuration, on the commit after R11) then gave
28 of 30 and 19 of 20 with seed 2, and 27 of 30 and 18 of 20 with the
default draw, whose five survivors are those of release 1.0. Coverage
stayed at 100% of lines and 99.6% of branches. Three survivors of the
second draw stay, because no test at the ports can catch them.

============ ======================================================================
Mutant       Reason it survives
============ ======================================================================
7            s0_valid is reset, so s1_valid loads 0 at the second edge of any
             reset of the specified four cycles, and only a shorter reset shows it
15           The template unit needs at least 164 cycles after the last fill beat
             before the slot's first sample (971 fills in the 12 runs), and the
             last window word lands within 139 cycles without the wait
108          The stall comes after 47 waiting cycles instead of 63, which moves
             one stall cycle beyond the spacing bound, where stalls are allowed,
             and changes no record
============ ======================================================================

Release 1.0's bench is unchanged, so its second draw keeps the six
survivors of the first table. Those tests were not run in the release
run R11, which used the bench of commit 7adc5e9.

6 Picture
=========

runs/layout_release11.png is the routed layout of release 1.1, drawn by
make final_picture on the ECO's build folder of run R10 and scaled to half
size. The ECO's cells lie below the macro band, between x = 35 and 184 um
and y = 30 and 52 um, near the registers they join, and cannot be
told apart at this scale.
