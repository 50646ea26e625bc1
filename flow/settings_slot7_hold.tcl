# =============================================================================
# settings_slot7_hold.tcl
# Layout settings of release 1.8, hold-cell recovery
# =============================================================================
# Sourced at the end of flow/settings.tcl. Release 1.8 is release 1.7's
# function and outline, laid out by release 1.7's settings, and each value
# below that differs from them gives its reason and the hold class that it
# serves (Kokkola-KLT Design Plan, section 17).

source flow/settings_slot7.tcl

# ---- Placement --------------------------------------------------------------

# With 1,592 hold cells fewer, release 1.7's 945 spares (45 clusters of 21
# cells) are 2.06% of the routed cells, over the 2% of the spare check
# (run R41a). Each cluster keeps one INVx1 instead of two, so 45 clusters
# of 20 cells hold every kind of release 1.7's.
set spare_mix {
    SDFHx1_ASAP7_75t_L     2
    INVx1_ASAP7_75t_L      1
    INVx4_ASAP7_75t_L      1
    BUFx4_ASAP7_75t_L      1
    NAND2x1_ASAP7_75t_L    1
    NOR2x1_ASAP7_75t_L     1
    AND2x2_ASAP7_75t_L     1
    OR2x2_ASAP7_75t_L      1
    XOR2x2_ASAP7_75t_L     1
    AO21x1_ASAP7_75t_L     1
    OA21x2_ASAP7_75t_L     1
    AO22x1_ASAP7_75t_L     1
    OAI22x1_ASAP7_75t_L    1
    AO32x1_ASAP7_75t_L     1
    OA332x1_ASAP7_75t_L    1
    AO221x1_ASAP7_75t_L    1
    HB1xp67_ASAP7_75t_L    1
}

# ---- Hold repair --------------------------------------------------------------

# Every class. The router padded ends that already met the hold margin:
# at global route 1 end missed 4 ps and 1,235 cells went in (release 1.7,
# run R34b), and 1,327 of its 3,062 cells served ends with no need at FF.
# The tree and global route margins stay 3 and 4 ps, the ECO stage's
# rises (below), and only ends under them are repaired (plan 17.2, run
# R41a).
set hold_padding        0

# The pixel bus, fill and request inputs keep their cells. Clocking the
# pixel bus's first stage a tree stage early split the fabric registers in
# two groups, and sign-off's port reference, the register nearest the mean,
# then fell in the early group, so the inputs missed hold by 18 ps at FF
# (runs R41b and R41c, plan 17.3).

# The padding had also covered the difference between the flow's
# parasitics and sign-off's extraction: without it, R41c's ECO stage left
# two SRAM inputs at +2.7 and +2.8 ps that sign-off timed at -2.2 and -0.7
# ps (review row H2). The ECO stage therefore repairs to 7 ps, the 4.9 ps
# seen plus release 1.7's 2 ps. The tree and global route margins stay.
set eco_hold_margin     7

# At 7 ps the ECO stage's hold repair put a delay cell on a window bank
# address pin, where the address's short and long paths meet, and took its
# setup down to the 3 ps setup margin: +5.0 ps in the flow and +13.0 ps in
# sign-off (run R41e), against the +25 ps that release 1.7 keeps. The ECO
# stage keeps 20 ps of setup in the flow's timing, which sign-off reads
# about 8 ps higher.
set eco_setup_margin    20

# Power. The 1,733 hold cells that release 1.7 had more drew 0.056 mW, less
# than the layouts differ in clock tree power (0.149 mW) and port buffers
# (0.059 mW), so R41f drew 50.66 mW against the 50.40 mW goal (run R42).
# The ECO stage gives the setup slack of paths above its margin to power,
# after its setup repair and ahead of its hold repair (0.10 mW, run R41h).
# Offering 30% or all of the paths gave the same layout (run R41i).
set eco_recover_power   100
