# =============================================================================
# pins_copy.tcl
# Port placement copied from another floorplan
# =============================================================================
# FLOW_PIN_DEF names the DEF whose signal pins are copied shape for shape,
# so that a speed grade keeps release 1.0's pins. A port that the DEF does
# not place, or a pin without a port, stops the floorplan. A layout on
# another outline sets pin_spread, and its pins are spread onto the new
# edges by flow/pins_spread.tcl instead.

if {[info exists pin_spread] && $pin_spread} {
    source flow/pins_spread.tcl
    return
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set input [open $::env(FLOW_PIN_DEF)]
set text [read $input]
close $input
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_dbu] || $source_dbu != $dbu} {
    error "pin DEF $::env(FLOW_PIN_DEF) has no database units of $dbu"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "pin DEF $::env(FLOW_PIN_DEF) has no PINS section"
}

# ---- Signal pins ------------------------------------------------------------

set copied 0
set faults {}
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
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
        [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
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
    error "[llength $faults] faults in the copied pins"
}
puts "pins: $copied pins copied from $::env(FLOW_PIN_DEF)"
