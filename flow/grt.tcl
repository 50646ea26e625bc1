# =============================================================================
# grt.tcl
# Global route, congestion and repair on routed estimates
# =============================================================================

set ::clock_tree_built 1
set stage_input   [file join $::env(FLOW_BUILD) 7_cts.odb]
set stage_corners {slow fast}
source flow/open.tcl

set reports [file join $build_dir reports]
file mkdir $reports

# ---- Global route -----------------------------------------------------------

set congestion [file join $reports congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion -verbose
set overflow 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "8_grt overflow: $overflow congested places"
if {$overflow} {
    write_db [file join $build_dir 8_grt_failed.odb]
    error "global route leaves $overflow congested places, see $congestion"
}

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 8_grt_routed

global_route -start_incremental
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $max_utilization

# The delay cells are weak, and where the rows are full they can end up
# apart from their loads. The limits are repaired after them, and hold
# once more after that.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent
repair_design -max_utilization $max_utilization
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement

# ---- Report -----------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 8_grt

write_db  [file join $build_dir 8_grt.odb]
write_def [file join $build_dir 8_grt.def]
