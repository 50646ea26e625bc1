# =============================================================================
# map.tcl
# Release 1.4 gates mapped onto spare cells, metal only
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
if {![info exists eco_moved]} {
    set eco_moved {}
}
set hold_margin 0.0
if {[info exists ::env(MAP_HOLD_MARGIN)]} {
    set hold_margin $::env(MAP_HOLD_MARGIN)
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
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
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

# Other spare masters that compute a cone cell's function with some inputs
# tied, by spare pin: a cone pin, or low or high from the spare's own
# cluster. A cone cell takes its own master or any of these, whichever free
# spare lies nearest, so one cluster serves more than one gate of a kind.
set spare_forms {
    AND2x2 {
        {AO21x1  {A1 A A2 B B low}}
        {OA21x2  {A1 A A2 low B B}}
        {AO22x1  {A1 A A2 B B1 low B2 low}}
        {AO32x1  {A1 A A2 B A3 high B1 low B2 low}}
        {AO221x1 {A1 A A2 B B1 low B2 low C low}}
        {OA332x1 {A1 A A2 low A3 low B1 B B2 low B3 low C1 high C2 high}}
    }
    OR2x2 {
        {AO21x1  {A1 A A2 high B B}}
        {OA21x2  {A1 A A2 B B high}}
        {AO22x1  {A1 A A2 high B1 B B2 high}}
        {AO32x1  {A1 A A2 high A3 high B1 B B2 high}}
        {AO221x1 {A1 A A2 high B1 B B2 high C low}}
        {OA332x1 {A1 A A2 B A3 low B1 high B2 high B3 high C1 high C2 high}}
    }
    NAND2x1 {
        {OAI22x1 {A1 A A2 low B1 B B2 low}}
    }
    NOR2x1 {
        {OAI22x1 {A1 A A2 B B1 high B2 high}}
    }
    INVx1 {
        {INVx4   {A A}}
        {NAND2x1 {A A B high}}
        {NOR2x1  {A A B low}}
    }
    INVx4 {
        {INVx1   {A A}}
    }
    BUFx4 {
        {AND2x2  {A A B high}}
        {OR2x2   {A A B low}}
    }
    AO21x1 {
        {AO22x1  {A1 A1 A2 A2 B1 B B2 high}}
        {AO32x1  {A1 A1 A2 A2 A3 high B1 B B2 high}}
        {AO221x1 {A1 A1 A2 A2 B1 B B2 high C low}}
    }
    OA21x2 {
        {OA332x1 {A1 A1 A2 A2 A3 low B1 B B2 low B3 low C1 high C2 high}}
    }
    AO22x1 {
        {AO32x1  {A1 A1 A2 A2 A3 high B1 B1 B2 B2}}
        {AO221x1 {A1 A1 A2 A2 B1 B1 B2 B2 C low}}
    }
}

proc forms_of {base} {
    set forms {}
    if {[dict exists $::free $base]} {
        lappend forms [list $base {}]
    }
    if {[dict exists $::spare_forms $base]} {
        foreach form [dict get $::spare_forms $base] {
            if {[dict exists $::free [lindex $form 0]]} { lappend forms $form }
        }
    }
    return $forms
}

# ---- Nets on named pins ------------------------------------------------------

# A "pin" edge names the net on a pin of the start database, read before
# any connection changes, since a moved output leaves its net behind.
set pin_nets [dict create]
proc note_pin_key {key} {
    global pin_nets block
    if {[lindex $key 0] ne "pin" || [dict exists $pin_nets $key]} return
    lassign $key kind name pin
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $name/$pin"
    }
    dict set pin_nets $key [$iterm getNet]
}
foreach entry $eco_cells {
    foreach {pin key} [lindex $entry 3] { note_pin_key $key }
}
foreach entry $eco_added {
    note_pin_key [lindex $entry 3]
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

# An input port's net beyond its port buffer, where it has one, so that
# the buffer still drives every load
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { return $output }
        }
    }
    return $net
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
            set net [port_net $name]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
            }
            lassign [[$block findBTerm $name] getFirstPinLocation] found x y
            return [list $x $y]
        }
        register - macro - clock_gate {
            return [center [find_inst $name]]
        }
        pin {
            set net [dict get $::pin_nets $key]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
            }
            return [center [find_inst $name]]
        }
    }
    return {}
}

# Points that a node's place is drawn to, with weights. A pin on a net that
# the database already holds weighs four times a pin on a new net, so that
# new wire goes onto the cone's own nets, whose paths were not closed
# before, rather than onto the existing nets.
set fixed_weight 4.0

proc neighbours {node} {
    set points {}
    dict for {key nodes} $::on_key {
        if {[lsearch -exact $nodes $node] < 0} continue
        set point [key_point $key]
        if {$point ne {}} { lappend points [list {*}$point $::fixed_weight] }
        foreach other $nodes {
            if {$other eq $node} continue
            if {[lindex $other 0] eq "fixed"} {
                lappend points [list {*}[lindex $other 1] $::fixed_weight]
            } elseif {[dict exists $::place $other]} {
                lappend points [list {*}[dict get $::place $other] 1.0]
            }
        }
    }
    return $points
}

proc fixed_pins {node} {
    set count 0
    dict for {key nodes} $::on_key {
        if {[lsearch -exact $nodes $node] >= 0 && [key_point $key] ne {}} { incr count }
    }
    return $count
}

proc settle {nodes} {
    for {set pass 0} {$pass < 30} {incr pass} {
        foreach node $nodes {
            set x 0.0
            set y 0.0
            set total 0.0
            foreach point [neighbours $node] {
                lassign $point px py weight
                set x [expr {$x + $px * $weight}]
                set y [expr {$y + $py * $weight}]
                set total [expr {$total + $weight}]
            }
            if {$total > 0} {
                dict set ::place $node [list [expr {$x / $total}] [expr {$y / $total}]]
            }
        }
    }
}

# ---- Mapping ------------------------------------------------------------------

# Cells with the most pins on existing nets go first, each on the free
# spare of its master nearest its place, after which the rest settle again
# around it. Tie cells get a place too, for the nearest tie net.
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
    if {![llength [forms_of $base]]} {
        error "no spare computes $base for [lindex $node 1]"
    }
    lappend unmapped $node
}
settle $movable

set spare_of [dict create]
set form_of  [dict create]
while {[llength $unmapped]} {
    set unmapped [lsort -command {apply {{a b} {
        expr {[fixed_pins $b] - [fixed_pins $a]}
    }}} $unmapped]
    set unmapped [lassign $unmapped node]
    set base [base_of [dict get $master_of $node]]
    set target [dict get $place $node]
    set best ""
    foreach form [forms_of $base] {
        foreach inst [dict get $free [lindex $form 0]] {
            set span [distance $target [center $inst]]
            if {$best eq "" || $span < $best_distance} {
                set best $inst
                set best_form $form
                set best_distance $span
            }
        }
    }
    if {$best eq ""} {
        error "the spares that compute $base ran out at [lindex $node 1]"
    }
    set kind [lindex $best_form 0]
    set left [dict get $free $kind]
    dict set free $kind [lreplace $left [lsearch -exact $left $best] [lsearch -exact $left $best]]
    dict set spare_of $node $best
    dict set form_of $node [lindex $best_form 1]
    dict set place $node [center $best]
    puts [format "map: %s %s as %s on %s, %.1f um from its place" [lindex $node 0] [lindex $node 1] \
        $base [$best getName] [expr {$best_distance / double($dbu)}]]
    set open {}
    foreach other $movable {
        if {![dict exists $spare_of $other]} { lappend open $other }
    }
    settle $open
}

# The choice alone, for the plan, before any connection changes
if {[info exists ::env(MAP_PLAN_ONLY)]} {
    set file [open [file join $build_dir spare_plan_only.tsv] w]
    puts $file "change\tnode\tspare\tmaster"
    dict for {node inst} $spare_of {
        puts $file "[lindex $node 0]\t[lindex $node 1]\t[$inst getName]\t[[$inst getMaster] getName]"
    }
    close $file
    puts "map: spares chosen, nothing changed"
    exit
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
            set net [port_net $name]
        }
        pin {
            set net [dict get $::pin_nets $key]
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

# Outputs that leave their nets to the cone
foreach entry $eco_moved {
    lassign $entry name pin key
    connect [find_inst $name] $pin [key_net $key]
}

# Spare gates drop their ties and take the cone's nets, pin for pin
set mapped_cells 0
foreach entry $eco_cells {
    lassign $entry name master source pins
    if {$master in [list $spare_tie_low $spare_tie_high]} continue
    set inst [dict get $spare_of [list cell $name]]
    set form [dict get $form_of [list cell $name]]
    if {![llength $form]} {
        foreach {pin key} $pins {
            connect $inst $pin [key_net $key]
        }
    } else {
        regexp "^${spare_prefix}c(\\d+)_" [$inst getName] match cluster
        foreach {pin source} $form {
            if {$source in {low high}} {
                set net [$block findNet ${spare_prefix}c${cluster}_$source]
                if {$net eq "NULL"} { error "no tie net $source for [$inst getName]" }
            } else {
                set net [key_net [dict get $pins $source]]
            }
            connect $inst $pin $net
        }
        connect $inst Y [key_net [dict get $pins Y]]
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

# Each round routes again the nets whose pins changed since the last one
set routed_nets [dict create]
proc route_touched {round} {
    global block reports build_dir
    set names [dict keys $::touched]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::routed_nets $name 1
    }
    set file [open [file join $build_dir map_nets_$round.txt] w]
    puts $file [join [lsort $names] \n]
    close $file
    write_def [file join $build_dir map_edit_$round.def]
    puts "map: round $round routes [llength $names] nets again"
    global_route -end_incremental
    detailed_route -output_drc [file join $reports map_drc_$round.rpt] -verbose 1
    set ::touched [dict create]
}

proc extract_and_read {} {
    global build_dir rcx_rules stage_corners
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $build_dir eco.spef]
    foreach corner $stage_corners {
        read_corner_spef $corner [file join $build_dir eco.spef]
    }
}

puts "map: $mapped_cells cone cells and [llength $eco_added] registers on spares"
route_touched 1
extract_and_read

# ---- Hold at the used spare flops ---------------------------------------------------

# A used spare flop whose D misses hold by the margin takes the nearest free
# HB1, or else two inverters of one cluster, in front of D. Nothing else
# can move, so the delay comes from spares alone.
proc nearest_free {kind point {count 1}} {
    set best ""
    if {![dict exists $::free $kind]} { return "" }
    foreach inst [dict get $::free $kind] {
        if {$count > 1} {
            regexp "^${::spare_prefix}c(\\d+)_" [$inst getName] match cluster
            set mates [lmap other [dict get $::free $kind] {
                expr {[string match "${::spare_prefix}c${cluster}_*" [$other getName]] ? $other : [continue]}
            }]
            if {[llength $mates] < $count} continue
        }
        set span [distance $point [center $inst]]
        if {$best eq "" || $span < $best_distance} {
            set best $inst
            set best_distance $span
        }
    }
    return $best
}

proc take_free {inst} {
    set kind [base_of [[$inst getMaster] getName]]
    set left [dict get $::free $kind]
    dict set ::free $kind [lreplace $left [lsearch -exact $left $inst] [lsearch -exact $left $inst]]
}

set hold_cells {}
for {set round 2} {$round <= 4} {incr round} {
    set short {}
    foreach entry $eco_added {
        set flop [dict get $spare_of [list added [lindex $entry 0]]]
        set slack [get_property [get_pins [$flop getName]/D] slack_min]
        puts [format "map: hold at %s/D %.1f ps" [$flop getName] $slack]
        if {$slack < $hold_margin} { lappend short $flop }
    }
    if {![llength $short]} break
    if {$round == 4} {
        error "map: hold at [llength $short] used spare flops stays below $hold_margin ps"
    }
    global_route -start_incremental
    foreach flop $short {
        set data [[$flop findITerm D] getNet]
        set delay [nearest_free HB1xp67 [center $flop]]
        if {$delay ne ""} {
            take_free $delay
            set stages [list $delay]
        } else {
            set first [nearest_free INVx1 [center $flop] 2]
            if {$first eq ""} { error "map: no free HB1 or inverter pair for [$flop getName]" }
            regexp "^${spare_prefix}c(\\d+)_" [$first getName] match cluster
            take_free $first
            set second [nearest_free INVx1 [center $first]]
            take_free $second
            set stages [list $first $second]
        }
        foreach stage $stages {
            set net [odb::dbNet_create $block "map_hold_[llength $hold_cells]"]
            connect $stage A $data
            connect $stage Y $net
            set data $net
            lappend hold_cells [list [$flop getName] $stage]
            puts [format "map: hold cell %s (%s) in front of %s" [$stage getName] \
                [[$stage getMaster] getName] [$flop getName]]
        }
        connect $flop D $data
    }
    route_touched $round
    extract_and_read
}
check_antennas -report_file [file join $reports map_antenna.rpt]

# ---- Save ---------------------------------------------------------------------------

set file [open [file join $build_dir spare_map.tsv] w]
puts $file "change\tnode\tspare\tmaster"
dict for {node inst} $spare_of {
    puts $file "[lindex $node 0]\t[lindex $node 1]\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $hold_cells {
    lassign $entry flop inst
    puts $file "hold\t$flop\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $routed_nets]] {
    puts $file "rerouted_net\t$name\t\t"
}
close $file
puts "map: [dict size $routed_nets] nets routed again, [llength $hold_cells] hold cells"

write_db  [file join $build_dir eco.odb]
write_def [file join $build_dir eco.def]
report_stage map

set faults [design_faults]
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the mapped design"
}

# ---- Timing -------------------------------------------------------------------------

# No cell can be added or moved, so a miss here stops the stage
set setup [corner_worst slow max]
set hold  [tcl::mathfunc::min {*}[lmap corner $stage_corners {corner_worst $corner min}]]
puts [format "map timing: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    error [format "map timing misses: setup %.1f ps, hold %.1f ps" $setup $hold]
}
