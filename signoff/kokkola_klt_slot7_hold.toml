# =============================================================================
# kokkola_klt_slot7_hold.toml
# Sign-off of release 1.8, hold-cell recovery
# =============================================================================

include  = "signoff/kokkola_klt_slot7.limits.toml"
design   = "eco/slot7/design.json"
patience = 3

[files]
synth = "build/kokkola_klt_slot7_hold/synth/kokkola_klt.v"
def   = "build/kokkola_klt_slot7_hold/final/kokkola_klt.def"
gds   = "build/kokkola_klt_slot7_hold/final/kokkola_klt.gds"

# ---- Modes ------------------------------------------------------------------

# The grade's period file comes first, so the functional constraints take
# it. The SRAM check derates follow, and the window memories' derates come
# last, since the earlier files name */fakeram_* alone.
[[mode]]
name = "func"
sdc  = ["constraints/kokkola_klt_1200.sdc", "constraints/kokkola_klt_func.sdc",
        "constraints/kokkola_klt_sram_checks.sdc", "constraints/kokkola_klt_slot7.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kokkola_klt_shift.sdc", "constraints/kokkola_klt_sram_checks.sdc",
        "constraints/kokkola_klt_slot7.sdc"]

# ---- Macros -----------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The kit ships an empty Verilog stub of this memory, so the bench and the
# checks take the project's own model
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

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

# ---- Release targets --------------------------------------------------------

# Release 1.7's function on its outline with fewer hold cells, which must
# show in the cell area (release 1.7: 7,835.85 um2, run R36) and the power
# at TT on the workload (50.40 mW, run R36a)
[[goal]]
figure = "cell_area_um2"
max = 7800

[[goal]]
figure = "power_mw"
max = 50.4
