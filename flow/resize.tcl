# =============================================================================
# resize.tcl
# Port buffers and timing repair of the placement
# =============================================================================

set stage_input [file join $::env(FLOW_BUILD) 5_stitch.odb]
source flow/open.tcl

# ---- Ports ------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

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
