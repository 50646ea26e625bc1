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
        read_corner_spef $corner \
            [file join $::env(ECO_SPEF_DIR) [dict get $signoff_corner_names $corner].spef]
    } else {
        read_corner_spef $corner [file join $build_dir 9_route.spef]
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
set setup_miss [expr {[corner_worst [lindex $stage_corners 0] max] < $eco_setup_margin}]
set hold_miss 0
foreach corner $stage_corners {
    if {[corner_worst $corner min] < $eco_hold_margin} { set hold_miss 1 }
}
set limit_misses [limit_violations]
puts "10_eco: setup miss $setup_miss, hold miss $hold_miss, $limit_misses limit violations"

# ---- Repair -----------------------------------------------------------------

# With eco_recover_power set, cells on paths with slack give it up for
# power, down to the ECO's setup margin, between setup and hold repair
set recover_power [expr {[info exists eco_recover_power] ? $eco_recover_power : 0}]

if {$setup_miss || $hold_miss || $limit_misses || $recover_power > 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    repair_design -max_utilization $max_utilization
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
    if {$recover_power > 0} {
        repair_timing -recover_power $recover_power -setup_margin $eco_setup_margin \
            -max_utilization $max_utilization
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
        -max_buffer_percent $hold_buffer_percent {*}$hold_tool_options
    repair_design -max_utilization $max_utilization
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
        -max_buffer_percent $hold_buffer_percent {*}$hold_tool_options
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

# ---- Threshold swap ---------------------------------------------------------

# With eco_vt_swap_margin set, LVT cells on setup paths under that margin at
# SS take their SLVT twins, which have the same footprint and pins, so no
# wire changes. Hold cells keep their threshold. Paths from the test
# controls are left out, because sign-off holds those constant in func mode.
# A round that takes hold at FF under the ECO's hold margin is taken back.
if {$eco_vt_swap_margin > 0} {
    extract_parasitics -ext_model_file $rcx_rules
    set swap_spef [file join $build_dir 10_eco_swap.spef]
    write_spef $swap_spef
    foreach corner $stage_corners {
        read_corner_spef $corner $swap_spef
    }
    set slow_corner [lindex $stage_corners 0]
    set fast_corner [lindex $stage_corners end]
    set swapped 0
    for {set round 1} {$round <= $eco_vt_swap_rounds} {incr round} {
        if {[lindex [slvt_share] 2] >= $eco_vt_swap_limit} break
        set swaps [dict create]
        foreach path_end [find_timing_paths -path_delay max -scenes $slow_corner \
                              -slack_max $eco_vt_swap_margin -group_path_count 20000 -endpoint_path_count 1] {
            if {[get_full_name [get_property $path_end startpoint]] in $test_control_ports} continue
            foreach point [get_property $path_end points] {
                set inst [get_cells -quiet -of_objects [get_property $point pin]]
                if {$inst eq ""} continue
                set master [get_property $inst ref_name]
                if {![string match *_ASAP7_75t_L $master] || [string match HB* $master]} continue
                dict set swaps [get_full_name $inst] [string range $master 0 end-1]SL
            }
        }
        if {![dict size $swaps]} break
        dict for {name master} $swaps {
            replace_cell $name $master
        }
        if {[corner_worst $fast_corner min] < $eco_hold_margin} {
            dict for {name master} $swaps {
                replace_cell $name [string range $master 0 end-2]L
            }
            puts "10_eco: threshold swap round $round taken back for hold"
            break
        }
        incr swapped [dict size $swaps]
        puts [format "10_eco: threshold swap round %d, %d cells, setup %.1f ps, hold %.1f ps" \
            $round [dict size $swaps] [corner_worst $slow_corner max] [corner_worst $fast_corner min]]
    }
    puts "10_eco: $swapped cells swapped to SLVT"
}

# ---- Save -------------------------------------------------------------------

write_db  [file join $build_dir 10_eco.odb]
write_def [file join $build_dir 10_eco.def]

# The timer takes extracted parasitics through SPEF
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 10_eco.spef]
foreach corner $stage_corners {
    read_corner_spef $corner [file join $build_dir 10_eco.spef]
}
report_stage 10_eco

set faults [design_faults]
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the final design"
}
