# ==============================================================================
# report_congestion.tcl    Routability of the placed slice
# ==============================================================================

read_db 3_place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {[check_routability -report_file 3_congestion.rpt]} {
    puts "Congestion: the placed design routes globally without overflow"
} else {
    puts "Congestion: overflow left, worst places in 3_congestion.rpt"
}
