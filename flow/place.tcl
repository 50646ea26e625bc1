# =============================================================================
# place.tcl
# Global placement, design repair and placed timing
# =============================================================================

set stage_input [file join $::env(FLOW_BUILD) 3_preplace.odb]
source flow/open.tcl

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports [file join $build_dir reports]
file mkdir $reports
set faults {}

# ---- Constraints ------------------------------------------------------------

# Every endpoint must be timed before the placer spends effort on it
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
    lappend faults "check_setup: [lindex [split $findings \n] 0]"
}

# ---- Macros -----------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend faults "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

proc stop_on_faults {faults stage} {
    foreach fault $faults {
        puts "FAULT: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] faults $stage"
    }
}
stop_on_faults $faults "before placement"

# ---- Global placement -------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

# ---- Slot registers ---------------------------------------------------------

# The sample-path registers hold their slots through global placement, so the
# logic is placed around them. From here on they are free to be legalized,
# resized and moved like any other cell.
set slot_file [open [file join $build_dir slot_map.tsv]]
gets $slot_file
set released 0
while {[gets $slot_file line] >= 0} {
    set name [lindex [split $line \t] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "slot register $name is not in the design"
        continue
    }
    $inst setPlacementStatus PLACED
    incr released
}
close $slot_file
puts "place: $released slot registers released after global placement"

# ---- Spare cells -------------------------------------------------------------

if {[info exists spare_mix]} {
    source flow/spares.tcl
}

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_utilization $max_utilization
detailed_placement
check_placement -verbose -report_file_name [file join $reports placement_faults.rpt]

# ---- Supplies ---------------------------------------------------------------

global_connect
set unconnected {}
foreach inst [$block getInsts] {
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
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file [file join $reports grid_$net.rpt]} message]} {
        lappend faults "supply $net: $message"
    }
}

# ---- Placed timing at the slow corner ---------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > [file join $reports setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports limits.rpt]
report_design_area
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
puts [format "placed timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $setup_wns $setup_tns $hold_wns]

# ---- Congestion -------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file [file join $reports congestion.rpt]

# ---- Save -------------------------------------------------------------------

write_db  [file join $build_dir 4_place.odb]
write_def [file join $build_dir 4_place.def]

stop_on_faults $faults "in the placed design"
