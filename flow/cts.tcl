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
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $sram_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "SRAM [$inst getName] has no clock on $sram_clock_pin"
    }
    set clock [get_property [sta::db_to_sta_pin $iterm] clocks]
    if {[llength $clock] != 1} {
        error "SRAM [$inst getName] is clocked by [llength $clock] clocks"
    }
    lappend sram_clocks [list $iterm [$iterm getNet] $clock]
    $iterm disconnect
}

# ---- Trees ------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_tool_options

# ---- SRAM clock leaves ------------------------------------------------------

# Each SRAM gets a leaf of its own on the register tree: a buffer beside its
# clock pin, beside the register leaf buffer nearby whose output comes
# closest to the registers' mean latency. The SRAM clock pin loads like some
# 50 flops, too much to share a leaf.
proc leaf_drivers {root} {
    set drivers {}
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
            foreach load [$next getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
                    lappend drivers $inst
                    break
                }
            }
            lappend nets $next
        }
    }
    return $drivers
}

estimate_parasitics -placement
set setup_corner [lindex $stage_corners 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {$sram_clock_reach * $dbu}]
set targets [dict create]
foreach entry $sram_clocks {
    lassign $entry iterm root clock
    set macro [$iterm getInst]
    if {![dict exists $targets $clock]} {
        set latencies {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] ref_name] in $sram_masters} continue
            set value [pin_latency $pin $clock $setup_corner]
            if {$value ne ""} { lappend latencies $value }
        }
        dict set targets $clock [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $sram_clock_advance}]
    }
    set target [dict get $targets $clock]

    set pin [$iterm getBBox]
    set best ""
    foreach driver [leaf_drivers $root] {
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
        if {$distance > $reach} continue
        set output [sta::db_to_sta_pin [$driver findITerm Y]]
        set miss [expr {abs([pin_latency $output $clock $setup_corner] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $driver
            set best_miss $miss
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf within $sram_clock_reach um of [$macro getName]"
    }

    set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
    set leaf [odb::dbNet_create $block clknet_sram_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr {[$pin xCenter] - [[$buffer getMaster] getWidth] / 2}] [$pin yCenter]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked beside %s, %.1f um away, %.1f ps off the aim" [$macro getName] \
        [$best getName] [expr {double($best_distance) / $dbu}] $best_miss]
}
detailed_placement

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
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement

# ---- Report -----------------------------------------------------------------

estimate_parasitics -placement
report_stage 7_cts

write_db  [file join $build_dir 7_cts.odb]
write_def [file join $build_dir 7_cts.def]
