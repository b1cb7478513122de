# ==============================================================================
# check_placed.tcl    Constraints, macros and supplies of a placed stage
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set stage       $::env(JHD_CHECK_STAGE)
set mode        $::env(JHD_MODE)
set failures    {}

# One CHECK line a check. The session's last line reads CHECKS PASS only if
# every check ran and passed.
proc verdict {name ok detail} {
    global failures
    puts [format "CHECK %-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        lappend failures $name
    }
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

foreach vt {R L SL} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $library_dir/$memory.lib
}
read_db $stage.odb

# Objects that the constraints name but that are not in the design are only
# warnings of the reader, so the make target counts them in this log.
puts "SDC BEGIN $mode"
read_sdc $::env(JHD_SDC)
puts "SDC END $mode"

# ------------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, loops
# ------------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
verdict "check_setup ($mode)" [expr {$findings eq ""}] \
    [expr {$findings eq "" ? "clean" : [lindex [split $findings "\n"] 0]}]
if {$findings ne ""} {
    puts [join [lrange [split $findings "\n"] 0 20] "\n"]
}

# The layout is judged once, in the flow's own mode.
if {$mode ne "flow"} {
    puts [expr {[llength $failures] ? "CHECKS FAIL: [join $failures {, }]" : "CHECKS PASS"}]
    exit [llength $failures]
}

# ------------------------------------------------------------------------------
# Supply pins on their nets
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply pins" [expr {[llength $open_supplies] == 0}] \
    "[llength $open_supplies] supply pins off VDD and VSS [lrange $open_supplies 0 4]"

# ------------------------------------------------------------------------------
# Macros and grid, with the unlegalized cells taken out
# ------------------------------------------------------------------------------

# Global placement leaves cells off the rows, where the grid and the placement
# checks would report every one of them. This session drops them, so that
# those checks judge the macros, the taps and the grid alone. Nothing is saved.
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}

set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict "check_placement" [expr {$placement_ok && $macros > 0}] \
    [expr {$placement_ok ? "$macros macros and the taps legal" : $message}]

foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict "check_power_grid $net" $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

puts [expr {[llength $failures] ? "CHECKS FAIL: [join $failures {, }]" : "CHECKS PASS"}]
exit [llength $failures]
