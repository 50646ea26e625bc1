# =============================================================================
# settings_1200.tcl
# Layout settings of the 1.2 GHz speed grade
# =============================================================================
# Sourced at the end of flow/settings.tcl. Each value that differs from
# release 1.0's gives the run of the grade's record that it rests on.

# ---- Design -----------------------------------------------------------------

# The grade's core period, which the functional and flow constraints read
source constraints/kokkola_klt_1200.sdc
