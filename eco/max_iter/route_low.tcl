# =============================================================================
# route_low.tcl
# Changed nets routed below M7, other wiring kept
# =============================================================================
# Run once per ROUTE_LOW_STAGE (route, check, timing), each in a fresh
# session and in that order. The check stage saves the spliced DEF as the
# database that the timing stage opens. Timing needs FLOW_GRADE as the
# mapping stage has it, or the scan mode's constraints are missing.

source flow/settings.tcl
set_thread_count 4

set stage        route
if {[info exists ::env(ROUTE_LOW_STAGE)]} {
    set stage $::env(ROUTE_LOW_STAGE)
}
set out_dir      $::env(ROUTE_LOW_DIR)
set net_list     $::env(ROUTE_LOW_NETS)
set low_signal   M2-M6
set low_clock    M4-M6
set low_bottom   M2
set low_top      M6
set scratch_def  [file join $out_dir route_low_scratch.def]
set spliced_def  [file join $out_dir $design_top.def]
set spliced_db   [file join $out_dir $design_top.odb]
file mkdir $out_dir

# ---- Changed nets -----------------------------------------------------------

set file [open $net_list]
set changed [dict create]
foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name ne ""} { dict set changed $name 1 }
}
close $file
if {![dict size $changed]} {
    error "no nets in $net_list"
}

# ---- Check of the spliced DEF ----------------------------------------------------

# Violations and opens anywhere in the layout count, not only on the
# changed nets
if {$stage eq "check"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    read_def $spliced_def
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set faults [check_wiring -verbose]
    puts "route_low check: $faults wiring faults"
    detailed_route -check_only -output_drc [file join $out_dir route_low_check_drc.rpt] -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "route_low check: $violations routing violations"
    write_db $spliced_db
    if {$faults || $violations} {
        error "the spliced layout has $faults wiring faults and $violations routing violations"
    }
    exit
}

# ---- Timing of the spliced layout ------------------------------------------------

# Parasitics as the mapping stage takes them, extracted and read per corner
if {$stage eq "timing"} {
    set ::clock_tree_built 1
    set stage_input   $spliced_db
    set stage_corners {slow fast}
    set ::env(FLOW_BUILD) $out_dir
    source flow/open.tcl
    # The flow's own thread count comes with open.tcl and is set back here
    set_thread_count 4
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $out_dir $design_top.spef]
    foreach corner $stage_corners {
        read_corner_spef $corner [file join $out_dir $design_top.spef]
    }
    set setup     [corner_worst slow max]
    set hold_fast [corner_worst fast min]
    set hold_slow [corner_worst slow min]
    puts [format "route_low timing: setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" \
        $setup $hold_fast $hold_slow]
    if {$setup < 0 || $hold_fast < 0 || $hold_slow < 0} {
        error "the spliced layout misses timing"
    }
    exit
}

if {$stage ne "route"} {
    error "ROUTE_LOW_STAGE $stage is not route, check or timing"
}

# ---- Scratch database ---------------------------------------------------------

set edit_def $::env(ROUTE_LOW_DEF)
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $edit_def
set block [ord::get_db_block]

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in $edit_def"
    }
    if {[$net getWire] ne "NULL" || [$net isSpecial]} {
        error "changed net $name still has wiring in $edit_def"
    }
}

# ---- Held nets as special wiring ---------------------------------------------

# Every other net becomes special and its wires special boxes of the same
# size, which the router keeps as obstructions and does not reroute. The
# box type is not NONE, so that the router takes the box ends as they are
# and does not add half a width to them.
set held_nets  0
set held_boxes 0
set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
                incr held_boxes
                continue
            }
            set layer [$shape getTechLayer]
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            # A box odd in both directions has no centre line on the grid,
            # so it is drawn as two boxes that overlap by all but one unit
            if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
                odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
                incr held_boxes 2
            } else {
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
                incr held_boxes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "route_low: $held_nets nets held as special wiring, $held_boxes boxes"
write_def [file join $out_dir route_low_held.def]

# ---- Route ----------------------------------------------------------------------

set_routing_layers -signal $low_signal -clock $low_clock
global_route -congestion_report_file [file join $out_dir route_low_congestion.rpt] -verbose
detailed_route -bottom_routing_layer $low_bottom -top_routing_layer $low_top \
    -output_drc [file join $out_dir route_low_drc.rpt] -verbose 1
write_def $scratch_def

# ---- Layers of the new wires --------------------------------------------------

set top_number [[[ord::get_db_tech] findLayer $low_top] getRoutingLevel]
set unrouted {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_number} {
            error "changed net $name has wire on [$layer getName], above $low_top"
        }
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
}
puts "route_low: [dict size $changed] changed nets routed on $low_top and below"

# ---- Splice -------------------------------------------------------------------------

# The changed nets' entries of the scratch DEF replace their entries in the
# edited DEF, and every other line is copied as it is. Vias of the scratch
# DEF that the new entries use and the edited DEF lacks are added to VIAS.
proc def_entries {path section wanted} {
    set file [open $path]
    set entries [dict create]
    set inside 0
    set entry ""
    set keep 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[regexp "^$section \\d+ ;" $line]} { set inside 1 }
            continue
        }
        if {[regexp "^END $section" $line]} break
        if {$entry eq "" && [regexp {^\s*- (\S+)} $line match name]} {
            set keep [expr {$wanted eq "*" || [dict exists $wanted $name]}]
        }
        if {$keep} { append entry $line \n }
        if {[regexp {;\s*$} $line]} {
            if {$keep} { dict set entries $name $entry }
            set entry ""
            set keep 0
        }
    }
    close $file
    return $entries
}

set new_nets [def_entries $scratch_def NETS $changed]
if {[dict size $new_nets] != [dict size $changed]} {
    error "the scratch DEF holds [dict size $new_nets] of [dict size $changed] changed nets"
}
set scratch_vias [def_entries $scratch_def VIAS *]
set edit_vias    [def_entries $edit_def VIAS *]
set added_vias [dict create]
dict for {name text} $new_nets {
    foreach word [regexp -all -inline {\S+} $text] {
        if {![dict exists $scratch_vias $word] || [dict exists $added_vias $word]} continue
        if {[dict exists $edit_vias $word]} {
            if {[dict get $edit_vias $word] ne [dict get $scratch_vias $word]} {
                error "via $word differs between the scratch and the edited DEF"
            }
            continue
        }
        dict set added_vias $word [dict get $scratch_vias $word]
    }
}

set input  [open $edit_def]
set output [open $spliced_def w]
set section ""
set skipping 0
set spliced [dict create]
while {[gets $input line] >= 0} {
    if {$section eq "" && [regexp {^(VIAS|NETS) (\d+) ;} $line match section count]} {
        if {$section eq "VIAS"} {
            set line "VIAS [expr {$count + [dict size $added_vias]}] ;"
        }
        puts $output $line
        continue
    }
    if {$section ne "" && [regexp "^END $section" $line]} {
        if {$section eq "VIAS"} {
            dict for {name text} $added_vias { puts -nonewline $output $text }
        }
        set section ""
        puts $output $line
        continue
    }
    if {$section eq "NETS"} {
        if {!$skipping && [regexp {^\s*- (\S+)} $line match name] && [dict exists $new_nets $name]} {
            puts -nonewline $output [dict get $new_nets $name]
            dict set spliced $name 1
            set skipping 1
        }
        if {$skipping} {
            if {[regexp {;\s*$} $line]} { set skipping 0 }
            continue
        }
    }
    puts $output $line
}
close $input
close $output
if {[dict size $spliced] != [dict size $changed]} {
    error "[dict size $spliced] of [dict size $changed] changed nets were spliced"
}
puts "route_low: [dict size $spliced] nets spliced, [dict size $added_vias] vias added, into $spliced_def"
