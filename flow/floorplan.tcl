# =============================================================================
# floorplan.tcl
# Die, rows, tracks, macros, pins, taps and grid
# =============================================================================

source flow/settings.tcl
set build_dir $::env(FLOW_BUILD)
set_thread_count $thread_count

# ---- Read -------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
source flow/constraints.tcl

# ---- Die and core -----------------------------------------------------------

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Macros, pins, taps and grid --------------------------------------------

source flow/macros.tcl
if {[info exists ::env(FLOW_PIN_DEF)]} {
    source flow/pins_copy.tcl
} else {
    source flow/pins.tcl
}

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power.tcl

# ---- Save -------------------------------------------------------------------

write_db  [file join $build_dir 1_floorplan.odb]
write_def [file join $build_dir 1_floorplan.def]
