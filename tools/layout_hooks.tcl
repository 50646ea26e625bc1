# =============================================================================
# layout_hooks.tcl
# Layout settings that only laypnr understands
# =============================================================================
# Sourced by flow/open.tcl after flow/settings.tcl, through FLOW_HOOKS.

# ---- Clock trees ------------------------------------------------------------

# Without a bound, laypnr's tree builder spends skew on setup paths. That
# spread the core registers over 63 ps at the slow corner, against 17 ps
# with this bound, and hold repair paid for the difference.
set cts_tool_options {-max_skew 20}

# ---- Hold repair ------------------------------------------------------------

# laypnr's hold repair pads ends that already meet the hold margin, against
# coupling that sign-off does not time. A release that sets hold_padding to
# 0 keeps the margin and drops the padding.
if {[info exists hold_padding] && !$hold_padding} {
    set hold_tool_options {-hold_missed_only}
}
