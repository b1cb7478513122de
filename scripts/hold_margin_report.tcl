# ==============================================================================
# hold_margin_report.tcl    Hold slack at FF, extracted against estimated
# ==============================================================================
#
# Times hold on the routed slice at FF in one mode, once with the extracted
# parasitics and once with each estimate of them, and shows where the slack
# changes between the two: the slack by endpoint class, the hold slack at the
# port groups, and the endpoints whose slack fell most from estimate to
# extraction, with the clock arrival at launch and capture and the data delay.
#
# openroad -exit -no_init hold_margin_report.tcl, with
#   JHD_DEF        routed DEF (6_final.def)
#   JHD_SPEF       extracted parasitics of that layout at FF
#   JHD_MODE       func or shift
#   JHD_SDC        constraints/jhd_slice.sdc
#   JHD_SDC_EXTRA  optional: constraints read after it, such as the late
#                  change's jhd_slice_eco.sdc
#   JHD_GUIDES     optional: the flow's global route guides (route.guide),
#                  which add the global route estimate
#   JHD_DROPS      optional: endpoints listed per estimate, 12 unless set
#   FLOW_HOME      the flow's home, for the platform's LEF, Liberty and wire RC
#
# Prints "HOLD source mode class ..." lines with the count, worst and median
# slack and the count in each slack bin, "PORT source mode group ..." lines
# with the worst slack of the paths from an input group or to an output group,
# "CHANGE" lines with the mean and worst change of each term over the
# endpoints that the estimate leaves within 5 ps above the flow's 15 ps
# margin, "DROP" lines for the endpoints inside that margin once extracted
# whose slack fell most, and ends with "HOLD DONE". All figures are in ps. A
# missing input, an endpoint of no known class, an empty port group or a
# group without a timed path is an error, except scan_en, which both modes
# hold by case analysis.

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(JHD_MODE)
if {$mode ni {func shift}} {
    error "JHD_MODE must be func or shift, not $mode"
}
foreach name {JHD_DEF JHD_SPEF JHD_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) cannot be read"
    }
}
set extra ""
if {[info exists ::env(JHD_SDC_EXTRA)] && $::env(JHD_SDC_EXTRA) ne ""} {
    set extra $::env(JHD_SDC_EXTRA)
    if {![file readable $extra]} {
        error "JHD_SDC_EXTRA: $extra cannot be read"
    }
}
set guides ""
if {[info exists ::env(JHD_GUIDES)] && $::env(JHD_GUIDES) ne ""} {
    set guides $::env(JHD_GUIDES)
    if {![file readable $guides]} {
        error "JHD_GUIDES: $guides cannot be read"
    }
}
set drops 12
if {[info exists ::env(JHD_DROPS)] && $::env(JHD_DROPS) ne ""} {
    set drops $::env(JHD_DROPS)
}

# OpenSTA takes an arc without a condition, beside conditional arcs between
# the same pins, as a default that stands only while no condition holds. With
# scan_en held at 1 the clock gates' fall-arc condition "(ENA) + (!ENA * SE)"
# holds, so their rising clock arc is dropped and every gated register loses
# its clock in shift mode. The sequential libraries are read from copies
# without that condition on the clock gates' arcs.
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] hold_margin_[pid]]
file mkdir $work

proc gate_arcs_unconditional {library work} {
    set in [open $library]
    set text [read $in]
    close $in
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
    if {$count == 0} {
        error "$library: no clock gate arc with the scan enable condition found"
    }
    set copy [file join $work [file tail $library]]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

# Standard cells first, so that their units (ps, fF) are the session's.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    # The releases that the sign-off reads
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "Liberty for $group $vt FF: [llength $found] files found, one expected"
        }
        set library [lindex $found 0]
        if {$group eq "SEQ"} {
            set library [gate_arcs_unconditional $library $work]
        }
        read_liberty $library
    }
}
file delete -force $work
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$memory.lef
    read_liberty $platform/lib/NLDM/$memory.lib
}
set_cmd_units -time ps -capacitance fF

# The extraction is read before the constraints, as in sign-off, so that
# the port budgets take the same reference register.
read_def $::env(JHD_DEF)
read_spef $::env(JHD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(JHD_SDC)
if {$extra ne ""} {
    read_sdc $extra
}
set_propagated_clock [all_clocks]

# A register without the rising clock has no hold check at all.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
    }
}
if {$unclocked > 0} {
    error "$unclocked register clock pins carry no rising clock in $mode mode"
}

# ------------------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Kind of the instance behind a pin name: port, register, memory, gate or
# other, by the library cell.
proc kind {name} {
    global kinds
    set slash [string last / $name]
    if {$slash < 0} {
        return port
    }
    set inst [string range $name 0 [expr {$slash - 1}]]
    if {![info exists kinds($inst)]} {
        set cell [get_property [get_cells -of_objects [get_pins $name]] ref_name]
        switch -glob $cell {
            SDFH*    { set kinds($inst) register }
            fakeram* { set kinds($inst) memory }
            ICG*     { set kinds($inst) gate }
            default  { set kinds($inst) other }
        }
    }
    return $kinds($inst)
}

proc endpoint_class {end start} {
    set end_kind [kind $end]
    set start_kind [kind $start]
    switch $end_kind {
        port   { return output_ports }
        memory { return memory_inputs }
        gate   { return gate_enables }
        register {
            set pin [string range $end [expr {[string last / $end] + 1}] end]
            switch $start_kind {
                port   { return register_from_inputs }
                memory { return register_from_memories }
                register -
                gate {
                    if {$pin eq "SI"} {
                        return register_SI
                    }
                    return register_D
                }
            }
        }
    }
    error "endpoint $end from $start is of no known class"
}
set classes {register_D register_SI register_from_memories register_from_inputs memory_inputs
    gate_enables output_ports}

# ------------------------------------------------------------------------------
# Hold slack of every endpoint
# ------------------------------------------------------------------------------

# Terms of each endpoint: slack, launch clock arrival (for a port, the arrival
# at the port), capture clock arrival, data delay from the launch clock, the
# check (uncertainty and hold time less pessimism removal), class and start.
# The path ends are read out before any other query, since a later arrival
# query may free them.
proc collect {} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "no hold endpoint timed"
    }
    set raw {}
    foreach path_end $ends {
        set path [$path_end path]
        set start_path [$path start_path]
        set start [get_full_name [$start_path pin]]
        # The pin ahead of a register's output on the path is its clock pin.
        set pins [lmap pin [$path pins] {get_full_name $pin}]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
        lappend raw [list [get_full_name [$path_end pin]] $start $clock_pin [ps [$start_path arrival]] \
            [ps [$path_end slack]] [ps [$path_end data_arrival_time]] [ps [$path_end target_clk_delay]] \
            [ps [$path_end data_required_time]]]
    }

    set found [dict create]
    foreach row $raw {
        lassign $row end start clock_pin start_arrival slack arrival capture required
        if {[kind $start] eq "port"} {
            set launch $start_arrival
        } else {
            set launch [get_property [get_pins $clock_pin] arrival_min_rise]
        }
        dict set found $end [list $slack $launch $capture [expr {$arrival - $launch}] \
            [expr {$required - $capture}] [endpoint_class $end $start] $start]
    }
    return $found
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set bins {0 5 10 15 20 30}
proc report_classes {source slacks} {
    global classes bins mode
    set line [format "HOLD %-12s %-5s %-22s %6s %7s %7s" source mode class count worst median]
    set low ""
    foreach high $bins {
        append line [format " %6s" [expr {$low eq "" ? "<$high" : "$low-$high"}]]
        set low $high
    }
    puts "$line [format %6s ${low}+]"
    foreach class [concat $classes all] {
        set values {}
        dict for {end terms} $slacks {
            if {$class eq "all" || [lindex $terms 5] eq $class} {
                lappend values [lindex $terms 0]
            }
        }
        if {[llength $values] == 0} {
            puts [format "HOLD %-12s %-5s %-22s %6d %7s %7s" $source $mode $class 0 -- --]
            continue
        }
        set counts [lrepeat [expr {[llength $bins] + 1}] 0]
        foreach value $values {
            set at 0
            while {$at < [llength $bins] && $value >= [lindex $bins $at]} {
                incr at
            }
            lset counts $at [expr {[lindex $counts $at] + 1}]
        }
        set line [format "HOLD %-12s %-5s %-22s %6d %7.1f %7.1f" $source $mode $class [llength $values] \
            [tcl::mathfunc::min {*}$values] [median $values]]
        foreach count $counts {
            append line [format " %6d" $count]
        }
        puts $line
    }
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set port_groups {
    ingress_in    from {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}
    egress_ready  from {m_axis_tready}
    reset         from {rst_n}
    scan_enable   from {scan_en}
    scan_in       from {scan_in[*]}
    ingress_ready to   {s_axis_tready s_axis_room[*]}
    egress_out    to   {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}
    scan_out      to   {scan_out[*]}
}

proc report_ports {source} {
    global port_groups mode
    foreach {group side patterns} $port_groups {
        set ports [get_ports -quiet $patterns]
        if {[llength $ports] == 0} {
            error "port group $group matches no port"
        }
        set worst [lindex [find_timing_paths -path_delay min -$side $ports -group_path_count 1 \
            -endpoint_path_count 1] 0]
        if {$worst eq ""} {
            # scan_en is a constant in both modes.
            if {$group ne "scan_enable"} {
                error "port group $group has no timed hold path"
            }
            puts [format "PORT %-12s %-5s %-14s %-4s %7s  held by case analysis" $source $mode $group $side --]
            continue
        }
        puts [format "PORT %-12s %-5s %-14s %-4s %7.1f  %s -> %s" $source $mode $group $side \
            [ps [$worst slack]] [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
    }
}

# ------------------------------------------------------------------------------
# Extracted and estimated parasitics
# ------------------------------------------------------------------------------

# The flow's wire RC and routing layers for signals and clocks
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set sources {extracted placement}
if {$guides ne ""} {
    lappend sources global_route
}
foreach source $sources {
    switch $source {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            read_guides $guides
            estimate_parasitics -global_routing
        }
    }
    set slack($source) [collect]
    report_classes $source $slack($source)
    report_ports $source
}

# ------------------------------------------------------------------------------
# Change from estimate to extraction
# ------------------------------------------------------------------------------

# The flow repairs hold to this margin over the uncertainty. The changes are
# taken over the endpoints that the repair left within 5 ps above it in the
# estimate, and the drops are listed among the endpoints inside it once
# extracted.
set margin 15.0

# Extracted less estimated: slack, skew (capture less launch), data delay and
# check. The slack changes by the data delay less the skew and the check.
proc changes {before after} {
    lassign $before slack launch capture data check
    lassign $after new_slack new_launch new_capture new_data new_check
    list [expr {$new_slack - $slack}] [expr {($new_capture - $new_launch) - ($capture - $launch)}] \
        [expr {$new_data - $data}] [expr {$new_check - $check}]
}

foreach source [lrange $sources 1 end] {
    set rows {}
    dict for {end after} $slack(extracted) {
        if {![dict exists $slack($source) $end]} {
            error "$end is timed with the extraction but not with the $source estimate"
        }
        set before [dict get $slack($source) $end]
        lappend rows [list {*}[changes $before $after] $end $before $after]
    }

    puts [format "CHANGE %-12s %-5s %-22s %6s %15s %15s %15s %15s" $source $mode class count \
        "slack mean/min" "skew mean/max" "data mean/min" "check mean/max"]
    foreach class [concat $classes all] {
        set selected {}
        foreach row $rows {
            set before [lindex $row 5]
            if {[lindex $before 0] >= $margin + 5.0} continue
            if {$class ne "all" && [lindex $row 6 5] ne $class} continue
            lappend selected [lrange $row 0 3]
        }
        if {[llength $selected] == 0} continue
        set line [format "CHANGE %-12s %-5s %-22s %6d" $source $mode $class [llength $selected]]
        foreach at {0 1 2 3} extreme {min max min max} {
            set values [lmap row $selected {lindex $row $at}]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            append line [format " %7.1f/%7.1f" $mean [tcl::mathfunc::$extreme {*}$values]]
        }
        puts $line
    }

    puts [format "DROP %-12s %-5s %7s %7s %15s %15s %15s %15s  %s" $source $mode estimate extracted \
        launch capture data check "endpoint <- startpoint (class)"]
    set inside {}
    foreach row $rows {
        if {[lindex $row 6 0] < $margin} {
            lappend inside $row
        }
    }
    foreach row [lrange [lsort -real -index 0 $inside] 0 [expr {$drops - 1}]] {
        lassign $row delta skew data check end before after
        set terms {}
        foreach at {1 2 3 4} {
            lappend terms [format "%7.1f>%7.1f" [lindex $before $at] [lindex $after $at]]
        }
        puts [format "DROP %-12s %-5s %7.1f %7.1f %s  %s <- %s (%s)" $source $mode [lindex $before 0] \
            [lindex $after 0] [join $terms " "] $end [lindex $after 6] [lindex $after 5]]
    }
}

puts "HOLD DONE"
