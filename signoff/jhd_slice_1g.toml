# ==============================================================================
# jhd_slice_1g.toml    Sign-off configuration of the 1 GHz grade of the slice
# ==============================================================================

# The same RTL, pins, outline and floorplan as the 900 MHz slice, built as a
# layout of its own with the grade's constraints (JHD_GRADE = 1g).
include = "signoff/jhd_slice_1g.limits.toml"
design  = "design.json"

# The grade's layout build folder; -D flow=... points the run at another one
[vars]
flow = "build/flow-1g"

[files]
synth = "$flow/synth/jhd_slice.v"
def   = "$flow/results/asap7/jhd_slice/1g/6_final.def"
gds   = "$flow/results/asap7/jhd_slice/1g/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jhd_slice.sdc"]
vars = { JHD_MODE = "func", JHD_GRADE = "1g" }

[[mode]]
name = "shift"
sdc  = ["constraints/jhd_slice.sdc"]
vars = { JHD_MODE = "shift", JHD_GRADE = "1g" }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload's activity at the grade's own period
[power]
workload = "+test=workload +period_ns=1.000"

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

# scan data leaves a fifth of the 900 MHz period to the tester, since the
# spine's scan wires keep their delay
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
