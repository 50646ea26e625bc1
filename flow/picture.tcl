# =============================================================================
# picture.tcl
# Layout picture of a saved stage
# =============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen; PICTURE_DEF names the DEF
# and PICTURE_PNG the image. PICTURE_GRID shows the supply nets,
# PICTURE_AREA ("x1 y1 x2 y2" in um) zooms in and PICTURE_RESOLUTION sets
# the um per pixel.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
if {![info exists ::env(PICTURE_GRID)]} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
    set resolution 0.02
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
