# ==============================================================================
# write_def.tcl    DEF of one stage for checks and sign-off
# ==============================================================================

read_db $::env(JHD_DEF_STAGE).odb
write_def $::env(JHD_DEF_STAGE).def
