# =============================================================================
# constraints.tcl
# Flow constraints, wire values and barred cells
# =============================================================================

# A name in the SDC that matches nothing must stop the flow, not just warn
utl::teeStringBegin
if {[info exists flow_use_modes] && $flow_use_modes} {
    dict for {mode files} $flow_modes {
        foreach file $files {
            read_sdc -mode $mode $file
        }
    }
} else {
    read_sdc $flow_sdc
}
set sdc_misses [regexp -all -inline -line {^.*not found.*$} [utl::teeStringEnd]]
if {[llength $sdc_misses]} {
    error "[llength $sdc_misses] SDC names match nothing: [join $sdc_misses {; }]"
}

# Scenes by mode and corner: the main mode's take the corners' names
if {[info exists flow_use_modes] && $flow_use_modes} {
    set scene_names [lmap scene [sta::scenes] {$scene name}]
    foreach mode [dict keys $flow_modes] {
        foreach corner $stage_corners {
            set name [expr {$mode eq $flow_main_mode ? $corner : "${mode}_$corner"}]
            if {$name in $scene_names} continue
            define_scene $name -mode $mode -liberty [dict get $corner_libs_by_name $corner]
        }
    }
}

# Behind a built tree the clocks are propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[info exists flow_use_modes] && $flow_use_modes} {
        foreach mode [lreverse [dict keys $flow_modes]] {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    } else {
        set_propagated_clock [all_clocks]
    }
}
if {[info exists flow_use_modes] && $flow_use_modes} {
    set_mode $flow_main_mode
}

source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer M5

set_dont_use $repair_dont_use
