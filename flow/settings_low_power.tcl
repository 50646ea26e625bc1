# =============================================================================
# settings_low_power.tcl
# Layout settings of release 1.5, power recovery
# =============================================================================
# Sourced at the end of flow/settings.tcl. Release 1.5 is laid out by
# release 1.3's settings, and each value below that differs from them gives
# its reason or the plan section that sets it.

source flow/settings_spares.tcl

# ---- Clock trees ------------------------------------------------------------

# Each SRAM has a clock gate of its own, placed at its clock pin, and the
# SRAM clock leaf drives the gate (plan 14.6). The gate drives the 25 fF
# clock pin alone, so it takes a stronger master than the wrapper's, and the
# leaf aims that much earlier, so that the SRAM pin keeps its advance.
set sram_clock_gate_master ICGx3_ASAP7_75t_SL
set sram_clock_gate_delay  25
