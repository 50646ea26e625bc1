# =============================================================================
# map_settings.tcl
# Synthesis of the trial onto the spare masters alone
# =============================================================================
# Read as a grade's settings file after flow/settings.tcl. The trial's
# cones are taken from this netlist, so every gate in them has a spare.

source flow/settings_spares.tcl

# Flops stay plain for the scan swap, and constants come from tie cells
set map_masters [list DFFHQNx1_ASAP7_75t_L $spare_tie_low $spare_tie_high]
foreach {master count} $spare_mix {
    if {![string match "${scan_swap_to}x*" $master]} {
        lappend map_masters $master
    }
}

set dont_use_cells {}
foreach lef $cell_lefs {
    set file [open $lef]
    foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $file]] {
        if {$name ni $map_masters} {
            lappend dont_use_cells $name
        }
    }
    close $file
}
