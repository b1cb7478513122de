# ==============================================================================
# macro_place.tcl    Memories into their regions by name
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
global core_x core_y
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Channels leave room for a tapped row beside the halos, and the band along the
# south edge stays free for the port flops. The bank channels are wider, since
# at 16 um their north ends overflowed in global routing.
set channel      16.0
set bank_channel 20.0
set south_band   12.0
set halo         1.0

# ------------------------------------------------------------------------------
# Memories by kind
# ------------------------------------------------------------------------------

proc memories {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set banks   [memories $block fakeram_256x128 .]
set reorder [memories $block fakeram7_64x256 .]
set lanes   [memories $block fakeram_256x64 {lane}]
set skim    [memories $block fakeram_256x64 {skim}]
set index   [memories $block fakeram_256x64 {dispatch|index}]
set lanes   [lsearch -all -inline -not -regexp $lanes {skim|dispatch|index}]

if {[llength $banks] != 8 || [llength $reorder] != 2 || [llength $skim] != 1 || [llength $index] != 2
        || [llength $lanes] < 3 || [llength $lanes] > 6} {
    error "Memories not found by name: banks $banks, reorder $reorder, skim $skim, index $index, lanes $lanes"
}

# Orientations keep the pin edge upright (R0, MY, MX, R180). The pins lie on
# the west edge with the address at its north end, so MX and R180 turn the
# address south and MY and R180 turn the pins east.
proc place {name x y orientation} {
    place_macro -macro_name $name -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
        -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set bank_width  16.72
set bank_height 84.0
set table_width  16.72
set table_height 42.0
set slot_width  33.25
set slot_height 46.8

# ------------------------------------------------------------------------------
# West: index rings 0 and 1 round the skim table, pins east
# ------------------------------------------------------------------------------

# Each macro snaps its pins to the M4 tracks when placed. The north ones
# therefore start a row below the edge, to stay inside the core, and stacked
# ones keep a gap of three tracks.
set top [expr {$core_height - $table_height - 0.27}]
set stack_gap 0.144
place [lindex $index 0] 0 $top R180
place [lindex $skim 0]  0 [expr {$top - $table_height - $stack_gap}] R180
place [lindex $index 1] 0 [expr {$top - 2 * ($table_height + $stack_gap)}] MY

# ------------------------------------------------------------------------------
# North-east: lane tables, pins facing across a channel, address south
# ------------------------------------------------------------------------------

set lane_count [llength $lanes]
set pairs      [expr {($lane_count + 1) / 2}]
set lane_width [expr {$lane_count * $table_width + $pairs * $channel}]
set lane_x0    [expr {$core_width - $lane_width}]
set x $lane_x0
foreach {first second} $lanes {
    place $first $x $top R180
    set x [expr {$x + $table_width + $channel}]
    if {$second ne ""} {
        place $second $x $top MX
        set x [expr {$x + $table_width}]
    }
}

# ------------------------------------------------------------------------------
# North centre: banks in back-to-back pairs, pins out into the channels
# ------------------------------------------------------------------------------

set bank_row   [expr {8 * $bank_width + 4 * $bank_channel}]
set bank_x0    [expr {$lane_x0 - $bank_row}]
set bank_y     [expr {$core_height - $bank_height - 0.27}]
set x $bank_x0
foreach {west east} $banks {
    place $west $x $bank_y MX
    place $east [expr {$x + $bank_width}] $bank_y R180
    set x [expr {$x + 2 * $bank_width + $bank_channel}]
}

# ------------------------------------------------------------------------------
# South-east: reorder macros facing each other above the south band
# ------------------------------------------------------------------------------

set slot_y [expr {$south_band + 2 * $halo}]
place [lindex $reorder 0] [expr {$core_width - 2 * $slot_width - $channel}] $slot_y R180
place [lindex $reorder 1] [expr {$core_width - $slot_width}] $slot_y MX

# ------------------------------------------------------------------------------
# South band: port flops
# ------------------------------------------------------------------------------

# Flops that take an input port or drive an output port (through one inverter,
# since the flops have QN only) are held in the band along the pins.
proc port_flops {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "QN"} {
                lappend found $inst
            } elseif {[string match INV* $master] && [$iterm isOutputSignal]} {
                set driver [[[$inst findITerm A] getNet] getITerms]
                foreach source $driver {
                    if {[string match DFF* [[[$source getInst] getMaster] getName]] && [$source isOutputSignal]} {
                        lappend found [$source getInst]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

set band [odb::dbRegion_create $block south_band]
odb::dbBox_create $band [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}] \
    [expr {round(($core_x + $core_width) * $dbu)}] [expr {round(($core_y + $south_band) * $dbu)}]
$band setRegionType INCLUSIVE
set port_group [odb::dbGroup_create $band port_flops]
foreach inst [port_flops $block] {
    $port_group addInst $inst
}
puts "South band: [llength [$port_group getInsts]] port flops held within $south_band um of the pins"

# ------------------------------------------------------------------------------
# Crossbar below the bank row
# ------------------------------------------------------------------------------

# Over the banks only M5 to M7 are free, and M6 is the one horizontal layer
# there. Left free, the placer drew each bank's read register toward the
# crossbar's centre, up to 200 um from its bank, and put the crossbar's gates
# and reader registers in the channels, so that the crossbar's wires ran
# east-west over the banks (run route-lanes3). Holding only the read
# registers in the channels moved the overflow to the channels' lower half
# (run fence-test-1). The crossbar as a whole, from the read registers
# through its gates to the reader registers, is therefore held below the
# row: the banks' outputs then leave the channels southward on vertical
# layers, and the crossbar runs east-west under the row (run fence-test-2).
set ::jhd_dbu $dbu
proc um {value} { return [expr {round($value * $::jhd_dbu)}] }

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]
                  || [string match ICG* [$master getName]]}]
}

# The crossbar's gates: the fan-in of the reader registers, back to the read
# registers and the other registers that steer them.
proc crossbar_cone {block} {
    set cone [dict create]
    set front {}
    foreach inst [$block getInsts] {
        if {[string first "u_bank_array.g_response" [$inst getName]] == 0} {
            lappend front $inst
        }
    }
    while {[llength $front] > 0} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[is_register $driver] || [dict exists $cone [$driver getName]]} continue
                    dict set cone [$driver getName] $driver
                    lappend next $driver
                }
            }
        }
        set front $next
    }
    return [dict values $cone]
}

# Read registers and their clock gates: 129 cells a bank. Names keep the
# netlist's escaped brackets.
set members {}
for {set b 0} {$b < 8} {incr b} {
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first "u_bank_array.g_bank\\\[$b\\\].data" $name] == 0
                || [string first "u_bank_array.g_bank\\\[$b\\\].u_data_gate." $name] == 0} {
            lappend members $inst
            incr count
        }
    }
    if {$count != 129} {
        error "Bank $b: $count read register cells found, 129 expected"
    }
}

# Reader registers, their valid flags and clock gates
set readers 0
foreach inst [$block getInsts] {
    if {[string first "u_bank_array.g_response" [$inst getName]] == 0} {
        lappend members $inst
        incr readers
    }
}
set gates [crossbar_cone $block]
lappend members {*}$gates

# Region height from the group's area
#
# The region spans the bank row and reaches down from the banks' halo just
# far enough to hold the group at the placement density. Registers count at
# the area of their scan twins, which replace them after this step. Gates
# count twice: the repairs up to global routing put their buffers into the
# group of the cells that they drive, and took the group's gates from 373 to
# 741 um2 in release 1.1's layout (run xbar-region-1). The placer keeps every
# other cell out of the region, so rows that the group leaves empty are lost
# to the rest of the core.
set register_area 0.0
set gate_area     0.0
foreach inst $members {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
        set register_area [expr {$register_area + $area}]
    } else {
        set gate_area [expr {$gate_area + $area}]
    }
}
set gate_growth   2.0
set group_area    [expr {$register_area + $gate_growth * $gate_area}]
set region_area   [expr {$group_area / $::env(PLACE_DENSITY)}]
set row_height    [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set region_top    [expr {$bank_y - $halo}]
set region_bottom [expr {$row_height * floor(($region_top - $region_area / $bank_row) / $row_height)}]
set region_bottom [expr {max($south_band, $region_bottom)}]

set below [odb::dbRegion_create $block crossbar]
odb::dbBox_create $below [um [expr {$core_x + $bank_x0}]] [um [expr {$core_y + $region_bottom}]] \
    [um [expr {$core_x + $bank_x0 + $bank_row}]] [um [expr {$core_y + $region_top}]]
$below setRegionType INCLUSIVE
set crossbar [odb::dbGroup_create $below crossbar]
foreach inst $members {
    $crossbar addInst $inst
}
puts "Crossbar below the row: 1032 read register cells, $readers reader register cells, [llength $gates] gates"
puts [format "Crossbar region: registers %.0f um2, gates %.0f um2 (x %.1f), %.0f um2 at density %.2f, %.2f um under the row" \
    $register_area $gate_area $gate_growth $region_area $::env(PLACE_DENSITY) [expr {$region_top - $region_bottom}]]
