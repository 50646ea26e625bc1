# =============================================================================
# settings_1200.tcl
# Layout settings of the 1.2 GHz speed grade
# =============================================================================
# Sourced at the end of flow/settings.tcl. Each value that differs from
# release 1.0's gives the run of the grade's record that it rests on.

# ---- Design -----------------------------------------------------------------

# Read by the functional and flow constraints in place of release 1.0's 941
set grade_core_period   833
