rtl/klt_pkg.sv
rtl/klt_clock_gate.sv
rtl/klt_reset_sync.sv
rtl/klt_sram_256x128.sv
rtl/klt_sram_256x64.sv
rtl/klt_request_ingress.sv
rtl/klt_fill_ingress.sv
rtl/klt_scheduler.sv
rtl/klt_sample_gen.sv
rtl/klt_grid_interp.sv
rtl/klt_window_gather.sv
rtl/klt_template_unit.sv
rtl/klt_residual_accum.sv
rtl/klt_translation_update.sv
rtl/klt_pixel_bus.sv
rtl/kokkola_klt.sv
tb/klt_tb_pkg.sv
tb/klt_tb_geometry_pkg.sv
tb/klt_tb_stream_checker.sv
tb/klt_tb_reset_checker.sv
tb/klt_tb_pixel_bus.sv
tb/kokkola_klt_tb.sv
tb/klt_tb_index_checks.sv
sim/models/fakeram_256x128.v
sim/models/fakeram_256x64.v
