# =============================================================================
# open.tcl
# Opening a saved stage with its libraries
# =============================================================================
# Sourced at the start of every stage after the floorplan, with stage_input
# naming the database to read.

source flow/settings.tcl
set build_dir $::env(FLOW_BUILD)
set_thread_count $thread_count

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $stage_input
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/constraints.tcl
