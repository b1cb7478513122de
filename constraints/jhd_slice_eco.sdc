# ==============================================================================
# jhd_slice_eco.sdc    Late change: second stepping's hold and transition limits
# ==============================================================================

# Read after jhd_slice.sdc, in every mode, for the second stepping only. The
# first stepping keeps the base figures of jhd_slice.sdc.

set_clock_uncertainty -hold 10 [get_clocks clk]

# The limit binds signal nets; the clock network keeps the base limit.
set_max_transition 100 -data_path [all_clocks]
set_max_transition 100 [all_outputs]
