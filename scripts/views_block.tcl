# ==============================================================================
# views_block.tcl    Port timing of the routed slice at one corner
# ==============================================================================
#
# openroad -exit -no_init views_block.tcl, with
#   JHD_DEF      routed DEF (6_final.def)
#   JHD_SPEF     the sign-off's parasitics of that layout for the corner
#   JHD_CORNER   SS, TT or FF
#   JHD_SDC      constraint files in reading order, timed in func mode
#   FLOW_HOME    the flow's home, for the platform's LEF and Liberty
#
# Prints the die ("DIE width height" in um), each port ("PORT name
# direction use"), the figures that a timing view gives for each port
# ("ARC basis port kind edge ps reference"), and for each port whether its
# paths meet a memory ("MEMORY port direct one_stage"), then "BLOCK DONE
# corner". The basis is ocv with the constraints' derates, then nominal
# without them. A missing input or a port without timing is an error.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(JHD_CORNER)
if {$corner ni {SS TT FF}} {
    error "JHD_CORNER must be SS, TT or FF, not $corner"
}
foreach name {JHD_DEF JHD_SPEF} {
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) cannot be read"
    }
}

# Standard cells first, so that their units (ps, fF) are the session's.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "Liberty for $group $vt $corner: [llength $found] files found, one expected"
        }
        read_liberty [lindex $found 0]
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$memory.lef
    read_liberty $platform/lib/NLDM/$memory.lib
}
set_cmd_units -time ps -capacitance fF

read_def $::env(JHD_DEF)
read_spef $::env(JHD_SPEF)
set ::clock_tree_built 1
set ::env(JHD_MODE) func
foreach sdc $::env(JHD_SDC) {
    if {![file readable $sdc]} {
        error "JHD_SDC: $sdc cannot be read"
    }
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Die and ports
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
puts [format "DIE %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
    set use [$bterm getSigType]
    if {$use in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    puts "PORT $name $direction [string tolower $use]"
    if {$name eq "clk"} continue
    if {$direction eq "input"} {
        lappend inputs $name
    } elseif {$direction eq "output"} {
        lappend outputs $name
    } else {
        error "port $name is $direction"
    }
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# For an input, the setup figure is the data delay from the port to a
# register less that register's clock delay from clk, plus its library
# setup, and the hold figure is the clock delay less the data delay plus the
# library hold, each the largest over the registers that the port reaches.
# Delays are taken from the port's own arrival, so the input delay drops out.
proc input_figures {basis port} {
    set found {}
    set ends [dict create]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {![$end is_check]} continue
            set path  [$end path]
            set data  [expr {[sta::time_sta_ui [$end data_arrival_time]] \
                - [sta::time_sta_ui [[$path start_path] arrival]]}]
            set clock [sta::time_sta_ui [$end target_clk_delay]]
            set check [sta::time_sta_ui [$end margin]]
            if {[$end min_max] eq "max"} {
                set key [list setup $edge]
                set figure [expr {$data - $clock + $check}]
            } else {
                set key [list hold $edge]
                set figure [expr {$clock - $data + $check}]
            }
            set pin [$end pin]
            dict set ends [get_full_name $pin] $pin
            if {![dict exists $found $key] || $figure > [lindex [dict get $found $key] 0]} {
                dict set found $key [list $figure [get_full_name $pin]]
            }
        }
    }
    dict for {key value} $found {
        puts [format "ARC %s %s %s %s %.4f %s" $basis $port {*}$key {*}$value]
    }
    return [dict values $ends]
}

# For an output, the arrival at the port from the clock edge at clk, with
# the constraints' output load: longest for the view's clock-to-output,
# shortest for comparison.
proc output_figures {basis port} {
    set starts [dict create]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay min_max] {
            set kind [expr {[$end min_max] eq "max" ? "clock_to_output" : "clock_to_output_min"}]
            set start [[[$end path] start_path] pin]
            dict set starts [get_full_name $start] $start
            puts [format "ARC %s %s %s %s %.4f %s" $basis $port $kind $edge \
                [sta::time_sta_ui [$end data_arrival_time]] [get_full_name $start]]
        }
    }
    return [dict values $starts]
}

set input_ends    [dict create]
set output_starts [dict create]
foreach basis {ocv nominal} {
    if {$basis eq "nominal"} {
        unset_timing_derate
    }
    foreach port $inputs {
        dict set input_ends $port [input_figures $basis $port]
    }
    foreach port $outputs {
        dict set output_starts $port [output_figures $basis $port]
    }
}

# ------------------------------------------------------------------------------
# Memories near the ports
# ------------------------------------------------------------------------------

# Direct: a port's own path starts or ends at a memory pin. One stage: the
# register that a port meets first feeds a memory (input), or is fed by one
# (output).
set memories [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $memories] == 0} {
    error "no memory in the layout"
}
set memory_inputs {}
set memory_clocks {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {[get_name $pin] eq "clk"} {
        lappend memory_clocks $pin
    } else {
        lappend memory_inputs $pin
    }
}

proc is_memory {inst} {
    string match fakeram* [get_property $inst ref_name]
}

proc reached {from to} {
    llength [find_timing_paths -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1]
}

dict for {port ends} $input_ends {
    set direct 0
    set clocks {}
    foreach pin $ends {
        set inst [$pin instance]
        if {[is_memory $inst]} {
            incr direct
            continue
        }
        foreach other [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_name $other] eq "CLK"} {
                lappend clocks $other
            }
        }
    }
    set stage 0
    if {[llength $clocks] > 0} {
        set stage [reached $clocks $memory_inputs]
    }
    puts "MEMORY $port $direct $stage"
}

dict for {port starts} $output_starts {
    set direct 0
    set data_pins {}
    foreach pin $starts {
        set inst [$pin instance]
        if {[is_memory $inst]} {
            incr direct
            continue
        }
        foreach other [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_name $other] ne "CLK"} {
                lappend data_pins $other
            }
        }
    }
    set stage 0
    if {[llength $data_pins] > 0} {
        set stage [reached $memory_clocks $data_pins]
    }
    puts "MEMORY $port $direct $stage"
}

puts "BLOCK DONE $corner"
