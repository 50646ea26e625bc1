# =============================================================================
# settings_slot7.tcl
# Layout settings of release 1.7, seven window slots
# =============================================================================
# Sourced at the end of flow/settings.tcl. Release 1.7 is laid out by release
# 1.6's settings, and each value below that differs from them gives its
# reason or the plan section that sets it (Kokkola-KLT Design Plan, section
# 16).

source flow/settings_compact.tcl

# ---- Design -----------------------------------------------------------------

# The window memories' derates follow the SRAM check derates in both modes
set flow_modes {
    func  {constraints/kokkola_klt_1200.sdc constraints/kokkola_klt_func.sdc
           constraints/kokkola_klt_sram_checks.sdc constraints/kokkola_klt_slot7.sdc}
    shift {constraints/kokkola_klt_shift.sdc constraints/kokkola_klt_sram_checks.sdc
           constraints/kokkola_klt_slot7.sdc}
}

# Trials run beside other jobs on fewer threads (SLOT7_THREADS from
# slot7.mk). The release's layout is built at the committed count.
if {[info exists ::env(SLOT7_THREADS)] && $::env(SLOT7_THREADS) ne ""} {
    set thread_count $::env(SLOT7_THREADS)
}

# ---- Kit --------------------------------------------------------------------

# Each window bank is the kit's fakeram7_128x64, 16.72 x 21.6 um, with the
# pins of fakeram_256x64 and a 7-bit address. The library lists of
# flow/settings.tcl are built before this file is read, so they are built
# again here. Like the other SRAMs it has no layout.
set sram_masters        {fakeram_256x128 fakeram7_128x64}
set sram_libs           [lmap name $sram_masters {file join $lib_dir $name.lib}]
set sram_lefs           [lmap name $sram_masters {file join $lef_dir $name.lef}]
set gds_allow_empty     {fakeram7?_.*}

set synthesis_libs      [concat [corner_libs LVT SS] [corner_libs SLVT SS] \
                                [corner_libs RVT SS] $sram_libs]
set slow_libs           $synthesis_libs
set fast_libs           [concat [corner_libs LVT FF] [corner_libs SLVT FF] \
                                [corner_libs RVT FF] $sram_libs]
set typical_libs        [concat [corner_libs LVT TT] [corner_libs SLVT TT] \
                                [corner_libs RVT TT] $sram_libs]
set corner_libs_by_name [dict create slow $slow_libs fast $fast_libs typical $typical_libs]

# ---- Outline ----------------------------------------------------------------

# 504 rows of 0.27 um and 3,300 sites of 0.054 um with release 1.0's 2.16 um
# margin give a die of 182.52 x 140.40 um, exactly 1.3:1, and 25,625.8 um2
# against the limit of 25,800 (plan 16.1).
set core_width          178.2
set core_height         136.08

# ---- Floorplan --------------------------------------------------------------

# The half-depth window banks take 1,364 um2 less than release 1.6's, and
# the seven slots 1,544 flops less (run R32), so the macros and cells fill
# 61.2% of the core at the floorplan (plan 16.2). The placed design adds 3.8
# points of repair and spare cells (65.0%, run R33).
set utilization_target  61
set utilization_margin  2
set utilization_limit   68

# Floorplan variants of run R33, of which the column is the release's (plan
# 16.3). SLOT7_FLOORPLAN selects one for a trial build folder.
set slot7_floorplan     column
if {[info exists ::env(SLOT7_FLOORPLAN)] && $::env(SLOT7_FLOORPLAN) ne ""} {
    set slot7_floorplan $::env(SLOT7_FLOORPLAN)
}
if {$slot7_floorplan ni {column pairs}} {
    error "unknown floorplan variant $slot7_floorplan"
}

# ---- Macros -----------------------------------------------------------------

# "column": the four window banks stacked in one column behind grid bank 3,
# 4 x 21.6 + 3 x 0.48 = 87.84 um tall, facing channel 3, and the template
# macro at the band's east end with its pins toward the east logic, where
# the template reads, the result records and the east ports meet. Six
# columns take 134.32 um, which leaves 29.88 um of east logic.
if {$slot7_floorplan eq "column"} {

    # With release 1.6's 7.98 um the column's halo ends 0.074 um above the
    # VDD rail under the band, whose vias are then cut under every macro
    # (PDN-0195, PDN-0257). At 7.9 um both halo edges clear the rails.
    set north_strip 7.9
    set macro_columns {
        {{*u_grid_interp*u_gb0*}                          east}
        {{*u_grid_interp*u_gb1*}                          west}
        {{*u_grid_interp*u_gb2*}                          east}
        {{*u_grid_interp*u_gb3*}                          west}
        {{*u_window_gather*u_wb0* *u_window_gather*u_wb1*
          *u_window_gather*u_wb2* *u_window_gather*u_wb3*} east}
        {{*u_template_unit*u_tm*}                         east}
    }
    set macro_gaps [list $macro_channel $macro_back_gap $macro_channel \
                         $macro_back_gap $macro_channel]
}

# "pairs": release 1.6's seven columns, with the window banks in two facing
# columns of two, 43.68 um tall, on the band's floor. The band of 153.04 um
# starts 6 um from the core's west edge, as R28's "flow" floorplan did,
# which leaves 19.16 um of east logic.
if {$slot7_floorplan eq "pairs"} {
    set macro_band_west 6.0
}

# ---- Spare cells ------------------------------------------------------------

# Release 1.6's pitch gives ten columns of six rows on the narrower core.
# Nine columns of 19.8 um keep 45 clusters on the column floorplan (run
# R33), whose 945 cells stay under 2% of the routed design's cells (plan
# 16.2).
set spare_pitch         {19.8 22.68}

# ---- Clock trees ------------------------------------------------------------

# The registers' mean clock latency is 238 ps (release 1.6: 270 ps), so a
# 55 ps lead needs a tap on one of the five nets of the tree's second
# level. The four grid banks, timed first, took those near the template
# macro, which was clocked 49.7 ps late (run R33). Each net may therefore
# feed two SRAM leaves (plan 16.6).
set sram_clock_net_leaves 2

# ---- Routing ----------------------------------------------------------------

# Sign-off read 15 scan enable pins of the request ingress at 0.365 ns at SS
# against the 0.32 ns limit, on one INVx1 of the scan enable tree that
# drives 14 flops and clock gates over 50 um (run R34a). Both modes hold
# scan_en constant, so the flow saw no slew on that tree. After global
# route the tree is repaired with the case analysis off, 10% inside the
# limit for the difference between the flow's estimates and sign-off's
# extraction.
set scan_enable_slew_margin 10
