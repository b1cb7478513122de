# ==============================================================================
# synth.tcl    gatesyn script for the slice at the slow corner
# ==============================================================================
#
# gatesyn tools/synth.tcl OUTPUT_DIR SOURCES..
# JHD_SYNTH_TOP names a unit to build alone, for its cell count.

lassign $argv output_dir
set sources [lrange $argv 1 end]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir     $::env(FLOW_HOME)/platforms/asap7/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT first: it sets the units and gives the flops and the clock gate.
foreach vt {R L SL} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $library_dir/$memory.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $lef_dir/$memory.lef
}

# DFFHQx4 has no scan twin. The rest is the platform's list.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_thread_count 4

# Registers keep their names and count, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay visible in cell names for the per-unit count.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set top jhd_slice
if {[info exists ::env(JHD_SYNTH_TOP)]} {
    set top $::env(JHD_SYNTH_TOP)
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/jhd_slice.sdc

# The stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort medium -stages $output_dir/stages

report_results > $output_dir/synth_results.txt
report_cell_usage -flat > $output_dir/synth_cells.txt
report_estimate > $output_dir/synth_estimate.txt
write_netlist -flat -paths $output_dir/jhd_slice.v
