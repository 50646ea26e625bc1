# =============================================================================
# sram_hold.tcl
# Hold delay cells at chosen SRAM input pins
# =============================================================================
# Sourced by flow/cts.tcl ahead of the general hold repair. Each pin that
# sram_hold_pins names and that misses the hold margin at the fast corner
# gets delay cells in front of it alone, so that the net it shares with the
# other banks keeps its setup time.

set hold_scenes [corner_scenes [lindex $stage_corners end]]
set hold_steps  {25 HB4xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 0 HB1xp67_ASAP7_75t_L}

proc pin_hold_slack {pin} {
    set ends [find_timing_paths -to $pin -path_delay min -scenes $::hold_scenes \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set pins [get_pins $sram_hold_pins]
if {![llength $pins]} {
    error "sram_hold: no pin matches $sram_hold_pins"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Rounds of one cell for each pin still short, then new estimates
set inserted 0
set mended [dict create]
set worst_before ""
for {set round 0} {$round < 4} {incr round} {
    set short 0
    set worst 1e9
    foreach pin $pins {
        set name [get_full_name $pin]
        set slack [pin_hold_slack $pin]
        if {$slack eq ""} {
            error "sram_hold: $name is not timed for hold"
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack >= $cts_hold_margin} continue
        set need [expr {$cts_hold_margin - $slack}]
        foreach {above cell} $hold_steps {
            if {$need > $above} break
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        regsub -all {[^A-Za-z0-9]} $name _ tag
        insert_buffer -load_pins [list $pin] -buffer_cell $cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_hold_${tag}_$round -net_name sram_hold_${tag}_$round
        dict set mended $name 1
        incr inserted
        incr short
    }
    if {$worst_before eq ""} { set worst_before $worst }
    if {!$short} break
    estimate_parasitics -placement
}
set worst_after [tcl::mathfunc::min {*}[lmap pin $pins {pin_hold_slack $pin}]]
puts [format "sram_hold: %d cells at %d of %d pins, worst hold %.1f ps before, %.1f ps after" \
    $inserted [dict size $mended] [llength $pins] $worst_before $worst_after]
