# =============================================================================
# kokkola_klt_slot7.sdc
# Derates of the half-depth window memories
# =============================================================================
# Read last in each mode of release 1.7. The derates of the common
# constraints and of the SRAM checks name */fakeram_*, which misses
# fakeram7_128x64.

set window_cells [get_lib_cells */fakeram7_128x64]

# ---- Window memories --------------------------------------------------------

# The window memory has a typical view only, so its arcs carry 10% each way,
# as the other SRAMs' do.
set_timing_derate -cell_delay -early 0.90 $window_cells
set_timing_derate -cell_delay -late  1.10 $window_cells

# Its setup and hold times take the same 10%. The late factor scales the
# setup time and the early factor the hold time, so both are above 1 to
# lengthen both checks.
set_timing_derate -cell_check -late  1.10 $window_cells
set_timing_derate -cell_check -early 1.10 $window_cells
