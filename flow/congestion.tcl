# =============================================================================
# congestion.tcl
# Routing congestion map of a placed stage
# =============================================================================
# Run in openroad with -gui and QT_QPA_PLATFORM=offscreen. CONGESTION_DEF
# names a placed DEF (the tree stage's) and CONGESTION_CSV the map to write:
# one line a bin, with its box in um and its routing use in percent of the
# tracks, from OpenROAD's global router on the same placement, layers and
# tracks as the flow. The layout tool writes no such map, so this one stands
# in for it; the flow's own overflow count stays the figure that judges a
# run. scripts/congestion_map.py draws it.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
puts "congestion: map of $::env(CONGESTION_DEF) written to $::env(CONGESTION_CSV)"
exit
