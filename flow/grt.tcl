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
    -max_buffer_percent $hold_buffer_percent {*}$hold_tool_options
repair_design -max_utilization $max_utilization
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent {*}$hold_tool_options
set_dont_use $hold_cells

# With spare_enable_driver set, each buffer that drives the spare flops'
# scan enables takes that master. Repair leaves one small buffer on a row of
# clusters, whose held flops it does not size.
if {[info exists spare_enable_driver]} {
    set sized 0
    set master [[ord::get_db] findMaster $spare_enable_driver]
    set drivers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${spare_prefix}* [$inst getName]]} continue
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
        foreach iterm [[$enable getNet] getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [$iterm getInst] 1 }
        }
    }
    foreach driver [dict keys $drivers] {
        if {[string match BUF* [[$driver getMaster] getName]] && [$driver getMaster] ne $master} {
            $driver swapMaster $master
            incr sized
        }
    }
    puts "8_grt: $sized drivers of spare scan enables sized to $spare_enable_driver"
}

# With scan_enable_slew_margin set, the scan enable tree is repaired once
# more with the case analysis taken off its port in every mode. Each mode
# holds scan_en constant, so the repairs above leave its tree untimed,
# where sign-off reads its slews (run R34a).
if {[info exists scan_enable_slew_margin]} {
    foreach mode [dict keys $flow_modes] {
        set_mode $mode
        unset_case_analysis [get_ports $scan_enable_port]
    }
    set_mode $flow_main_mode
    repair_design -max_utilization $max_utilization -slew_margin $scan_enable_slew_margin
    source flow/constraints.tcl
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement

# ---- Report -----------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 8_grt

write_db  [file join $build_dir 8_grt.odb]
write_def [file join $build_dir 8_grt.def]
