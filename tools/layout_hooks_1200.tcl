# =============================================================================
# layout_hooks_1200.tcl
# laypnr options of the 1.2 GHz grade
# =============================================================================
# Sourced by flow/open.tcl through FLOW_HOOKS after layout_hooks.tcl, whose
# options stand.

# ---- Repair -----------------------------------------------------------------

# In the grade's first layout, placement repair stopped 53 ps short because
# laypnr priced 1% of the period at 2% of area (RSZ-9933), with 7,000 um2
# of the core still free. A higher price and effort let it go on.
set repair_tool_setup {
    set_opt_config -area_per_period 10
}
