# =============================================================================
# settings_slot7_hold.tcl
# Layout settings of release 1.8, hold-cell recovery
# =============================================================================
# Sourced at the end of flow/settings.tcl. Release 1.8 is release 1.7's
# function and outline, laid out by release 1.7's settings, and each value
# below that differs from them gives its reason and the hold class that it
# serves (Kokkola-KLT Design Plan, section 17).

source flow/settings_slot7.tcl

# ---- Hold repair --------------------------------------------------------------

# Every class. The router padded ends that already met the hold margin:
# at global route 1 end missed 4 ps and 1,235 cells went in (release 1.7,
# run R34b), and 1,383 of its 3,062 cells served ends with no need at FF.
# The margins stay 3, 4 and 2 ps, and only ends under them are repaired
# (plan 17.2, run R41a).
set hold_padding        0

# The pixel bus, fill and request inputs keep their cells. Clocking the
# pixel bus's first stage a tree stage early split the fabric registers in
# two groups, and sign-off's port reference, the register nearest the mean,
# then fell in the early group, so the inputs missed hold by 18 ps at FF
# (runs R41b and R41c, plan 17.3).
