# =============================================================================
# kokkola_klt_handoff.toml
# Sign-off of release 1.1, the handoff mask ECO
# =============================================================================

include  = "signoff/kokkola_klt.limits.toml"
design   = "eco/handoff_mask/design.json"
patience = 3

[files]
synth = "build/kokkola_klt_handoff/synth/kokkola_klt.v"
def   = "build/kokkola_klt_handoff/final/kokkola_klt.def"
gds   = "build/kokkola_klt_handoff/final/kokkola_klt.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kokkola_klt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kokkola_klt_shift.sdc"]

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

# ---- Frozen release 1.0 layout ------------------------------------------------

# The four added flops join a clock leaf, and the removed cells are the old
# retire_handoff and retire_camera muxes that nothing reads after the change.
[frozen]
start  = "build/kokkola_klt/final/kokkola_klt.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9", "V7"]
except = [
    "u_request_ingress.cfg_handoff_off*",
    "_50144_", "_50145_", "_50146_", "_50147_", "_50148_", "_50149_", "_50150_",
    "_50151_", "_50152_", "_50153_", "_50154_", "_50155_", "_50156_", "_50157_",
    "_73761_", "_73762_", "_73763_", "_73764_", "_73765_", "_73766_", "_73767_",
    "_73768_", "_73769_", "_73770_", "_73771_", "_73772_", "_73773_", "_73774_",
]
reason = "functional ECO of release 1.1 adds the handoff_off flops and removes the dead retirement muxes"

# ---- ECO targets ----------------------------------------------------------------

# Twice the estimate of Run R10, written before its first layout run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 170

[[goal]]
figure = "nets_rerouted"
max = 560
