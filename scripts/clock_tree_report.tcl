# ==============================================================================
# clock_tree_report.tcl    Clock insertion delay and skew by sink group
# ==============================================================================
#
# Clock arrival at the register clock pins of the routed slice at one corner,
# with the extracted parasitics and the functional mode's constraints, and
# without the on-chip variation derates, so that the figures are nominal
# insertion delays. Five groups are reported: every register, the port
# registers, the memory clock pins, and the registers behind a clock gate
# and those without one.
#
# openroad -exit -no_init clock_tree_report.tcl, with
#   JHD_DEF      routed DEF (6_final.def)
#   JHD_SPEF     extracted parasitics of that layout for the corner
#   JHD_CORNER   SS, TT or FF
#   JHD_SDC      constraints/jhd_slice.sdc
#   FLOW_HOME    the flow's home, for the platform's LEF and Liberty
#
# Prints "CLOCK group corner count min mean max skew" per group, where skew
# is max less min, "OFFSET group corner value" for the largest distance of a
# group's pin from the mean of all registers, "SLEW level ..." for the worst
# transition on the clock nets of each tree level, and ends with "CLOCK DONE".
# An empty group, a missing input or an untimed clock pin is an error.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(JHD_CORNER)
if {$corner ni {SS TT FF}} {
    error "JHD_CORNER must be SS, TT or FF, not $corner"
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
    # The releases that the sign-off reads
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
set ::env(JHD_MODE) func
set ::clock_tree_built 1
read_sdc $::env(JHD_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------

proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Port registers: traced from each port through its buffers and inverters.
# Scan ports are left out, since scan_en and the chains reach every flop.
set port_registers {}
set traced 0
set untraced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_)} $port]} continue
    set front [list [$bterm getNet]]
    set found 0
    while {[llength $front] > 0} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {[is_register $inst]} {
                lappend port_registers [$inst getName]
                set found 1
            } elseif {[is_repeater $inst]} {
                foreach next [$inst getITerms] {
                    set other [$next getNet]
                    if {$other eq "NULL" || $other eq $net || [$next getSigType] ne "SIGNAL"} continue
                    if {[$bterm getIoType] eq "INPUT" && [$next isOutputSignal]} {
                        lappend front $other
                    } elseif {[$bterm getIoType] eq "OUTPUT" && [$next isInputSignal]} {
                        lappend front $other
                    }
                }
            }
        }
    }
    if {$found} {
        incr traced
    } else {
        lappend untraced $port
    }
}
if {$traced == 0} {
    error "no port reaches a register through buffers"
}
set port_registers [lsort -unique $port_registers]

set register_pins {}
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_register $inst]} {
        lappend register_pins "$name/CLK"
    } elseif {[[$inst getMaster] isBlock]} {
        lappend memory_pins "$name/clk"
    }
}
set port_pins {}
foreach name $port_registers {
    lappend port_pins "$name/CLK"
}

# Gated registers: a clock gate lies between the register and the root.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

set gated_pins {}
set free_pins {}
foreach name $register_pins {
    set net [[[ord::get_db_block] findITerm $name] getNet]
    set gated 0
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gated 1
            break
        }
        if {![is_repeater $driver]} {
            error "clock of $name passes [$driver getName], neither a repeater nor a clock gate"
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
    }
    if {$gated} {
        lappend gated_pins $name
    } else {
        lappend free_pins $name
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc arrivals {names} {
    set values {}
    foreach name $names {
        set pin [get_pins $name]
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || $value > 1e6 || $value < -1e6} {
            error "$name: no clock arrival ($value)"
        }
        lappend values $value
    }
    return $values
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set groups [list registers $register_pins port_registers $port_pins memories $memory_pins \
    gated_registers $gated_pins free_registers $free_pins]
set all_mean ""
dict for {group names} $groups {
    if {[llength $names] == 0} {
        error "group $group is empty"
    }
    set values [arrivals $names]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [mean $values]
    if {$all_mean eq ""} {
        set all_mean $average
    }
    set offset 0.0
    foreach value $values {
        set offset [expr {max($offset, abs($value - $all_mean))}]
    }
    puts [format "CLOCK %-15s %s %6d %7.1f %7.1f %7.1f %6.1f" $group $corner [llength $values] \
        $low $average $high [expr {$high - $low}]]
    puts [format "OFFSET %-15s %s %6.1f" $group $corner $offset]
}
puts "PORTS traced $traced, through logic [llength $untraced]: [lsort $untraced]"

# ------------------------------------------------------------------------------
# Transition by tree level
# ------------------------------------------------------------------------------

# Level 0 is the net of the clock port, and each buffer, inverter or clock
# gate starts the next level. The worst transition of a net is the largest
# rise or fall slew at its driver's output or at any of its loads, since the
# timer checks both.
proc pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value]} {
            error "[get_full_name $pin]: no $edge slew ($value)"
        }
        lappend values $value
    }
    return [tcl::mathfunc::max {*}$values]
}

set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL"} {
    error "no clock port clk"
}
set front [list [list [$clock_port getNet] 0]]
set level_worst [dict create]
set level_count [dict create]
set clock_nets 0
while {[llength $front] > 0} {
    lassign [lindex $front 0] net level
    set front [lrange $front 1 end]
    incr clock_nets
    set worst 0.0
    set fanout 0
    set driver port
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [[$inst getMaster] getName]
            set worst [expr {max($worst, [pin_slew $iterm])}]
            continue
        }
        if {![$iterm isInputSignal]} continue
        incr fanout
        set worst [expr {max($worst, [pin_slew $iterm])}]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    dict incr level_count $level
    if {![dict exists $level_worst $level] || $worst > [lindex [dict get $level_worst $level] 0]} {
        dict set level_worst $level [list $worst [$net getName] $driver $fanout]
    }
}
set tree_worst 0.0
foreach level [lsort -integer [dict keys $level_worst]] {
    lassign [dict get $level_worst $level] worst name driver fanout
    puts [format "SLEW level %2d %s %5d nets, worst %6.1f ps on %s (driver %s, %d loads)" \
        $level $corner [dict get $level_count $level] $worst $name $driver $fanout]
    set tree_worst [expr {max($tree_worst, $worst)}]
}
puts [format "SLEW tree %s %d nets, worst %.1f ps" $corner $clock_nets $tree_worst]
puts "CLOCK DONE"
