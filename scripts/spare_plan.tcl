# =============================================================================
# spare_plan.tcl
# Spare cell plan of the layout settings as JSON
# =============================================================================
# Run by tclsh from the repository root, with FLOW_GRADE naming the grade's
# settings. The LEF list is printed with the plan because the check takes
# cell sizes and pin directions from it.

proc give_up {text} {
    puts stderr "FAIL spare_plan: $text"
    exit 1
}

if {[catch {source flow/settings.tcl} message]} {
    give_up "flow/settings.tcl could not be sourced: $message"
}

set plan_names {
    spare_prefix spare_mix spare_tie_low spare_tie_high spare_pitch
    spare_macro_keepout spare_reach spare_share_range cell_lefs sram_lefs
}
set missing {}
foreach name $plan_names {
    if {![info exists $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    give_up "not set: [join $missing {, }]"
}

# ---- Checks -----------------------------------------------------------------

proc master_base {master} {
    if {![regexp {^(\w+)_ASAP7_75t_[A-Z]+$} $master -> base]} {
        give_up "$master is not a kit master"
    }
    return $base
}

proc number_list {name value length} {
    if {[llength $value] != $length} {
        give_up "$name must hold $length numbers, not '$value'"
    }
    set numbers {}
    foreach item $value {
        if {![regexp {^([0-9]+\.?[0-9]*|\.[0-9]+)$} $item]} {
            give_up "$name holds '$item', which is not a plain number"
        }
        lappend numbers [format %.10g $item]
    }
    return $numbers
}

if {![regexp {^\w+$} $spare_prefix]} {
    give_up "spare_prefix '$spare_prefix' is not a plain name"
}
if {[llength $spare_mix] == 0 || [llength $spare_mix] % 2} {
    give_up "spare_mix must pair each master with a count"
}
set pitch       [number_list spare_pitch         $spare_pitch 2]
set keepout     [number_list spare_macro_keepout $spare_macro_keepout 1]
set reach       [number_list spare_reach         $spare_reach 1]
set share_range [number_list spare_share_range   $spare_share_range 2]
if {[lindex $pitch 0] == 0 || [lindex $pitch 1] == 0} {
    give_up "spare_pitch must not be zero"
}
if {[lindex $share_range 0] > [lindex $share_range 1]} {
    give_up "spare_share_range runs backwards: $spare_share_range"
}

# ---- JSON -------------------------------------------------------------------

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc master_entry {master} {
    return "\"master\": [quoted $master], \"base\": [quoted [master_base $master]]"
}

set mix_entries {}
set bases {}
foreach {master count} $spare_mix {
    if {![string is integer -strict $count] || $count < 1} {
        give_up "spare_mix gives $master the count '$count'"
    }
    set base [master_base $master]
    if {$base in $bases} {
        give_up "spare_mix names $base twice"
    }
    lappend bases $base
    lappend mix_entries "    {[master_entry $master], \"count\": $count}"
}

set lef_entries [lmap path [concat $cell_lefs $sram_lefs] {quoted $path}]

puts "{"
puts "  \"prefix\": [quoted $spare_prefix],"
puts "  \"mix\": \[\n[join $mix_entries ",\n"]\n  \],"
puts "  \"tie_low\": {[master_entry $spare_tie_low]},"
puts "  \"tie_high\": {[master_entry $spare_tie_high]},"
puts "  \"pitch_um\": \[[join $pitch {, }]\],"
puts "  \"macro_keepout_um\": $keepout,"
puts "  \"reach_um\": $reach,"
puts "  \"share_range_percent\": \[[join $share_range {, }]\],"
puts "  \"lefs\": \[[join $lef_entries {, }]\]"
puts "}"
