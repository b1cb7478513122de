# ==============================================================================
# report_timing.tcl    Placed timing at the slow corner by path class
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

foreach vt {R L SL} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $library_dir/$memory.lib
}

# JHD_REPORT_STAGE names another database of the place step.
set stage 3_place
if {[info exists ::env(JHD_REPORT_STAGE)]} {
    set stage $::env(JHD_REPORT_STAGE)
}
read_db $stage.odb
read_sdc 3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
set memory_inputs  [get_pins -of_objects [get_cells $memories] -filter "direction == input"]
set memory_outputs [get_pins -of_objects [get_cells $memories] -filter "direction == output"]
set flops [get_cells -filter "ref_name =~ SDFH*"]
set inputs [all_inputs -no_clocks]

set classes [list \
    input_to_flop  [list -from $inputs -to $flops] \
    flop_to_output [list -from $flops -to [all_outputs]] \
    flop_to_flop   [list -from $flops -to $flops] \
    flop_to_memory [list -from $flops -to $memory_inputs] \
    memory_to_flop [list -from $memory_outputs -to $flops] \
    memory_to_memory [list -from $memory_outputs -to $memory_inputs]]

puts [format "%-17s %10s %10s %9s" class "WNS (ps)" "TNS (ps)" failing]
dict for {name range} $classes {
    set worst [find_timing_paths {*}$range -path_delay max -group_path_count 1]
    if {[llength $worst] == 0} {
        puts [format "%-17s %10s" $name "no path"]
        continue
    }
    set failing [find_timing_paths {*}$range -path_delay max -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "%-17s %10.1f %10.1f %9d" $name [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
