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

# Layout stages: FLOW_BUILD, FLOW_NETLIST. The hooks file holds options
# of laypnr's own, which the flow scripts pick up through FLOW_HOOKS.
LAYOUT_HOOKS      := tools/layout_hooks.tcl
LAYOUT            := FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(TOOL_THREADS) -exit

# GDS merge of a DEF in KLayout: STREAM_DEF and STREAM_GDS
STREAM            := tclsh flow/stream.tcl

# Pictures of a saved DEF: PICTURE_DEF and PICTURE_PNG
PICTURE           := QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_splash -exit
# Highlights need the GUI, which runs offscreen and ends at the script's exit
PICTURE_GUI       := QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_splash -gui

# Equivalence of a layout netlist with the RTL: database, work folder
EQUIVALENCE       := tools/equivalence.sh

# ---- Checks -----------------------------------------------------------------

# Four-state simulation of a check's testbench, compiled and run at once. The
# check adds its sources, cell models (-v) and --top. The RTL's assertions are
# left out because they fire on the unknown state before reset.
CHECK_SIMULATE    := poppy sim --no-assert
# Netlists run from X with the kit's cell models and without their timing
CHECK_GATE_FLAGS  := -nospecify

# Four-state runs of the bench with the RTL's assertions on
BENCH_SIMULATE    := poppy sim

# Random start state for the reset runs in the four-state simulator; SEED is
# replaced by the run's seed
export BENCH_RANDOM_START := --two-state=random:SEED --two-state-module kokkola_klt
