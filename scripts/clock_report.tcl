# =============================================================================
# clock_report.tcl
# Clock insertion delay and skew by register group
# =============================================================================
# CLOCK_DESIGN names a saved .odb (default 7_cts.odb in FLOW_BUILD) and
# CLOCK_REPORT the table to write. A routed design is extracted, a placed
# one estimated. Latency is the midpoint of the early and late arrival of
# the rising edge, as the port budgets use it.

source flow/settings.tcl
set_thread_count $thread_count

set build_dir $::env(FLOW_BUILD)
set design [expr {[info exists ::env(CLOCK_DESIGN)] ? $::env(CLOCK_DESIGN)
                  : [file join $build_dir 7_cts.odb]}]
set corners {slow typical fast}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs_by_name $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $design
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The timer takes extracted parasitics through SPEF
if {$routed} {
    set spef [file join $build_dir reports clock_report.spef]
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}
sta::worst_slack -max
sta::worst_slack -min

# ---- Register groups --------------------------------------------------------

# Registers on port paths: reached from a data input or reaching an output
# without another register between. Clocks, resets and test controls are
# left out, since they reach every register.
set skipped [concat $reset_ports $test_control_ports]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_name $source]
    }
}
set port_registers [dict create]
foreach port [all_inputs] {
    if {[get_name $port] in $skipped} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set port_registers [get_name [$pin instance]] 1
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set port_registers [get_name [$pin instance]] 1
    }
}

proc fed_by {pattern} {
    set found [dict create]
    foreach port [get_ports $pattern] {
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {[$pin is_top_level_port]} continue
            dict set found [get_name [$pin instance]] 1
        }
    }
    return $found
}
proc feeding {pattern} {
    set found [dict create]
    foreach port [get_ports $pattern] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[$pin is_top_level_port]} continue
            dict set found [get_name [$pin instance]] 1
        }
    }
    return $found
}
set pixel_first  [fed_by  [list "${pixel_bus_in}*" $pixel_valid_in]]
set pixel_second [feeding [list "${pixel_bus_out}*" $pixel_valid_out]]

proc group_of {cell} {
    set name [get_name $cell]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return "SRAM pins" }
    if {[dict exists $::pixel_first $name]} { return "pixel bus stage 1" }
    if {[dict exists $::pixel_second $name]} { return "pixel bus stage 2" }
    if {[dict exists $::port_registers $name]} { return "port registers" }
    return "other flops"
}

# ---- Latencies --------------------------------------------------------------

set rows {}
foreach clock [all_clocks] {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach corner $corners {
        set groups [dict create]
        set everything {}
        foreach pin $pins {
            set value [pin_latency $pin $clock $corner]
            if {$value eq ""} continue
            dict lappend groups [group_of [$pin instance]] $value
            if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend everything $value }
        }
        set mean [expr {[tcl::mathop::+ {*}$everything] / max([llength $everything], 1)}]
        dict set groups "all registers" $everything
        dict for {group values} $groups {
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set off  [tcl::mathfunc::max [expr {abs($low - $mean)}] [expr {abs($high - $mean)}]]
            lappend rows [format "%-8s  %-8s  %-18s %6d  %7.1f  %7.1f  %7.1f  %6.1f  %7.1f" \
                [get_name $clock] $corner $group [llength $values] $low \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high \
                [expr {$high - $low}] $off]
        }
    }
}

# ---- SRAM clock pins ----------------------------------------------------------

# Each SRAM's clock pin against the mean of the clock's registers: a negative
# lead means the SRAM is clocked after them
set sram_rows {}
foreach clock [all_clocks] {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach corner $corners {
        set everything {}
        set srams {}
        foreach pin $pins {
            set value [pin_latency $pin $clock $corner]
            if {$value eq ""} continue
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend srams [list [get_full_name $pin] $value]
            } else {
                lappend everything $value
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$everything] / max([llength $everything], 1)}]
        foreach entry [lsort -index 0 $srams] {
            lassign $entry name value
            lappend sram_rows [format "%-8s  %-8s  %-40s %7.1f  %7.1f" [get_name $clock] $corner $name \
                $value [expr {$mean - $value}]]
        }
    }
}

set header [format "%-8s  %-8s  %-18s %6s  %7s  %7s  %7s  %6s  %7s" \
    clock corner group pins min mean max skew "off mean"]
set sram_header [format "%-8s  %-8s  %-40s %7s  %7s" clock corner "SRAM clock pin" latency lead]
set text [join [concat [list "Clock latency in ps (midpoint of early and late), skew within the group," \
    "and the largest distance from the mean of all registers of the clock" "" $header] $rows \
    [list "" "SRAM clock pins, latency and lead on the registers' mean in ps" "" $sram_header] $sram_rows] \n]
puts $text
if {[info exists ::env(CLOCK_REPORT)]} {
    set file [open $::env(CLOCK_REPORT) w]
    puts $file $text
    close $file
}
