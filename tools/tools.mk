# =============================================================================
# tools.mk
# How each step invokes its tool
# =============================================================================
# The Makefile calls these with the stage's inputs in the environment and
# sends the output to the stage's log.

TOOL_THREADS      := 8

# Synthesis: SYNTH_FILES, SYNTH_NETLIST and SYNTH_REPORTS
SYNTHESIS         := gatesyn tools/synth.tcl
SYNTHESIS_SUMMARY := grep -h "FLOW-040"

# Floorplan, scan swap, preplacement and placement: FLOW_BUILD, FLOW_NETLIST
LAYOUT            := laypnr -threads $(TOOL_THREADS) -exit

# Pictures of a saved DEF: PICTURE_DEF and PICTURE_PNG
PICTURE           := QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_splash -exit
