# =============================================================================
# settings_compact.tcl
# Layout settings of release 1.6, the compact derivative of release 1.5
# =============================================================================
# Sourced at the end of flow/settings.tcl. Release 1.6 is release 1.5's
# function laid out by release 1.5's settings on a smaller outline. Each value
# below that differs from release 1.5's gives its reason or the plan section
# that sets it (Kokkola-KLT Design Plan, section 15).

source flow/settings_low_power.tcl

# ---- Outline ----------------------------------------------------------------

# 522 rows of 0.27 um and 3,417 sites of 0.054 um with release 1.0's 2.16 um
# margin give a die of 188.838 x 145.26 um, exactly 1.3:1 (an even row count
# is the only way to an exact ratio), and 27,430.6 um2 against the limit of
# 27,600. The next even count, 524 rows, gives 27,634.9 um2 (plan 15.1).
set core_width          184.518
set core_height         140.94

# The pins keep release 1.0's edges, layers, shapes and order, and are spread
# onto the new edges by release 1.0's rules (flow/pins_spread.tcl, plan 15.4)
set pin_spread          1

# ---- Floorplan --------------------------------------------------------------

# Release 1.5's macros and cells fill 65% of the smaller core at the
# floorplan (plan 15.2), against release 1.0's target of 52%. The placed
# design, which the floorplan check reads, adds 4.6 points of repair and
# spare cells (69.3%, run R29c), so its limit is 72%.
set utilization_target  65
set utilization_margin  2
set utilization_limit   72

# Floorplan variants of run R28: "moved" is release 1.5's band, channels and
# strips on the new core; "flow" is the floorplan designed for the smaller
# die (plan 15.3). COMPACT_FLOORPLAN selects one for a trial build folder.
set compact_floorplan   moved
if {[info exists ::env(COMPACT_FLOORPLAN)] && $::env(COMPACT_FLOORPLAN) ne ""} {
    set compact_floorplan $::env(COMPACT_FLOORPLAN)
}
if {$compact_floorplan ni {moved flow}} {
    error "unknown floorplan variant $compact_floorplan"
}

# The "flow" floorplan moves the band 8 um west: release 1.5's west margin
# held 71 um2 of cells (run R26), since the request and fill logic that it
# was planned for is placed beside the scheduler below the band, and the
# 6 um left carry the west pins beside the band down to it. The east logic,
# which holds the translation update, the result records, the template
# reads and the east ports, grows from 17.4 to 25.4 um (plan 15.3).
if {$compact_floorplan eq "flow"} {
    set macro_band_west 6.0
}

# The band hangs 7.98 um below the core's top in place of 8.0. With 8.0 its
# halo ended 8 nm short of the VSS rail's centre at the row edge above the
# window banks, outside the macros' own grid, whose straps the core's stop
# at, so that rail had no via over 21.6 um above two of them (PDN-0257, run
# R29c), and 8.05 um left it further out (run R29f). At 7.98 um the band
# rises one step of the macro grid and its halo covers the rail, as in
# release 1.5.
set north_strip         7.98

# The second stage's valid register stands under its pin, as the data bits
# do; left to the placer, it stood below the band in run R29c, 97 um from
# its pin (plan 15.3).
set pixel_valid_slots   1

# ---- Routing ----------------------------------------------------------------

# The spare flops' scan enables hang on one BUFx2 from repair for a row of
# five clusters, 18 pins over 75 um. Sign-off read 19 of them at up to
# 0.359 ns at SS against the 0.32 ns limit, where the flow saw none over it
# (run R30b), and a 30% slew margin in the repair after global route left
# 10 (run R29j), since the held flops are not sized. Every buffer that
# drives spare scan enables is therefore a BUFx4f.
set spare_enable_driver BUFx4f_ASAP7_75t_L

# ---- Power grid -------------------------------------------------------------

# With release 1.5's 10 um offset the ninth VDD strap on M9 falls beyond the
# smaller core, and no VDD strap stands over the template macro and the east
# logic. At 5 um each net keeps nine straps (plan 15.2).
set m9_offset           5.0

# ---- Spare cells ------------------------------------------------------------

# Release 1.5's eight columns and six rows of cluster points, shrunk to the
# smaller core, put three columns onto the back-to-back macro pairs, and the
# nine points in the band found no free place within half a pitch: 39
# clusters in place of 46 (run R29c). Ten columns of six rows give 48, with
# twelve points dropped in the band (plan 15.2).
set spare_pitch         {18.4 23.49}

# ---- Clock trees ------------------------------------------------------------

# Release 1.5's SRAM leaves took the tap whose buffer output came nearest the
# aim, and the routed trees then led the grid banks by 39.1, -26.1, 72.8 and
# 54.4 ps against the 100 ps aimed at (run R26): the wire from the tap to the
# leaf buffer and the clock gate's own delay were left out. Here taps are
# tried and timed at the SRAM's own clock pin, eight nearest the aim by their
# buffer's output and eight by that output shifted by the delay measured in
# the first round, and the best is kept; a miss over 25 ps is reported. The
# taps early enough for a 100 ps lead stand higher in the tree and further
# away (run R29a: 38 to 89 ps late within 60 um), so the reach covers half
# the die's width, counted to the nearest pin of the tap's net (plan 15.5).
set sram_clock_tries     8
set sram_clock_tolerance 25
set sram_clock_reach     95.0

# Even so the grid banks and template macro came 38 to 88 ps short of a
# 100 ps lead (run R29b): the taps that early are a few nets near the root,
# each of which feeds one SRAM leaf at most. Their aims are therefore set to
# the lead that their paths need. The lead serves the inputs' hold time, 50
# ps at every corner and 55 ps with the check derate (plan 3.2), and every
# picosecond beyond it is taken from the setup slack of addr_in and ce_in
# (release 1.5: +82.7 and +72.0 ps at 39 to 73 ps of lead, run R26) with
# nothing gained, since the read data to the interpolation multipliers and
# the template reads have over 300 ps to spare either way. The window banks
# keep release 1.0's 20 ps, since their address inputs hold the worst setup
# path. The template macro takes the grid banks' 55 ps: its paths leave any
# lead from the 55 ps of hold to over 200 ps open (inputs +234.9 ps, gate
# enable +218.4 ps, reads +583.6 ps at SS at 88.6 ps of lead, run R29c), but
# an aim of 85 ps was met on one tree and missed by 53 ps on the next (runs
# R29c and R29g), where no tap that early lay within reach. Every aim and
# lead is at SS. At FF, where hold is timed, the tree's delays and with them
# the leads are about two thirds as long, and hold repair covers the rest
# of the 55 ps (plan 15.5).
set sram_clock_advance   {
    *u_grid_interp*     55
    *u_template_unit*   55
    *u_window_gather*   20
}
