# =============================================================================
# open.tcl
# Opening a saved stage with its libraries
# =============================================================================
# Sourced at the start of every stage after the floorplan, with stage_input
# naming the database to read, and stage_corners and stage_sdc, if set, the
# corners to load and the constraints in place of the flow's.

source flow/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
if {[info exists stage_sdc]} {
    set flow_sdc $stage_sdc
}
set flow_use_modes [expr {[info exists flow_modes] && ![info exists stage_sdc]}]
set build_dir $::env(FLOW_BUILD)
set_thread_count $thread_count

if {![info exists stage_corners]} {
    set stage_corners {slow}
}
if {$flow_use_modes} {
    # Scenes come from the modes, in flow/constraints.tcl
    set libs_read {}
    foreach corner $stage_corners {
        foreach lib [dict get $corner_libs_by_name $corner] {
            if {$lib in $libs_read} continue
            read_liberty $lib
            lappend libs_read $lib
        }
    }
} elseif {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib [dict get $corner_libs_by_name $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [dict get $corner_libs_by_name $stage_corners] {
        read_liberty $lib
    }
}
read_db $stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/constraints.tcl
source flow/reports.tcl
