# =============================================================================
# synth.tcl
# Synthesis script for gatesyn
# =============================================================================
# Run from the project root: gatesyn tools/synth.tcl, with SYNTH_FILES,
# SYNTH_NETLIST and SYNTH_REPORTS in the environment.

source flow/settings.tcl

set rtl_files   $::env(SYNTH_FILES)
set netlist     $::env(SYNTH_NETLIST)
set reports     $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $thread_count

# ---- Libraries --------------------------------------------------------------

read_liberty {*}$synthesis_libs
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$sram_lefs
set_dont_use $dont_use_cells

# ---- Register and polarity rules --------------------------------------------

# Registers keep their RTL names and count, so the sample-path slots and the
# sign-off register checks can find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---- Design -----------------------------------------------------------------

read_rtl -top $design_top {*}$rtl_files
link_design $design_top

# Instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $flow_sdc

# ---- Build ------------------------------------------------------------------

# The stages and hints guide the equivalence proof of every later netlist
set synth_dir [file dirname $netlist]
synthesize -stages [file join $synth_dir stages]
write_netlist $netlist
write_hints [file join $synth_dir hints]

report_results                 > [file join $reports results.rpt]
report_cell_usage              > [file join $reports cell_usage.rpt]
report_design_area             > [file join $reports area.rpt]
report_checks -path_count 20   > [file join $reports checks.rpt]
report_wns                     > [file join $reports wns.rpt]
report_tns                     > [file join $reports tns.rpt]
