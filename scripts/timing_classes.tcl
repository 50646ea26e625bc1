# =============================================================================
# timing_classes.tcl
# Setup or hold misses by endpoint class
# =============================================================================
# CLASS_DESIGN names a saved .odb and CLASS_REPORT the report to write.
# CLASS_SPEF, if set, gives its parasitics; a routed design without it is
# extracted, a placed one estimated. CLASS_PERIOD, if set, overrides the
# core clock period in ps. CLASS_SDC_EXTRA, if set, lists constraint files
# read after the functional ones. CLASS_CORNER is slow (setup, the default)
# or fast (hold). Only that corner is loaded, as sign-off loads one corner
# at a time.

source flow/settings.tcl
if {[info exists ::env(CLASS_PERIOD)]} {
    set ::grade_core_period $::env(CLASS_PERIOD)
}
set_thread_count $thread_count

set corner slow
if {[info exists ::env(CLASS_CORNER)]} {
    set corner $::env(CLASS_CORNER)
}
set corner_checks {slow {setup max} fast {hold min}}
if {![dict exists $corner_checks $corner]} {
    error "timing_classes: CLASS_CORNER is slow or fast, not '$corner'"
}
lassign [dict get $corner_checks $corner] check path_delay

foreach lib [dict get $corner_libs_by_name $corner] {
    read_liberty $lib
}
read_db $::env(CLASS_DESIGN)
set ::clock_tree_built 1
set flow_sdc constraints/kokkola_klt_func.sdc
source flow/constraints.tcl

# ---- Extra constraints ------------------------------------------------------

# A name that matches nothing stops the run, as in the flow's own constraints
set extra_sdc {}
if {[info exists ::env(CLASS_SDC_EXTRA)]} {
    set extra_sdc $::env(CLASS_SDC_EXTRA)
}
foreach sdc $extra_sdc {
    if {![file isfile $sdc]} {
        error "timing_classes: no SDC $sdc"
    }
    utl::teeStringBegin
    read_sdc $sdc
    set sdc_misses [regexp -all -inline -line {^.*not found.*$} [utl::teeStringEnd]]
    if {[llength $sdc_misses]} {
        error "$sdc: [llength $sdc_misses] names match nothing: [join $sdc_misses {; }]"
    }
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} elseif {$routed} {
    set spef [file rootname $::env(CLASS_REPORT)].spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
} elseif {[$block getGCellGrid] ne "NULL"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ---- Classes ----------------------------------------------------------------

set datapath_units {u_sample_gen u_grid_interp u_window_gather u_template_unit
                    u_residual_accum u_translation_update}

# Class of a path from its start and end pin names
proc path_class {start end} {
    global datapath_units
    set start_inst [odb_inst $start]
    set end_inst [odb_inst $end]
    if {$start_inst eq "" || $end_inst eq ""} {
        return ports
    }
    set start_master [[$start_inst getMaster] getName]
    set end_master [[$end_inst getMaster] getName]
    if {[string match fakeram* $start_master]} {
        return sram_read
    }
    if {[string match fakeram* $end_master]} {
        return sram_input
    }
    if {[string match ICG* $end_master]} {
        return clock_gate
    }
    foreach unit $datapath_units {
        if {[string match "$unit.*" [$end_inst getName]]} {
            return datapath
        }
    }
    return other
}

# The database instance of a pin name, or nothing for a port
proc odb_inst {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        return ""
    }
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    return [expr {$inst eq "NULL" ? "" : $inst}]
}

# ---- Endpoints --------------------------------------------------------------

# Every endpoint's worst path, so that a class without misses still shows
# its margin
set classes {sram_read sram_input datapath clock_gate ports other}
foreach class $classes {
    dict set count $class 0
    dict set total $class 0.0
    dict set worst $class ""
    dict set worst_end $class ""
}

set by_unit [dict create]
set ends [find_timing_paths -path_delay $path_delay -slack_max 1e9 -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    if {$slack < 0} {
        dict incr count $class
        dict set total $class [expr {[dict get $total $class] + $slack}]
        set unit [lindex [split $end .] 0]
        if {[string first / $unit] >= 0} {
            set unit top
        }
        dict incr by_unit $unit
    }
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set worst_end $class $end
        dict set worst_start $class $start
    }
}

# ---- Worst path of each class -----------------------------------------------

# Splits a reported path into cell delay, wire delay, macro access and
# clock skew. With input pins in the report, a row at an input pin carries
# the wire delay into it and a row at an output pin the cell delay. For
# setup, skew is the launch clock's latency less the capture clock's, less
# the reconvergence credit, so a positive skew costs setup. For hold the
# capture edge is the launch edge and the sign turns, so a positive skew
# costs hold.
proc path_shares {start end} {
    global path_delay
    sta::with_output_to_variable text {
        report_checks -path_delay $path_delay -from $start -to $end -format full_clock_expanded \
            -fields {input_pins} -digits 2
    }
    set period [expr {[get_property [get_clocks core_clk] period]}]
    set edge [expr {$path_delay eq "max" ? $period : 0.0}]
    set end_inst [file dirname $end]
    set cell 0.0
    set wire 0.0
    set macro 0.0
    set launch 0.0
    set capture $edge
    set credit 0.0
    set side launch
    set data 0
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} {
            set side capture
            continue
        }
        if {$side eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> incr]} {
            set credit $incr
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> incr time pin master]} {
            continue
        }
        if {$side eq "capture"} {
            if {[file dirname $pin] eq $end_inst} {
                set capture $time
            }
            continue
        }
        # The path starts at the register's or macro's output, so the clock
        # reaches it one arc earlier
        if {!$data} {
            if {$pin eq $start} {
                set data 1
                set launch [expr {$time - $incr}]
                if {[string match fakeram* $master]} {
                    set macro [expr {$macro + $incr}]
                } else {
                    set cell [expr {$cell + $incr}]
                }
            }
            continue
        }
        set direction [sta::pin_direction [sta::find_pin $pin]]
        if {[string match fakeram* $master] && $direction eq "output"} {
            set macro [expr {$macro + $incr}]
        } elseif {$direction eq "input"} {
            set wire [expr {$wire + $incr}]
        } else {
            set cell [expr {$cell + $incr}]
        }
    }
    set skew [expr {$launch - ($capture - $edge) - $credit}]
    if {$path_delay eq "min"} {
        set skew [expr {-$skew}]
    }
    if {[string first / $start] < 0} {
        set skew 0.0
    }
    return [list $cell $wire $macro $skew]
}

# ---- Report -----------------------------------------------------------------

set report [open $::env(CLASS_REPORT) w]
set period [get_property [get_clocks core_clk] period]
puts $report "design $::env(CLASS_DESIGN)"
set corner_note [dict get {slow "slow corner" fast "fast corner, hold"} $corner]
puts $report "core_clk period [format %.0f $period] ps, $corner_note, [expr {$routed ? "routed" : "placed"}]"
if {[llength $extra_sdc]} {
    puts $report "extra constraints: [join $extra_sdc { }]"
}
puts $report ""
puts $report [format "%-12s %8s %10s %12s   %8s %8s %8s %8s   %s" \
    class failing "worst ps" "TNS ps" "cell" "wire" "macro" "skew" "worst endpoint"]
set failing 0
foreach class $classes {
    set shares {- - - -}
    if {[dict get $worst_end $class] eq ""} {
        dict set worst $class 0.0
    } else {
        set shares [lmap value [path_shares [dict get $worst_start $class] [dict get $worst_end $class]] {format %.1f $value}]
    }
    puts $report [format "%-12s %8d %10.1f %12.1f   %8s %8s %8s %8s   %s" \
        $class [dict get $count $class] [dict get $worst $class] [dict get $total $class] \
        {*}$shares [dict get $worst_end $class]]
    incr failing [dict get $count $class]
}
puts $report ""
puts $report "failing endpoints by unit:"
foreach unit [lsort [dict keys $by_unit]] {
    puts $report [format "  %-24s %6d" $unit [dict get $by_unit $unit]]
}
puts $report ""
puts $report "cell, wire and macro: delay (ps) along the worst path's data side"
if {$check eq "setup"} {
    puts $report "skew: launch minus capture clock arrival (ps), less the reconvergence credit;"
    puts $report "positive costs setup, and a port path counts none"
} else {
    puts $report "skew: capture minus launch clock arrival (ps), less the reconvergence credit;"
    puts $report "positive costs hold, and a port path counts none"
}
puts $report ""
foreach class $classes {
    if {[dict get $worst_end $class] eq ""} continue
    puts $report "---- $class: worst path ----"
    sta::with_output_to_variable text {
        report_checks -path_delay $path_delay -to [dict get $worst_end $class] -fields {input_pins} -digits 1
    }
    puts $report $text
}
close $report
puts "timing_classes: $failing failing endpoints, report $::env(CLASS_REPORT)"
