# =============================================================================
# pins.tcl
# Port placement by die edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# ---- Pixel write bus --------------------------------------------------------

# Bit i of the south input and of the north output share one x, spread
# evenly over the die on M7 tracks, so each bit crosses the block straight.
# The valid bit takes the middle slot, nearest to the clock gates it enables.
set bus_width 0
while {[$block findBTerm "${pixel_bus_in}\[$bus_width\]"] ne "NULL"} {
    incr bus_width
}
set slots [expr {$bus_width + 1}]
set layer [[ord::get_db_tech] findLayer $pin_layer_pixel]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
set track_offset [expr {double($track_origin) / $dbu}]
set track_pitch  [expr {double($track_step) / $dbu}]
set span  [expr {$die_width - 2 * $pin_corner_keepout}]
set step  [expr {$span / $slots}]

for {set slot 0} {$slot < $slots} {incr slot} {
    set middle [expr {$slots / 2}]
    if {$slot == $middle} {
        set south $pixel_valid_in
        set north $pixel_valid_out
    } else {
        set bit [expr {$slot < $middle ? $slot : $slot - 1}]
        set south "${pixel_bus_in}\[$bit\]"
        set north "${pixel_bus_out}\[$bit\]"
    }
    set x [expr {$pin_corner_keepout + ($slot + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $south -layer $pin_layer_pixel -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name $north -layer $pin_layer_pixel -location [list $x $die_height] -force_to_die_boundary
}

# ---- Scan ports -------------------------------------------------------------

# Each chain has its own stretch of the die, and its two ports sit at that
# stretch, so no chain needs a long wire to reach them. A core chain loops
# through a horizontal band and enters and leaves it at the east edge. A
# fabric chain runs north from the south strip through a quarter of the die
# width, with its ports at the west end of that quarter.
proc snap_to_track {layer_name value axis} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set origin [expr {double($origin) / $dbu}]
    set step   [expr {double($step) / $dbu}]
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set core_box    [$block getCoreArea]
set core_left   [expr {double([$core_box xMin]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_span_x [expr {double([$core_box dx]) / $dbu}]
set core_span_y [expr {double([$core_box dy]) / $dbu}]

foreach group $scan_groups {
    lassign $group clock count in_port out_port layout
    for {set chain 0} {$chain < $count} {incr chain} {
        set in_name  "${in_port}\[$chain\]"
        set out_name "${out_port}\[$chain\]"
        if {$layout eq "east_loop"} {
            set y [expr {$core_bottom + ($chain + 0.5) * $core_span_y / $count}]
            set y_in  [snap_to_track $pin_layer_sides [expr {$y - $scan_port_gap / 2}] y]
            set y_out [snap_to_track $pin_layer_sides [expr {$y + $scan_port_gap / 2}] y]
            place_pin -pin_name $in_name  -layer $pin_layer_sides -location [list $die_width $y_in] \
                -force_to_die_boundary
            place_pin -pin_name $out_name -layer $pin_layer_sides -location [list $die_width $y_out] \
                -force_to_die_boundary
        } else {
            set x [expr {$core_left + ($chain + 1.0 / 16) * $core_span_x / $count}]
            set x [snap_to_track $pin_layer_ends $x x]
            place_pin -pin_name $in_name  -layer $pin_layer_ends -location [list $x 0] \
                -force_to_die_boundary
            place_pin -pin_name $out_name -layer $pin_layer_ends -location [list $x $die_height] \
                -force_to_die_boundary
        }
    }
}

# ---- Other ports by edge ----------------------------------------------------

set_io_pin_constraint -pin_names [port_names $west_pins]  -region left:*
set_io_pin_constraint -pin_names [port_names $east_pins]  -region right:*
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:*

place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_ends \
    -corner_avoidance $pin_corner_keepout
