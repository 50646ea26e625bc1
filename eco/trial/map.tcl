# =============================================================================
# map.tcl
# Trial cones mapped onto spare cells, metal only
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

proc base_of {master} {
    regsub {_ASAP7_75t_\w+$} $master {} base
    return $base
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
    # A used spare is free to change, and its tie net stays dont_touch
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    touch $net
}

# ---- Spares -----------------------------------------------------------------

# Free spares by kind, and each cluster's tie nets with their place
set free [dict create]
set ties {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}c(\\d+)_(\\w+)_(\\d+)\$" [$inst getName] match cluster base index]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $spare_tie_low} {
        lappend ties [list [center $inst] low [[$inst findITerm L] getNet]]
    } elseif {$master eq $spare_tie_high} {
        lappend ties [list [center $inst] high [[$inst findITerm H] getNet]]
    } else {
        dict lappend free [base_of $master] $inst
    }
}
if {![dict size $free]} {
    error "no spare cells in the database"
}

# ---- Cone graph ---------------------------------------------------------------

# Fixed ends have a place from the start database. Cone cells and added
# registers get one from their neighbours, and keep the spare's once mapped.
set place [dict create]
set movable {}
foreach entry $eco_cells {
    lassign $entry name master source pins
    lappend movable [list cell $name]
}
foreach entry $eco_added {
    lappend movable [list added [lindex $entry 0]]
}

# Pins by net key: cone cells and added registers on each edge
set on_key [dict create]
foreach entry $eco_cells {
    lassign $entry name master source pins
    foreach {pin key} $pins {
        dict lappend on_key $key [list cell $name]
    }
}
foreach entry $eco_added {
    lassign $entry name master clock d_key
    dict lappend on_key $d_key [list added $name]
    dict lappend on_key [list added $name QN] [list added $name]
}
foreach entry $eco_changed {
    lassign $entry name d_key
    dict lappend on_key $d_key [list fixed [center [find_inst $name]]]
}

proc key_point {key} {
    global block
    lassign $key kind name pin
    switch $kind {
        existing {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "no net $name in the database" }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
            }
            return [center [[lindex [$net getITerms] 0] getInst]]
        }
        port {
            set bterm [$block findBTerm $name]
            lassign [$bterm getFirstPinLocation] found x y
            return [list $x $y]
        }
        register - macro - clock_gate {
            return [center [find_inst $name]]
        }
    }
    return {}
}

proc neighbours {node} {
    set points {}
    dict for {key nodes} $::on_key {
        if {[lsearch -exact $nodes $node] < 0} continue
        set point [key_point $key]
        if {$point ne {}} { lappend points $point }
        foreach other $nodes {
            if {$other eq $node} continue
            if {[lindex $other 0] eq "fixed"} {
                lappend points [lindex $other 1]
            } elseif {[dict exists $::place $other]} {
                lappend points [dict get $::place $other]
            }
        }
    }
    return $points
}

proc settle {nodes} {
    for {set pass 0} {$pass < 30} {incr pass} {
        foreach node $nodes {
            set points [neighbours $node]
            if {![llength $points]} continue
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0] / double([llength $points])}]
                set y [expr {$y + [lindex $point 1] / double([llength $points])}]
            }
            dict set ::place $node [list $x $y]
        }
    }
}

# ---- Mapping ------------------------------------------------------------------

# Rarest kinds first, each on the free spare nearest its place, after which
# the rest settle again around it.
set master_of [dict create]
foreach entry $eco_cells {
    dict set master_of [list cell [lindex $entry 0]] [lindex $entry 1]
}
foreach entry $eco_added {
    dict set master_of [list added [lindex $entry 0]] [string map [list $scan_swap_from $scan_swap_to] [lindex $entry 1]]
}

set unmapped {}
foreach node $movable {
    set master [dict get $master_of $node]
    if {$master in [list $spare_tie_low $spare_tie_high]} continue
    set base [base_of $master]
    if {![dict exists $free $base]} {
        error "no spare of kind $base for [lindex $node 1]"
    }
    lappend unmapped $node
}
settle $unmapped

set spare_of [dict create]
while {[llength $unmapped]} {
    set unmapped [lsort -command {apply {{a b} {
        set count_a [llength [dict get $::free [base_of [dict get $::master_of $a]]]]
        set count_b [llength [dict get $::free [base_of [dict get $::master_of $b]]]]
        expr {$count_a - $count_b}
    }}} $unmapped]
    set unmapped [lassign $unmapped node]
    set base [base_of [dict get $master_of $node]]
    set target [dict get $place $node]
    set best ""
    foreach inst [dict get $free $base] {
        set span [distance $target [center $inst]]
        if {$best eq "" || $span < $best_distance} {
            set best $inst
            set best_distance $span
        }
    }
    if {$best eq ""} {
        error "the spares of kind $base ran out at [lindex $node 1]"
    }
    set left [dict get $free $base]
    dict set free $base [lreplace $left [lsearch -exact $left $best] [lsearch -exact $left $best]]
    dict set spare_of $node $best
    dict set place $node [center $best]
    settle $unmapped
    puts [format "trial: %s %s on %s, %.1f um from its place" [lindex $node 0] [lindex $node 1] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ---- Connections ----------------------------------------------------------------

set new_nets [dict create]
foreach entry $eco_added {
    set inst [dict get $spare_of [list added [lindex $entry 0]]]
    dict set new_nets [list added [lindex $entry 0] QN] [[$inst findITerm QN] getNet]
}

# Constants come from the tie net of the nearest cluster
foreach entry $eco_cells {
    lassign $entry name master source pins
    if {$master ni [list $spare_tie_low $spare_tie_high]} continue
    set level [expr {$master eq $spare_tie_low ? "low" : "high"}]
    set at [dict get $place [list cell $name]]
    set best ""
    foreach tie $ties {
        lassign $tie point tie_level net
        if {$tie_level ne $level} continue
        set span [distance $at $point]
        if {$best eq "" || $span < $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    foreach {pin key} $pins {
        dict set new_nets $key $best
    }
}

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

global_route -start_incremental

# Spare gates drop their ties and take the cone's nets, pin for pin
set mapped_cells 0
foreach entry $eco_cells {
    lassign $entry name master source pins
    if {$master in [list $spare_tie_low $spare_tie_high]} continue
    set inst [dict get $spare_of [list cell $name]]
    foreach {pin key} $pins {
        connect $inst $pin [key_net $key]
    }
    incr mapped_cells
}

# Spare flops keep their clock and chain, and take the cone at D
foreach entry $eco_added {
    lassign $entry name master clock d_key
    lassign $clock kind source pin
    if {$kind ne "port" || $source ne [lindex [lindex $scan_groups 0] 0]} {
        error "added register $name is clocked from $clock, not by the spare flops' root"
    }
    connect [dict get $spare_of [list added $name]] D [key_net $d_key]
}

# Changed registers take their new cones, and the old ones are left unread
foreach entry $eco_changed {
    lassign $entry name d_key
    connect [find_inst $name] D [key_net $d_key]
}

# ---- Routing ----------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "trial: $mapped_cells cone cells and [llength $eco_added] registers on spares, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $reports trial_drc.rpt] -verbose 1
check_antennas -report_file [file join $reports trial_antenna.rpt]

# ---- Save ---------------------------------------------------------------------------

set file [open [file join $build_dir trial_map.tsv] w]
puts $file "change\tnode\tspare\tmaster"
dict for {node inst} $spare_of {
    puts $file "[lindex $node 0]\t[lindex $node 1]\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
    puts $file "rerouted_net\t$name\t\t"
}
close $file

write_db  [file join $build_dir eco.odb]
write_def [file join $build_dir eco.def]

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir eco.spef]
foreach corner $stage_corners {
    read_corner_spef $corner [file join $build_dir eco.spef]
}
report_stage trial

set faults [design_faults]
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the trial design"
}

# ---- Timing -------------------------------------------------------------------------

# No cell can be added or moved, so a miss here stops the stage
set setup [corner_worst slow max]
set hold  [tcl::mathfunc::min {*}[lmap corner $stage_corners {corner_worst $corner min}]]
puts [format "trial timing: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    error [format "trial timing misses: setup %.1f ps, hold %.1f ps" $setup $hold]
}
