# =============================================================================
# check_slvt_share.tcl
# Share of SLVT cells in the latest layout
# =============================================================================
# Run by openroad. SLVT_DEF names the layout. By default it is the final DEF
# in BUILD_DIR, or the latest stage DEF while there is none.

source flow/settings.tcl

proc verdict {ok text} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] slvt_share: $text"
    exit [expr {$ok ? 0 : 1}]
}

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/kokkola_klt"}]
if {[info exists ::env(SLVT_DEF)] && $::env(SLVT_DEF) ne ""} {
    set def $::env(SLVT_DEF)
} else {
    set def [file join $build_dir final kokkola_klt.def]
    if {![file exists $def]} {
        set stages {}
        foreach path [glob -nocomplain -directory $build_dir {[0-9]*_*.def}] {
            regexp {^(\d+)_} [file tail $path] -> number
            lappend stages [list $number $path]
        }
        if {![llength $stages]} {
            verdict 0 "no layout DEF in $build_dir"
        }
        set def [lindex [lsort -integer -index 0 $stages] end 1]
    }
}
if {![file readable $def]} {
    verdict 0 "no layout $def"
}

foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs] {
    if {[catch {read_lef $lef} message]} {
        verdict 0 "$lef could not be read: $message"
    }
}
if {[catch {read_def $def} message]} {
    verdict 0 "$def could not be read: $message"
}

# ---- Count ------------------------------------------------------------------

# Logic cells only: taps, end caps, fill and decap have no threshold choice.
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    verdict 0 "no standard cells in $def"
}

set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $slvt_limit}] \
    [format "%.1f%% SLVT (%d of %d cells, at most %g%%) in %s" $share $slvt $cells $slvt_limit $def]
