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
