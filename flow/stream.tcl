# =============================================================================
# stream.tcl
# GDS merge of a DEF in KLayout
# =============================================================================
# Run in tclsh with STREAM_DEF and STREAM_GDS in the environment.

source flow/settings.tcl

exec klayout -zz -r flow/gds.py \
    -rd def_file=$::env(STREAM_DEF) \
    -rd gds_file=$::env(STREAM_GDS) \
    -rd tech_file=$klayout_tech \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs $sram_lefs] " "] \
    -rd cell_gds=[join $cell_gds " "] \
    -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stderr
