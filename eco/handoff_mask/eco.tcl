# =============================================================================
# eco.tcl
# Handoff mask ECO on the released database
# =============================================================================

set ::clock_tree_built 1
set stage_input   $::env(ECO_START)
set stage_corners {slow fast}
source flow/open.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports [file join $build_dir reports]
file mkdir $reports

source $::env(ECO_CONES)
set prefix      eco_handoff
set fill_window 6.0

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Nets whose pins change are routed again, and counted
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

global_route -start_incremental

# ---- Added registers --------------------------------------------------------

# Each takes the scan twin of its synthesized flop. D, CLK and the scan pins
# are joined below, once the cones exist and the flops have a place.
set added_insts {}
set new_nets [dict create]
foreach entry $eco_added {
    lassign $entry name master clock d_key
    set scan_master [$db findMaster [string map [list $scan_swap_from $scan_swap_to] $master]]
    if {$scan_master eq "NULL"} {
        error "no scan twin of $master for $name"
    }
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    set q_net [odb::dbNet_create $block "${prefix}_q_[llength $added_insts]"]
    connect $inst QN $q_net
    dict set new_nets [list added $name QN] $q_net
    lappend added_insts $inst
}

# ---- Cone copies ------------------------------------------------------------

proc key_net {key} {
    global new_nets block
    if {[dict exists $new_nets $key]} {
        return [dict get $new_nets $key]
    }
    lassign $key kind name pin
    switch $kind {
        net {
            set net [odb::dbNet_create $block $name]
        }
        existing {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the database"
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no net on port $name"
            }
            set net [$bterm getNet]
        }
        register - macro - clock_gate {
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "no net on $name/$pin"
            }
            set net [$iterm getNet]
        }
        default {
            error "unknown cone edge $key"
        }
    }
    dict set new_nets $key $net
    return $net
}

set cone_insts {}
foreach entry $eco_cells {
    lassign $entry name master source pins
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $master_object $name]
    foreach {pin key} $pins {
        connect $inst $pin [key_net $key]
    }
    lappend cone_insts $inst
}

# ---- Changed registers ------------------------------------------------------

set old_nets {}
foreach entry $eco_changed {
    lassign $entry name d_key
    set inst [find_inst $name]
    lappend old_nets [[$inst findITerm D] getNet]
    connect $inst D [key_net $d_key]
}
foreach entry $eco_added inst $added_insts {
    connect $inst D [key_net [lindex $entry 3]]
}

# ---- Dead gates -------------------------------------------------------------

# A logic cell whose outputs reach no input pin or port is removed, and its
# input nets are checked in turn.
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

set removed {}
set work $old_nets
while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL" || [load_count $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [is_register $driver] || [[$driver getMaster] getType] ne "CORE"
        || [regexp {^(ICG|TAP)} [[$driver getMaster] getName]]} continue
    set dead 1
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [load_count $pin_net]} { set dead 0 }
        if {[$iterm isInputSignal]} { lappend inputs $pin_net }
    }
    if {!$dead} continue
    lappend removed [$driver getName]
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
            touch $pin_net
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $driver
    foreach pin_net $inputs {
        lappend work $pin_net
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $cone_insts] cone cells and [llength $added_insts] registers added, [llength $removed] dead cells removed"

# ---- Places -----------------------------------------------------------------

# Each new cell goes to the mean of the other pins on its nets, repeated so
# that the cone settles between its fixed ends.
set new_insts [concat $cone_insts $added_insts]
set place [dict create]
foreach inst $new_insts {
    dict set place $inst {}
}

proc pin_point {iterm} {
    global place
    set inst [$iterm getInst]
    if {[dict exists $place $inst]} {
        return [dict get $place $inst]
    }
    return [center $inst]
}

for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_insts {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set point [pin_point $other]
                if {$point eq {}} continue
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} {
            dict set place $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}

# ---- Clock ------------------------------------------------------------------

# The added registers join the leaf net of their clock gate's tree that
# clocks the register nearest to them, so the tree gains sinks and no cells.
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

# One leaf serves all added registers, the one whose nearest register lies
# nearest to their mean place. Each register then moves halfway to that
# register, so the leaf wire stays short.
proc mean_place {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set x [expr {$x + [lindex [dict get $::place $inst] 0] / [llength $insts]}]
        set y [expr {$y + [lindex [dict get $::place $inst] 1] / [llength $insts]}]
    }
    return [list $x $y]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[is_register $sink] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $sink
        }
    }
    return $sinks
}

foreach inst $new_insts {
    if {[dict get $place $inst] eq {}} {
        error "no place found for [$inst getName]"
    }
}

if {[llength $added_insts]} {
    set gates [lsort -unique [lmap entry $eco_added {lindex $entry 2}]]
    if {[llength $gates] != 1} {
        error "the added registers have more than one clock source: $gates"
    }
    lassign [lindex $gates 0] kind gate pin
    set root [[[find_inst $gate] findITerm $pin] getNet]
    set at [mean_place $added_insts]
    set leaf ""
    foreach net [leaf_nets $root] {
        foreach sink [clock_sinks $net] {
            set span [distance $at [center $sink]]
            if {$leaf eq "" || $span < $leaf_distance} {
                set leaf $net
                set leaf_sink $sink
                set leaf_distance $span
            }
        }
    }
    if {$leaf eq ""} {
        error "no register on the tree of $gate/$pin"
    }
    set sink_at [center $leaf_sink]
    foreach inst $added_insts {
        connect $inst CLK $leaf
        set own [dict get $place $inst]
        dict set place $inst [list [expr {([lindex $own 0] + [lindex $sink_at 0]) / 2}] \
                                   [expr {([lindex $own 1] + [lindex $sink_at 1]) / 2}]]
    }
    puts "eco: added registers on [$leaf getName], next to [$leaf_sink getName]"
}

# ---- Scan -------------------------------------------------------------------

# The added flops go in one run between two chain neighbours on their own
# leaf, so every new shift hop starts and ends on one leaf net and the chain
# grows by their number. A chain's last flop is never chosen, which keeps
# the chain ends as they are.
proc read_table {path} {
    set file [open $path]
    set header [split [gets $file] "\t"]
    set rows {}
    while {[gets $file line] >= 0} {
        set row [dict create]
        foreach column $header value [split $line "\t"] {
            dict set row $column $value
        }
        lappend rows $row
    }
    close $file
    return [list $header $rows]
}

lassign [read_table $::env(ECO_SCAN_ORDER)] order_header order_rows
lassign [read_table $::env(ECO_SCAN_CHAINS)] chain_header chain_rows

if {[llength $added_insts]} {
    set at [mean_place $added_insts]
    set by_position [dict create]
    foreach row $order_rows {
        dict set by_position [dict get $row chain],[dict get $row position] [dict get $row instance]
    }
    set on_leaf [dict create]
    foreach sink [clock_sinks $leaf] {
        if {[lsearch -exact $added_insts $sink] < 0} {
            dict set on_leaf [string map {\\ {}} [$sink getName]] 1
        }
    }
    set best ""
    foreach row $order_rows {
        set chain    [dict get $row chain]
        set position [dict get $row position]
        set after    $chain,[expr {$position + 1}]
        if {![dict exists $on_leaf [dict get $row instance]] || ![dict exists $by_position $after]
            || ![dict exists $on_leaf [dict get $by_position $after]]} continue
        set span [distance $at [center [find_inst [dict get $row instance]]]]
        if {$best eq "" || $span < $best_distance} {
            set best $row
            set best_distance $span
        }
    }
    if {$best eq ""} {
        error "no two chain neighbours on [$leaf getName]"
    }
    set scan_chain    [dict get $best chain]
    set scan_position [dict get $best position]
    set previous      [find_inst [dict get $best instance]]
    set next          [find_inst [dict get $by_position $scan_chain,[expr {$scan_position + 1}]]]

    set scan_enable [[$previous findITerm SE] getNet]
    set shift_net   [[$previous findITerm QN] getNet]
    foreach inst $added_insts {
        connect $inst SE $scan_enable
        connect $inst SI $shift_net
        set shift_net [[$inst findITerm QN] getNet]
    }
    connect $next SI $shift_net
    puts "eco: [llength $added_insts] flops in chain $scan_chain between [$previous getName] and [$next getName]"

    # The chain maps of the release, with the run inserted
    set file [open [file join $build_dir scan_order.tsv] w]
    puts $file [join $order_header "\t"]
    set added_names [lmap inst $added_insts {string map {\\ {}} [$inst getName]}]
    foreach row $order_rows {
        set chain    [dict get $row chain]
        set position [dict get $row position]
        if {$chain == $scan_chain && $position > $scan_position} {
            incr position [llength $added_insts]
        }
        puts $file [join [list $chain $position [dict get $row instance]] "\t"]
        if {$chain == $scan_chain && $position == $scan_position} {
            foreach name $added_names {
                incr position
                puts $file [join [list $chain $position $name] "\t"]
            }
        }
    }
    close $file

    set file [open [file join $build_dir scan_chains.tsv] w]
    puts $file [join $chain_header "\t"]
    foreach row $chain_rows {
        if {[dict get $row chain] == $scan_chain} {
            set length [expr {[dict get $row length] + [llength $added_insts]}]
            dict set row length $length
            dict set row parity [expr {$length % 2}]
        }
        puts $file [join [lmap column $chain_header {dict get $row $column}] "\t"]
    }
    close $file
} else {
    file copy -force $::env(ECO_SCAN_ORDER) [file join $build_dir scan_order.tsv]
    file copy -force $::env(ECO_SCAN_CHAINS) [file join $build_dir scan_chains.tsv]
}

# ---- Legalization -----------------------------------------------------------

# Fillers give way only around the new cells. Every start cell is LOCKED, so
# legalization moves new cells alone.
set window [expr {round($fill_window * $dbu)}]
set boxes {}
foreach inst $new_insts {
    lassign [dict get $place $inst] x y
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    $inst setOrient R0
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}

set fillers_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach window_box $boxes {
        lassign $window_box x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            break
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

set moved 0.0
foreach inst $new_insts {
    set moved [expr {max($moved, [distance [dict get $place $inst] [center $inst]] / double($dbu))}]
}
puts [format "eco: %d fillers cleared, new cells at most %.1f um from their targets" $fillers_removed $moved]

# ---- Routing ----------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

filler_placement -prefix ${prefix}_fill_ $fill_cells
global_connect
check_placement
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1

# ---- Save -------------------------------------------------------------------

set file [open [file join $build_dir eco_cells.tsv] w]
puts $file "change\tinstance\tmaster"
foreach inst $added_insts {
    puts $file "added_register\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach inst $cone_insts {
    puts $file "added_cell\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name $removed {
    puts $file "removed_cell\t$name\t"
}
foreach name [lsort [dict keys $touched]] {
    puts $file "rerouted_net\t$name\t"
}
close $file

write_db  [file join $build_dir eco.odb]
write_def [file join $build_dir eco.def]

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir eco.spef]
foreach corner $stage_corners {
    read_spef -corner $corner [file join $build_dir eco.spef]
}
report_stage eco

set faults [design_faults]
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the ECO design"
}

# ---- Timing -----------------------------------------------------------------

# The change must leave the routed margins of the release flow. A miss stops
# the stage, since a repair here would need another legalization and route.
set setup [corner_slack slow max]
set hold  [tcl::mathfunc::min {*}[lmap corner $stage_corners {corner_slack $corner min}]]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    error [format "ECO timing below the margins: setup %.1f ps, hold %.1f ps" $setup $hold]
}
