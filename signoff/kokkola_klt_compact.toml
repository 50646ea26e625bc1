# =============================================================================
# kokkola_klt_compact.toml
# Sign-off of release 1.6, the compact derivative of release 1.5
# =============================================================================

include  = "signoff/kokkola_klt_compact.limits.toml"
design   = "eco/low_power/design.json"
patience = 3

[files]
synth = "build/kokkola_klt_compact/synth/kokkola_klt.v"
def   = "build/kokkola_klt_compact/final/kokkola_klt.def"
gds   = "build/kokkola_klt_compact/final/kokkola_klt.gds"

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

# ---- Release targets --------------------------------------------------------

# Power at TT on the workload, against release 1.5's 51.03 mW (run R26), so
# that the smaller outline is not bought with power
[[goal]]
figure = "power_mw"
max = 52.0
