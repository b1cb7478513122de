# ==============================================================================
# write_views.tcl    Hand-off timing view, abstract or mode constraints
# ==============================================================================
#
# openroad -exit -no_init write_views.tcl, with
#   JHD_DEF         routed DEF (6_final.def)
#   JHD_SPEF        the sign-off's parasitics of that layout for the corner
#   JHD_CORNER      SS, TT or FF
#   JHD_VIEW_MODE   liberty, or func or shift for that mode's constraints
#   JHD_VIEW_SDC    constraint files, read in this order
#   JHD_VIEW_DIR    folder of the views
#
# With liberty a session writes the timing view of its corner, and at TT
# the abstract too. Each corner has a session of its own, because with
# several corners loaded a timing model can take one corner's delays for
# another's. With func or shift it writes the resolved constraints of that
# mode.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(JHD_CORNER)
set mode     $::env(JHD_VIEW_MODE)
set folder   $::env(JHD_VIEW_DIR)
if {$corner ni {SS TT FF}} {
    error "JHD_CORNER must be SS, TT or FF, not $corner"
}
if {$mode ni {liberty func shift}} {
    error "JHD_VIEW_MODE must be liberty, func or shift, not $mode"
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

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
set ::env(JHD_MODE) [expr {$mode eq "shift" ? "shift" : "func"}]
foreach sdc $::env(JHD_VIEW_SDC) {
    if {![file readable $sdc]} {
        error "JHD_VIEW_SDC: $sdc cannot be read"
    }
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

file mkdir $folder
if {$mode eq "liberty"} {
    write_timing_model -library_name jhd_slice_$corner -cell_name jhd_slice $folder/jhd_slice_$corner.lib
    if {$corner eq "TT"} {
        write_abstract_lef $folder/jhd_slice.lef
    }
    puts "VIEWS DONE $corner"
} else {
    write_sdc -no_timestamp $folder/jhd_slice_$mode.sdc
    puts "VIEWS DONE $mode"
}
