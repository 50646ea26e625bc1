# =============================================================================
# reports.tcl
# Timing and area summaries used by every stage
# =============================================================================

# Worst slack in ps of each corner loaded, setup or hold
proc corner_slack {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        }
    }
    return [sta::worst_slack -$side]
}

# Scenes of a corner: with modes, the main mode's scene and each other
# mode's scene of that corner
proc corner_scenes {corner} {
    if {![info exists ::flow_use_modes] || !$::flow_use_modes} {
        return [list $corner]
    }
    set names {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {$name eq $corner || [string match *_$corner $name]} {
            lappend names $name
        }
    }
    return $names
}

# Worst slack in ps over a corner's scenes
proc corner_worst {corner side} {
    return [tcl::mathfunc::min {*}[lmap scene [corner_scenes $corner] {corner_slack $scene $side}]]
}

# A corner's parasitics, for each of its scenes
proc read_corner_spef {corner spef} {
    foreach scene [corner_scenes $corner] {
        read_spef -corner $scene $spef
    }
}

# Clock latency in ps at a pin, midway between early and late arrival of
# the rising edge, or nothing where the clock does not reach it
proc pin_latency {pin clock corner} {
    set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene $corner] : {}}]
    sta::with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Spare flops are held to their master by dont_touch, except where the tree
# builder and the chain order must reconnect them
proc hold_spare_flops {held} {
    if {![info exists ::spare_mix]} {
        return 0
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]] &&
            [string match "${::scan_swap_to}x*" [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $held
            incr count
        }
    }
    return $count
}

proc slvt_share {} {
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
    }
    return [list $fast $cells [expr {100.0 * $fast / max($cells, 1)}]]
}

# Reports of the stage under reports/, and one summary line in the log
proc report_stage {stage} {
    set reports [file join $::build_dir reports]
    file mkdir $reports
    set corners $::stage_corners
    set setup_corner [lindex $corners 0]
    set hold_corner  [lindex $corners end]
    set setup_scene {}
    set hold_scene  {}
    if {[llength $corners] > 1} {
        set setup_scene [list -corner $setup_corner]
        set hold_scene  [list -corner $hold_corner]
    }

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 {*}$setup_scene \
        > [file join $reports ${stage}_setup.rpt]
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 {*}$hold_scene \
        > [file join $reports ${stage}_hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $reports ${stage}_limits.rpt]

    set setup [corner_slack $setup_corner max]
    set tns   [sta::total_negative_slack -max]
    set hold  {}
    foreach corner $corners {
        foreach scene [corner_scenes $corner] {
            lappend hold [format "%s %.1f" $scene [corner_slack $scene min]]
        }
    }
    lassign [slvt_share] fast cells share
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "%s timing: setup WNS %.1f ps, TNS %.1f ps (%s), hold WNS %s ps" \
        $stage $setup $tns $setup_corner [join $hold ", "]]
    puts [format "%s area: %d cells, SLVT %d (%.1f%%), utilization %.1f%%" \
        $stage $cells $fast $share [expr {100.0 * $area / $core_area}]]
}

# Faults that must stop the flow at its end too: endpoints left untimed
# and supply pins off their nets
proc design_faults {} {
    set faults {}
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
    set findings [string trim [utl::teeStringEnd]]
    if {$findings ne ""} {
        lappend faults "check_setup: [lindex [split $findings \n] 0]"
    }

    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        lappend faults "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 2]"
    }
    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "supply $net: $message"
        }
    }
    return $faults
}
