# ==============================================================================
# late_change_counts.tcl    What the late change will have to repair
# ==============================================================================
#
# The late change raises hold uncertainty from 5 to 10 ps and lowers the
# transition limit from 140 to 100 ps. On the routed slice at one corner this
# counts the signal nets whose worst pin transition lies from 100 up to 140 ps
# and at or over 140 ps, and the hold endpoints, shift paths included, with
# less than 5 and less than 10 ps of slack. It times with the flow's
# constraints (JHD_MODE unset), which leave scan_en free, so that functional
# and shift paths are both timed.
#
# openroad -exit -no_init late_change_counts.tcl, with
#   JHD_DEF            routed DEF (6_final.def)
#   JHD_SPEF           extracted parasitics of that layout for the corner
#   JHD_CORNER         FF or SS
#   JHD_SDC            constraints/jhd_slice.sdc
#   JHD_SDC_EXTRA      optional: constraints read after it, such as the late
#                      change's jhd_slice_eco.sdc
#   JHD_SLEW_LIMIT_PS  optional: judge the signal nets against this limit
#   FLOW_HOME          the flow's home, for the platform's LEF and Liberty
#
# Prints one line per count, "COUNT <name> <corner> <value>", and ends with
# "COUNTS DONE". Any missing input, unread file or empty design is an error.
# With a limit it also prints "PASS signal_slew: ..." or "FAIL signal_slew:
# ..." ahead of the end line. The clock network is left out: the sign-off's
# timer holds propagated clock pins to the data-path limit, which the
# specification sets for signal nets only.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(JHD_CORNER)
if {$corner ni {FF SS}} {
    error "JHD_CORNER must be FF or SS, not $corner"
}
foreach name {JHD_DEF JHD_SPEF JHD_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) cannot be read"
    }
}

# Standard cells first, so that their units (ps, fF) are the session's.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    # The releases that the sign-off reads; the platform holds a later SIMPLE
    # file for RVT FF as well.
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
# The constraints set the port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(JHD_SDC)
if {[info exists ::env(JHD_SDC_EXTRA)] && $::env(JHD_SDC_EXTRA) ne ""} {
    if {![file readable $::env(JHD_SDC_EXTRA)]} {
        error "JHD_SDC_EXTRA: $::env(JHD_SDC_EXTRA) cannot be read"
    }
    read_sdc $::env(JHD_SDC_EXTRA)
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Transition by net
# ------------------------------------------------------------------------------

set limit ""
if {[info exists ::env(JHD_SLEW_LIMIT_PS)] && $::env(JHD_SLEW_LIMIT_PS) ne ""} {
    set limit $::env(JHD_SLEW_LIMIT_PS)
}
set between 0
set over    0
set nets    0
set failing 0
set worst_net ""
set worst_slew 0.0
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] < 2} continue
    set clock_net 0
    set worst 0.0
    foreach pin $pins {
        if {[get_property $pin is_clock]} {
            set clock_net 1
            break
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    # Trunk nets of the tree reach no register clock pin; the database
    # marks every net of the clock network.
    set db_net [sta::sta_to_db_net $net]
    if {$clock_net || ($db_net ne "NULL" && [$db_net getSigType] eq "CLOCK")} continue
    incr nets
    if {$worst > $worst_slew} {
        set worst_slew $worst
        set worst_net [get_full_name $net]
    }
    if {$limit ne "" && $worst >= $limit} {
        incr failing
    }
    if {$worst >= 140.0} {
        incr over
    } elseif {$worst >= 100.0} {
        incr between
    }
}
if {$nets == 0} {
    error "no signal nets found"
}

# ------------------------------------------------------------------------------
# Hold endpoints
# ------------------------------------------------------------------------------

set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 10]
set under5 0
set under10 0
set worst_hold ""
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
    }
    if {$slack < 5.0} {
        incr under5
    }
    if {$slack < 10.0} {
        incr under10
    }
}

puts "COUNT signal_nets $corner $nets"
puts "COUNT transition_100_to_140 $corner $between"
puts "COUNT transition_140_or_more $corner $over"
puts "COUNT hold_under_5ps $corner $under5"
puts "COUNT hold_under_10ps $corner $under10"
puts "COUNT worst_hold_ps $corner [expr {$worst_hold eq {} ? {none under 10} : [format %.1f $worst_hold]}]"
if {$limit ne ""} {
    set verdict [expr {$failing ? "FAIL" : "PASS"}]
    puts [format "%s signal_slew: %d of %d signal nets at or over %s ps at %s (worst %s, %.1f ps)" \
        $verdict $failing $nets $limit $corner $worst_net $worst_slew]
}
puts "COUNTS DONE"
