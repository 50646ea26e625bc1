# =============================================================================
# settings_slot7_hold.tcl
# Layout settings of release 1.8, hold-cell recovery
# =============================================================================
# Sourced at the end of flow/settings.tcl. Release 1.8 is release 1.7's
# function and outline, laid out by release 1.7's settings, and each value
# below that differs from them gives its reason and the hold class that it
# serves (Kokkola-KLT Design Plan, section 17).

source flow/settings_slot7.tcl

# ---- Clock trees ------------------------------------------------------------

# Pixel bus inputs. A pixel input arrives with 0 ps of minimum delay at the
# clock arrival of the register nearest the mean, and the first stage
# captured 16.5 ps after it at FF, so each input needed 15.7 ps (median) of
# delay cell (release 1.7, 743 cells). The first stage's clock gate takes
# its clock one tree stage up, and the output stage and the valid registers
# stay on the mean. A late output stage as well (run R41b) took the first
# stage to the output stage past its 41 ps of hold slack at FF, and global
# route repair put 663 cells there (plan 17.2).
set clock_gate_offsets  {u_pixel_bus.u_s1_gate.u_icg early}

# ---- Hold repair --------------------------------------------------------------

# Every class. The router padded ends that already met the hold margin:
# at global route 1 end missed 4 ps and 1,235 cells went in (release 1.7,
# run R34b), and 1,383 of its 3,062 cells served ends with no need at FF.
# The margins stay 3, 4 and 2 ps, and only ends under them are repaired
# (plan 17.2, run R41a).
set hold_padding        0
