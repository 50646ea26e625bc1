# =============================================================================
# settings_spares.tcl
# Layout settings of release 1.3, the grade with spares
# =============================================================================
# Sourced at the end of flow/settings.tcl. The grade's settings come first,
# and each value below that differs from them gives the run of release 1.3's
# record that it rests on, or the plan section that sets it.

source flow/settings_1200.tcl

# ---- Design -----------------------------------------------------------------

# The flow times the two modes that sign-off times, each from its own
# constraints, in place of one set with the test controls left free. The
# SRAM check derates are read after the mode's own files (plan 12.6).
set flow_main_mode      func
set flow_modes {
    func  {constraints/kokkola_klt_1200.sdc constraints/kokkola_klt_func.sdc
           constraints/kokkola_klt_sram_checks.sdc}
    shift {constraints/kokkola_klt_shift.sdc constraints/kokkola_klt_sram_checks.sdc}
}

# ---- Placement --------------------------------------------------------------

# Spare cells, placed in clusters after global placement (plan 12.2). Each
# cluster holds this mix of masters and counts, and one tie cell of each
# kind for its inputs. The flops are scan flops on the core_clk tree and the
# chains. Run R18a let repair resize three of them, so all spares are held.
set spare_prefix        spare_
set spare_mix {
    SDFHx1_ASAP7_75t_L     2
    INVx1_ASAP7_75t_L      2
    INVx4_ASAP7_75t_L      1
    BUFx4_ASAP7_75t_L      1
    NAND2x1_ASAP7_75t_L    1
    NOR2x1_ASAP7_75t_L     1
    AND2x2_ASAP7_75t_L     1
    OR2x2_ASAP7_75t_L      1
    XOR2x2_ASAP7_75t_L     1
    AO21x1_ASAP7_75t_L     1
    OA21x2_ASAP7_75t_L     1
    AO22x1_ASAP7_75t_L     1
    OAI22x1_ASAP7_75t_L    1
    AO32x1_ASAP7_75t_L     1
    OA332x1_ASAP7_75t_L    1
    AO221x1_ASAP7_75t_L    1
    HB1xp67_ASAP7_75t_L    1
}
set spare_tie_low       TIELOx1_ASAP7_75t_L
set spare_tie_high      TIEHIx1_ASAP7_75t_L

# Cluster grid in um over the core, first point half a pitch in. A point
# within spare_macro_keepout of a macro, or whose cluster would touch a
# slot register (run R18d), moves to the nearest free point, or is dropped
# if that lies more than half a pitch away.
set spare_pitch         {25.4 25.92}
set spare_macro_keepout 3.0

# Every register lies within this distance (um) of a full cluster's centre,
# and spares make up this share (%) of the placed cells.
set spare_reach         25.0
set spare_share_range   {1.0 2.0}

# ---- Clock trees ------------------------------------------------------------

# The window banks' address hold is mended at each bank's own pins, ahead of
# the general hold repair, so that the delay cells stay off the segment that
# the four banks share (plan 12.6).
set sram_hold_pins      {u_window_gather.u_wb*.u_macro/addr_in*}

# ---- Routing ----------------------------------------------------------------

# With the flow timing each mode as sign-off does, the test_mode paths that
# set the grade's floor at -40 ps are no longer timed at 833 ps, so the
# floor goes back to release 1.0's.
set route_slack_floor   -20
