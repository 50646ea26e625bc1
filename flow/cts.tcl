# =============================================================================
# cts.tcl
# Clock trees, SRAM clock leaves and timing repair
# =============================================================================

set stage_input   [file join $::env(FLOW_BUILD) 6_resize.odb]
set stage_corners {slow fast}
source flow/open.tcl

set block [ord::get_db_block]

# ---- SRAM clock pins --------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the flops. Their clock pins are taken off before the tree is built
# and hung on its register leaves afterwards.
set sram_clocks {}
set sram_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $sram_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "SRAM [$inst getName] has no clock on $sram_clock_pin"
    }

    # An SRAM behind a clock gate of its own: the gate is placed at the
    # clock pin and its clock input takes the leaf in place of the SRAM's.
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            set gate [$other getInst]
        }
    }
    if {$gate ne ""} {
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            error "the clock gate of SRAM [$inst getName] drives more than the SRAM"
        }
        if {[info exists sram_clock_gate_master]} {
            $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_master]
        }
        set pin [$iterm getBBox]
        $gate setLocation [expr {[$pin xCenter] - [[$gate getMaster] getWidth] / 2}] [$pin yCenter]
        $gate setPlacementStatus PLACED
        set iterm [$gate findITerm CLK]
        incr sram_gates
    }

    set clock [get_property [sta::db_to_sta_pin $iterm] clocks]
    if {[llength $clock] != 1} {
        error "SRAM [$inst getName] is clocked by [llength $clock] clocks"
    }
    lappend sram_clocks [list $iterm [$iterm getNet] $clock $inst]
    $iterm disconnect
}
if {$sram_gates} {
    detailed_placement
    puts "cts: $sram_gates SRAM clock gates placed at their SRAMs"
}

# ---- Trees ------------------------------------------------------------------

# Spare flops are let go while the tree and the chain order take them
if {[info exists spare_mix]} {
    puts "cts: [hold_spare_flops 0] spare flops let go"
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_tool_options

# ---- SRAM clock leaves ------------------------------------------------------

# Each SRAM gets a leaf of its own on the register tree: a buffer beside its
# clock pin, fed from the input net of the tree buffer nearby whose output
# comes closest to the aim. The aim is the registers' mean latency less the
# SRAM's advance, which moves the SRAM's clock ahead where its read side has
# room. The SRAM clock pin loads like some 50 flops, too much to share a leaf.
proc tree_buffers {root} {
    set buffers {}
    set nets [list $root]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL"} continue
            lappend buffers $inst
            lappend nets $next
        }
    }
    return $buffers
}

proc sram_advance {name} {
    foreach {pattern advance} $::sram_clock_advance {
        if {[string match $pattern $name]} { return $advance }
    }
    error "no SRAM clock advance matches $name"
}

estimate_parasitics -placement
set setup_corner [lindex $stage_corners 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {$sram_clock_reach * $dbu}]
set means [dict create]
set tapped [dict create]

# A tree net feeds one SRAM leaf at most, or sram_clock_net_leaves where
# that is set, since each tap's wire slows the registers below that net
set net_leaves [expr {[info exists sram_clock_net_leaves] ? $sram_clock_net_leaves : 1}]
proc tap_full {net} {
    return [expr {[dict exists $::tapped $net] && [dict get $::tapped $net] >= $::net_leaves}]
}
foreach entry $sram_clocks {
    lassign $entry iterm root clock macro
    if {![dict exists $means $clock]} {
        set latencies {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] ref_name] in $sram_masters} continue
            set value [pin_latency $pin $clock $setup_corner]
            if {$value ne ""} { lappend latencies $value }
        }
        dict set means $clock [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    }
    set advance [sram_advance [$macro getName]]
    if {[$iterm getInst] ne $macro} {
        set advance [expr {$advance + $sram_clock_gate_delay}]
    }
    set target [expr {[dict get $means $clock] - $advance}]

    set pin [$iterm getBBox]
    set best ""
    set candidates {}
    foreach driver [tree_buffers $root] {
        if {[tap_full [[$driver findITerm A] getNet]]} continue
        if {[string match clkbuf_sram_* [$driver getName]]} continue
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]

        # Measured taps count the reach to the nearest pin of the tap's net,
        # where its wire passes, so that the upper nets of the tree, whose
        # drivers stand far off, can serve an SRAM that needs an early clock
        if {[info exists sram_clock_tries]} {
            foreach net_pin [[[$driver findITerm A] getNet] getITerms] {
                set other [$net_pin getBBox]
                set span [expr {abs([$other xCenter] - [$pin xCenter]) + abs([$other yCenter] - [$pin yCenter])}]
                set distance [expr {min($distance, $span)}]
            }
        }
        if {$distance > $reach} continue
        set output [sta::db_to_sta_pin [$driver findITerm Y]]
        set miss [expr {abs([pin_latency $output $clock $setup_corner] - $target)}]
        set latency [pin_latency $output $clock $setup_corner]
        lappend candidates [list [[$driver findITerm A] getNet] $miss $distance $latency $driver]

        # A tree buffer's own output net is a tap one stage later, whose
        # arrival is taken as the output's plus the buffer's own delay
        set leaf_net [[$driver findITerm Y] getNet]
        if {[info exists sram_clock_tries] && ![tap_full $leaf_net]} {
            set input [pin_latency [sta::db_to_sta_pin [$driver findITerm A]] $clock $setup_corner]
            if {$input ne ""} {
                set later [expr {2 * $latency - $input}]
                lappend candidates [list $leaf_net [expr {abs($later - $target)}] $distance $later $driver]
            }
        }
        if {$best eq "" || $miss < $best_miss} {
            set best $driver
            set best_miss $miss
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clock tree buffer within $sram_clock_reach um of [$macro getName]"
    }

    set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
    set leaf [odb::dbNet_create $block clknet_sram_$name]
    $leaf setSigType CLOCK
    if {![info exists sram_clock_tries]} {
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        dict incr tapped [[$best findITerm A] getNet]
    }
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr {[$pin xCenter] - [[$buffer getMaster] getWidth] / 2}] [$pin yCenter]
    $buffer setPlacementStatus PLACED

    # With sram_clock_tries set, the taps nearest the aim are each tried and
    # the SRAM's own clock pin is timed, wire to the leaf buffer and clock
    # gate included, and the tap that comes closest to the aim at the pin
    # is kept. The aim at the pin is the mean less the advance.
    if {[info exists sram_clock_tries]} {
        set macro_pin [sta::db_to_sta_pin [$macro findITerm $sram_clock_pin]]
        set pin_target [expr {[dict get $means $clock] - [sram_advance [$macro getName]]}]
        set tried 0
        set best ""
        set offsets {}
        set done [dict create]
        # The first round takes the taps whose buffer output is nearest the
        # aim; the second shifts every tap's output by the mean that the
        # first round measured between it and the pin, and tries the taps
        # nearest the aim by that.
        foreach round {1 2} {
            if {$round == 1} {
                set ranked [lsort -real -index 1 $candidates]
            } else {
                if {![llength $offsets]} break
                set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
                set ranked {}
                foreach candidate $candidates {
                    lassign $candidate tap - - latency
                    lappend ranked [list {*}$candidate [expr {abs($latency + $offset - $pin_target)}]]
                }
                set ranked [lsort -real -index 5 $ranked]
            }
            set count 0
            foreach candidate $ranked {
                if {$count >= $sram_clock_tries} break
                lassign $candidate tap predicted distance latency driver
                if {[dict exists $done $tap]} continue
                dict set done $tap 1
                incr count
                [$buffer findITerm A] connect $tap
                estimate_parasitics -placement
                set arrival [pin_latency $macro_pin $clock $setup_corner]
                [$buffer findITerm A] disconnect
                incr tried
                if {$arrival eq ""} continue
                lappend offsets [expr {$arrival - $latency}]
                set miss [expr {abs($arrival - $pin_target)}]
                if {$best eq "" || $miss < $best_miss} {
                    set best $driver
                    set best_tap $tap
                    set best_miss $miss
                    set best_distance $distance
                    set best_arrival $arrival
                }
            }
        }
        if {$best eq ""} {
            error "no tap of [$macro getName] could be timed at its clock pin"
        }
        [$buffer findITerm A] connect $best_tap
        dict incr tapped $best_tap
        set side [expr {$best_tap eq [[$best findITerm A] getNet] ? "beside" : "below"}]
        puts [format "cts: %s clocked $side %s, %.1f um away, %.1f ps at its pin, aim %.1f ps (%g ps ahead), %.1f ps off, %d taps tried%s" \
            [$macro getName] [$best getName] [expr {double($best_distance) / $dbu}] $best_arrival $pin_target \
            [sram_advance [$macro getName]] $best_miss $tried \
            [expr {$best_miss > $sram_clock_tolerance ? " (over $sram_clock_tolerance ps)" : ""}]]
        continue
    }
    puts [format "cts: %s clocked beside %s, %.1f um away, aim %.1f ps (%g ps ahead), %.1f ps off" \
        [$macro getName] [$best getName] [expr {double($best_distance) / $dbu}] $target $advance $best_miss]
}

# ---- Clock gates off the mean -----------------------------------------------

# clock_gate_offsets pairs a clock gate with early or late. An early gate
# takes its clock from the input net of the tree buffer that drives it, one
# stage up; a late gate gets a buffer of clock_offset_buffer in front. Both
# move every register behind the gate the same way.
if {[info exists clock_gate_offsets]} {
    foreach {name side} $clock_gate_offsets {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            error "clock gate offsets: no instance $name"
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "clock gate offsets: $name is not driven by a tree buffer"
        }
        if {$side eq "early"} {
            $clock_pin disconnect
            $clock_pin connect [[$driver findITerm A] getNet]
            puts "cts: $name clocked early, from the input of [$driver getName]"
        } elseif {$side eq "late"} {
            set suffix [string map {. _} $name]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_offset_buffer] clkbuf_late_$suffix]
            set later [odb::dbNet_create $block clknet_late_$suffix]
            $later setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $later
            $clock_pin disconnect
            $clock_pin connect $later
            set box [$gate getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            puts "cts: $name clocked late, behind [$buffer getName] ($clock_offset_buffer)"
        } else {
            error "clock gate offsets: $name is neither early nor late"
        }
    }
}
detailed_placement

# ---- Scan order by clock leaf ----------------------------------------------

# The chains were stitched by location before the tree existed, so more than
# half of the hops ran between flops on different leaves. Such a hop loses
# the reconvergence credit below the leaves' common buffer and then needs a
# hold cell. Each chain keeps its flops and its two ends, and its inner flops
# are taken leaf by leaf, the leaves in the order of the tree.
proc tree_order {root} {
    set order [dict create]
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $order $inst]} continue
            if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            dict set order $inst [dict size $order]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets [concat $next $nets]
    }
    return $order
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The flop whose SI a net reaches, through the buffers and inverter pairs
# that repair may have put on the hop
proc scan_load {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return ""
}

proc distance {a b} {
    set first [$a getBBox]
    set second [$b getBBox]
    return [expr {abs([$first xCenter] - [$second xCenter]) + abs([$first yCenter] - [$second yCenter])}]
}

# Removes a net left without loads, and the buffers that drove only it
proc drop_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        drop_unloaded $upstream
    }
}

set tree_rank [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        dict for {inst rank} [tree_order [$bterm getNet]] {
            dict set tree_rank $inst $rank
        }
    }
}

set order_file [open [file join $build_dir scan_chains.tsv]]
gets $order_file
set crossings_before 0
set crossings_after 0
set order_out [open [file join $build_dir scan_order.tsv] w]
puts $order_out "chain\tposition\tinstance"
while {[gets $order_file line] >= 0} {
    lassign [split $line \t] chain clock length first last
    set head [$block findInst $first]
    set tail [$block findInst $last]

    # Flops of the chain from its head through SI and QN
    set flops [list $head]
    set inst $head
    while {$inst ne $tail} {
        set next [scan_load [[$inst findITerm QN] getNet]]
        if {$next eq ""} {
            error "chain $chain stops after [$inst getName]"
        }
        lappend flops $next
        set inst $next
    }
    if {[llength $flops] != $length} {
        error "chain $chain holds [llength $flops] flops, the map says $length"
    }

    set groups [dict create]
    foreach inst [lrange $flops 1 end-1] {
        dict lappend groups [leaf_of $inst] $inst
    }
    set leaves [lsort -command {apply {{a b} {
        expr {[dict get $::tree_rank $a] - [dict get $::tree_rank $b]}
    }}} [dict keys $groups]]
    set head_leaf [leaf_of $head]
    set tail_leaf [leaf_of $tail]
    if {[lsearch $leaves $tail_leaf] >= 0 && [lsearch $leaves $head_leaf] >= 0 &&
        [lsearch $leaves $tail_leaf] < [lsearch $leaves $head_leaf]} {
        set leaves [lreverse $leaves]
    }

    # Nearest neighbour within each leaf
    set order [list $head]
    foreach leaf $leaves {
        set left [dict get $groups $leaf]
        while {[llength $left]} {
            set best 0
            set previous [lindex $order end]
            for {set index 1} {$index < [llength $left]} {incr index} {
                if {[distance $previous [lindex $left $index]] < [distance $previous [lindex $left $best]]} {
                    set best $index
                }
            }
            lappend order [lindex $left $best]
            set left [lreplace $left $best $best]
        }
    }
    lappend order $tail

    for {set index 1} {$index < $length} {incr index} {
        if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops $index-1]]} { incr crossings_before }
        if {[leaf_of [lindex $order $index]] ne [leaf_of [lindex $order $index-1]]} { incr crossings_after }
    }

    for {set index 1} {$index < $length} {incr index} {
        set chain_in [[lindex $order $index] findITerm SI]
        set old [$chain_in getNet]
        $chain_in disconnect
        $chain_in connect [[[lindex $order $index-1] findITerm QN] getNet]
        drop_unloaded $old
    }
    for {set index 0} {$index < $length} {incr index} {
        puts $order_out "$chain\t$index\t[string map {\\ {}} [[lindex $order $index] getName]]"
    }
}
close $order_file
close $order_out
puts "cts: scan hops between leaves $crossings_before before, $crossings_after after reordering"

# ---- Spare flops ------------------------------------------------------------

if {[info exists spare_mix]} {
    puts "cts: [hold_spare_flops 1] spare flops held again"
}

# ---- Port budgets against the tree ------------------------------------------

# The port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement
report_stage 7_cts_tree

# ---- Repair -----------------------------------------------------------------

repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization

# The delay cells are barred with the other small cells, but give hold
# repair several times the delay of a buffer for the area.
unset_dont_use $hold_cells
if {[info exists sram_hold_pins]} {
    source flow/sram_hold.tcl
}
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent {*}$hold_tool_options
set_dont_use $hold_cells
detailed_placement
check_placement

# ---- Report -----------------------------------------------------------------

estimate_parasitics -placement
report_stage 7_cts

write_db  [file join $build_dir 7_cts.odb]
write_def [file join $build_dir 7_cts.def]
