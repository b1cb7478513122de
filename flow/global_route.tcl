# ==============================================================================
# global_route.tcl    After global routing: slew and output port nets
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

global_route -start_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Slew after the timing repair
# ------------------------------------------------------------------------------

# The stage's timing repair runs after its slew repair, and its new and
# smaller buffers left 19 pins over the 140 ps limit at SS in a trial, up
# to 201 ps, when it repaired setup to a 15 ps margin. The slew repair
# runs again after it.
repair_design_helper
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Output port nets
# ------------------------------------------------------------------------------

# The repairs leave the nets from the cells that drive output pins to the
# pins, and after the timing repair of this stage some egress drivers stand
# up to 130 um from their pins. The drivers are large already, so the wire
# itself is slow. Each such net whose estimated slew is over the repair's
# own target gets a buffer half-way to its pin, kept by dont_touch so that
# the later steps leave it too. A buffer inside a placement region joins the
# region's group, since the placer moves other cells out of a region (50 um
# north in a trial).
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

set port_slew_target [expr {$::env(JHD_PORT_SLEW_LIMIT) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set port_buffer_cell [lindex [get_lib_cells */$::env(JHD_PORT_BUFFER)] 0]
set port_buffers 0
foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    set slew [get_property $port slew_max]
    if {$slew <= $port_slew_target} continue
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "output port $name: no driving cell"
    }
    lassign [centre [$driver getBBox]] driver_x driver_y
    lassign [centre [[$block findBTerm $name] getBBox]] pin_x pin_y
    set x [expr {($driver_x + $pin_x) / 2}]
    set y [expr {($driver_y + $pin_y) / 2}]
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell $port_buffer_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    set group [region_group $block $x $y]
    if {$group ne ""} {
        $group addInst [$block findInst [get_full_name $buffer]]
    }
    incr port_buffers
    puts [format "Port nets: %s at %.1f ps, driver %s (%s) %.1f um from the pin%s" $name $slew [$driver getName] \
        [[$driver getMaster] getName] [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}] \
        [expr {$group eq "" ? "" : ", buffer in [$group getName]"}]]
}
puts "Port nets: $port_buffers output nets over [format %.0f $port_slew_target] ps buffered half-way"

detailed_placement
check_placement -verbose
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
