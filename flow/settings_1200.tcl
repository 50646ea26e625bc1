# =============================================================================
# settings_1200.tcl
# Layout settings of the 1.2 GHz speed grade
# =============================================================================
# Sourced at the end of flow/settings.tcl. Each value that differs from
# release 1.0's gives the run of the grade's record that it rests on.

# ---- Design -----------------------------------------------------------------

# The grade's core period, which the functional and flow constraints read
source constraints/kokkola_klt_1200.sdc

# ---- Routing ----------------------------------------------------------------

# With release 1.0's pins the worst paths at global route (-31 ps, run
# R14f) run from test_mode through the reset bypass muxes. The flow times
# them at the functional budget, while sign-off holds test_mode at 0 in func
# mode and times it at 5 ns in shift mode, so the floor for detailed routing
# is set below them.
set route_slack_floor   -40

# The first layout of the grade (run R14a) met 833 ps at sign-off by 9.7 ps,
# and its worst paths were multiplier trees with most cells in LVT at 12%
# SLVT. The ECO stage swaps those under 25 ps to SLVT on the routed layout.
set eco_vt_swap_margin  25
