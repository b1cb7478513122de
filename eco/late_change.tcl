# ==============================================================================
# late_change.tcl    Late change ECO on the signed-off routed slice
# ==============================================================================

# Runs in the layout flow's environment (RESULTS_DIR of the eco variant), on
# 6_0_start.odb and 6_0_start.sdc, copies of the signed-off 6_final files.
# Every cell of the start stays where it is and as it is: the change only
# adds buffers, which take free sites, and the fill cells under them give
# way. Writes 6_1_fill.odb and 6_1_fill.sdc.
#
#   JHD_ECO_SDC           constraints/jhd_slice_eco.sdc
#   JHD_SPEF_SLOW         sign-off parasitics of the start at SS
#   JHD_SPEF_FAST         sign-off parasitics of the start at FF
#   JHD_ECO_SLEW_MARGIN   percent of the transition limit kept in hand
#   JHD_ECO_HOLD_MARGIN   hold slack kept in hand, ps
#   JHD_ECO_SETUP_MARGIN  setup slack that the repair keeps, ps
#   JHD_ECO_PORT_BUFFER   buffer for output port nets
#   JHD_ECO_REPAIR_TCL    optional: a repair of its own in place of the
#                         stock one below; it leaves the design routed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

foreach name {JHD_ECO_SDC JHD_SPEF_SLOW JHD_SPEF_FAST} {
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) cannot be read"
    }
}
source $::env(JHD_ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(JHD_SPEF_SLOW)
read_spef -corner fast $::env(JHD_SPEF_FAST)

set block [ord::get_db_block]

proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc worst_slack {corner delay} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
    format %.1f [get_property $path slack]
}

proc report_limits {label} {
    puts "ECO $label: max slew violations [sta::max_slew_violation_count]"
    puts "ECO $label: max capacitance violations [sta::max_capacitance_violation_count]"
    foreach corner {slow fast} {
        puts "ECO $label: $corner worst setup [worst_slack $corner max] ps, hold [worst_slack $corner min] ps"
    }
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_cells [dict create]
set fills {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
puts "ECO start: [dict size $start_cells] cells, [llength $fills] fill cells"
report_limits "before, sign-off parasitics"

remove_fillers

# Macros, registers, clock tree and every other start cell stay as they are
# and where they are: the repair may only add buffers, and they alone are
# placed.
set_dont_touch [get_cells *]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# The placement fences of the port flops and the crossbar held the start's
# cells. Those are locked now, and a new buffer that joined a fence, or
# stood in one, was legalized up to 100 um from its nets (runs eco-5 and
# eco-6), so the fences are lifted for the change.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Output port nets
# ------------------------------------------------------------------------------

# The repair leaves the nets between the buffers that drive output pins and
# the pins, and some of those buffers stand up to 90 um from their pin, in
# rows too full to take a larger one. Since no later step mends them, each
# such net whose port is over the limit less twice the margin gets a buffer
# half-way to the pin.
set slew_target [expr {100.0 * (1.0 - 2.0 * $::env(JHD_ECO_SLEW_MARGIN) / 100.0)}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port_buffers 0
foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    set slew [get_property $port slew_max]
    if {$slew <= $slew_target} continue
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "output port $name: no driving cell"
    }
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
    lassign [centre [[$block findBTerm $name] getBBox]] pin_x pin_y
    set x [expr {($driver_x + $pin_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $pin_y) / 2.0 / $dbu}]
    # The driver stays as it is, but its dont_touch would refuse the insertion.
    set driver_cell [get_cells [[$driver getInst] getName]]
    unset_dont_touch $driver_cell
    insert_buffer -net [get_nets $name] -buffer_cell [lindex [get_lib_cells */$::env(JHD_ECO_PORT_BUFFER)] 0] \
        -location [list $x $y] -buffer_name eco_port -net_name eco_port
    set_dont_touch $driver_cell
    incr port_buffers
    puts [format "ECO port %s: %.1f ps, driver %s %.1f um from the pin" $name $slew [[$driver getInst] getName] \
        [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]]
}
puts "ECO ports: $port_buffers output nets buffered"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slew and hold repair on the parasitics at hand, placement of the new
# buffers alone, then routing of the nets that they touch.
proc stock_repair {} {
    global block start_cells

    if {[info exists ::env(FASTROUTE_TCL)]} {
        source $::env(FASTROUTE_TCL)
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(JHD_ECO_SLEW_MARGIN)
    repair_timing -hold -hold_margin $::env(JHD_ECO_HOLD_MARGIN) -setup_margin $::env(JHD_ECO_SETUP_MARGIN)
    detailed_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO routing: [dict size $touched] nets touched"

    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}

if {[info exists ::env(JHD_ECO_REPAIR_TCL)] && $::env(JHD_ECO_REPAIR_TCL) ne ""} {
    detailed_placement
    source $::env(JHD_ECO_REPAIR_TCL)
} else {
    stock_repair
}

# A repair may rebuild the database when it takes a round back, so objects
# are found again by name from here on.
set block [ord::get_db_block]
global_connect
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# What changed
# ------------------------------------------------------------------------------

set new_cells {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend new_cells $inst
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        incr moved
    }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - [llength $new_cells])}]
puts "ECO cells: [llength $new_cells] added, $resized start cells resized, $moved moved, $removed removed"
if {$moved || $resized || $removed} {
    error "start cells were moved, resized or removed"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The start's fill cells come back where no new cell stands; the gaps that
# are left get new fill.
set rows [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced 0
foreach fill $fills {
    lassign $fill name master x y orient
    set master_cell [[ord::get_db] findMaster $master]
    set x_end [expr {$x + [$master_cell getWidth]}]
    set clear 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span from to
            if {$from < $x_end && $to > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        incr displaced
        continue
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
puts "ECO fill: $restored fill cells kept, $displaced gave way"

check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_limits "after, extracted"
report_check_types -max_slew -max_capacitance -violators -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO DONE"
