# =============================================================================
# path_slack.tcl
# Worst path through or to named pins
# =============================================================================
# PATH_DESIGN names a saved .odb, PATH_SPEF its parasitics and PATH_REPORT
# the report to write. PATH_PERIOD, if set, overrides the core clock period
# in ps, PATH_SDC_EXTRA lists constraint files read after the functional
# ones, and PATH_CORNER is slow (setup, the default) or fast (hold). Each
# line of PATH_QUERIES is a label, "through" or "to", and a pin pattern.

source flow/settings.tcl
if {[info exists ::env(PATH_PERIOD)]} {
    set ::grade_core_period $::env(PATH_PERIOD)
}
set_thread_count $thread_count

set corner slow
if {[info exists ::env(PATH_CORNER)]} {
    set corner $::env(PATH_CORNER)
}
set corner_checks {slow max fast min}
if {![dict exists $corner_checks $corner]} {
    error "path_slack: PATH_CORNER is slow or fast, not '$corner'"
}
set path_delay [dict get $corner_checks $corner]

foreach lib [dict get $corner_libs_by_name $corner] {
    read_liberty $lib
}
read_db $::env(PATH_DESIGN)
set ::clock_tree_built 1
set flow_sdc constraints/kokkola_klt_func.sdc
source flow/constraints.tcl

set extra_sdc {}
if {[info exists ::env(PATH_SDC_EXTRA)]} {
    set extra_sdc $::env(PATH_SDC_EXTRA)
}
foreach sdc $extra_sdc {
    if {![file isfile $sdc]} {
        error "path_slack: no SDC $sdc"
    }
    read_sdc $sdc
}
if {![file isfile $::env(PATH_SPEF)]} {
    error "path_slack: no parasitics $::env(PATH_SPEF)"
}
read_spef $::env(PATH_SPEF)

# ---- Queries ----------------------------------------------------------------

set queries [open $::env(PATH_QUERIES)]
set report [open $::env(PATH_REPORT) w]
puts $report "corner $corner, period $::grade_core_period ps"
set misses 0
foreach line [split [read $queries] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line label kind pattern
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        error "path_slack: $label: no pin matches $pattern"
    }
    switch $kind {
        through { set ends [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1] }
        to      { set ends [find_timing_paths -path_delay $path_delay -to $pins -group_path_count 1] }
        default { error "path_slack: $label: kind is through or to, not '$kind'" }
    }
    if {![llength $ends]} {
        puts $report [format "%-24s %-8s %s  untimed" $label $kind $pattern]
        continue
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    if {$slack < 0} { incr misses }
    puts $report [format "%-24s %-8s %8.1f ps  %s -> %s" $label $kind $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    puts "path $label"
    report_checks -path_delay $path_delay -through $pins -format full -fields {fanout cap slew} -digits 1
}
close $report
puts "path_slack: $misses queries below zero"
