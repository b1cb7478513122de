# ==============================================================================
# global_route.tcl    After global routing: slew and output port nets
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Output port nets
# ------------------------------------------------------------------------------

# The repairs of the earlier stages leave each output's last stage beside
# its register, and the egress registers stand under the reorder memories,
# up to 126 um from their pins (run record port-nets-1). A timing view then
# misses the port net's resistance, which the top's load meets at the far
# end (specification, section 8.1). So every output port net that reaches
# farther than half the bound from its pin gets a buffer at the pin, in the
# first row above it: the long wire moves behind that buffer, inside the
# block, where the view holds it, and the port net is a few microns long.
# The buffer and its port net are kept by dont_touch, so that no later step
# moves the wire back onto the port net, and the buffer joins the south
# band's group, since the placer moves other cells out of a region.
proc region_group {block x y} {
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

proc port_span {net pin} {
    set span 0
    foreach iterm [$net getITerms] {
        lassign [centre [[$iterm getInst] getBBox]] x y
        set span [expr {max($span, abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1]))}]
    }
    return $span
}

global_route -start_incremental

set port_bound       [expr {$::env(JHD_PORT_NET_SPAN) * $dbu}]
set port_buffer_cell [lindex [get_lib_cells */$::env(JHD_PORT_BUFFER)] 0]
set port_buffer_width [[[ord::get_db] findMaster $::env(JHD_PORT_BUFFER)] getWidth]
set core_y           [[$block getCoreArea] yMin]
set row_height       [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers 0
foreach port [get_ports * -filter "direction == output"] {
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set pin   [centre [$bterm getBBox]]
    set span  [port_span $net $pin]
    if {$span <= $port_bound / 2} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "output port $name: no driving cell"
    }
    set x [expr {[lindex $pin 0] - $port_buffer_width / 2}]
    set y $core_y
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_driver -net_name port_wire]
    set_dont_touch $buffer
    set port_net [$bterm getNet]
    $port_net setDoNotTouch 1
    set group [region_group $block [lindex $pin 0] [expr {$core_y + $row_height / 2}]]
    if {$group ne ""} {
        $group addInst [$block findInst [get_full_name $buffer]]
    }
    incr port_buffers
    puts [format "Port nets: %s reached %.1f um from its pin, driver %s (%s), buffered at the pin%s" $name \
        [expr {$span / double($dbu)}] [$driver getName] [[$driver getMaster] getName] \
        [expr {$group eq "" ? "" : " in [$group getName]"}]]
}
puts "Port nets: $port_buffers output nets buffered at their pins"

detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Slew after the timing repair
# ------------------------------------------------------------------------------

# The stage's timing repair runs after its slew repair, and its new and
# smaller buffers left 19 pins over the 140 ps limit at SS in a trial, up
# to 201 ps, when it repaired setup to a 15 ps margin. The slew repair
# runs again after it, and after the port buffers, over the wires that now
# lead to them.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
estimate_parasitics -global_routing

detailed_placement
check_placement -verbose

# Where a port buffer stands after legalization, for the record
set farthest 0
foreach port [get_ports * -filter "direction == output"] {
    set bterm [$block findBTerm [get_full_name $port]]
    set farthest [expr {max($farthest, [port_span [$bterm getNet] [centre [$bterm getBBox]]])}]
}
puts [format "Port nets: every output port net within %.1f um of its pin" [expr {$farthest / double($dbu)}]]

global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
