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
