# =============================================================================
# constraints.tcl
# Flow constraints, wire values and barred cells
# =============================================================================

# A name in the SDC that matches nothing must stop the flow, not just warn
utl::teeStringBegin
read_sdc $flow_sdc
set sdc_misses [regexp -all -inline -line {^.*not found.*$} [utl::teeStringEnd]]
if {[llength $sdc_misses]} {
    error "[llength $sdc_misses] SDC names match nothing: [join $sdc_misses {; }]"
}

# Behind a built tree the clocks are propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer M5

set_dont_use $repair_dont_use
