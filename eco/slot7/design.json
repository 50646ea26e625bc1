{
  "top": "kokkola_klt",
  "files": [
    "build/kokkola_klt_slot7/src/rtl/klt_pkg.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_clock_gate.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_reset_sync.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_sram_256x128.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_sram_128x64.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_request_ingress.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_fill_ingress.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_scheduler.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_sample_gen.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_grid_interp.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_window_gather.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_template_unit.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_residual_accum.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_translation_update.sv",
    "build/kokkola_klt_slot7/src/rtl/klt_pixel_bus.sv",
    "build/kokkola_klt_slot7/src/rtl/kokkola_klt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kokkola_klt_tb",
    "files": [
      "build/kokkola_klt_slot7/src/tb/klt_tb_pkg.sv",
      "build/kokkola_klt_slot7/src/tb/klt_tb_geometry_pkg.sv",
      "build/kokkola_klt_slot7/src/tb/klt_tb_stream_checker.sv",
      "build/kokkola_klt_slot7/src/tb/klt_tb_reset_checker.sv",
      "build/kokkola_klt_slot7/src/tb/klt_tb_pixel_bus.sv",
      "build/kokkola_klt_slot7/src/tb/kokkola_klt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/max_iter/cases",
      "eco/slot7/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=converge +seed=2 +case_override=eco/slot7/cases/seven",
      "+test=weights +seed=3",
      "+test=bounds +seed=4",
      "+test=hessian +seed=5",
      "+test=errors +seed=6 +case_override=eco/slot7/cases/seven",
      "+test=spacing +seed=7",
      "+test=reuse +seed=8",
      "+test=order +seed=9",
      "+test=reset_core +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_fabric +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=stress +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/kokkola_klt_slot7/src/model/klt_model.c",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_slot7.tcl",
    "sdc": [
      "constraints/kokkola_klt_1200.sdc",
      "constraints/kokkola_klt_func.sdc",
      "constraints/kokkola_klt_sram_checks.sdc",
      "constraints/kokkola_klt_slot7.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_iteration",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
