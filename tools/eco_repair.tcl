# ==============================================================================
# eco_repair.tcl    Late change repair in laypnr, on extracted parasitics
# ==============================================================================

# Sourced by eco/late_change.tcl in place of its stock repair. laypnr's
# repair_routed_timing repairs on parasitics extracted from the routed
# wires, routes and extracts again, and takes back rounds that lose. The
# stock repair works on estimates for its new nets, and in run eco-2 put
# two buffers at the two ends of a long wire, which left 19 pins over the
# 100 ps limit and a setup miss of 22.5 ps at SS.
#
# Setup repair may not move cells or touch the clock tree (-skip_cell_moves,
# -skip_last_gasp), and hold repair pads only ends under the margin: without
# -hold_missed_only, run eco-1 added 4,013 buffers for 16 such ends.

repair_routed_timing -rounds 6 \
    -setup_margin $::env(JHD_ECO_SETUP_MARGIN) \
    -hold_margin $::env(JHD_ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(JHD_ECO_SLEW_MARGIN)] \
    -repair_args {-skip_cell_moves -skip_last_gasp} \
    -hold_args {-hold_missed_only} \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
