# =============================================================================
# eco.tcl
# Repair of the routed design on extracted parasitics
# =============================================================================
# The routed stage's SPEF is read for each corner, or, if ECO_SPEF_DIR names
# a sign-off run's parasitics folder, its SS.spef and FF.spef. Extraction
# drops the router's patches, so it only follows the final write.

set ::clock_tree_built 1
set stage_input   [file join $::env(FLOW_BUILD) 9_route.odb]
set stage_corners {slow fast}
source flow/open.tcl

set block   [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

foreach corner $stage_corners {
    if {[info exists ::env(ECO_SPEF_DIR)]} {
        read_spef -corner $corner \
            [file join $::env(ECO_SPEF_DIR) [dict get $signoff_corner_names $corner].spef]
    } else {
        read_spef -corner $corner [file join $build_dir 9_route.spef]
    }
}

proc limit_violations {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [regexp -all -line {VIOLATED} $text]
}

# ---- Before -----------------------------------------------------------------

# Slack under the stage's margins counts as a miss
report_stage 10_eco_before
set setup_miss [expr {[corner_slack [lindex $stage_corners 0] max] < $eco_setup_margin}]
set hold_miss 0
foreach corner $stage_corners {
    if {[corner_slack $corner min] < $eco_hold_margin} { set hold_miss 1 }
}
set limit_misses [limit_violations]
puts "10_eco: setup miss $setup_miss, hold miss $hold_miss, $limit_misses limit violations"

# ---- Repair -----------------------------------------------------------------

if {$setup_miss || $hold_miss || $limit_misses} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    repair_design -max_utilization $max_utilization
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
        -max_buffer_percent $hold_buffer_percent
    repair_design -max_utilization $max_utilization
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
        -max_buffer_percent $hold_buffer_percent
    set_dont_use $hold_cells

    # Only new and resized cells may move, so the router keeps the rest
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    # Wires of nets whose pins were added, resized or moved are routed anew
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    puts "10_eco: $touched nets to route again"
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc [file join $reports 10_eco_drc.rpt] -verbose 1
    check_antennas -report_file [file join $reports 10_eco_antenna.rpt]
}

# ---- Save -------------------------------------------------------------------

write_db  [file join $build_dir 10_eco.odb]
write_def [file join $build_dir 10_eco.def]

# The timer takes extracted parasitics through SPEF
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 10_eco.spef]
foreach corner $stage_corners {
    read_spef -corner $corner [file join $build_dir 10_eco.spef]
}
report_stage 10_eco

set faults [design_faults]
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the final design"
}
