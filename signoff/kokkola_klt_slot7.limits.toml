# Kokkola-KLT seven-slot derivative sign-off limits: the 1.2 GHz grade with
# half-depth window memories (fakeram7_128x64) on a smaller outline
kind = "block"
kit = "asap7"
cells = 100000

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

# Port budgets by interface and mode
[[timing.port]]
name = ["req_*", "fill_*", "scan_*", "fab_scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["pxw_s_*"]
modes = ["func"]
input_ns = [0.0, 0.690]

[[timing.port]]
name = ["pxw_n_*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# A window bank keeps its 2 mW when it moves to the half-depth macro, since
# the specification gives no lower figure for that macro; the derivative has
# no 256x64 macro, so none is listed
macro_mw = { fakeram_256x128 = 3.0, fakeram7_128x64 = 2.0 }

[[goal]]
figure = "bench_cycles_per_iteration"
max = 64

# Throughput of the seven-slot derivative: one eight-iteration feature every
# 512 cycles, as with fourteen slots
[[goal]]
figure = "bench_cycles_per_feature"
max = 512

# Outline of the seven-slot derivative: the specification's rectangle, 1.3
# wide per unit of height, in at most 25,800 um2 of die (release 1.6:
# 27,430.6 um2; release 1.0: 33,213 um2)
[[goal]]
figure = "die_area_um2"
max = 25800
