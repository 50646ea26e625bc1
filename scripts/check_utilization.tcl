# =============================================================================
# check_utilization.tcl
# Core utilization at the floorplan and after routing
# =============================================================================
# Run by openroad. UTILIZATION_FLOORPLAN_DEF and UTILIZATION_FINAL_DEF name
# the two layouts (defaults: 1_floorplan.def and final/kokkola_klt.def in
# BUILD_DIR).

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc verdict {ok text} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] utilization: $text"
    exit [expr {$ok ? 0 : 1}]
}

set build_dir     [setting BUILD_DIR build/kokkola_klt]
set floorplan_def [setting UTILIZATION_FLOORPLAN_DEF [file join $build_dir 1_floorplan.def]]
set final_def     [setting UTILIZATION_FINAL_DEF [file join $build_dir final kokkola_klt.def]]

foreach def [list $floorplan_def $final_def] {
    if {![file readable $def]} {
        verdict 0 "no layout $def"
    }
}

foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs] {
    if {[catch {read_lef $lef} message]} {
        verdict 0 "$lef could not be read: $message"
    }
}

# ---- Area count -------------------------------------------------------------

# Standard cells with taps, and macros, over the core rows' area. Fill and
# decap cells (class CORE SPACER) are not counted. A placed cell outside the
# core is an error, since the figure would then leave it out.
proc utilization {def} {
    if {[catch {read_def $def} message]} {
        verdict 0 "$def could not be read: $message"
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    if {[$core dx] <= 0 || [$core dy] <= 0} {
        verdict 0 "$def has no core rows"
    }

    set cell_area  0.0
    set macro_area 0.0
    set outside    0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
            set box [$inst getBBox]
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                incr outside
            }
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    odb::dbChip_destroy [[ord::get_db] getChip]

    if {$outside} {
        verdict 0 "$outside placed cells or macros of $def lie outside the core"
    }
    set figure [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "%-12s %6.2f%%  cells %9.1f um2, macros %7.1f um2, core %8.1f um2  %s" \
        [file rootname [file tail $def]] $figure $cell_area $macro_area $core_area $def]
    return $figure
}

# ---- Figures ----------------------------------------------------------------

set at_floorplan [utilization $floorplan_def]
set at_final     [utilization $final_def]

set low  [expr {$utilization_target - $utilization_margin}]
set high [expr {$utilization_target + $utilization_margin}]
verdict [expr {$at_floorplan >= $low && $at_floorplan <= $high}] \
    [format "%.1f%% at the floorplan (target %g%%, %g to %g%%), %.1f%% after routing" \
        $at_floorplan $utilization_target $low $high $at_final]
