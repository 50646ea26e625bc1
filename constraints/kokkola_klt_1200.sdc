# =============================================================================
# kokkola_klt_1200.sdc
# Core clock period of the 1.2 GHz grade
# =============================================================================
# Read ahead of the functional or flow constraints, which then use this
# period in place of release 1.0's 941 ps. Shift mode does not read it.

set grade_core_period 833
