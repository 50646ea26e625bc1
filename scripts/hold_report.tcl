# =============================================================================
# hold_report.tcl
# Hold-repair cells classified by the endpoints they serve
# =============================================================================

source flow/settings.tcl
source flow/reports.tcl

set build_dir $::env(FLOW_BUILD)
set design [expr {[info exists ::env(HOLD_DESIGN)] ? $::env(HOLD_DESIGN)
                  : [file join $build_dir 10_eco.odb]}]
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT)
                       : [file join $build_dir reports hold_classes.rpt]}]
if {![file isfile $design]} {
    error "hold_report: no database $design"
}
file mkdir [file dirname $report_file]

set corners      {slow typical fast}
set setup_corner slow
set delay_corner typical
set hold_corner  fast

# repair_timing -hold names every buffer it inserts hold<N>, and no other
# step of the flow uses that prefix.
set hold_name_pattern {^hold[0-9]+$}

# ---- Design and timer -------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $corner_libs_by_name $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $design
set ::clock_tree_built 1
source flow/constraints.tcl

# HOLD_SDC_EXTRA names files read after the flow's constraints, such as the
# SRAM check derates that a release times with
if {[info exists ::env(HOLD_SDC_EXTRA)]} {
    foreach file $::env(HOLD_SDC_EXTRA) {
        read_sdc $file
    }
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A routed design without a SPEF beside it is extracted here
if {$routed} {
    if {[info exists ::env(HOLD_SPEF)]} {
        set spef $::env(HOLD_SPEF)
        if {![file isfile $spef]} {
            error "hold_report: no SPEF $spef"
        }
        set parasitics "SPEF $spef"
    } elseif {[file isfile [file rootname $design].spef]} {
        set spef [file rootname $design].spef
        set parasitics "SPEF $spef"
    } else {
        set spef [file join [file dirname $report_file] hold_report.spef]
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $spef
        set parasitics "extracted here ($spef)"
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
sta::worst_slack -max
sta::worst_slack -min

# ---- Netlist walks ----------------------------------------------------------

# Repeaters are buffers and inverters. Repair leaves inverter pairs on some
# scan connections, so a walk through buffers alone loses those chains.
set repeater_masters [dict create]
proc is_repeater {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::repeater_masters $name]} {
        set value 0
        if {![$master isBlock]} {
            set cell [sta::db_to_sta_inst $inst]
            set value [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        }
        dict set ::repeater_masters $name $value
    }
    return [dict get $::repeater_masters $name]
}

proc is_hold_cell {inst} {
    return [regexp $::hold_name_pattern [$inst getName]]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc outputs_of {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    return $outputs
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} { return $iterm }
    }
    return ""
}

# Input pins and output ports reached from the nets through repeaters
proc loads_beyond {nets} {
    set loads {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [outputs_of $inst] { lappend nets [$output getNet] }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Back from an input pin or output port through repeaters to the first
# other driver: that driver (an input port or a cell pin) and the hold
# cells passed on the way
proc trace_back {object} {
    set holds {}
    set net [$object getNet]
    for {set depth 0} {$depth < 1000} {incr depth} {
        if {$net eq "NULL"} { return [list "" $holds] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list $bterm $holds] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} { return [list "" $holds] }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list $driver $holds] }
        if {[is_hold_cell $inst]} { lappend holds $inst }
        set net [[input_of $inst] getNet]
    }
    error "hold_report: repeater loop behind [object_name $object]"
}

proc object_name {object} {
    if {[string match *dbBTerm* $object]} { return [$object getName] }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc sta_pin {object} {
    if {[string match *dbBTerm* $object]} { return [get_ports [$object getName]] }
    return [sta::db_to_sta_pin $object]
}

# Path ends name a port by its pin, which is keyed here by the port name
proc pin_key {pin} {
    if {[get_property $pin is_port]} { return "port [get_full_name $pin]" }
    return $pin
}

proc bus_of {mterm} {
    regsub {\[[0-9]+\]$} [$mterm getName] {} name
    return $name
}

# Kind of a pin by what it belongs to alone
proc pin_kind {object} {
    if {[string match *dbBTerm* $object]} { return "output port" }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} { return "SRAM [$master getName] [bus_of [$object getMTerm]]" }
    set cell [sta::db_to_sta_inst $inst]
    if {[get_property $cell is_clock_gate]} { return "clock gate $pin" }
    if {[$master isSequential]} { return "register $pin" }
    return "logic"
}

# ---- Hold cells -------------------------------------------------------------

# Delay cells under other names were sized into delay cells by repair,
# and are counted apart.
set hold_insts {}
set by_master [dict create]
set renamed [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_hold_cell $inst]} {
        if {$master in $hold_cells} {
            regsub {[0-9]+$} [$inst getName] {<N>} name
            dict incr renamed "$name $master"
        }
        continue
    }
    lappend hold_insts $inst
    dict incr by_master $master
}
if {![llength $hold_insts]} {
    error "hold_report: no cell in $design matches $hold_name_pattern"
}

# Early delay at a corner, mean of the rising and falling arcs
proc arc_delay {inst corner} {
    set index [lsearch $::corners $corner]
    set from [sta::db_to_sta_pin [input_of $inst]]
    set to   [sta::db_to_sta_pin [lindex [outputs_of $inst] 0]]
    sta::with_output_to_variable text {report_edges -from $from -to $to -digits 3}
    set values {}
    foreach line [split $text \n] {
        if {[regexp {^\s*[\^v] -> [\^v]\s+(\S+)} $line -> times]} {
            lappend values [lindex [split $times :] [expr {2 * $index}]]
        }
    }
    if {![llength $values] || ![string is double -strict [lindex $values 0]]} {
        error "hold_report: no $corner delay for [$inst getName]: $text"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set hold_delay [dict create]
set hold_fast_delay [dict create]
foreach inst $hold_insts {
    dict set hold_delay $inst [arc_delay $inst $delay_corner]
    dict set hold_fast_delay $inst [arc_delay $inst $hold_corner]
}

# ---- Endpoints --------------------------------------------------------------

set endpoints [dict create]
foreach inst $hold_insts {
    foreach load [loads_beyond [lmap output [outputs_of $inst] {$output getNet}]] {
        dict set endpoints $load 1
    }
}

set endpoint_info [dict create]
dict for {object unused} $endpoints {
    lassign [trace_back $object] origin holds
    set delay 0.0
    foreach inst $holds {
        set delay [expr {$delay + [dict get $hold_delay $inst]}]
    }
    set port ""
    if {$origin ne "" && [string match *dbBTerm* $origin]} { set port [$origin getName] }
    dict set endpoint_info $object [dict create kind [pin_kind $object] holds $holds \
        delay $delay port $port]
}

# Worst hold path at FF to each register, SRAM and port endpoint, and to
# every scan input, whether it has hold cells or not
set timed_pins {}
set pin_object [dict create]
dict for {object info} $endpoint_info {
    if {[dict get $info kind] eq "logic"} continue
    set pin [sta_pin $object]
    lappend timed_pins $pin
    if {[string match *dbBTerm* $object]} {
        dict set pin_object "port [$object getName]" $object
    } else {
        dict set pin_object $pin $object
    }
}
set scan_inputs {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend scan_inputs $iterm
    set pin [sta::db_to_sta_pin $iterm]
    if {![dict exists $pin_object $pin]} {
        lappend timed_pins $pin
        dict set pin_object $pin $iterm
    }
}

set hold_slack [dict create]
set hold_start_port [dict create]
set hold_times [dict create]
foreach path [find_timing_paths -path_delay min -scenes $hold_corner -to $timed_pins \
                  -endpoint_path_count 1 -group_path_count 1000000] {
    set key [pin_key [get_property $path endpoint]]
    if {![dict exists $pin_object $key]} continue
    set object [dict get $pin_object $key]
    set slack [get_property $path slack]
    if {[dict exists $hold_slack $object] && [dict get $hold_slack $object] <= $slack} continue
    dict set hold_slack $object $slack
    dict set hold_times $object [list [get_property $path arrival] [get_property $path required]]
    set start [get_property $path startpoint]
    dict set hold_start_port $object [expr {[get_property $start is_port] ? [get_full_name $start] : ""}]
}

# Logic inputs are no endpoints: their slack is that of the worst path through them
set logic_reach [dict create]
dict for {object info} $endpoint_info {
    if {[dict get $info kind] ne "logic"} continue
    set pin [sta::db_to_sta_pin $object]
    set worst ""
    set start_port ""
    foreach path [find_timing_paths -path_delay min -scenes $hold_corner -through $pin \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_property $path startpoint]
            set start_port [expr {[get_property $start is_port] ? [get_full_name $start] : ""}]
        }
    }
    dict set hold_slack $object $worst
    dict set hold_start_port $object $start_port

    set reached [dict create]
    foreach output [outputs_of [$object getInst]] {
        foreach end [get_fanout -from [sta::db_to_sta_pin $output] -endpoints_only] {
            if {[get_property $end is_port]} {
                dict set reached "output port" 1
            } else {
                dict set reached [pin_kind [sta::sta_to_db_pin $end]] 1
            }
        }
    }
    foreach kind [dict keys $reached] {
        dict incr logic_reach $kind
    }
}

# ---- Classes ----------------------------------------------------------------

# A register input counts as fed from a port where the repeaters lead back
# to one, or where its worst hold path at FF starts at one
proc class_of {object info} {
    set kind [dict get $info kind]
    set port [dict get $info port]
    if {$port eq "" && [dict exists $::hold_start_port $object]} {
        set port [dict get $::hold_start_port $object]
    }
    regsub {\[[0-9]+\]$} $port {} bus
    switch -glob -- $kind {
        "SRAM *"         { return [list 1 $kind] }
        "register SI"    {
            if {[dict get $info port] ne ""} { return [list 2 "scan-in port to first flop SI"] }
            return [list 3 "scan hop SI"]
        }
        "register SE"    { return [list 4 "scan enable SE"] }
        "register D"     {
            if {$port ne ""} { return [list 5 "port register D ($bus)"] }
            return [list 7 "register to register D"]
        }
        "output port"    { return [list 6 "output port"] }
        "register *"     { return [list 8 "other: $kind"] }
        "clock gate *"   { return [list 8 "other: $kind"] }
        "logic"          { return [list 9 "other: logic gate input"] }
    }
    return [list 8 "other: $kind"]
}

set classes [dict create]
set cell_classes [dict create]
dict for {object info} $endpoint_info {
    lassign [class_of $object $info] order class
    set key [list $order $class]
    dict lappend classes $key $object
    foreach inst [dict get $info holds] {
        dict set cell_classes $inst $key 1
    }
}

proc mean {values} {
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc number {value} {
    if {$value eq ""} { return "-" }
    if {abs($value) < 0.05} { set value 0.0 }
    return [format "%.1f" $value]
}

set class_rows {}
set class_summary {}
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $classes]]] {
    set objects [dict get $classes $key]
    set cells [dict create]
    set delays {}
    set slacks {}
    foreach object $objects {
        set info [dict get $endpoint_info $object]
        foreach inst [dict get $info holds] { dict set cells $inst 1 }
        lappend delays [dict get $info delay]
        if {[dict exists $hold_slack $object] && [dict get $hold_slack $object] ne ""} {
            lappend slacks [dict get $hold_slack $object]
        }
    }
    set row [format "%-40s %9d %10d %12.1f %10.1f %10s" [lindex $key 1] [llength $objects] \
        [dict size $cells] [tcl::mathop::+ {*}$delays] [mean $delays] [number [mean $slacks]]]
    lappend class_rows $row
    lappend class_summary [format "%-40s %9d %10d" [lindex $key 1] [llength $objects] [dict size $cells]]
}
set served [dict size $cell_classes]
set shared 0
dict for {inst keys} $cell_classes {
    if {[dict size $keys] > 1} { incr shared }
}

# ---- Scan chains ------------------------------------------------------------

# Each chain is followed from its scan-in port, flop by flop through SI,
# with repeaters and hold cells between the flops allowed.
set chain_lengths [dict create]
set chain_table [file join $build_dir scan_chains.tsv]
if {[file isfile $chain_table]} {
    set file [open $chain_table]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        dict set chain_lengths [lindex $fields 6] [lindex $fields 2]
    }
    close $file
}

set clock_objects [dict create]
foreach clock [all_clocks] {
    dict set clock_objects [get_name $clock] $clock
}
set latency_cache [dict create]
proc latency_at {iterm clock} {
    if {$iterm eq ""} { return "" }
    if {![dict exists $::latency_cache $iterm]} {
        dict set ::latency_cache $iterm \
            [pin_latency [sta::db_to_sta_pin $iterm] [dict get $::clock_objects $clock] $::hold_corner]
    }
    return [dict get $::latency_cache $iterm]
}

proc leaf_of {iterm} {
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} { return "" }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { return [[$driver getInst] getName] }
    }
    return ""
}

set hops {}
set chain_stats [dict create]
set chain_index 0
set chain_faults {}
foreach group $scan_groups {
    lassign $group clock count in_port out_port
    for {set chain 0} {$chain < $count} {incr chain} {
        set port "$in_port\[$chain\]"
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            lappend chain_faults "no port $port"
            incr chain_index
            continue
        }
        set launch ""
        set nets [list [$bterm getNet]]
        set length 0
        set ended 0
        while {$length <= [llength $scan_inputs]} {
            set next {}
            foreach load [loads_beyond $nets] {
                if {[string match *dbBTerm* $load]} {
                    if {[string match "${out_port}*" [$load getName]]} { set ended 1 }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend next $load
                }
            }
            if {[llength $next] != 1} {
                if {[llength $next] > 1} { lappend chain_faults "$port forks after $length flops" }
                break
            }
            set capture_in [lindex $next 0]
            set capture [$capture_in getInst]
            incr length
            lassign [trace_back $capture_in] origin holds
            set delay 0.0
            set fast_delay 0.0
            foreach inst $holds {
                set delay [expr {$delay + [dict get $hold_delay $inst]}]
                set fast_delay [expr {$fast_delay + [dict get $hold_fast_delay $inst]}]
            }
            set capture_clock [clock_pin_of $capture]
            set launch_clock [expr {$launch eq "" ? "" : [clock_pin_of $launch]}]
            set skew ""
            set capture_latency [latency_at $capture_clock $clock]
            set launch_latency  [latency_at $launch_clock $clock]
            if {$capture_latency ne "" && $launch_latency ne ""} {
                set skew [expr {$capture_latency - $launch_latency}]
            }
            set slack ""
            set data ""
            set need ""
            if {[dict exists $hold_slack $capture_in]} {
                set slack [dict get $hold_slack $capture_in]
                lassign [dict get $hold_times $capture_in] arrival required
                if {$skew ne ""} {
                    set data [expr {$arrival - $launch_latency}]
                    set need [expr {$required - $capture_latency}]
                }
            }
            lappend hops [dict create chain $chain_index clock $clock port [expr {$launch eq ""}] \
                holds [llength $holds] delay $delay fast_delay $fast_delay skew $skew slack $slack \
                data $data need $need \
                cross [expr {$launch ne "" && [leaf_of $launch_clock] ne [leaf_of $capture_clock]}]]
            set launch $capture
            set nets [lmap output [outputs_of $capture] {$output getNet}]
            if {$ended} break
        }
        if {!$ended} {
            set out_name "$out_port\[$chain\]"
            foreach load [loads_beyond $nets] {
                if {[string match *dbBTerm* $load] && [$load getName] eq $out_name} { set ended 1 }
            }
        }
        if {!$ended} { lappend chain_faults "$port does not reach ${out_port}\[$chain\]" }
        set expected [expr {[dict exists $chain_lengths $port] ? [dict get $chain_lengths $port] : "-"}]
        if {$expected ne "-" && $expected != $length} {
            lappend chain_faults "$port has $length flops, the chain table $expected"
        }
        dict set chain_stats $chain_index [list $port $clock $length $expected]
        incr chain_index
    }
}

proc hop_stats {hops} {
    set cells 0
    set delays {}
    set lists [dict create skew {} slack {} data {} need {} bare {}]
    set cross 0
    foreach hop $hops {
        incr cells [dict get $hop holds]
        lappend delays [dict get $hop delay]
        foreach name {skew slack data need} {
            if {[dict get $hop $name] ne ""} { dict lappend lists $name [dict get $hop $name] }
        }
        if {[dict get $hop slack] ne ""} {
            dict lappend lists bare [expr {[dict get $hop slack] - [dict get $hop fast_delay]}]
        }
        if {![dict get $hop port]} { incr cross [dict get $hop cross] }
    }
    set stats [dict create hops [llength $hops] cells $cells delay [tcl::mathop::+ 0.0 {*}$delays] cross $cross]
    dict for {name values} $lists {
        dict set stats $name [mean $values]
    }
    return $stats
}

set chain_rows {}
foreach index [lsort -integer [dict keys $chain_stats]] {
    lassign [dict get $chain_stats $index] port clock length expected
    set own {}
    set held {}
    foreach hop $hops {
        if {[dict get $hop chain] != $index} continue
        lappend own $hop
        if {[dict get $hop holds]} { lappend held $hop }
    }
    set all_stats  [hop_stats $own]
    set held_stats [hop_stats $held]
    lappend chain_rows [format "%5d  %-16s %-8s %6d %6s %7d %7d %9.1f %9s %9s %7d" \
        $index $port $clock $length $expected [llength $held] [dict get $held_stats cells] \
        [dict get $held_stats delay] [number [dict get $held_stats skew]] \
        [number [dict get $all_stats skew]] [dict get $all_stats cross]]
}

# Flop-to-flop hops, with hold cells and without
set flop_held {}
set flop_bare {}
foreach hop $hops {
    if {[dict get $hop port]} continue
    if {[dict get $hop holds]} { lappend flop_held $hop } else { lappend flop_bare $hop }
}
set held_stats [hop_stats $flop_held]
set bare_stats [hop_stats $flop_bare]

set hop_rows {}
foreach {name set} [list "with hold cells" $flop_held "without" $flop_bare] {
    foreach {leaf cross} {"same leaf" 0 "cross leaf" 1} {
        set chosen {}
        foreach hop $set {
            if {[dict get $hop cross] == $cross} { lappend chosen $hop }
        }
        set stats [hop_stats $chosen]
        lappend hop_rows [format "%-16s %-11s %7d %7d %9.1f %7s %7s %7s %7s %9s" $name $leaf \
            [dict get $stats hops] [dict get $stats cells] [dict get $stats delay] \
            [number [dict get $stats skew]] [number [dict get $stats data]] [number [dict get $stats need]] \
            [number [dict get $stats slack]] [number [dict get $stats bare]]]
    }
}

set bin_width 2.0
set skews [lmap hop [concat $flop_held $flop_bare] {dict get $hop skew}]
set skews [lsearch -all -inline -not -exact $skews ""]
set histogram_rows {}
if {[llength $skews]} {
    set low  [expr {floor([tcl::mathfunc::min {*}$skews] / $bin_width) * $bin_width}]
    set high [tcl::mathfunc::max {*}$skews]
    set bins [dict create]
    foreach {set name} [list $flop_held held $flop_bare bare] {
        foreach hop $set {
            set skew [dict get $hop skew]
            if {$skew eq ""} continue
            set bin [expr {int(floor(($skew - $low) / $bin_width))}]
            dict incr bins "$bin $name"
            if {$name eq "held"} { dict incr bins "$bin cells" [dict get $hop holds] }
        }
    }
    for {set bin 0} {$low + $bin * $bin_width <= $high} {incr bin} {
        set counts {}
        foreach name {held cells bare} {
            lappend counts [expr {[dict exists $bins "$bin $name"] ? [dict get $bins "$bin $name"] : 0}]
        }
        lassign $counts held cells bare
        set from [expr {$low + $bin * $bin_width}]
        lappend histogram_rows [string trimright [format "%7.1f %7.1f  %9d %9d %9d  %s" $from \
            [expr {$from + $bin_width}] $held $cells $bare [string repeat # [expr {($held + 49) / 50}]]]]
    }
}

# ---- SRAM inputs ------------------------------------------------------------

# Clock arrival at each macro against the mean of the flops that launch
# into each of its input buses
set sram_rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set clock_iterm [$inst findITerm $sram_clock_pin]
    set clocks [get_property [sta::db_to_sta_pin $clock_iterm] clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name $clocks]
    set macro_latency [latency_at $clock_iterm $clock]
    set buses [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $clock_iterm || [$iterm getNet] eq "NULL"} continue
        dict lappend buses [bus_of [$iterm getMTerm]] $iterm
    }
    foreach bus [lsort [dict keys $buses]] {
        set iterms [dict get $buses $bus]
        set launchers {}
        foreach start [get_fanin -to [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] -startpoints_only] {
            if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
            set db_pin [sta::sta_to_db_pin $start]
            if {[[[$db_pin getInst] getMaster] isBlock]} continue
            set value [latency_at $db_pin $clock]
            if {$value ne ""} { lappend launchers $value }
        }
        set held 0
        set cells 0
        set slacks {}
        foreach iterm $iterms {
            if {[dict exists $endpoint_info $iterm]} {
                incr held
                incr cells [llength [dict get $endpoint_info $iterm holds]]
            }
            if {[dict exists $hold_slack $iterm] && [dict get $hold_slack $iterm] ne ""} {
                lappend slacks [dict get $hold_slack $iterm]
            }
        }
        set launch_mean [mean $launchers]
        set difference [expr {$launch_mean eq "" || $macro_latency eq "" ? "" : $macro_latency - $launch_mean}]
        lappend sram_rows [format "%-30s %-16s %-8s %5d %5d %6d %8s %7d %9s %8s" \
            [$inst getName] [$master getName] $bus [llength $iterms] $held $cells \
            [number $macro_latency] [llength $launchers] [number $launch_mean] [number $difference]]
    }
}

# ---- Setup through hold cells -----------------------------------------------

set hold_outputs [lmap inst $hold_insts {sta::db_to_sta_pin [lindex [outputs_of $inst] 0]}]
set setup_paths [find_timing_paths -path_delay max -scenes $setup_corner -through $hold_outputs \
                     -group_path_count 10 -endpoint_path_count 1]
set setup_paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $setup_paths]
set setup_paths [lrange $setup_paths 0 4]

set setup_rows {}
set worst_setup ""
foreach path $setup_paths {
    set on_path {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port]} {
            set name [get_name [$pin instance]]
            if {[regexp $hold_name_pattern $name] && $previous ne "" && [lindex $previous 0] eq $name} {
                set master [get_property [$pin instance] ref_name]
                lappend on_path [format "%s (%s, %.1f)" $name $master [expr {$arrival - [lindex $previous 1]}]]
            }
            set previous [list $name $arrival]
        } else {
            set previous ""
        }
    }
    if {$worst_setup eq ""} { set worst_setup $path }
    lappend setup_rows [format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend setup_rows "          hold cells (master, $setup_corner delay in ps): [join $on_path {, }]"
}
set worst_text ""
if {$worst_setup ne ""} {
    sta::with_output_to_variable worst_text {
        report_checks -path_delay max -scenes $setup_corner -through $hold_outputs \
            -to [get_property $worst_setup endpoint] -format full_clock -fields {input_pins} -digits 1
    }
}

# ---- Hold paths -------------------------------------------------------------

# Paths of a full_clock report, each with its data and capture lines as
# {incr time edge text}. A line that fits nowhere stops the run.
proc parse_paths {text} {
    set number {-?[0-9]+\.[0-9]+}
    set step_pattern  [string map [list NUM $number] {^\s*(NUM)\s+(NUM) ([\^v ]) (\S.*)$}]
    set total_pattern [string map [list NUM $number] \
                           {^\s*(NUM)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$}]
    set paths {}
    set state none
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)(.*)$} $line -> start rest]} {
            if {$state ne "none"} {
                error "hold_report: hold path from $start begins inside the one before it"
            }
            set path [dict create start $start header $rest data {} capture {}]
            set state header
            continue
        }
        set step  [regexp $step_pattern $line -> incr time edge text]
        set total [regexp $total_pattern $line -> time label]
        switch -- $state {
            none continue
            header {
                if {[regexp {^-+$} $line]} {
                    set state data
                } else {
                    dict append path header " [string trim $line]"
                }
                continue
            }
            data {
                if {$step} {
                    dict lappend path data [list $incr $time $edge $text]
                    continue
                }
                if {$total && $label eq "data arrival time"} {
                    dict set path arrival $time
                    set state gap
                    continue
                }
            }
            gap - capture {
                if {$state eq "gap" && [string trim $line] eq ""} continue
                if {$step} {
                    dict lappend path capture [list $incr $time $edge $text]
                    set state capture
                    continue
                }
                if {$state eq "capture" && $total && $label eq "data required time"} {
                    dict set path required $time
                    set state summary
                    continue
                }
            }
            summary {
                if {[regexp {^-+$} $line] || ($total && [string match "data *" $label])} continue
                if {$total} {
                    dict set path slack $time
                    lappend paths $path
                    set state none
                    continue
                }
            }
        }
        error "hold_report: cannot parse the hold path from [dict get $path start] at \"$line\""
    }
    if {$state ne "none"} {
        error "hold_report: hold path from [dict get $path start] ends before its slack"
    }
    return $paths
}

# Pin and port lines
proc pin_line {text} {
    if {[regexp {^(\S+) \((\S+)\)$} $text -> name cell]} { return [list $name $cell] }
    return ""
}

proc instance_part {name} {
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set clock_line_pattern {^clock (\S+ \((rise|fall) edge\)|source latency|network delay \(\S+\))$}
set check_line_pattern {^(clock uncertainty|clock reconvergence pessimism|library (hold|removal) time|output external delay)$}

# Figures of one path. A port launches at the reference of its input
# delay, and the leaf of a clock pin is the driver on the line above it.
#
# Capture takes the reconvergence credit. Launch is early and capture late,
# so without it a flop that captures its own output would show the derates'
# spread over the common tree as skew.
proc path_figures {path} {
    set start [dict get $path start]
    set fail "hold_report: hold path from $start:"
    set lines [dict get $path data]

    set launch ""
    set launch_leaf ""
    set index 0
    foreach line $lines {
        lassign $line incr time edge text
        set pin [pin_line $text]
        if {$text eq "input external delay"} {
            set launch [expr {$time - $incr}]
            break
        }
        if {$pin ne "" && [string first "$start/" [lindex $pin 0]] == 0} {
            set launch $time
            set above [pin_line [lindex $lines $index-1 3]]
            if {$above ne ""} { set launch_leaf [instance_part [lindex $above 0]] }
            break
        }
        if {$pin eq "" && ![regexp $::clock_line_pattern $text]} {
            error "$fail unknown line \"$text\" ahead of the launch"
        }
        incr index
    }
    if {$launch eq ""} { error "$fail no launch clock pin or input delay" }

    # Hold cells on the path
    set holds {}
    set hold_delay 0.0
    set previous ""
    foreach line [lrange $lines $index+1 end] {
        lassign $line incr time edge text
        set pin [pin_line $text]
        if {$pin eq ""} { error "$fail unknown line \"$text\" in the data path" }
        set inst [instance_part [lindex $pin 0]]
        if {$inst eq $previous && [regexp $::hold_name_pattern $inst]} {
            lappend holds $inst
            set hold_delay [expr {$hold_delay + $incr}]
        }
        set previous $inst
    }
    lassign [pin_line [lindex $lines end 3]] endpoint endpoint_cell
    if {$endpoint eq ""} { error "$fail no endpoint pin" }

    set capture ""
    set capture_leaf ""
    set capture_lines [dict get $path capture]
    set index 0
    foreach line $capture_lines {
        lassign $line incr time edge text
        if {[regexp $::check_line_pattern $text]} break
        if {[pin_line $text] eq "" && ![regexp $::clock_line_pattern $text]} {
            error "$fail unknown line \"$text\" in the capture clock"
        }
        set capture $time
        incr index
    }
    if {$capture eq "" || $index == [llength $capture_lines]} { error "$fail no capture clock or no check" }
    if {$index > 1 && [pin_line [lindex $capture_lines $index-1 3]] ne ""} {
        set above [pin_line [lindex $capture_lines $index-2 3]]
        if {$above ne ""} { set capture_leaf [instance_part [lindex $above 0]] }
    }
    set credit 0.0
    foreach line [lrange $capture_lines $index end] {
        lassign $line incr time edge text
        if {![regexp $::check_line_pattern $text]} {
            error "$fail unknown line \"$text\" in the hold check"
        }
        if {$text eq "clock reconvergence pessimism"} { set credit $incr }
    }
    set capture [expr {$capture + $credit}]

    set arrival  [dict get $path arrival]
    set required [dict get $path required]
    set slack    [dict get $path slack]
    if {abs($arrival - $required - $slack) > 0.002} {
        error "$fail slack $slack is not arrival $arrival less required $required"
    }
    set master [[ord::get_db] findMaster $endpoint_cell]
    return [dict create start $start port [string match "*(input port*" [dict get $path header]] \
        endpoint $endpoint macro [expr {$master ne "NULL" && [$master isBlock]}] \
        launch $launch launch_leaf $launch_leaf capture $capture capture_leaf $capture_leaf \
        credit $credit skew [expr {$capture - $launch}] requirement [expr {$required - $capture}] \
        data [expr {$arrival - $launch}] slack $slack holds $holds hold_delay $hold_delay \
        need [expr {$hold_delay - $slack}]]
}

proc keep_worst {object figures} {
    if {![dict exists $::worst_paths $object] ||
        [dict get $figures slack] < [dict get $::worst_paths $object slack]} {
        dict set ::worst_paths $object $figures
    }
}

# Worst hold path of each endpoint
set report_options [list -path_delay min -scenes $hold_corner -format full_clock -fields {input_pins} \
                        -digits 3 -endpoint_path_count 1]
set endpoint_names [dict create]
set report_pins {}
dict for {object info} $endpoint_info {
    if {[dict get $info kind] eq "logic"} continue
    set pin [sta_pin $object]
    lappend report_pins $pin
    dict set endpoint_names [get_full_name $pin] $object
}
set worst_paths [dict create]
sta::with_output_to_variable text {
    report_checks {*}$report_options -group_path_count 1000000 -to $report_pins
}
foreach path [parse_paths $text] {
    set figures [path_figures $path]
    set name [dict get $figures endpoint]
    if {![dict exists $endpoint_names $name]} {
        error "hold_report: hold path to $name, which is none of the endpoints asked for"
    }
    keep_worst [dict get $endpoint_names $name] $figures
}
dict for {object info} $endpoint_info {
    if {[dict get $info kind] ne "logic"} continue
    sta::with_output_to_variable text {
        report_checks {*}$report_options -group_path_count 1 -through [sta::db_to_sta_pin $object]
    }
    foreach path [parse_paths $text] {
        keep_worst $object [path_figures $path]
    }
}

# Path checks
dict for {object info} $endpoint_info {
    set name [get_full_name [sta_pin $object]]
    if {![dict exists $worst_paths $object]} {
        error "hold_report: no hold path at $hold_corner to $name"
    }
    set figures [dict get $worst_paths $object]
    foreach inst [dict get $info holds] {
        if {[$inst getName] ni [dict get $figures holds]} {
            error "hold_report: [$inst getName] is not on the worst hold path to $name"
        }
    }
    if {[dict exists $hold_slack $object] && [dict get $hold_slack $object] ne "" &&
        abs([dict get $hold_slack $object] - [dict get $figures slack]) > 0.01} {
        error "hold_report: hold slack at $name is [dict get $figures slack] ps in the report\
            and [dict get $hold_slack $object] ps in the path search"
    }
}

# ---- Causes -----------------------------------------------------------------

set causes {
    "port minimum delay"
    "SRAM hold time"
    "clock skew across leaves"
    "scan hop without logic"
    "short path"
}
set offset_causes [lrange $causes 0 2]

proc cause_of {object info figures} {
    if {[dict get $figures port]} { return "port minimum delay" }
    if {[dict get $figures macro]} { return "SRAM hold time" }
    set launch_leaf  [dict get $figures launch_leaf]
    set capture_leaf [dict get $figures capture_leaf]
    set skew [dict get $figures skew]
    if {$launch_leaf ne "" && $capture_leaf ne "" && $launch_leaf ne $capture_leaf &&
        $skew > 0 && [dict get $figures need] - $skew <= 0} {
        return "clock skew across leaves"
    }
    if {[dict get $info kind] eq "register SI"} {
        set origin [lindex [trace_back $object] 0]
        if {$origin ne "" && ![string match *dbBTerm* $origin] &&
            [[[$origin getInst] getMaster] isSequential]} {
            return "scan hop without logic"
        }
    }
    return "short path"
}

set endpoint_rows [dict create]
set cell_owner [dict create]
dict for {object info} $endpoint_info {
    lassign [class_of $object $info] order class
    set figures [dict get $worst_paths $object]
    set cause [cause_of $object $info $figures]
    dict set endpoint_rows $object [list $order $class [lsearch $causes $cause] $cause]

    # Owner of each hold cell
    set need [dict get $figures need]
    set name [get_full_name [sta_pin $object]]
    foreach inst [dict get $info holds] {
        if {[dict exists $cell_owner $inst]} {
            lassign [dict get $cell_owner $inst] other other_need other_name
            if {$need < $other_need || ($need == $other_need && [string compare $name $other_name] > 0)} continue
        }
        dict set cell_owner $inst [list $object $need $name]
    }
}

# Cell table and areas
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_lines {}
set unowned {}
set row_cells [dict create]
set row_area [dict create]
set total_area 0.0
foreach inst $hold_insts {
    if {![dict exists $cell_owner $inst]} {
        lappend unowned [$inst getName]
        continue
    }
    lassign [dict get $cell_owner $inst] object need name
    set row [dict get $endpoint_rows $object]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr row_cells $row
    dict set row_area $row [expr {([dict exists $row_area $row] ? [dict get $row_area $row] : 0.0) + $area}]
    set total_area [expr {$total_area + $area}]
    lappend cell_lines [list [$inst getName] [$master getName] [format %.5f $area] [lindex $row 1] \
        [lindex $row 3] $name [format %.1f $need] [dict get $worst_paths $object endpoint]]
}
if {[llength $unowned]} {
    error "hold_report: [llength $unowned] hold cells have no class or cause: [lrange $unowned 0 9]"
}
if {[llength $cell_lines] != [llength $hold_insts]} {
    error "hold_report: [llength $cell_lines] hold cells in the cell table, [llength $hold_insts] in the design"
}
set cell_lines [lsort -dictionary -index 0 $cell_lines]

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $values $middle] }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc need_row {class cause objects cells area} {
    set needs {}
    set requirements {}
    set skews {}
    foreach object $objects {
        set figures [dict get $::worst_paths $object]
        lappend needs [dict get $figures need]
        lappend requirements [dict get $figures requirement]
        lappend skews [dict get $figures skew]
    }
    set needing 0
    foreach need $needs {
        if {$need > 0} { incr needing }
    }
    set offset [expr {$cause in $::offset_causes ? [mean $skews] : ""}]
    return [list $class $cause [llength $objects] $needing $cells $area [tcl::mathfunc::max {*}$needs] \
        [median $needs] [mean $requirements] $offset]
}

# Rows by class, then cause
set need_rows {}
set endpoint_sum 0
set cell_sum 0
set area_sum 0.0
foreach row [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 \
                 [lsort -unique [dict values $endpoint_rows]]]]] {
    set objects [dict keys [dict filter $endpoint_rows script {object key} {expr {$key eq $row}}]]
    set cells [expr {[dict exists $row_cells $row] ? [dict get $row_cells $row] : 0}]
    set area  [expr {[dict exists $row_area $row] ? [dict get $row_area $row] : 0.0}]
    lappend need_rows [need_row [lindex $row 1] [lindex $row 3] $objects $cells $area]
    incr endpoint_sum [llength $objects]
    incr cell_sum $cells
    set area_sum [expr {$area_sum + $area}]
}
if {$endpoint_sum != [dict size $endpoint_info] || $cell_sum != [llength $hold_insts] ||
    abs($area_sum - $total_area) > 1e-6} {
    error "hold_report: cause rows hold $endpoint_sum endpoints, $cell_sum cells and [format %.3f $area_sum] um2,\
        the design [dict size $endpoint_info], [llength $hold_insts] and [format %.3f $total_area] um2"
}
# The total leaves out the means that mix causes
lappend need_rows [lreplace [need_row total "" [dict keys $endpoint_rows] $cell_sum $total_area] end-1 end "" ""]

# Tables beside the report. A suffix of the report's name carries over, so
# hold_classes_8_grt.rpt gets hold_cells_8_grt.tsv.
set suffix ""
regexp {^hold_classes(.*)$} [file rootname [file tail $report_file]] -> suffix
set cell_table     [file join [file dirname $report_file] hold_cells$suffix.tsv]
set endpoint_table [file join [file dirname $report_file] hold_endpoints$suffix.tsv]

# ---- Report -----------------------------------------------------------------

set lines {}
proc line {args} { lappend ::lines [join $args] }

line "Hold-repair cells of $design"
line "Parasitics: $parasitics"
line "Hold cells: instances named as $hold_name_pattern, as repair_timing -hold names its buffers"
line "Delay added: early delay at $delay_corner of the hold cells between an endpoint and its"
line "             last other driver, mean of rise and fall, in ps"
line "Slack and clock arrival: $hold_corner corner for hold, $setup_corner for setup, in ps"
line ""
line "1. Hold cells by master"
line ""
line [format "%-24s %7s %7s" master cells share]
set total [llength $hold_insts]
foreach master [lsort [dict keys $by_master]] {
    set count [dict get $by_master $master]
    line [format "%-24s %7d %6.1f%%" $master $count [expr {100.0 * $count / $total}]]
}
line [format "%-24s %7d" total $total]
line ""
if {[dict size $renamed]} {
    line "Delay cells by other names, sized into delay cells and not classified below:"
    line ""
    line [format "%-40s %7s" "name and master" cells]
    foreach key [lsort [dict keys $renamed]] {
        line [format "%-40s %7d" $key [dict get $renamed $key]]
    }
    line ""
}
line "2. Endpoints by class"
line ""
line "A hold cell that serves several classes is counted in each. $served of the $total"
line "cells reach an endpoint, $shared of them endpoints of more than one class."
line ""
line [format "%-40s %9s %10s %12s %10s %10s" class endpoints "hold cells" "delay sum" "delay mean" "slack mean"]
foreach row $class_rows { line $row }
line ""
if {[dict size $logic_reach]} {
    line "Logic gate inputs with hold cells, by the endpoints that the gate reaches:"
    line ""
    line [format "%-40s %9s" "reached endpoint kind" "inputs"]
    foreach kind [lsort [dict keys $logic_reach]] {
        line [format "%-40s %9d" $kind [dict get $logic_reach $kind]]
    }
    line ""
}
line "3. Scan hops"
line ""
line "Skew is the clock arrival at the capturing flop minus that at the launching flop. A hop"
line "crosses leaves where the two clock pins hang on different leaf drivers. Data is the"
line "arrival at SI less the launch clock arrival, and need is the required time less the"
line "capture clock arrival (hold time, uncertainty, clock derates less the reconvergence"
line "credit), so that slack = data - skew - need. The last column takes the $hold_corner"
line "delay of the hop's hold cells off its slack. Means per hop, flop-to-flop hops only."
line ""
line [format "%-16s %-11s %7s %7s %9s %7s %7s %7s %7s %9s" hops leaves count cells "delay" skew data need slack "bare"]
line [format "%-16s %-11s %7s %7s %9s %7s %7s %7s %7s %9s" "" "" "" "" sum "" "" "" "" slack]
foreach row $hop_rows { line $row }
line ""
line "Per chain, hops with hold cells (the first hop, from the port, included):"
line ""
line [format "%5s  %-16s %-8s %6s %6s %7s %7s %9s %9s %9s %7s" chain port clock flops table held cells \
    "delay" "skew held" "skew all" cross]
foreach row $chain_rows { line $row }
foreach fault $chain_faults { line "chain fault: $fault" }
line ""
line "Skew histogram of flop-to-flop hops ($bin_width ps bins, # per 50 hops with hold cells):"
line ""
line [format "%7s %7s  %9s %9s %9s" from to held cells without]
foreach row $histogram_rows { line $row }
line ""
line "4. SRAM inputs"
line ""
line "Clock arrival at the macro clock pin, and mean arrival at the flops that launch into each bus."
line ""
line [format "%-30s %-16s %-8s %5s %5s %6s %8s %7s %9s %8s" macro master bus pins held cells \
    "macro" launch "launch" "macro -"]
line [format "%-30s %-16s %-8s %5s %5s %6s %8s %7s %9s %8s" "" "" "" "" "" "" arrival flops mean launch]
foreach row $sram_rows { line $row }
line ""
line "5. Worst setup paths through hold cells at $setup_corner"
line ""
line [format "%8s  %s" slack "startpoint -> endpoint"]
foreach row $setup_rows { line $row }
line ""
line $worst_text
line ""
line "6. Hold need by class and cause"
line ""
line "Each endpoint is taken with its worst hold path at $hold_corner, and a logic gate input with"
line "the worst path through it and that path's endpoint. Launch is the clock arrival at the"
line "launching pin, or for a path from an input port the arrival at the reference of its input"
line "delay. Capture is the clock arrival at the endpoint's clock pin less the reconvergence"
line "credit, and skew is capture less launch. The requirement is the required time less capture,"
line "which is the derated hold time and the uncertainty. Need is the $hold_corner delay of the hold"
line "cells on the path, as the timer counts it, less the slack, so a positive need is the delay"
line "that the path lacked without its hold cells. Need is an estimate, because it leaves out the"
line "change of load and slew that the hold cells made at the pins ahead of them."
line ""
line "Causes are given in this order:"
line ""
line [format "  %-26s %s" "port minimum delay" "the path starts at an input port"]
line [format "  %-26s %s" "SRAM hold time" "the endpoint is a macro input"]
line [format "  %-26s %s" "clock skew across leaves" "launch and capture clock pins hang on different leaf drivers,"]
line [format "  %-26s %s" "" "the skew is positive and the need less the skew is 0 or less"]
line [format "  %-26s %s" "scan hop without logic" "an SI input fed from a flop through repeaters and hold cells only"]
line [format "  %-26s %s" "short path" "every other endpoint"]
line ""
line "Each hold cell is counted once, with the endpoint of largest need among those it serves."
line "Need > 0 counts the endpoints that lacked delay. Clock offset is the mean skew of the causes"
line "that rest on it, which for a port is the capture clock's offset from the port reference and"
line "for an SRAM the macro's clock lead. Every hold cell is listed in [file tail $cell_table], and every"
line "endpoint with its path in [file tail $endpoint_table], beside this report."
line ""
line "The table gives the endpoints, hold cells, cell area (um2) and need (ps) of each class and"
line "cause."
line ""
set class_width [tcl::mathfunc::max {*}[lmap row $need_rows {string length [lindex $row 0]}]]
set need_format "%-${class_width}s %-24s %9s %8s %10s %9s %10s %11s %11s %12s"
line [format $need_format class cause endpoints "need > 0" "hold cells" "area" "worst need" "median need" \
    requirement "clock offset"]
foreach row $need_rows {
    lassign $row class cause endpoints needing cells area worst middle requirement offset
    line [format $need_format $class $cause $endpoints $needing $cells [format %.2f $area] \
        [format %.1f $worst] [format %.1f $middle] [number $requirement] [number $offset]]
}

set file [open $report_file w]
puts $file [join $lines \n]
close $file

set file [open $cell_table w]
puts $file [join {cell master area_um2 class cause endpoint need_ps path_endpoint} \t]
foreach cell_line $cell_lines { puts $file [join $cell_line \t] }
close $file

set endpoint_lines {}
dict for {object row} $endpoint_rows {
    set figures [dict get $worst_paths $object]
    set fields [list [get_full_name [sta_pin $object]] [lindex $row 1] [lindex $row 3] \
        [dict get $figures endpoint] [dict get $figures start]]
    foreach name {launch capture credit skew requirement data hold_delay slack need} {
        lappend fields [format %.3f [dict get $figures $name]]
    }
    lappend endpoint_lines [lappend fields [llength [dict get $figures holds]]]
}
set file [open $endpoint_table w]
puts $file [join {endpoint class cause path_endpoint startpoint launch_ps capture_ps credit_ps skew_ps
                  requirement_ps data_ps hold_delay_ps slack_ps need_ps path_hold_cells} \t]
foreach endpoint_line [lsort -dictionary -index 0 $endpoint_lines] { puts $file [join $endpoint_line \t] }
close $file

# ---- Summary ----------------------------------------------------------------

puts "hold_report: $total hold cells in [file tail $design], report $report_file"
puts [format "hold_report: %-40s %9s %10s" class endpoints "hold cells"]
foreach row $class_summary { puts "hold_report: $row" }
puts [format "hold_report: scan hops with hold cells %d (skew mean %s ps, %d cross leaves), without %d (skew mean %s ps, %d cross leaves)" \
    [dict get $held_stats hops] [number [dict get $held_stats skew]] [dict get $held_stats cross] \
    [dict get $bare_stats hops] [number [dict get $bare_stats skew]] [dict get $bare_stats cross]]
if {$worst_setup ne ""} {
    puts [format "hold_report: worst setup through hold cells %.1f ps at %s" [get_property $worst_setup slack] \
        [get_full_name [get_property $worst_setup endpoint]]]
}
foreach fault $chain_faults { puts "hold_report: chain fault: $fault" }
foreach row $need_rows {
    lassign $row class cause endpoints needing cells area worst middle
    set name [expr {$cause eq "" ? $class : "$class | $cause"}]
    puts [format "hold_report: cause %s endpoints %d cells %d area %.2f worst %.1f median %.1f" \
        $name $endpoints $cells $area $worst $middle]
}
