# ==============================================================================
# cts.tcl    Clock tree hooks: memory clocks, budgets and repair
# ==============================================================================

# The same file runs before and after the tree is built. Before it, the
# memories' clock gates are taken off the clock, so that the tree builder
# balances the registers alone and builds no separate tree for the memories.
# After it, each memory's gate is clocked from the input net of the nearest
# register leaf buffer and stands at the memory's clock pin, and the
# constraints are read again, so that the port budgets count from the mean
# arrival of the built tree.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Before the tree
# ------------------------------------------------------------------------------

if {![info exists ::jhd_memory_clock_pins]} {
    set_wire_rc -clock -layer M5

    # The tree is built from LVT buffers. The RVT tree that the libraries'
    # order gives took 575 to 600 ps at the slow corner, against 380 to 400,
    # and its on-chip variation needed about 40% more hold buffers.
    set clock_cells [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_L] {get_name $cell}]]
    set_cts_config -buf_list $clock_cells

    # No two cells of the tree stand more than 90 um apart. Unbounded, the
    # builder drove three level-3 buffers, 184 um apart, from one BUFx16f
    # over 219 um of M6 and M7 (3.1 kOhm, 29 fF), which reached 104.5 ps at
    # SS against the second stepping's 100 ps limit.
    set_cts_config -distance_between_buffers 90

    set clock_nets {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            dict set clock_nets [[[$block findBTerm [get_full_name $port]] getNet] getName] 1
        }
    }

    # Each memory's clock pin is driven by its own gate from the wrapper.
    set ::jhd_memory_clock_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
            set gate_net [$iterm getNet]
            set gate ""
            foreach driver [$gate_net getITerms] {
                if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    set gate [$driver getInst]
                }
            }
            if {$gate eq "" || [llength [$gate_net getITerms]] != 2} {
                error "memory [$inst getName] is not clocked by a gate of its own"
            }
            set clock_pin [$gate findITerm CLK]
            set root [[$clock_pin getNet] getName]
            if {![dict exists $clock_nets $root]} {
                error "memory gate [$gate getName] is not clocked from a clock port"
            }
            lappend ::jhd_memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $root [$gate getName]]
            $clock_pin disconnect
        }
    }
    puts "Memory clocks: [llength $::jhd_memory_clock_pins] memory gates taken off the clock for the tree"
    return
}

# ------------------------------------------------------------------------------
# Ungated tree and its register leaves
# ------------------------------------------------------------------------------

set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}

proc is_repeater {inst} {
    global repeater_masters
    set master [[$inst getMaster] getName]
    if {![info exists repeater_masters($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set repeater_masters($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $repeater_masters($master)
}

# Walk down from each clock source through buffers and inverters only, so
# that no leaf behind a clock gate is picked.
set leaves {}
set roots {}
foreach pin $::jhd_memory_clock_pins {
    lappend roots [lindex $pin 2]
}
set pending [lsort -unique $roots]
set seen [dict create]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set load [$output getNet]
            lappend pending [$load getName]
            set registers 0
            foreach sink [$load getITerms] {
                if {[dict exists $register_clock_pins $sink]} {
                    incr registers
                }
            }
            if {$registers > 0} {
                lappend leaves [list $inst $iterm $output]
            }
        }
    }
}
puts "Memory clocks: [llength $leaves] ungated leaf drivers of registers"

# ------------------------------------------------------------------------------
# Memories on the register tree
# ------------------------------------------------------------------------------

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each gate is sized up to drive its memory's 25 fF clock pin directly. A
# copied BUFx3 once drove such a pin at 107.8 ps at SS, over the late
# change's 100 ps limit.
set memory_gate_master [[ord::get_db] findMaster $::env(JHD_MEMORY_CLOCK_GATE)]
if {$memory_gate_master eq "NULL"} {
    error "memory clock gate $::env(JHD_MEMORY_CLOCK_GATE) not found"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pin $::jhd_memory_clock_pins {
    lassign $pin inst_name mterm_name root gate_name
    set memory_pin [[$block findInst $inst_name] findITerm $mterm_name]
    lassign [centre [$memory_pin getBBox]] pin_x pin_y

    set best ""
    foreach leaf $leaves {
        lassign [centre [[lindex $leaf 0] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best leaf leaf_input leaf_output

    set gate [$block findInst $gate_name]
    $gate swapMaster $memory_gate_master
    [$gate findITerm CLK] connect [$leaf_input getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "Memory clocks: %s gated by %s beside %s, %.1f um away" \
        $inst_name $gate_name [$leaf getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

source [file dirname [info script]]/scan.tcl
scan_stitch_leaves $::env(JHD_SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The input and output budgets follow the tree's mean arrival only once the
# tree is marked built, and reading the clocks again leaves them ideal.
set ::clock_tree_built 1
source $::env(JHD_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Setup and hold repair at both corners
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
