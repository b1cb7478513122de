# ==============================================================================
# config.mk    Late change settings
# ==============================================================================

export JHD_ECO_SDC = $(JHD_ROOT)/constraints/jhd_slice_eco.sdc

# Slew is repaired 10% inside the 100 ps limit. Output port nets, which the
# repair leaves, get a buffer from twice that margin on.
export JHD_ECO_SLEW_MARGIN = 10
export JHD_ECO_PORT_BUFFER = BUFx6f_ASAP7_75t_R

# Hold is repaired to 5 ps over the 10 ps uncertainty. Repairs keep 12 ps of
# setup slack in the flow's constraints, whose port budgets read up to 11 ps
# looser than the sign-off's.
export JHD_ECO_HOLD_MARGIN  = 5
export JHD_ECO_SETUP_MARGIN = 12
