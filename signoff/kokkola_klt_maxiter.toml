# =============================================================================
# kokkola_klt_maxiter.toml
# Release 1.4, iteration cap on release 1.3 spares
# =============================================================================

include  = "signoff/kokkola_klt_1200.limits.toml"
design   = "eco/max_iter/design.json"
patience = 3

[files]
synth = "build/kokkola_klt_maxiter/synth/kokkola_klt.v"
def   = "build/kokkola_klt_maxiter/final/kokkola_klt.def"
gds   = "build/kokkola_klt_maxiter/final/kokkola_klt.gds"

# ---- Modes ------------------------------------------------------------------

# The grade's period file comes first, so the functional constraints take
# it, and the SRAM check derates come last
[[mode]]
name = "func"
sdc  = ["constraints/kokkola_klt_1200.sdc", "constraints/kokkola_klt_func.sdc",
        "constraints/kokkola_klt_sram_checks.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kokkola_klt_shift.sdc", "constraints/kokkola_klt_sram_checks.sdc"]

# ---- Macros -----------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ---- Crossings --------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses both reset synchronizers so scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each synchronized in its own domain"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*", "fab_scan_in*", "fab_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ---- Frozen release 1.3 layout ------------------------------------------------

# The change lives in the wiring alone: spare cells take the cones in place,
# and only metal and via layers up to M7 and V6 may differ.
[frozen]
start  = "build/kokkola_klt_spares/final/kokkola_klt.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4, a metal-only ECO on the spare cells of release 1.3"

# ---- ECO targets ----------------------------------------------------------------

# Twice the estimate of 43 rerouted nets, made from the cone before the
# first mapping run (plan section 13.3)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 86
