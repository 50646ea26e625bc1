# =============================================================================
# spares.tcl
# Spare cell clusters after global placement
# =============================================================================
# Sourced by flow/place.tcl when spare_mix is set. Detailed placement then
# legalizes the clusters with the rest of the logic. Every spare is
# dont_touch, and the flops are let go while the chains, the port buffers
# and the tree connect to them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---- Cluster points ---------------------------------------------------------

set keepout [expr {round($spare_macro_keepout * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                          [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

# A cluster's cells take about 4 um of three rows around its point. Run
# R18d put five clusters on the top slot row under the macro band, which
# pushed slot registers out of their columns, so the footprint must also
# clear every slot register by one row, in buckets of 10 um.
set row_height [expr {round($::row_height * $dbu)}]
set site       [expr {round($::site_width * $dbu)}]
set row_span   [expr {round(4.0 * $dbu)}]
set footprint  [list [expr {$row_span / 2 + $site * 10}] [expr {2 * $row_height}] \
                     [expr {$row_span / 2 + $site * 10}] [expr {4 * $row_height}]]
set bucket     [expr {10 * $dbu}]
set slot_boxes [dict create]
set slot_file [open [file join $build_dir slot_map.tsv]]
gets $slot_file
while {[gets $slot_file line] >= 0} {
    set inst [$block findInst [lindex [split $line \t] 0]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
            dict lappend slot_boxes $bx,$by $entry
        }
    }
}
close $slot_file

proc spare_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    lassign $::footprint left below right above
    set fx0 [expr {$x - $left}]
    set fy0 [expr {$y - $below}]
    set fx1 [expr {$x + $right}]
    set fy1 [expr {$y + $above}]
    for {set bx [expr {$fx0 / $::bucket}]} {$bx <= $fx1 / $::bucket} {incr bx} {
        for {set by [expr {$fy0 / $::bucket}]} {$by <= $fy1 / $::bucket} {incr by} {
            if {![dict exists $::slot_boxes $bx,$by]} continue
            foreach box [dict get $::slot_boxes $bx,$by] {
                lassign $box x0 y0 x1 y1
                if {$fx0 < $x1 && $x0 < $fx1 && $fy0 < $y1 && $y0 < $fy1} { return 1 }
            }
        }
    }
    return 0
}

# A blocked grid point moves to the nearest free point within half a pitch,
# searched on the site and row grid, or is dropped
lassign $spare_pitch pitch_x pitch_y
set step_x [expr {round($pitch_x * $dbu)}]
set step_y [expr {round($pitch_y * $dbu)}]
set reach  [expr {min($step_x, $step_y) / 2}]
set offsets {}
set across [expr {$reach / ($site * 10)}]
set up     [expr {$reach / $row_height}]
for {set i [expr {-$across}]} {$i <= $across} {incr i} {
    for {set j [expr {-$up}]} {$j <= $up} {incr j} {
        set dx [expr {$i * $site * 10}]
        set dy [expr {$j * $row_height}]
        set span [expr {abs($dx) + abs($dy)}]
        if {$span <= $reach} { lappend offsets [list $span $dx $dy] }
    }
}
set offsets [lsort -integer -index 0 $offsets]

set points {}
set moved 0
set dropped 0
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
        set found ""
        foreach offset $offsets {
            lassign $offset span dx dy
            set cx [expr {$x + $dx}]
            set cy [expr {$y + $dy}]
            if {$cx - $row_span / 2 <= [$core xMin] || $cx + $row_span / 2 >= [$core xMax] ||
                $cy - $row_height <= [$core yMin] || $cy + 3 * $row_height >= [$core yMax]} continue
            if {![spare_blocked $cx $cy]} {
                set found [list $cx $cy]
                break
            }
        }
        if {$found eq ""} {
            incr dropped
            continue
        }
        if {$found ne [list $x $y]} { incr moved }
        lappend points $found
    }
}

# ---- Nets they tie to -------------------------------------------------------

set clock_net [[$block findBTerm [lindex [lindex $scan_groups 0] 0]] getNet]
set scan_enable [$block findNet $scan_enable_port]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: no net for the spare flops' clock or scan enable"
}
set clocked 0
foreach iterm [$clock_net getITerms] {
    if {[string match "${scan_swap_to}x*" [[[$iterm getInst] getMaster] getName]]} { incr clocked }
}
if {!$clocked} {
    error "spares: [$clock_net getName] clocks no scan flop"
}

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# ---- Clusters ---------------------------------------------------------------

# Cells of a cluster are laid in rows of at most four microns from its point,
# close enough for the legalizer to keep them together.
set cluster 0
set created 0
foreach point $points {
    lassign $point px py
    set tag [format "%sc%02d" $spare_prefix $cluster]
    set low  [odb::dbNet_create $block ${tag}_low]
    set high [odb::dbNet_create $block ${tag}_high]

    set cells [list [list $spare_tie_low 0] [list $spare_tie_high 0]]
    foreach {master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master $index]
        }
    }

    set x [expr {$px - $row_span / 2}]
    set y [expr {$py - $row_height}]
    set x [expr {$x - $x % $site}]
    set y [expr {$y - $y % $row_height}]
    set left $x
    set alternate 0
    foreach cell $cells {
        lassign $cell master_name index
        set master [spare_master $master_name]
        regsub {_ASAP7_75t_\w+$} $master_name {} base
        set inst [odb::dbInst_create $block $master ${tag}_${base}_$index]
        if {$x + [$master getWidth] > $left + $row_span} {
            set x $left
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setOrient R0
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        incr created

        if {$master_name eq $spare_tie_low} {
            [$inst findITerm L] connect $low
            $inst setDoNotTouch 1
            continue
        }
        if {$master_name eq $spare_tie_high} {
            [$inst findITerm H] connect $high
            $inst setDoNotTouch 1
            continue
        }

        # Flops are scan flops on the tree and the chains, with D tied low
        if {[string match "${scan_swap_to}x*" $master_name]} {
            set output [odb::dbNet_create $block ${tag}_${base}_${index}_q]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm D] connect $low
            [$inst findITerm QN] connect $output
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm SI] connect $output
            $inst setDoNotTouch 1
            continue
        }

        # Gate inputs alternate between the two tie nets
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            $iterm connect [expr {$alternate % 2 ? $high : $low}]
            incr alternate
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster
}
puts "spares: $cluster clusters, $created cells, $moved grid points moved and $dropped dropped"
