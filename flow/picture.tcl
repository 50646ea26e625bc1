# =============================================================================
# picture.tcl
# Layout picture of a saved stage
# =============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen; PICTURE_DEF names the DEF
# and PICTURE_PNG the image. PICTURE_GRID shows the supply nets,
# PICTURE_AREA ("x1 y1 x2 y2" in um) zooms in and PICTURE_RESOLUTION sets
# the um per pixel. PICTURE_PLACEMENT draws the cells without wires and
# highlights register groups, which needs openroad's -gui option.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {![info exists ::env(PICTURE_GRID)]} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
    set resolution 0.02
}
# ---- Placement view ---------------------------------------------------------

# Slot registers from the slot map, then the registers of the units that own
# the pixel bus stages and the control logic, each in a highlight group
if {[info exists ::env(PICTURE_PLACEMENT)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set block [ord::get_db_block]
    set slots [dict create]
    set slot_file [open $::env(PICTURE_PLACEMENT)]
    gets $slot_file
    while {[gets $slot_file line] >= 0} {
        dict set slots [lindex [split $line \t] 0] 1
    }
    close $slot_file
    set groups {u_pixel_bus 1 u_scheduler 2 u_template_unit 3 u_request_ingress 4
                u_fill_ingress 4 u_translation_update 5}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $slots $name]} {
            gui::highlight_inst $name 0
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            set unit [lindex [split $name .] 0]
            if {[dict exists $groups $unit]} {
                gui::highlight_inst $name [dict get $groups $unit]
            }
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    lappend options -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

# ---- ECO view -----------------------------------------------------------------

# PICTURE_ECO names a spare map (change, node, spare, master, with a header):
# the spares that an ECO used (rows cell and added) are highlighted, and the
# nets that it routed again (rows rerouted_net), every other net hidden.
# Needs openroad's -gui option, which stays open on an error, so a missing
# name ends the run with exit status 1.
if {[info exists ::env(PICTURE_ECO)]} {
    gui::set_display_controls "Nets/*" visible false
    set block [ord::get_db_block]
    set map_file [open $::env(PICTURE_ECO)]
    gets $map_file
    set counts [dict create cells 0 nets 0]
    while {[gets $map_file line] >= 0} {
        lassign [split $line \t] change node spare
        if {$change eq "cell" || $change eq "added"} {
            if {[$block findInst $spare] eq "NULL"} {
                puts "picture: spare '$spare' of $::env(PICTURE_ECO) is not in the layout"
                exit 1
            }
            gui::highlight_inst $spare 0
            dict incr counts cells
        } elseif {$change eq "rerouted_net"} {
            if {[$block findNet $node] eq "NULL"} {
                puts "picture: net '$node' of $::env(PICTURE_ECO) is not in the layout"
                exit 1
            }
            gui::highlight_net $node 1
            dict incr counts nets
        }
    }
    close $map_file
    puts "picture: [dict get $counts cells] spares and [dict get $counts nets] nets highlighted"
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    lappend options -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

# ---- Named cells ----------------------------------------------------------------

# PICTURE_CELLS lists instance name patterns: each matching cell is
# highlighted with its nets, except nets of more than 20 pins such as
# scan_en. Needs openroad's -gui option. A pattern that matches nothing ends
# the run with exit status 1.
if {[info exists ::env(PICTURE_CELLS)]} {
    gui::set_display_controls "Nets/*" visible false
    set block [ord::get_db_block]
    set count 0
    foreach pattern $::env(PICTURE_CELLS) {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            gui::highlight_inst [$inst getName] 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"
                    && [llength [$net getITerms]] <= 20} {
                    gui::highlight_net [$net getName] 1
                }
            }
            incr matched
        }
        if {!$matched} {
            puts "picture: no cell matches '$pattern'"
            exit 1
        }
        incr count $matched
    }
    puts "picture: $count cells highlighted"
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    lappend options -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
exit
