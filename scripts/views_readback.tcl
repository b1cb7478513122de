# ==============================================================================
# views_readback.tcl    Abstract and Liberty view read back by a timer
# ==============================================================================
#
# openroad -exit -no_init views_readback.tcl, with
#   JHD_VIEW_LEF    abstract LEF of the slice
#   JHD_VIEW_LIB    Liberty timing view of one corner
#   JHD_CORNER      SS, TT or FF
#   JHD_LOAD_FF     load on every output, as the block's constraints set it
#   JHD_WORK        folder for the wrapper netlist
#   FLOW_HOME       the flow's home, for the technology LEF
#
# Reads the views alone, without the block's layout. Prints the abstract's
# size ("SIZE width height" in um) and pins ("LEFPIN name direction use
# layer xlo ylo xhi yhi", one line a shape), the Liberty ports ("LIBPORT
# name direction"), and the figures that a timer takes from the view for
# each port ("ARC view port kind edge ps"), then "READBACK DONE corner".

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(JHD_CORNER)
set load     $::env(JHD_LOAD_FF)
if {$corner ni {SS TT FF}} {
    error "JHD_CORNER must be SS, TT or FF, not $corner"
}
foreach name {JHD_VIEW_LEF JHD_VIEW_LIB} {
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) cannot be read"
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(JHD_VIEW_LEF)
read_liberty $::env(JHD_VIEW_LIB)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster jhd_slice]
if {$master eq "NULL"} {
    error "the abstract has no macro jhd_slice"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "SIZE %.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set lef_pins $name 1
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts [format "LEFPIN %s %s %s %s %.3f %.3f %.3f %.3f" $name \
                [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] \
                [[$box getTechLayer] getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Liberty ports
# ------------------------------------------------------------------------------

set cell [sta::find_liberty_cell jhd_slice]
if {$cell eq "NULL" || $cell eq ""} {
    error "the Liberty view has no cell jhd_slice"
}

# A wrapper connects every port whose bits the abstract holds in full.
set declarations {}
set connections  {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set direction [sta::liberty_port_direction $port]
    set bits {}
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend bits [get_name [$members next]]
        }
        $members finish
    } else {
        set bits [list $name]
    }
    foreach bit $bits {
        puts "LIBPORT $bit $direction"
    }
    if {$name in {VDD VSS}} continue
    set complete 1
    foreach bit $bits {
        if {![dict exists $lef_pins $bit]} {
            set complete 0
        }
    }
    if {!$complete} continue
    set range ""
    if {[$port is_bus] && [regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to]} {
        set range "\[$from:$to\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections  "    .$name\($name\)"
}
$ports finish

file mkdir $::env(JHD_WORK)
set wrapper $::env(JHD_WORK)/view_top_$corner.v
set file [open $wrapper w]
set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
puts $file "module view_top ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  jhd_slice u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design view_top
set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# A propagated clock keeps the view's internal clock delay in its arcs. With
# the wrapper's inputs arriving at the clock edge, the required time at a
# pin gives the view's setup and hold, and the output arrival its
# clock-to-output at the given load.
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_name $port }] clk]
set_input_delay 0 -clock clk [get_ports $data_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_load $load [all_outputs]

foreach port $data_inputs {
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to [get_pins u_block/$port] -path_delay min_max] {
            if {![$end is_check]} continue
            set required [sta::time_sta_ui [$end data_required_time]]
            if {[$end min_max] eq "max"} {
                puts [format "ARC view %s setup %s %.4f" $port $edge [expr {$period - $required}]]
            } else {
                puts [format "ARC view %s hold %s %.4f" $port $edge $required]
            }
        }
    }
}
foreach port [lmap port [all_outputs] { get_name $port }] {
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] {
            puts [format "ARC view %s clock_to_output %s %.4f" $port $edge \
                [sta::time_sta_ui [$end data_arrival_time]]]
        }
    }
}

puts "READBACK DONE $corner"
