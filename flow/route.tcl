# =============================================================================
# route.tcl
# Fill, detailed route, antennas and routed timing
# =============================================================================

set ::clock_tree_built 1
set stage_input   [file join $::env(FLOW_BUILD) 8_grt.odb]
set stage_corners {slow fast}
source flow/open.tcl

set reports [file join $build_dir reports]
file mkdir $reports

# ---- Fill -------------------------------------------------------------------

# Decap and filler cells go in before the router, which then sees their
# first-metal shapes instead of landing on them afterwards.
filler_placement $fill_cells
global_connect
check_placement

# ---- Global route and its timing --------------------------------------------

# Detailed routing is the longest step, so it starts only on a design that
# routes without overflow and nearly meets timing on the global routes.
global_route
estimate_parasitics -global_routing
set setup [corner_worst [lindex $stage_corners 0] max]
set hold  [tcl::mathfunc::min {*}[lmap corner $stage_corners {corner_worst $corner min}]]
puts [format "9_route global routes: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
if {$setup < $route_slack_floor || $hold < $route_slack_floor} {
    error "timing too far off for detailed routing, floor $route_slack_floor ps"
}

# ---- Antennas ---------------------------------------------------------------

repair_antennas -jumper_only -ratio_margin $antenna_margin

# ---- Detailed route ---------------------------------------------------------

detailed_route -output_drc [file join $reports 9_route_drc.rpt] -verbose 1
check_antennas -report_file [file join $reports 9_route_antenna.rpt]

# ---- Save -------------------------------------------------------------------

write_db  [file join $build_dir 9_route.odb]
write_def [file join $build_dir 9_route.def]

# ---- Routed timing ----------------------------------------------------------

# Extraction drops the router's patches, so it follows the write. The timer
# takes the parasitics through SPEF, for each corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 9_route.spef]
foreach corner $stage_corners {
    read_corner_spef $corner [file join $build_dir 9_route.spef]
}
report_stage 9_route
