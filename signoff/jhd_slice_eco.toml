# ==============================================================================
# jhd_slice_eco.toml    Sign-off configuration of the slice after the late change
# ==============================================================================

include = "signoff/jhd_slice.limits.toml"
name    = "jhd_slice-eco"
design  = "design.json"

# The layout build folder; -D flow=... points the run at another one
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/jhd_slice.v"
def   = "$flow/results/asap7/jhd_slice/eco/6_final.def"
gds   = "$flow/results/asap7/jhd_slice/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Late change
# ------------------------------------------------------------------------------

# The second stepping's limits stand in jhd_slice_eco.sdc, read after the
# base constraints in each mode: 10 ps of hold uncertainty and a 100 ps
# transition limit.
[frozen]
start  = "$flow/results/asap7/jhd_slice/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# At most 3% of the start layout's 114,684 standard cells added or resized,
# counted as the sign-off counts them, taps, fill and memories aside
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized"
max    = 3440

# The sign-off holds the second stepping to its own hold uncertainty through
# the clock entries below, which tighten the locked ones. The 100 ps
# transition limit stays in jhd_slice_eco.sdc alone, because the locked
# max_slew_ns cannot be set again by a file that includes it.

# core clock, 900 MHz, 10 ps hold uncertainty
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.033]

# scan shift, 100 MHz, 10 ps hold uncertainty
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.033]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jhd_slice.sdc", "constraints/jhd_slice_eco.sdc"]
vars = { JHD_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/jhd_slice.sdc", "constraints/jhd_slice_eco.sdc"]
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

# ------------------------------------------------------------------------------
# Ports beyond the specification's streams
# ------------------------------------------------------------------------------

# reset from the spine's reset register, timed as an ingress input
[[timing.port]]
name     = "rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 0.5]

# scan data leaves a fifth of the period to the tester
[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 0.222]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.222]

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# the stream budgets hold in shift as well
[[timing.port]]
name      = "s_axis_tready"
modes     = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "s_axis_room"
modes     = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name     = "m_axis_tready"
modes    = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "s_axis_*"
modes    = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]

# ------------------------------------------------------------------------------
# Bench runs beyond the twelve of design.json
# ------------------------------------------------------------------------------

# The bench allows twelve runs, so the six port-fault runs join the
# mutants and coverage checks here. make sim runs all eighteen.
[[extra_bench]]
top      = "jhd_slice_tb"
files    = ["tb/jhd_slice_tb.sv"]
plusargs = ["+test=long_subsegment", "+test=long_intervals", "+test=room_layout +ready_pct=5",
            "+test=error_starts", "+test=bad_layout", "+test=fill_runs"]
