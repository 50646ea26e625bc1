# =============================================================================
# klt_window_gather.sv.sed
# Window bank 0's held read flag kept through reset
# =============================================================================
s/^\( *\)held_valid <= '0;$/\1held_valid[3:1] <= '0;/
