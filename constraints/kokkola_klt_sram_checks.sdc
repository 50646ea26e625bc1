# =============================================================================
# kokkola_klt_sram_checks.sdc
# Derated setup and hold checks of the SRAM macros
# =============================================================================
# Read after the mode's own constraints, which derate the SRAM arcs only.

set sram_cells [get_lib_cells */fakeram_*]

# The SRAM views are typical only, so their setup and hold times take the
# same 10% as their arcs. The late factor scales the setup time and the early
# factor the hold time, so both are above 1 to lengthen both checks.
set_timing_derate -cell_check -late  1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
