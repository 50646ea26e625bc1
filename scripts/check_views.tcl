# =============================================================================
# check_views.tcl
# Read-back of the hand-off views in fresh sessions
# =============================================================================

source flow/settings.tcl
set views   [file join $::env(FLOW_BUILD) views]
set script  [info script]
set session [expr {[info exists ::env(CHECK_SESSION)] ? $::env(CHECK_SESSION) : ""}]

# Setup at the slow corner, hold at the fast one
set timing_sessions {
    {slow func  max}
    {slow shift max}
    {fast func  min}
    {fast shift min}
}

# ---- Abstract ---------------------------------------------------------------

if {$session eq "abstract"} {
    read_lef $tech_lef
    read_lef [file join $views $design_top.lef]
    set tech   [ord::get_db_tech]
    set dbu    [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
        error "the abstract holds no macro $design_top"
    }

    set faults {}
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set die_width  [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        lappend faults "size $width x $height, die $die_width x $die_height"
    }

    # Ports of the netlist, buses spread to bits
    set ports {}
    set input [open [file join $views $design_top.v]]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(wire|endmodule)\M} $line]} break
        if {![regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line \
                -> msb lsb name]} continue
        if {$msb eq ""} {
            lappend ports $name
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
    close $input

    # Signal pins on the die edge, supply pins on M9
    set signal_pins 0
    set pin_layers {}
    set supply_straps [dict create]
    set width_dbu  [$master getWidth]
    set height_dbu [$master getHeight]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        if {![llength $boxes]} {
            lappend faults "pin $name has no shape"
            continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "M9"} {
                    lappend faults "supply pin $name has a shape on $layer"
                }
            }
            dict set supply_straps $name [llength $boxes]
            continue
        }
        incr signal_pins
        set on_edge 0
        foreach box $boxes {
            dict set pin_layers [[$box getTechLayer] getName] 1
            if {[$box xMin] == 0 || [$box yMin] == 0
                || [$box xMax] == $width_dbu || [$box yMax] == $height_dbu} {
                set on_edge 1
            }
        }
        if {!$on_edge} {
            lappend faults "pin $name lies off the die edge"
        }
    }
    foreach net [list $power_net $ground_net] {
        if {![dict exists $supply_straps $net]} {
            lappend faults "no supply pin $net"
        }
    }
    set names [lmap mterm [$master getMTerms] {$mterm getName}]
    set missing {}
    foreach port $ports {
        if {$port ni $names} {
            lappend missing $port
        }
    }
    if {[llength $missing]} {
        lappend faults "[llength $missing] ports without a pin, such as [lrange $missing 0 2]"
    }
    if {$signal_pins != [llength $ports]} {
        lappend faults "$signal_pins signal pins for [llength $ports] ports"
    }

    # Obstructions over M1 to M9
    set blocked {}
    foreach box [$master getObstructions] {
        dict set blocked [[$box getTechLayer] getName] 1
    }
    set obstructed {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {[dict exists $blocked $layer]} {
            lappend obstructed $layer
        } else {
            lappend faults "no obstruction on $layer"
        }
    }

    puts [format "readback: abstract %.3f x %.3f um, %d signal pins on %s,\
        %s %d and %s %d straps on M9, obstructions on %s" \
        $width $height $signal_pins [join [lsort [dict keys $pin_layers]] " "] \
        $power_net [dict get $supply_straps $power_net] \
        $ground_net [dict get $supply_straps $ground_net] [join $obstructed " "]]
    foreach fault $faults {
        puts "FAULT: $fault"
    }
    if {[llength $faults]} {
        exit 1
    }
    exit 0
}

# ---- Timing of one corner and mode ------------------------------------------

if {$session ne ""} {
    lassign $session corner mode side
    suppress_msg 1212

    foreach lib [dict get $corner_libs_by_name $corner] {
        set copy [file join $views readback_lib [file tail $lib]]
        read_liberty [expr {[file exists $copy] ? $copy : $lib}]
    }
    read_verilog [file join $views $design_top.v]
    link_design $design_top

    # Views' parasitics, or those of a sign-off run in CHECK_SPEF_DIR
    if {[info exists ::env(CHECK_SPEF_DIR)]} {
        set spef [file join $::env(CHECK_SPEF_DIR) [dict get $signoff_corner_names $corner].spef]
    } else {
        set spef [file join $views ${design_top}_$corner.spef]
    }
    read_spef $spef

    # The messages are caught for counting. An error in the file would end
    # the read early without stopping the session, so it is caught too.
    set sdc [file join $views ${design_top}_$mode.sdc]
    sta::redirect_string_begin
    set sdc_failed [catch {read_sdc $sdc} sdc_error]
    set sdc_messages [sta::redirect_string_end]
    if {$sdc_failed} {
        error "$sdc: $sdc_error"
    }
    set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_messages]

    # Unannotated drivers of loaded nets
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+/\S+|\S+)\s*$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            incr unannotated
        }
    }

    # Register clock pins that no clock reaches
    sta::with_output_to_variable clock_messages {check_setup -verbose -no_clock}
    set unclocked 0
    regexp {There (?:are|is) (\d+) unclocked} $clock_messages -> unclocked

    # Worst slack overall and by capture clock
    set worst [dict create]
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        set clock [$end target_clk]
        set group [expr {$clock eq "NULL" ? "max_delay" : [get_name $clock]}]
        set endpoint [get_full_name [get_property $end endpoint]]
        foreach key [list all $group] {
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $endpoint]
            }
        }
    }
    set check [dict get {max setup min hold} $side]
    dict for {key value} $worst {
        lassign $value slack endpoint
        puts [join [list row $corner $mode $check $key [format %.2f $slack] $endpoint] \t]
    }
    puts "session: [llength $ends] endpoints, sdc warnings $sdc_warnings,\
        unannotated loaded nets $unannotated, unclocked register pins $unclocked"
    exit [expr {$sdc_warnings || $unannotated}]
}

# ---- Clock gate views -------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose CLK to GCLK arcs carry a
# when condition once ENA or SE is held at 1, which leaves every register
# behind a clock gate untimed in the shift mode. The sessions read copies of
# the sequential libraries whose ICG timing arcs have no condition.
set copies [file join $views readback_lib]
file delete -force $copies
file mkdir $copies
set dropped 0
set copied 0
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs_by_name $corner] {
        if {![string match *_SEQ_* [file tail $lib]]} continue
        set input [open $lib]
        set output [open [file join $copies [file tail $lib]] w]
        set cell ""
        set pin ""
        set depth 0
        set timing_depth -1
        while {[gets $input line] >= 0} {
            regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell
            regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin
            if {$timing_depth >= 0 && [string match ICG* $cell] && $pin eq "GCLK"
                && [regexp {^\s*when\s*:} $line]} {
                incr dropped
                continue
            }
            if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
                set timing_depth $depth
            }
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth <= $timing_depth} {
                set timing_depth -1
            }
            puts $output $line
        }
        close $input
        close $output
        incr copied
    }
}
puts "readback: $copied sequential libraries read with $dropped ICG arc conditions left out"

# ---- Sessions and table -----------------------------------------------------

set faults 0
set rows {}
set ::env(CHECK_SESSION) abstract
if {[catch {exec openroad -threads 1 -no_init -no_splash -exit $script 2>@1} output]} {
    incr faults
}
set log [open [file join $views readback_abstract.log] w]
puts $log $output
close $log
foreach line [split $output \n] {
    if {[regexp {^(readback|FAULT):} $line]} {
        puts $line
    }
}

foreach timing $timing_sessions {
    set ::env(CHECK_SESSION) $timing
    lassign $timing corner mode side
    set failed [catch {exec sta -threads $thread_count -no_splash -exit $script 2>@1} output]
    set log [open [file join $views readback_${corner}_$mode.log] w]
    puts $log $output
    close $log

    set found [dict create]
    set note ""
    foreach line [split $output \n] {
        if {[string match row\t* $line]} {
            lassign [split $line \t] - - - check group slack endpoint
            dict set found $group [list $slack $endpoint]
        }
        regexp {^session: (.*)$} $line -> note
    }
    if {$failed || ![dict exists $found all]} {
        incr faults
        puts "readback: $corner $mode failed, see readback_${corner}_$mode.log"
        continue
    }

    set groups [lsort [lsearch -all -inline -not [dict keys $found] all]]
    foreach group [concat all $groups] {
        lassign [dict get $found $group] slack endpoint
        lappend rows [list $corner $mode $check $group $slack $endpoint]
    }
    lassign [dict get $found all] slack endpoint
    set by_clock [lmap group $groups {format "%s %s" $group [lindex [dict get $found $group] 0]}]
    puts [format "readback: %-4s %-5s %-5s worst %7s ps (%s) at %s; %s" \
        $corner $mode $check $slack [join $by_clock ", "] $endpoint $note]
}

set table [open [file join $views readback.tsv] w]
puts $table [join {corner mode check group slack_ps endpoint} \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table
exit [expr {$faults > 0}]
