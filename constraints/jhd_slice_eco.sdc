# ==============================================================================
# jhd_slice_eco.sdc    Late change: second stepping's hold and transition limits
# ==============================================================================

# Read after jhd_slice.sdc, in every mode, for the second stepping only. The
# first stepping keeps the base figures of jhd_slice.sdc.

set_clock_uncertainty -hold 10 [get_clocks clk]

# The limit is set on data paths. The timer also holds the pins of the
# propagated clock to it, so the first stepping's tree is built under it.
set_max_transition 100 -data_path [all_clocks]
set_max_transition 100 [all_outputs]
