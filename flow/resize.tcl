# =============================================================================
# resize.tcl
# Port buffers and timing repair of the placement
# =============================================================================

set stage_input [file join $::env(FLOW_BUILD) 5_stitch.odb]
source flow/open.tcl

# ---- Ports ------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# A chain may end on a spare flop, whose scan output then needs its port
# buffer too (run R19a), so the spare flops are held only from here
if {[info exists spare_mix]} {
    puts "resize: [hold_spare_flops 1] spare flops held"
}

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $max_utilization
detailed_placement
check_placement

# ---- Report -----------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_resize

write_db  [file join $build_dir 6_resize.odb]
write_def [file join $build_dir 6_resize.def]
