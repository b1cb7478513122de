# ==============================================================================
# pdn.tcl    Power grid of the slice, M1 to M7
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The supply pins are the M7 straps, where the top's M8 and M9 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.672 -pitch 10.8 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The core's M5 straps run over the memories and land on their M4 stripes.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
