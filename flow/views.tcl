# =============================================================================
# views.tcl
# Hand-off views of the final layout
# =============================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set build_dir    $::env(FLOW_BUILD)
set views        [file join $build_dir views]
set kind         $::env(VIEW_KIND)
set final_odb    [file join $build_dir final $design_top.odb]
set view_corners {slow typical fast}
file mkdir $views

if {$kind ni {abstract netlist parasitics timing constraints listing}} {
    error "unknown view kind $kind"
}

# ---- Abstract ---------------------------------------------------------------

if {$kind eq "abstract"} {
    set stage_input $final_odb
    source flow/open.tcl
    write_abstract_lef -bloat_occupied_layers [file join $views $design_top.lef]
}

# ---- Netlist ----------------------------------------------------------------

if {$kind eq "netlist"} {
    set stage_input $final_odb
    source flow/open.tcl

    # Fill, decap, tap and other cells without logic stay out of the netlist
    set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP* COVER*}
    set physical {}
    set left_out 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        foreach type $physical_types {
            if {[string match $type [$master getType]]} {
                lappend physical [$master getName]
                incr left_out
                break
            }
        }
    }
    set physical [lsort -unique $physical]
    write_verilog -remove_cells $physical [file join $views $design_top.v]
    puts "views: netlist without $left_out instances of [llength $physical] physical-only masters"
}

# ---- Parasitics -------------------------------------------------------------

# The parasitics are extracted as sign-off extracts them, by OpenROAD from the
# final DEF with the kit's via resistances. The layout tool's own extraction
# gave 12 ps less setup slack at SS than sign-off on the same layout. The kit
# has one set of rules, so every corner gets the same extraction.
if {$kind eq "parasitics"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    read_def [file join $build_dir final $design_top.def]

    # Via resistances, given in kilohms
    set input [open $rc_script]
    set pattern {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)}
    foreach {match layer kilohms} [regexp -all -inline -line $pattern [read $input]] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1e3}]
    }
    close $input

    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $rcx_rules
    set spef [file join $views ${design_top}_[lindex $view_corners 0].spef]
    write_spef $spef
    foreach corner [lrange $view_corners 1 end] {
        file copy -force $spef [file join $views ${design_top}_$corner.spef]
    }
}

# ---- Timing model of one corner ---------------------------------------------

if {$kind eq "timing"} {
    set corner $::env(VIEW_CORNER)

    # The model is written without the ports' driving cells, which would
    # otherwise be counted into every arc and then again at the top.
    set sdc_dir [file join $views sdc_$corner]
    file mkdir $sdc_dir
    foreach name [list ${design_top}_func.sdc ${design_top}_common.sdc] {
        set input [open [file join constraints $name]]
        set output [open [file join $sdc_dir $name] w]
        foreach line [split [read $input] \n] {
            if {![regexp {^\s*set_driving_cell\s} $line]} {
                puts $output $line
            }
        }
        close $input
        close $output
    }

    # Layout and its parasitics
    set_thread_count $thread_count
    foreach lib [dict get $corner_libs_by_name $corner] {
        read_liberty $lib
    }
    read_db $final_odb
    read_spef [file join $views ${design_top}_$corner.spef]

    # The SDC follows the parasitics, because at_mean_arrival picks its
    # reference register from the arrivals at the time it runs.
    set flow_sdc [file join $sdc_dir ${design_top}_func.sdc]
    source flow/constraints.tcl

    # A release may time its SRAMs with check derates of its own, which
    # the models must carry too
    set model_sdc [expr {[info exists ::env(VIEWS_MODEL_SDC)] ? $::env(VIEWS_MODEL_SDC) : {}}]
    foreach file $model_sdc {
        file copy -force $file [file join $sdc_dir [file tail $file]]
        read_sdc [file join $sdc_dir [file tail $file]]
    }

    write_timing_model -library_name ${design_top}_$corner \
        [file join $views ${design_top}_$corner.lib]
}

# ---- Constraints of one mode ------------------------------------------------

if {$kind eq "constraints"} {
    set mode $::env(VIEW_MODE)
    set_thread_count $thread_count
    define_corners {*}$view_corners
    foreach corner $view_corners {
        foreach lib [dict get $corner_libs_by_name $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $final_odb
    foreach corner $view_corners {
        read_spef -corner $corner [file join $views ${design_top}_$corner.spef]
    }

    # With all three corners loaded, the SDC takes as reference the register
    # that lies nearest the mean arrival at all of them together.
    set source_sdc [file join constraints ${design_top}_$mode.sdc]
    set flow_sdc $source_sdc
    source flow/constraints.tcl
    source flow/reports.tcl

    # A release that times its modes from lists reads the files after the
    # mode's own as sign-off does, such as the SRAM check derates.
    set extra_sdc {}
    if {[info exists flow_modes] && [dict exists $flow_modes $mode]} {
        set files [dict get $flow_modes $mode]
        set extra_sdc [lrange $files [expr {[lsearch -exact $files $source_sdc] + 1}] end]
        if {[lsearch -exact $files $source_sdc] < 0} {
            error "views: the $mode mode's files do not hold $source_sdc"
        }
    }
    foreach file $extra_sdc {
        read_sdc $file
    }

    # Written constraints
    set written [file join $views ${design_top}_$mode.sdc]
    write_sdc -digits 4 $written.body
    set input [open $written.body]
    set lines [split [read $input] \n]
    close $input
    file delete $written.body

    # The driving cell loses its library, which is the slow corner's, so that
    # the file serves every corner. Each SRAM derate comes once for every
    # corner's copy of the library, and the repeats are dropped.
    set kept {}
    set seen [dict create]
    foreach line $lines {
        if {[string match set_driving_cell* $line]} {
            regsub {\s-library\s+\S+} $line {} line
        }
        if {[string match set_timing_derate* $line]} {
            if {[dict exists $seen $line]} continue
            dict set seen $line 1
        }
        lappend kept $line
    }
    set body [join $kept \n]

    # The integrator reads the file alone, on any machine
    foreach pattern {{^\s*source\s.*$} {^.*/(opt|work|var|usr|home|root|tmp)/.*$}} {
        if {[regexp -line $pattern $body line]} {
            error "$written would hold this line: $line"
        }
    }

    # Reference pins and their arrivals
    set references [dict create]
    set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]}
    foreach {match clock pin} [regexp -all -inline -- $pattern $body] {
        dict set references $clock $pin 1
    }
    set rows {}
    dict for {name pins} $references {
        set clock [get_clocks $name]
        foreach pin [dict keys $pins] {
            foreach corner $view_corners {
                lappend rows [format "#   %-9s %-8s %8.1f %8.1f   %s" $name $corner \
                    [mean_clock_arrival $name $corner] \
                    [pin_latency [get_pins $pin] $clock $corner] $pin]
            }
        }
    }

    # Header, then the written constraints
    set output [open $written w]
    puts $output [join [list \
        "# [file tail $written]" \
        "# Constraints of the $mode mode of $design_top, standing alone" \
        "#" \
        "# Written by write_sdc from [join [concat $source_sdc $extra_sdc] {, }], read on the" \
        "# final layout with the parasitics of ${design_top}_slow.spef," \
        "# ${design_top}_typical.spef and ${design_top}_fast.spef." \
        "#" \
        "# Every port delay counts from the mean clock arrival at the block's" \
        "# registers. The delays name as -reference_pin the register clock pin" \
        "# that lies nearest that mean, and the timer takes its propagated" \
        "# arrival as the reference. Arrivals with derates, in ps:" \
        "#" \
        [format "#   %-9s %-8s %8s %8s   %s" clock corner mean pin "reference pin"] \
        {*}$rows \
        "#"] \n]
    puts -nonewline $output $body
    close $output
    puts "views: [file tail $written] written, [llength $kept] lines,\
        [expr {[llength $lines] - [llength $kept]}] repeated derates left out"
}

# ---- Listing ----------------------------------------------------------------

if {$kind eq "listing"} {
    set contents [list \
        $design_top.gds           "Final layout (GDSII), SRAM macros left empty" \
        $design_top.lef           "Abstract: size, pins, obstructions, VDD and VSS on M9" \
        $design_top.v             "Final netlist with scan, without fill, decap and tap cells" \
        ${design_top}_func.sdc    "Constraints of the functional mode" \
        ${design_top}_shift.sdc   "Constraints of the scan shift mode" \
        ${design_top}_slow.lib    "Timing model at SS, functional mode" \
        ${design_top}_typical.lib "Timing model at TT, functional mode" \
        ${design_top}_fast.lib    "Timing model at FF, functional mode" \
        ${design_top}_slow.spef   "Parasitics for the SS corner" \
        ${design_top}_typical.spef "Parasitics for the TT corner, as for SS" \
        ${design_top}_fast.spef   "Parasitics for the FF corner, as for SS" \
        slot_map.tsv              "Sample-path registers and their scripted slots" \
        scan_chains.tsv           "Scan chains with length, ends and inversion parity"]

    set output [open [file join $views README.txt] w]
    puts $output "$design_top hand-off views"
    puts $output [string repeat = [string length "$design_top hand-off views"]]
    puts $output ""
    puts $output "The flow writes these files from the final layout of $design_top on"
    puts $output "the ASAP7 kit. Each file is listed with its SHA-256 sum."
    puts $output ""
    foreach {name text} $contents {
        set sum [lindex [exec sha256sum [file join $views $name]] 0]
        puts $output [format "%-26s %-58s %s" $name $text $sum]
    }
    puts $output ""
    puts $output "The kit has no layout of the SRAM models [join $sram_masters { and }],"
    puts $output "so $design_top.gds holds them as empty cells of those names. The"
    puts $output "integrator must merge their layout into the GDS before DRC and LVS."
    puts $output ""
    puts $output "A timing session reads $design_top.v with the kit's cell Liberty and the"
    puts $output "SRAM Liberty views of the corner, ${design_top}_CORNER.spef and the SDC"
    puts $output "of the mode. The SDC files source no other file. Their port delays"
    puts $output "count from the mean clock arrival at the block's registers, which the"
    puts $output "header of each file gives in ps. The kit has one set of extraction"
    puts $output "rules, so the three SPEF files hold the same extraction."
    puts $output ""
    set model_sdc [expr {[info exists ::env(VIEWS_MODEL_SDC)] ? $::env(VIEWS_MODEL_SDC) : {}}]
    if {[llength $model_sdc]} {
        puts $output "The timing models are written with the SRAM derates of"
        puts $output "[join [lmap file $model_sdc {file tail $file}] { and }]."
    }
    puts $output "The timing models are written in the functional mode, so scan_en and"
    puts $output "test_mode carry no arcs in them. In OpenSTA the kit's ICG cells pass"
    puts $output "no clock edge once SE or ENA is held at 1, because their CLK to GCLK"
    puts $output "arcs carry when conditions. The shift mode then leaves the registers"
    puts $output "behind clock gates untimed unless those arcs are read without the"
    puts $output "conditions."
    close $output
}
