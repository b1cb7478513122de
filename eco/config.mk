# ==============================================================================
# config.mk    Late change settings
# ==============================================================================

export JHD_ECO_SDC = $(JHD_ROOT)/constraints/jhd_slice_eco.sdc

# Slew is repaired 10% inside the 100 ps limit. Output port nets, which the
# repair leaves, get a buffer from twice that margin on.
export JHD_ECO_SLEW_MARGIN = 10
export JHD_ECO_PORT_BUFFER = BUFx6f_ASAP7_75t_R

# Hold is repaired to 8 ps over the 10 ps uncertainty, so that the sign-off,
# which read the change's hold 2.6 ps below the repair's own extraction (run
# hold-margin), still finds 5 ps.
export JHD_ECO_HOLD_MARGIN = 8

# Repairs keep 12 ps of setup slack in the flow's constraints, whose port
# budgets read up to 11 ps looser than the sign-off's.
export JHD_ECO_SETUP_MARGIN = 12
