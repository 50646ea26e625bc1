# =============================================================================
# stitch.tcl
# Scan chains stitched by placed location
# =============================================================================

set stage_input [file join $::env(FLOW_BUILD) 4_place.odb]
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width [expr {round($scan_column_width * $dbu)}]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_scan_flop {inst} {
    return [string match "${::scan_swap_to}x*" [[$inst getMaster] getName]]
}

# ---- Scan flops by clock ----------------------------------------------------

# Spare flops are let go while the chains take them
if {[info exists spare_mix]} {
    puts "stitch: [hold_spare_flops 0] spare flops let go"
}

set clock_of [dict create]
set domains  [dict create]
foreach group $scan_groups {
    set clock [lindex $group 0]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![is_scan_flop $inst]} continue
        if {[dict exists $clock_of $inst]} {
            error "[$inst getName] is clocked by both [dict get $clock_of $inst] and $clock"
        }
        dict set clock_of $inst $clock
        lappend flops $inst
    }
    dict set domains $clock $flops
}

set loose {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $clock_of $inst]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    error "[llength $loose] scan flops on no scan clock, such as [lrange $loose 0 3]"
}

# ---- Synchronizer first stages ----------------------------------------------

# A flop whose D is a reset port, reached through buffers and inverters
# alone (placement may have put an inverter pair on the net). These flops
# have a scan twin and stay in the chains, but never at a chain's end, where
# the port would see the unsettled flop directly.
set first_stages {}
foreach port $reset_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on reset port $port"
    }
    set found 0
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend first_stages $inst
                incr found
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    if {!$found} {
        error "no synchronizer flop samples reset port $port"
    }
}
puts "stitch: synchronizer first stages [lmap inst $first_stages {$inst getName}]"

# ---- Ordering ---------------------------------------------------------------

proc even_split {items count} {
    set groups {}
    set total [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        lappend groups [lrange $items [expr {$index * $total / $count}] \
                                      [expr {($index + 1) * $total / $count - 1}]]
    }
    return $groups
}

proc sorted_by {axis flops} {
    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend keyed [list [$box ${axis}Center] [$box xCenter] [$box yCenter] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 3}]
}

# Columns of scan_column_width from one side to the other, up one column
# and down the next
proc snake {flops start} {
    set columns [dict create]
    foreach inst [sorted_by y $flops] {
        dict lappend columns [expr {[[$inst getBBox] xCenter] / $::column_width}] $inst
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$start eq "east"} {
        set keys [lreverse $keys]
    }
    set order {}
    set up 1
    foreach key $keys {
        set column [dict get $columns $key]
        lappend order {*}[expr {$up ? $column : [lreverse $column]}]
        set up [expr {!$up}]
    }
    return $order
}

# A core chain enters its band at the east edge, runs west through the
# lower half and comes back east through the upper half.
proc east_loop {flops} {
    set flops [sorted_by y $flops]
    set middle [expr {[llength $flops] / 2}]
    return [concat [snake [lrange $flops 0 $middle-1] east] [snake [lrange $flops $middle end] west]]
}

# A fabric chain runs east through its part of the south strip, crosses
# the die and comes back west through the north strip.
proc south_north {flops} {
    set die [[ord::get_db_block] getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set south {}
    set north {}
    foreach inst $flops {
        if {[[$inst getBBox] yCenter] < $middle} {
            lappend south $inst
        } else {
            lappend north $inst
        }
    }
    return [concat [snake $south west] [snake $north east]]
}

proc port_center {name axis} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no scan port $name"
    }
    return [[$bterm getBBox] ${axis}Center]
}

# ---- Chains -----------------------------------------------------------------

set chains {}
foreach group $scan_groups {
    lassign $group clock count in_port out_port layout
    set axis [expr {$layout eq "east_loop" ? "y" : "x"}]
    set flops [dict get $domains $clock]
    if {[llength $flops] < 2 * $count} {
        error "$clock has [llength $flops] scan flops for $count chains"
    }

    # Stretches of the die in port order
    set ports {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set in_name  "$in_port\[$chain\]"
        set out_name "$out_port\[$chain\]"
        lappend ports [list [expr {[port_center $in_name $axis] + [port_center $out_name $axis]}] \
                            $in_name $out_name]
    }
    set ports [lsort -integer -index 0 $ports]

    foreach stretch [even_split [sorted_by $axis $flops] $count] port $ports {
        set order [$layout $stretch]
        set last [expr {[llength $order] - 1}]
        foreach {end inner} [list 0 1 $last [expr {$last - 1}]] {
            set flop [lindex $order $end]
            if {$flop in $first_stages} {
                lset order $end [lindex $order $inner]
                lset order $inner $flop
            }
        }
        lappend chains [list $clock [lindex $port 1] [lindex $port 2] $order]
    }
}

# ---- Connections ------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc inputs_of {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# Takes a driver off its net, and removes the cells and nets above it that
# then drive nothing
proc drop_driver {iterm} {
    set inst [$iterm getInst]
    $iterm disconnect
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} return
    }
    set upstream [lmap input [inputs_of $inst] {$input getNet}]
    odb::dbInst_destroy $inst
    foreach net $upstream {
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { incr loads }
        }
        if {$loads} continue
        set driver [driver_of $net]
        if {$driver ne ""} { drop_driver $driver }
        odb::dbNet_destroy $net
    }
}

# The scan outputs are tied low until stitched, through buffers that repair
# may have added. The tie goes, and the port net takes over the output of
# the chain's last flop with all its loads. The port buffer comes later.
proc replace_tie {name driver_net} {
    set net [port_net $name]
    set source $net
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $source]
        if {$driver eq ""} break
        set inputs [inputs_of [$driver getInst]]
        if {![llength $inputs]} break
        if {[llength $inputs] > 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan output $name is driven by [[$driver getInst] getName], not by a tie"
        }
        set source [[lindex $inputs 0] getNet]
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        drop_driver $driver
    }

    if {[llength [$driver_net getBTerms]]} {
        error "the last flop before $name already drives a port"
    }
    foreach iterm [$driver_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $driver_net
}

set map [open [file join $build_dir scan_chains.tsv] w]
puts $map "chain\tclock\tlength\tfirst\tlast\tparity\tscan_in\tscan_out"
# The tree stage reorders the chains and writes scan_order.tsv, which a
# later ECO reads. This stage's order has a file of its own, so that a rerun
# of this stage alone cannot leave a stale order beside a kept tree stage.
set order_file [open [file join $build_dir stitch_order.tsv] w]
puts $order_file "chain\tposition\tinstance"
set index 0
foreach chain $chains {
    lassign $chain clock in_name out_name order
    set previous [port_net $in_name]
    set position 0
    foreach inst $order {
        set chain_in [$inst findITerm SI]
        $chain_in disconnect
        $chain_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $order_file "$index\t$position\t[plain_name $inst]"
        incr position
    }
    replace_tie $out_name $previous

    # SDFH drives QN alone, so every flop inverts: an odd chain hands out
    # the complement of what was shifted in.
    set length [llength $order]
    puts $map [join [list $index $clock $length [plain_name [lindex $order 0]] \
        [plain_name [lindex $order end]] [expr {$length % 2}] $in_name $out_name] \t]
    incr index
}
close $map
close $order_file

# ---- Check ------------------------------------------------------------------

set own_loops 0
set lengths {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr own_loops }
}
set bad_ends {}
foreach chain $chains {
    set order [lindex $chain 3]
    lappend lengths [llength $order]
    foreach flop [list [lindex $order 0] [lindex $order end]] {
        if {$flop in $first_stages} { lappend bad_ends [$flop getName] }
    }
}
if {[llength $bad_ends]} {
    error "synchronizer first stages at chain ends: $bad_ends"
}
puts "stitch: [llength $chains] chains, lengths [lsort -integer -unique $lengths]"
if {$own_loops} {
    error "$own_loops scan flops are left out of the chains"
}

detailed_placement
check_placement

write_db  [file join $build_dir 5_stitch.odb]
write_def [file join $build_dir 5_stitch.def]
