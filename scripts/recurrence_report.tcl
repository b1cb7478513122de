# ==============================================================================
# recurrence_report.tcl    Worst path of each recurrence stage at SS
# ==============================================================================
#
# The terms of the worst setup path of each stage of the two recurrences, on
# a routed layout with its extracted parasitics at SS in function mode, as
# the specification's budget tables give them (sections 7 and 11.1).
#
# openroad -exit -no_init recurrence_report.tcl, with
#   JHD_DEF      routed DEF (6_final.def)
#   JHD_SPEF     extracted parasitics of that layout at SS
#   JHD_SDC      constraints/jhd_slice.sdc; JHD_GRADE picks the grade
#   FLOW_HOME    the flow's home, for the platform's LEF and Liberty
#
# Prints "STAGE name start end launch clock_to_q setup capture logic crpr
# slack" per stage, in ps, where launch and capture are the clock arrivals
# at the two ends (capture less the period), and ends with "RECURRENCE DONE".
# A stage without a timed path is an error.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {JHD_DEF JHD_SPEF JHD_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) cannot be read"
    }
}

# Standard cells first, so that their units (ps, fF) are the session's.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            error "Liberty for $group $vt SS: [llength $found] files found, one expected"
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
set ::env(JHD_MODE) func
set ::clock_tree_built 1
read_sdc $::env(JHD_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Stage A ends at the table memory's address, stage B starts at its clock.
set skim_table  [get_cells u_skim.u_table.u_macro]
set lane_tables [get_cells {g_lane*.u_lane.u_table.u_macro}]
if {[llength $skim_table] != 1 || [llength $lane_tables] < 1} {
    error "table memories not found: [llength $skim_table] skim, [llength $lane_tables] lanes"
}
set stages [list \
    skim_A  [list -to [get_pins u_skim.u_table.u_macro/addr_in*]] \
    skim_B  [list -from $skim_table] \
    lanes_A [list -to [get_pins {g_lane*.u_lane.u_table.u_macro/addr_in*}]] \
    lanes_B [list -from $lane_tables]]

# The terms are read from the expanded report, whose last column is the time.
proc last_time {line} {
    set words [regexp -all -inline {\-?[0-9]+\.[0-9]} $line]
    if {$words eq ""} {
        error "no time in report line: $line"
    }
    return [lindex $words end]
}

proc first_time {line} {
    lindex [regexp -all -inline {\-?[0-9]+\.[0-9]} $line] 0
}

set period [expr {[[lindex [all_clocks] 0] period] * 1e12}]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] recurrence_[pid]]
file mkdir $work
foreach {name selection} $stages {
    set report [file join $work $name.rpt]
    report_checks -path_delay max -format full_clock_expanded -digits 1 {*}$selection > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set lines [split $text "\n"]
    set start ""
    set end ""
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    set arrival_at [lsearch -regexp $lines {data arrival time}]
    if {$start eq "" || $end eq "" || $arrival_at < 0} {
        error "stage $name: no timed path"
    }
    set launch ""
    set capture ""
    set uncertainty ""
    set crpr ""
    set setup ""
    set slack ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {/(CLK|clk) \(} $line]} {
            if {$index < $arrival_at && $launch eq ""} {
                set launch [last_time $line]
                set output [last_time [lindex $lines [expr {$index + 1}]]]
            } elseif {$index > $arrival_at && $capture eq ""} {
                set capture [expr {[last_time $line] - $period}]
            }
        }
        if {$index == $arrival_at} {
            set arrival [last_time $line]
        }
        if {[string match "*clock uncertainty*" $line]} { set uncertainty [first_time $line] }
        if {[string match "*reconvergence pessimism*" $line]} { set crpr [first_time $line] }
        if {[string match "*library setup time*" $line]} { set setup [first_time $line] }
        if {[string match "*slack (*" $line]} { set slack [first_time $line] }
    }
    foreach term {launch capture uncertainty crpr setup slack} {
        if {[set $term] eq ""} {
            error "stage $name: no $term in the report"
        }
    }
    puts [format "STAGE %-7s %s %s launch %.1f clock_to_q %.1f logic %.1f capture %.1f uncertainty %.1f crpr %+.1f setup %.1f slack %+.1f" \
        $name $start $end $launch [expr {$output - $launch}] [expr {$arrival - $output}] $capture \
        [expr {-$uncertainty}] $crpr [expr {-$setup}] $slack]
}
file delete -force $work
puts "RECURRENCE DONE"
