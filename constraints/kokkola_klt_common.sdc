# =============================================================================
# kokkola_klt_common.sdc
# Clocks and port budgets shared by every mode
# =============================================================================
# Times in ps and loads in fF. The mode file sets the periods, the budgets
# and scan_case before sourcing this file.

# ---- Core clock -------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---- Fabric clock -----------------------------------------------------------

create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 38 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# ---- Test controls ----------------------------------------------------------

if {$scan_case ne "free"} {
    # Mode pin held for the whole mode: shift opens the scan muxes and clock gates
    set_case_analysis $scan_case [get_ports scan_en]
    # Mode pin held for the whole mode: test mode bypasses the reset synchronizers
    set_case_analysis $scan_case [get_ports test_mode]
}

# ---- Drivers and loads ------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fab_clk]

# ---- Core clock: request stream (west) ---------------------------------------

set request_in  [get_ports {req_tvalid req_tdata[*] req_tlast}]
set request_out [get_ports {req_tready}]
set_input_delay  {*}$core_edge -max $request_budget $request_in
set_input_delay  {*}$core_edge -min 0 $request_in
set_output_delay {*}$core_edge -max $request_budget $request_out
set_output_delay {*}$core_edge -min 0 $request_out

# ---- Core clock: fill stream (west) -----------------------------------------

set fill_in  [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set fill_out [get_ports {fill_tready}]
set_input_delay  {*}$core_edge -max $fill_budget $fill_in
set_input_delay  {*}$core_edge -min 0 $fill_in
set_output_delay {*}$core_edge -max $fill_budget $fill_out
set_output_delay {*}$core_edge -min 0 $fill_out

# ---- Core clock: result stream (east) ---------------------------------------

set result_in  [get_ports {res_tready}]
set result_out [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_input_delay  {*}$core_edge -max $result_budget $result_in
set_input_delay  {*}$core_edge -min 0 $result_in
set_output_delay {*}$core_edge -max $result_budget $result_out
set_output_delay {*}$core_edge -min 0 $result_out

# ---- Core clock: scan (east) ------------------------------------------------

set scan_in_ports  [get_ports {scan_en test_mode scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -max $scan_budget $scan_in_ports
set_input_delay  {*}$core_edge -min 0 $scan_in_ports
set_output_delay {*}$core_edge -max $scan_budget $scan_out_ports
set_output_delay {*}$core_edge -min 0 $scan_out_ports

# ---- Fabric clock: pixel write bus (south in, north out) --------------------

set pixel_in  [get_ports {pxw_s_valid pxw_s_data[*]}]
set pixel_out [get_ports {pxw_n_valid pxw_n_data[*]}]
set_input_delay  {*}$fabric_edge -max $pixel_in_budget $pixel_in
set_input_delay  {*}$fabric_edge -min 0 $pixel_in
set_output_delay {*}$fabric_edge -max $pixel_out_budget $pixel_out
set_output_delay {*}$fabric_edge -min 0 $pixel_out

# ---- Fabric clock: scan (south in, north out) -------------------------------

set fabric_scan_in  [get_ports {fab_scan_in[*]}]
set fabric_scan_out [get_ports {fab_scan_out[*]}]
set_input_delay  {*}$fabric_edge -max $scan_budget $fabric_scan_in
set_input_delay  {*}$fabric_edge -min 0 $fabric_scan_in
set_output_delay {*}$fabric_edge -max $scan_budget $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0 $fabric_scan_out

# scan_en and test_mode also reach the fabric clock gates and reset bypass
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_edge -max $scan_budget -add_delay $test_ports
set_input_delay {*}$fabric_edge -min 0 -add_delay $test_ports

if {$scan_case eq "free"} {
    # Each register takes the test pins from the delay of its own clock. The
    # other clock's delay on the same pin is no real path, since the pins
    # are static in every mode.
    set_false_path -from [get_clocks fab_clk] -through $test_ports -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through $test_ports -to [get_clocks fab_clk]
}

# ---- Resets -----------------------------------------------------------------

# A delay of 0 only gives the reset paths a start for the bounds below
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]

# The reset pins are asynchronous to both clocks, so their paths are bounded
# in length instead of timed to an edge, and hold does not apply.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# ---- Derates ----------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
