# =============================================================================
# kokkola_klt_func.sdc
# Functional mode constraints
# =============================================================================

set core_period      941
set fabric_period    1250

# A speed grade's period file, read first, names its own core period
if {[info exists ::grade_core_period]} {
    set core_period $::grade_core_period
}

set request_budget   470
set fill_budget      470
set result_budget    425
set scan_budget      470
set pixel_in_budget  690
set pixel_out_budget 560

set scan_case        0

source [file join [file dirname [info script]] kokkola_klt_common.sdc]
