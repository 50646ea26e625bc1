# =============================================================================
# kokkola_klt_shift.sdc
# Scan shift mode constraints
# =============================================================================

set core_period      5000
set fabric_period    5000

set request_budget   1000
set fill_budget      1000
set result_budget    1000
set scan_budget      1000
set pixel_in_budget  1000
set pixel_out_budget 1000

set scan_case        1

source [file join [file dirname [info script]] kokkola_klt_common.sdc]
