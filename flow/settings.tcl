# =============================================================================
# settings.tcl
# Layout settings by stage of the flow
# =============================================================================

# ---- Design -----------------------------------------------------------------

set design_top          kokkola_klt
set flow_sdc            constraints/kokkola_klt_flow.sdc
set thread_count        8

# ---- Kit --------------------------------------------------------------------

if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir    [file join $::env(FLOW_HOME) platforms asap7]
} else {
    set platform_dir    /opt/orfs/flow/platforms/asap7
}
set lib_dir             [file join $platform_dir lib NLDM]
set lef_dir             [file join $platform_dir lef]
set tech_lef            [file join $lef_dir asap7_tech_1x_201209.lef]
set rc_script           [file join $platform_dir setRC.tcl]
set rcx_rules           [file join $platform_dir rcx_patterns.rules]

# Liberty views by threshold, slow corner first; the SRAM views come last
proc corner_libs {vt corner} {
    global lib_dir
    set tag [dict get {LVT L SLVT SL RVT R} $vt]
    return [list \
        [file join $lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz] \
        [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] \
        [file join $lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] \
        [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] \
        [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]]
}

set sram_masters        {fakeram_256x128 fakeram_256x64}
set sram_libs           [lmap name $sram_masters {file join $lib_dir $name.lib}]
set sram_lefs           [lmap name $sram_masters {file join $lef_dir $name.lef}]
set cell_lefs [list \
    [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef] \
    [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]]
set cell_gds [list \
    [file join $platform_dir gds asap7sc7p5t_28_L_220121a.gds] \
    [file join $platform_dir gds asap7sc7p5t_28_SL_220121a.gds] \
    [file join $platform_dir gds asap7sc7p5t_28_R_220121a.gds]]
set klayout_tech        [file join $platform_dir KLayout asap7.lyt]

# The kit has no layout of the SRAM models, which stay empty in the GDS
set gds_allow_empty     {fakeram_.*}

# LVT and SLVT build the logic. RVT is read for the clock gates that the RTL
# instantiates and for the port driver, and is otherwise barred.
set synthesis_libs      [concat [corner_libs LVT SS] [corner_libs SLVT SS] \
                                [corner_libs RVT SS] $sram_libs]
set slow_libs           $synthesis_libs
set fast_libs           [concat [corner_libs LVT FF] [corner_libs SLVT FF] \
                                [corner_libs RVT FF] $sram_libs]
set typical_libs        [concat [corner_libs LVT TT] [corner_libs SLVT TT] \
                                [corner_libs RVT TT] $sram_libs]
set corner_libs_by_name [dict create slow $slow_libs fast $fast_libs typical $typical_libs]

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the
# floorplan, so neither is used by synthesis.
set dont_use_cells {
    *x1p*_ASAP7*  *xp*_ASAP7*  DFFHQx4_*  DFFLQ*  DFFLQN*  SDF*  ICG*
    DHL*  DLL*  *_ASAP7_75t_R
}
set repair_dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*  DFFHQx4_*  DFFLQ*  DFFLQN*  ICG*
    DHL*  DLL*  *_ASAP7_75t_R
}

# ---- Floorplan --------------------------------------------------------------

# The integrator sets the outline from the first full synthesis. Width and
# height are multiples of the site (0.054 um) and row (0.27 um), and with the
# margin give a die 1.3 times as wide as it is tall.
set core_width          203.472
set core_height         155.52
set core_margin         2.16
set die_aspect          1.3
set site_name           asap7sc7p5t
set row_height          0.27
set site_width          0.054

set signal_layers       M2-M7
set top_signal_layer    M7
set clock_layers        M4-M7

set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

# ---- Macros -----------------------------------------------------------------

set north_strip         8.0
set south_strip         8.0
set macro_band_west     14.0
set macro_channel       10.0
set macro_back_gap      2.0
set macro_stack_gap     0.48
set macro_halo          1.0
set macro_grid_x        0.054
set macro_grid_y        0.048

# Macro columns from west to east. Each entry is a column of instance
# patterns from top to bottom and the side its pins face.
set macro_columns {
    {{*u_grid_interp*u_gb0*}                          east}
    {{*u_grid_interp*u_gb1*}                          west}
    {{*u_grid_interp*u_gb2*}                          east}
    {{*u_grid_interp*u_gb3*}                          west}
    {{*u_window_gather*u_wb0* *u_window_gather*u_wb1*} east}
    {{*u_window_gather*u_wb2* *u_window_gather*u_wb3*} west}
    {{*u_template_unit*u_tm*}                         east}
}
# Gap to the next column: channels face pins, backs face backs. Stacked
# macros stand apart by macro_stack_gap, because the lowest pin of the upper
# one lies too near the lower one's M4 blockage for wide-metal spacing.
set macro_gaps          [list $macro_channel $macro_back_gap $macro_channel \
                              $macro_back_gap $macro_channel $macro_back_gap]

# ---- Pins -------------------------------------------------------------------

set pin_layer_sides     M4
set pin_layer_pixel     M7
set pin_layer_ends      M5
set pin_corner_keepout  4.0

set west_pins           {core_clk core_rst_n req_* fill_*}
set east_pins           {res_* scan_en test_mode scan_in* scan_out*}
set south_pins          {fab_clk fab_rst_n fab_scan_in*}
set north_pins          {fab_scan_out*}
set pixel_bus_in        pxw_s_data
set pixel_bus_out       pxw_n_data
set pixel_valid_in      pxw_s_valid
set pixel_valid_out     pxw_n_valid

# ---- Power grid -------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set rail_width          0.018
set rail_pitch          0.54

set m5_width            0.12
set m5_spacing          0.072
set m5_pitch            5.4
set m5_offset           0.300
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            5.4
set m6_offset           0.513

# Sparse M7: a pair of 0.544 um straps every 21.6 um blocks about 10% of
# the M7 tracks, which keeps over 80% for the pixel bus.
set m7_width            0.544
set m7_spacing          0.544
set m7_pitch            21.6
set m7_offset           5.0
set m8_width            1.6
set m8_spacing          1.6
set m8_pitch            21.6
set m8_offset           5.0
set m9_width            1.6
set m9_spacing          1.6
set m9_pitch            21.6
set m9_offset           10.0

# Via arrays above M6 must keep the deck's cut spacing
set m6_m7_cut_pitch     {0.078 0.078}
set m7_m8_cut_pitch     {0.078 0.078}
set m8_m9_cut_pitch     {0.114 0.114}
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

set macro_m5_width      0.12
set macro_m5_spacing    0.072
set macro_m5_pitch      2.7
set macro_m5_offset     0.6

# ---- Scan -------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_swap_from      DFFHQN
set scan_swap_to        SDFH
set reset_ports         {core_rst_n fab_rst_n}
set test_control_ports  {scan_en test_mode}

# Chains by clock: count, input and output port buses, and the way each
# chain runs between its ports
set scan_groups {
    {core_clk 16 scan_in     scan_out     east_loop}
    {fab_clk   4 fab_scan_in fab_scan_out south_north}
}
set scan_port_gap       1.0
set scan_column_width   3.0

# ---- Preplacement -----------------------------------------------------------

set pixel_stage_rows    6
set sample_stages       {2 3 4 5 6 7 8 9 10 11 12}
set sample_units        {u_sample_gen u_grid_interp u_window_gather u_template_unit u_residual_accum}
set sample_column_gap   1.0
set sample_row_step     2
set sample_lane_bits    32
set sample_top_gap      2.0

# ---- Placement --------------------------------------------------------------

set place_density       0.62
set place_seed          1
set max_utilization     80
set place_setup_margin  10
set port_buffer         BUFx2_ASAP7_75t_L

# ---- Clock trees ------------------------------------------------------------

# SRAM clock leaves: their buffer, the reach (um) within which a tree
# buffer is looked for, and how far (ps) each SRAM's clock runs ahead of the
# registers' mean. The grid and template banks' read data has over 500 ps
# to spare at SS and their inputs over 140 ps, so they run ahead, which
# takes most of their inputs' 50 ps hold time off the hold repair. The
# window banks' address inputs hold the worst setup path and stay on the mean.
set sram_clock_pin       clk
set sram_clock_buffer    BUFx8_ASAP7_75t_SL
set sram_clock_reach     60.0
set sram_clock_advance   {
    *u_grid_interp*     100
    *u_template_unit*   100
    *u_window_gather*    20
}

# Options that only the layout tool takes come from its hooks file
set cts_root_buffer      BUFx24_ASAP7_75t_SL
set cts_buffers          {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size     20
set cts_cluster_diameter 40
set cts_tool_options     {}

set cts_setup_margin     10
set cts_hold_margin      3
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                          HB4xp67_ASAP7_75t_L}
set hold_buffer_percent  40
set hold_tool_options    {}

# ---- Routing ----------------------------------------------------------------

set grt_setup_margin     5
set grt_hold_margin      4
set eco_setup_margin     3
set eco_hold_margin      2
set eco_vt_swap_margin   0
set eco_vt_swap_limit    20
set eco_vt_swap_rounds   4
set route_slack_floor    -20
set antenna_margin       10
set signoff_corner_names {slow SS fast FF typical TT}

# Each gap is filled with cells of its neighbours' threshold voltage
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ---- Checks -----------------------------------------------------------------

# Cells and macros over the core: the outline is sized for the target at
# synthesis, and placement, repair and scan may add up to the limit.
set utilization_target  52
set utilization_margin  2
set utilization_limit   65
set slvt_limit          25

# ---- Speed grade ------------------------------------------------------------

# A speed grade's own settings file, named by its make include, changes the
# values above where its run records give a reason.
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_GRADE)
}
