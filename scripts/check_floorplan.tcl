# =============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# =============================================================================
# CHECK_DESIGN names a placed .odb or .def (default: 4_place.odb in
# FLOW_BUILD). Every finding is printed, and the script fails on any.

source flow/settings.tcl
set_thread_count $thread_count

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN)
                  : [file join $::env(FLOW_BUILD) 4_place.odb]}]
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults 0

proc report {name ok detail} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::faults }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                  [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ---- Outline ----------------------------------------------------------------

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
report outline [expr {abs($aspect - $die_aspect) <= 0.01 * $die_aspect}] \
    [format "die %.3f x %.3f um, aspect %.3f (plan %.2f)" $die_width $die_height $aspect $die_aspect]
set core_ok [expr {abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001}]
report core $core_ok [format "core %.3f x %.3f um (settings %.3f x %.3f)" \
    [um [$core dx]] [um [$core dy]] $core_width $core_height]

# ---- Utilization ------------------------------------------------------------

# Cells and macros inside the core, over the core; taps, end caps and fill
# are physical only and not counted.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {$utilization >= $utilization_target - $utilization_margin &&
                          $utilization <= $utilization_limit}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; from %.0f%%, at most %.0f%%)" \
        $utilization $cell_area $macro_area $core_area \
        [expr {$utilization_target - $utilization_margin}] $utilization_limit]

# ---- Macros -----------------------------------------------------------------

set found {}
set order_ok 1
set orient_ok 1
set last_west -1
foreach column $macro_columns {
    lassign $column patterns pin_side
    set wanted [expr {$pin_side eq "east" ? "MY" : "R0"}]
    set above ""
    set box ""
    foreach pattern $patterns {
        set match {}
        foreach inst $macros {
            if {[string match $pattern [$inst getName]]} { lappend match $inst }
        }
        if {[llength $match] != 1} {
            report macros 0 "$pattern matches [llength $match] macros"
            continue
        }
        set inst [lindex $match 0]
        lappend found $inst
        if {[$inst getOrient] ne $wanted} {
            set orient_ok 0
            puts "     [$inst getName] is [$inst getOrient], planned $wanted (pins $pin_side)"
        }
        set box [$inst getBBox]
        if {$above ne "" && [$box yMax] > [$above yMin]} {
            set order_ok 0
            puts "     [$inst getName] is not below the macro above it"
        }
        set above $box
    }
    if {$box ne ""} {
        if {[$box xMin] <= $last_west} {
            set order_ok 0
            puts "     column [lindex $patterns 0] is not east of the one before"
        }
        set last_west [$box xMin]
    }
}
report orientation $orient_ok "[llength $found] of [llength $macros] macros found by the plan's patterns"
report macro_order $order_ok "columns west to east, stacked top to bottom"

# ---- Keep-outs --------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set covered 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] - $halo && [$keep yMin] <= [$box yMin] - $halo &&
            [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} {
            incr covered
            break
        }
    }
}
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set zone [odb::Rect]
    $zone init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
        if {[overlaps [$cell getBBox] $zone]} { incr intruders }
    }
}
report keepouts [expr {$covered == [llength $macros] && [llength $macros] > 0 && $intruders == 0}] \
    [format "%d of %d macros with a %.1f um halo blockage, %d cells inside a halo" \
        $covered [llength $macros] $macro_halo $intruders]

# ---- Ports ------------------------------------------------------------------

proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend wrong "$name unplaced"
        continue
    }
    incr placed
    set edge [edge_of $bterm]
    set wanted ""
    foreach {side patterns} [list west $west_pins east $east_pins south $south_pins north $north_pins \
            south "$pixel_bus_in* $pixel_valid_in" north "$pixel_bus_out* $pixel_valid_out"] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
        }
    }
    if {$wanted eq "" || $edge ne $wanted} {
        lappend wrong "$name on $edge, planned [expr {$wanted eq {} ? {none} : $wanted}]"
    }
}
report port_edges [expr {![llength $wrong]}] "$placed ports placed, [llength $wrong] off their edge [lrange $wrong 0 3]"

set bits 0
set apart {}
for {set bit 0} {[$block findBTerm "${pixel_bus_in}\[$bit\]"] ne "NULL"} {incr bit} {
    set south [$block findBTerm "${pixel_bus_in}\[$bit\]"]
    set north [$block findBTerm "${pixel_bus_out}\[$bit\]"]
    incr bits
    if {$north eq "NULL" || [[$south getBBox] xCenter] != [[$north getBBox] xCenter]} {
        lappend apart $bit
    }
}
report pixel_bus [expr {$bits > 0 && ![llength $apart]}] \
    "$bits bits, [llength $apart] with south and north pins at different x [lrange $apart 0 3]"

# ---- Routing layers ---------------------------------------------------------

set top [$tech findLayer $top_signal_layer]
set layers_ok [expr {$top ne "NULL" && $top_signal_layer eq "M7" &&
                     [lindex [split $signal_layers -] end] eq $top_signal_layer}]
set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$top ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
            lappend high [$net getName]
            break
        }
    }
}
report layers [expr {$layers_ok && ![llength $high]}] \
    "signal layers $signal_layers, top $top_signal_layer, [llength $high] pins or nets above it [lrange $high 0 3]"

# ---- Scan -------------------------------------------------------------------

set plain {}
set scan_flops {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match "${scan_swap_from}x*" $name]} { lappend plain [$inst getName] }
    if {[string match "${scan_swap_to}x*" $name]} { lappend scan_flops $inst }
}
report scan_swap [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops left [lrange $plain 0 3]"

# Repair puts buffers and inverter pairs on these nets, so each net is
# followed back through them to a port or to the first other cell. On the
# compact die repair built scan_en trees 26 stages deep.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] [expr {$inversions % 2}]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return [list pin $driver [expr {$inversions % 2}]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set sources [dict create]
set loose 0
set unstitched 0
set heads 0
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} { incr loose; continue }
    if {![dict exists $sources $net]} {
        dict set sources $net [source_of $net]
    }
    if {[dict get $sources $net] ne [list port $scan_enable_port 0]} { incr loose }
    set chain_in [[$inst findITerm SI] getNet]
    lassign [source_of $chain_in] kind from parity
    if {$kind eq "" || ($kind eq "pin" && [$from getInst] eq $inst)} {
        incr unstitched
    } elseif {$kind eq "port"} {
        incr heads
    }
}
report scan_enable [expr {$loose == 0}] "$loose scan flops whose SE is not driven from $scan_enable_port"

set scan_inputs 0
foreach bterm [$block getBTerms] {
    if {[string match {*scan_in\[*} [$bterm getName]]} { incr scan_inputs }
}
if {$unstitched == [llength $scan_flops]} {
    puts "NOTE scan_chains    not stitched yet: every scan flop takes SI from its own QN"
} else {
    report scan_chains [expr {$unstitched == 0 && $heads == $scan_inputs}] \
        "$heads chains start at $scan_inputs scan inputs, $unstitched flops unstitched"
}

# ---- Thresholds -------------------------------------------------------------

set fast 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr fast }
}
set share [expr {[llength $cells] ? 100.0 * $fast / [llength $cells] : 0}]
report slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" $share [llength $cells] $slvt_limit]

# ---- Verdict ----------------------------------------------------------------

if {$faults} {
    error "$faults floorplan checks failed on $design"
}
puts "all floorplan checks passed on $design"
