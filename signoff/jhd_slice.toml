# ==============================================================================
# jhd_slice.toml    Sign-off configuration of the slice
# ==============================================================================

include = "signoff/jhd_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/jhd_slice/synth/jhd_slice.v"
def   = "build/jhd_slice/final/jhd_slice.def"
gds   = "build/jhd_slice/final/jhd_slice.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jhd_slice.sdc"]
vars = { JHD_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/jhd_slice.sdc"]
vars = { JHD_MODE = "shift" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ------------------------------------------------------------------------------
# Scan and reset
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "outside reset pin, two-stage synchronizer then a registered tree"
