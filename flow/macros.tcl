# =============================================================================
# macros.tcl
# SRAM band placement from the sample-path data flow
# =============================================================================
# West to east in sample-path order: the grid banks in two facing pairs, the
# window banks in two facing columns, then the template macro. Pins face the
# channels, backs face backs, and the band hangs below the north strip.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# ---- Band height ------------------------------------------------------------

set band_height 0
foreach column $macro_columns {
    set height [expr {([llength [lindex $column 0]] - 1) * $macro_stack_gap}]
    foreach pattern [lindex $column 0] {
        set height [expr {$height + double([[[find_macro $pattern] getMaster] getHeight]) / $dbu}]
    }
    set band_height [expr {max($band_height, $height)}]
}
set band_bottom [snap_down [expr {$core_top - $north_strip - $band_height}] $macro_grid_y]

# ---- Columns ----------------------------------------------------------------

set x [snap_down [expr {$core_left + $macro_band_west}] $macro_grid_x]
set index 0
foreach column $macro_columns {
    lassign $column patterns pin_side
    set orientation [expr {$pin_side eq "east" ? "MY" : "R0"}]
    set y $band_bottom
    set width 0
    foreach pattern [lreverse $patterns] {
        set inst [find_macro $pattern]
        set master [$inst getMaster]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + double([$master getHeight]) / $dbu + $macro_stack_gap}]
        set width [expr {max($width, double([$master getWidth]) / $dbu)}]
    }
    if {$index < [llength $macro_gaps]} {
        set x [expr {$x + $width + [lindex $macro_gaps $index]}]
        set x [expr {round($x / $macro_grid_x) * $macro_grid_x}]
    }
    incr index
}
set band_top [expr {$band_bottom + $band_height}]
set band_east [expr {$x + $width}]

# ---- Keep-outs --------------------------------------------------------------

# A hard blockage of one halo around each macro keeps cells off its pins;
# the 2 um gap between backs is closed completely.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

puts [format "macro band: x %.3f to %.3f, y %.3f to %.3f" \
    [expr {$core_left + $macro_band_west}] $band_east $band_bottom $band_top]
