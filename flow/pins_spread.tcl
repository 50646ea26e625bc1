# =============================================================================
# pins_spread.tcl
# Port placement spread from another floorplan onto a new outline
# =============================================================================
# FLOW_PIN_DEF names the floorplan whose signal pins are kept: every pin
# stays on the same edge and layer, with the same shape, and its place along
# the edge is scaled from that floorplan's edge onto this die's, between the
# corner keep-outs, and put on the nearest track of its layer. The even
# spreads of pins.tcl (pixel bus slots, scan chain stretches) are linear in
# the edge length, so they come out as pins.tcl would place them on this
# die, and the ports that the pin placer set keep their order and their
# spacing in tracks, up to two. A pin pushed into the corner keep-out, a
# port that the DEF does not place, or a pin without a port stop the
# floorplan.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set new_size [list [$die dx] [$die dy]]

set input [open $::env(FLOW_PIN_DEF)]
set text [read $input]
close $input
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_dbu] || $source_dbu != $dbu} {
    error "pin DEF $::env(FLOW_PIN_DEF) has no database units of $dbu"
}
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> old_width old_height]} {
    error "pin DEF $::env(FLOW_PIN_DEF) has no rectangular die from the origin"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "pin DEF $::env(FLOW_PIN_DEF) has no PINS section"
}
set old_size [list $old_width $old_height]
set keepout  [expr {round($pin_corner_keepout * $dbu)}]

# Track positions of a layer across the given axis
proc track_grid {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "layer [$layer getName] has no tracks"
    }
    if {$axis eq "x"} {
        return [lrange [$grid getGridPatternX 0] 0 2]
    }
    return [lrange [$grid getGridPatternY 0] 0 2]
}

# ---- Read and scale ---------------------------------------------------------

set faults {}
set placed {}
regsub -all {\n\s*- } $pins_text "\x01" marked
foreach entry [lrange [split $marked "\x01"] 1 end] {
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {^\s*(\S+)\s} $entry -> name]} continue
    set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status x y] || [llength $layers] != 6} {
        lappend faults "pin $name is not one shape placed north"
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend faults "pin $name has no port"
        continue
    }
    lassign $layers - layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]

    # The edge is the one that the pin's shape touches
    if {$x + $x1 == 0} {
        set edge west
    } elseif {$x + $x2 == $old_width} {
        set edge east
    } elseif {$y + $y1 == 0} {
        set edge south
    } elseif {$y + $y2 == $old_height} {
        set edge north
    } else {
        lappend faults "pin $name touches no edge of the die"
        continue
    }
    set axis  [expr {$edge in {west east} ? "y" : "x"}]
    set index [expr {$axis eq "x" ? 0 : 1}]
    set along [expr {$axis eq "x" ? $x : $y}]
    set old_length [lindex $old_size $index]
    set new_length [lindex $new_size $index]
    set scaled [expr {$keepout + double($along - $keepout) * ($new_length - 2 * $keepout) \
                                  / ($old_length - 2 * $keepout)}]
    lassign [track_grid $layer $axis] origin count step
    set track [expr {round(($scaled - $origin) / double($step))}]
    set along_new [expr {$origin + $track * $step}]

    switch $edge {
        west  { set new_x $x; set new_y $along_new }
        east  { set new_x [expr {[lindex $new_size 0] - ($old_width - $x)}]; set new_y $along_new }
        south { set new_x $along_new; set new_y $y }
        north { set new_x $along_new; set new_y [expr {[lindex $new_size 1] - ($old_height - $y)}] }
    }
    lappend placed [list $name $edge $layer_name $along $track $new_x $new_y $status \
                         $x1 $y1 $x2 $y2]
}

# ---- Order and spacing ------------------------------------------------------

# Along each edge and layer the pins keep their order. Scaling would bring
# neighbours that release 1.0's pin placer set two tracks apart onto
# adjacent tracks, so each pin keeps as many tracks to the one before as it
# had there, up to two, and moves on along the edge where it must.
set groups [dict create]
foreach pin $placed {
    dict lappend groups "[lindex $pin 1] [lindex $pin 2]" $pin
}
set kept {}
foreach key [lsort [dict keys $groups]] {
    lassign $key edge layer_name
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    lassign [track_grid [$tech findLayer $layer_name] $axis] origin count step
    set limit [expr {[lindex $new_size [expr {$axis eq "x" ? 0 : 1}]] - $keepout}]
    set pins [lsort -integer -index 3 [dict get $groups $key]]
    set tracks [lmap pin $pins {lindex $pin 4}]
    set gaps [list 0]
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set gap [expr {min(2, round(double([lindex $pins $i 3] - [lindex $pins $i-1 3]) / $step))}]
        if {$gap < 1} {
            lappend faults "pins [lindex $pins $i-1 0] and [lindex $pins $i 0] on $key share a track in the source"
        }
        lappend gaps [expr {max($gap, 1)}]
    }

    # Forward from the first pin, then back from the keep-out at the far end
    set low  [expr {int(ceil(($keepout - $origin) / double($step)))}]
    set high [expr {int(floor(($limit - $origin) / double($step)))}]
    for {set i 1} {$i < [llength $tracks]} {incr i} {
        set least [expr {[lindex $tracks $i-1] + [lindex $gaps $i]}]
        if {[lindex $tracks $i] < $least} { lset tracks $i $least }
    }
    for {set i [expr {[llength $tracks] - 1}]} {$i >= 0} {incr i -1} {
        set most [expr {$i == [llength $tracks] - 1 ? $high : [lindex $tracks $i+1] - [lindex $gaps $i+1]}]
        if {[lindex $tracks $i] > $most} { lset tracks $i $most }
    }

    set moved 0
    for {set i 0} {$i < [llength $pins]} {incr i} {
        set this [lindex $pins $i]
        if {[lindex $tracks $i] != [lindex $this 4]} { incr moved }
        if {[lindex $tracks $i] < $low} {
            lappend faults "pin [lindex $this 0] on $key runs into the corner keep-out"
        }
        set along_new [expr {$origin + [lindex $tracks $i] * $step}]
        set this [lreplace $this 4 4 [lindex $tracks $i]]
        if {$axis eq "x"} {
            set this [lreplace $this 5 5 $along_new]
        } else {
            set this [lreplace $this 6 6 $along_new]
        }
        set pins [lreplace $pins $i $i $this]
    }
    lappend kept {*}$pins
    puts "pins: $key [llength $pins] pins spread in their order, $moved moved on to keep their spacing"
}
set placed $kept

# ---- Place ------------------------------------------------------------------

set spread 0
foreach pin $placed {
    lassign $pin name edge layer_name along track new_x new_y status x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
        [expr {$new_x + $x1}] [expr {$new_y + $y1}] [expr {$new_x + $x2}] [expr {$new_y + $y2}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr spread
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend faults "port [$bterm getName] has no pin in the DEF"
    }
}
foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in the spread pins"
}
puts [format "pins: %d pins spread from %s (die %.3f x %.3f um to %.3f x %.3f um)" $spread \
    $::env(FLOW_PIN_DEF) [expr {double($old_width) / $dbu}] [expr {double($old_height) / $dbu}] \
    [expr {double([lindex $new_size 0]) / $dbu}] [expr {double([lindex $new_size 1]) / $dbu}]]
