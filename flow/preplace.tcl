# =============================================================================
# preplace.tcl
# Pixel bus stages and sample-path register columns
# =============================================================================

set stage_input [file join $::env(FLOW_BUILD) 2_scan.odb]
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---- Row occupancy ----------------------------------------------------------

# Row pieces by height (dbu), and the spans already taken in each row by
# taps, end caps and earlier slots.
set row_pieces [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set right [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    dict lappend row_pieces $y [list $x $right [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $row_pieces]]
set site_step [[lindex [$block getRows] 0] getSpacing]

set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc nearest_row {y} {
    set best ""
    foreach row_y $::row_heights {
        if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
            set best $row_y
        }
    }
    return $best
}

# Puts the cell at the first free site at or east of x in the row at y, and
# returns its lower left corner, or nothing if the row has no room.
proc place_in_row {inst x y} {
    global row_pieces taken site_step
    set width [[$inst getMaster] getWidth]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach piece [lsort -integer -index 0 [dict get $row_pieces $y]] {
        lassign $piece left right orient
        if {$right < $x + $width} continue
        set at [expr {max($x, $left)}]
        set at [expr {$left + (($at - $left + $site_step - 1) / $site_step) * $site_step}]
        set moved 1
        while {$moved && $at + $width <= $right} {
            set moved 0
            foreach span $spans {
                lassign $span from to
                if {$at < $to && $at + $width > $from} {
                    set at [expr {$left + (($to - $left + $site_step - 1) / $site_step) * $site_step}]
                    set moved 1
                }
            }
        }
        if {$at + $width <= $right} {
            $inst setOrient $orient
            $inst setLocation $at $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $at [expr {$at + $width}]]
            return [list $at $y]
        }
    }
    return {}
}

# ---- Connectivity -----------------------------------------------------------

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

# Single-input cells (buffers and inverters) between a port and its register
proc single_input_output {inst} {
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {[llength $inputs] == 1 && $output ne ""} {
        return [list [lindex $inputs 0] $output]
    }
    return {}
}

proc register_after_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return "" }
        set inst [[lindex $loads 0] getInst]
        if {[is_register $inst]} { return $inst }
        set pins [single_input_output $inst]
        if {![llength $pins]} { return "" }
        set net [[lindex $pins 1] getNet]
    }
    return ""
}

proc register_before_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} { return "" }
        set inst [[lindex $drivers 0] getInst]
        if {[is_register $inst]} { return $inst }
        set pins [single_input_output $inst]
        if {![llength $pins]} { return "" }
        set net [[lindex $pins 0] getNet]
    }
    return ""
}

# ---- Pixel bus stages -------------------------------------------------------

# Stage 1 sits in the south strip and stage 2 in the north strip, each
# register under the x of its own pin. Neighbouring bits take turns over a
# few rows, since a register is wider than the pin pitch.
set south_rows [lrange $row_heights 0 [expr {$pixel_stage_rows - 1}]]
set north_rows [lrange [lreverse $row_heights] 0 [expr {$pixel_stage_rows - 1}]]

set strip_count 0
set strip_misses {}
for {set bit 0} {[$block findBTerm "${pixel_bus_in}\[$bit\]"] ne "NULL"} {incr bit} {
    foreach {port finder rows} [list \
            "${pixel_bus_in}\[$bit\]"  register_after_port  $south_rows \
            "${pixel_bus_out}\[$bit\]" register_before_port $north_rows] {
        set inst [$finder $port]
        if {$inst eq ""} {
            lappend strip_misses $port
            continue
        }
        set pin_box [[$block findBTerm $port] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
        set y [lindex $rows [expr {$bit % $pixel_stage_rows}]]
        if {![llength [place_in_row $inst $x $y]]} {
            lappend strip_misses $port
            continue
        }
        incr strip_count
    }
}

# With pixel_valid_slots set, the second stage's valid register stands under
# its pin too, where the placer may otherwise leave it below the band. The
# south valid input fans out to the first stage's clock gates and has no
# single register to place.
if {[info exists pixel_valid_slots] && $pixel_valid_slots} {
    foreach {port finder rows} [list $pixel_valid_out register_before_port $north_rows] {
        set inst [$finder $port]
        if {$inst eq ""} {
            lappend strip_misses $port
            continue
        }
        set pin_box [[$block findBTerm $port] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
        set y [lindex $rows [expr {$bit % $pixel_stage_rows}]]
        if {![llength [place_in_row $inst $x $y]]} {
            lappend strip_misses $port
            continue
        }
        incr strip_count
    }
}
puts "preplace: $strip_count pixel bus registers under their pins"
if {[llength $strip_misses]} {
    error "no pixel bus register placed for [llength $strip_misses] ports, such as [lrange $strip_misses 0 3]"
}

# ---- Sample-path registers --------------------------------------------------

# Registers s<N>_<word>[<bit>] of the sample-path units, by stage and word
set stages [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    set path [split $name .]
    if {[lindex $path 0] ni $sample_units} continue
    set leaf [lindex $path end]
    if {![regexp {^s(\d+)_([A-Za-z0-9_]+)((?:\[\d+\])*)} $leaf -> stage word indexes]} continue
    if {$stage ni $sample_stages} continue
    set bits [regexp -all -inline {\d+} $indexes]
    set bit [expr {[llength $bits] ? [lindex $bits end] : 0}]
    set word "[join [lrange $path 0 end-1] .].s${stage}_$word[join [lmap index [lrange $bits 0 end-1] {string cat "\[$index\]"}] {}]"
    dict set stages $stage $word $bit $inst
}

set missing {}
foreach stage $sample_stages {
    if {![dict exists $stages $stage]} { lappend missing $stage }
}
if {[llength $missing] == [llength $sample_stages]} {
    error "no sample-path registers found"
}
if {[llength $missing]} {
    puts "preplace: no registers named for stages $missing, which get no column"
}

# Columns under the band, one per stage from west to east. Each word is a
# lane of its own, and bit b of every word sits on the same row, so the data
# runs east along the rows. The band width is shared by lane count.
set band_west  [expr {[$core xMin] + round($macro_band_west * $dbu)}]
set band_east  $band_west
set band_south [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set band_east  [expr {max($band_east, [[$inst getBBox] xMax])}]
    set band_south [expr {min($band_south, [[$inst getBBox] yMin])}]
}
# A word wider than sample_lane_bits is split over several lanes.
proc lanes_of {bits} {
    set top [tcl::mathfunc::max {*}[dict keys $bits]]
    return [expr {$top / $::sample_lane_bits + 1}]
}
set lane_pitch 0
set lanes 0
dict for {stage words} $stages {
    dict for {word bits} $words {
        incr lanes [lanes_of $bits]
        dict for {bit inst} $bits {
            set lane_pitch [expr {max($lane_pitch, [[$inst getMaster] getWidth] + $site_step)}]
        }
    }
}
set gap [expr {round($sample_column_gap * $dbu)}]
set room [expr {$band_east - $band_west - ([dict size $stages] - 1) * $gap}]
set lane_pitch [expr {max($lane_pitch, $room / $lanes / $site_step * $site_step)}]

set top_row [nearest_row [expr {$band_south - round(($macro_halo + $sample_top_gap) * $dbu)}]]
set top_index [lsearch -integer -exact $row_heights $top_row]

set slot_file [open [file join $build_dir slot_map.tsv] w]
puts $slot_file "instance\tmaster\tstage\tlane\tword\tbit\trow\tx_um\ty_um"
set column_west $band_west
set slot_count 0
set slot_misses {}
foreach stage [lsort -integer [dict keys $stages]] {
    set lane 0
    foreach word [lsort -dictionary [dict keys [dict get $stages $stage]]] {
        set bits [dict get $stages $stage $word]
        dict for {bit inst} $bits {
            set row_index [expr {$top_index - 1 - ($bit % $sample_lane_bits) * $sample_row_step}]
            set x [expr {$column_west + ($lane + $bit / $sample_lane_bits) * $lane_pitch}]
            set spot {}
            if {$row_index >= 0} {
                set spot [place_in_row $inst $x [lindex $row_heights $row_index]]
            }
            if {![llength $spot]} {
                lappend slot_misses [$inst getName]
                continue
            }
            lassign $spot slot_x slot_y
            puts $slot_file [format "%s\t%s\t%d\t%d\t%s\t%d\t%d\t%.3f\t%.3f" [$inst getName] \
                [[$inst getMaster] getName] $stage [expr {$lane + $bit / $sample_lane_bits}] $word $bit \
                [lsearch -integer -exact $row_heights $slot_y] \
                [expr {double($slot_x) / $dbu}] [expr {double($slot_y) / $dbu}]]
            incr slot_count
        }
        incr lane [lanes_of $bits]
    }
    set column_west [expr {$column_west + $lane * $lane_pitch + $gap}]
}
close $slot_file
puts "preplace: $slot_count sample-path registers in [dict size $stages] columns"
if {[llength $slot_misses]} {
    error "no slot for [llength $slot_misses] sample-path registers, such as [lrange $slot_misses 0 3]"
}

# ---- Save -------------------------------------------------------------------

write_db  [file join $build_dir 3_preplace.odb]
write_def [file join $build_dir 3_preplace.def]
