# ==============================================================================
# route_close.tcl    Further laypnr router calls while violations fall
# ==============================================================================

# laypnr's detailed_route stops once its violation count no longer falls
# (DRT-9910), and a further call goes on from the wires that stand. The stage
# therefore calls it again, at most three times, while each call lowers the
# count in the router's report.
proc route_violations {} {
    set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

set left [route_violations]
for {set call 1} {$call <= 3 && $left > 0} {incr call} {
    puts "Route closing: call $call with $left violations left"
    detailed_route {*}$::all_args
    set now [route_violations]
    if {$now >= $left} {
        set left $now
        break
    }
    set left $now
}
puts "Route closing: $left violations left"
