# ==============================================================================
# scan.tcl    Scan flop swap and chain stitching
# ==============================================================================

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# The net that a port bit reaches inside, behind its port buffer if it has one.
proc scan_inner_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# First stages of the reset synchronizer: flops that sample rst_n through
# buffers and inverters. The port buffer may be sized to a delay buffer
# (HB1xp67), which once let a first stage end a chain.
proc scan_first_stages {} {
    set first_stages {}
    set nets [list [[[ord::get_db_block] findBTerm rst_n] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master] && [$iterm isInputSignal]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend first_stages $inst
            }
        }
    }
    if {![llength $first_stages]} {
        error "Scan stitch: no first stage of the reset synchronizer found from rst_n"
    }
    return $first_stages
}

# Removes a cell whose output nobody reads any more, and then its drivers alike.
# Flops stay, since a chain's old last flop may have no other load.
proc scan_remove_dead {inst} {
    if {[string match SDFH* [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [scan_driver $net]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            scan_remove_dead [$driver getInst]
        }
    }
}

# ------------------------------------------------------------------------------
# Swap: every flop becomes its scan twin, SDFH (QN only)
# ------------------------------------------------------------------------------

proc scan_swap {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        incr count
    }
    global_connect

    set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
    if {$left > 0} {
        error "Scan swap: $left flops have no scan twin."
    }
    puts "Scan swap: $count flops replaced by SDFH scan flops"
}

# ------------------------------------------------------------------------------
# Stitch: chains by placement, from scan_in[c] to scan_out[c]
# ------------------------------------------------------------------------------

# The chains fan out from the scan pins in sectors of equal count. Each goes out
# through the inner half of its sector and comes back through the outer half,
# in bands of the distance from the pins, so both ends lie near the pins.
proc scan_stitch {chains} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set pin [[lindex [[$block findBTerm scan_in[0]] getBPins] 0] getBBox]
    set origin_x [expr {double([$pin xCenter]) / $dbu}]
    set origin_y [expr {double([$pin yCenter]) / $dbu}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set dx [expr {double([$box xCenter]) / $dbu - $origin_x}]
        set dy [expr {double([$box yCenter]) / $dbu - $origin_y}]
        lappend flops [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]

    set first_stages [scan_first_stages]
    set band 10.0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set middle [expr {($first + $last + 1) / 2}]
        set outward [scan_serpentine [lrange $flops $first [expr {$middle - 1}]] $band 0]
        set inward  [scan_serpentine [lrange $flops $middle $last] $band 1]
        set order [concat $outward $inward]

        # A synchronizer's first stage must not end a chain.
        if {[lindex $order end] in $first_stages} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        set source [scan_inner_net scan_in\[$chain\]]
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
        }
        scan_drive_output scan_out\[$chain\] $source
        lappend lengths [llength $order]
    }
    puts "Scan stitch: $chains chains of [join $lengths {, }] flops"
}

# Orders flops by bands of distance, outward or inward, sweeping each band in
# the opposite sense to the last.
proc scan_serpentine {flops band inward} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$inward} {
        set keys [lreverse $keys]
    }
    set order {}
    set sense -increasing
    foreach key $keys {
        foreach flop [lsort -real $sense -index 1 [dict get $bands $key]] {
            lappend order [lindex $flop 0]
        }
        set sense [expr {$sense eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

# Drives a scan output from the chain's last flop. Its port buffer stays, and
# the constant that drove it until now is removed.
proc scan_drive_output {port source} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [scan_driver $net]
    # Only a buffer that drives the port alone is the port's own. Repair may
    # have left the port on a buffer that also drives the old last flop's
    # functional loads, and rewiring that buffer's input moved those loads
    # onto the new last flop (the 1 GHz grade's first recording run).
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 1} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $source
    } else {
        set old $net
        set bterm [[ord::get_db_block] findBTerm $port]
        $bterm disconnect
        $bterm connect $source
    }
    # Removing a dead driver can take the old net with it.
    set old_name [$old getName]
    set old_driver [scan_driver $old]
    if {$old_driver ne "NULL"} {
        scan_remove_dead [$old_driver getInst]
    }
    set old [[ord::get_db_block] findNet $old_name]

    # Synthesis may share the port's tie net with other constant loads. The
    # net then outlives the stitch under the port's name, and a netlist
    # written from the layout joins the two by name.
    if {$old ne "NULL" && $old_name eq $port && [llength [$old getITerms]] > 0} {
        $old rename [string map {[ _ ] _} $port]tie
    }
}

# ------------------------------------------------------------------------------
# Stitch again on the built tree: leaf by leaf
# ------------------------------------------------------------------------------

# The flop whose QN reaches a scan input through buffers and inverters.
proc scan_previous_flop {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return NULL
        }
        set iterm [$inst findITerm A]
    }
}

# The clock net at a flop, and the net one stage up the tree.
proc scan_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [scan_driver $net]
    set parent ""
    if {$driver ne "NULL"} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set parent [[$iterm getNet] getName]
            }
        }
    }
    list [$net getName] $parent
}

# Scan hops, those that change leaf, those that change parent too, and
# their Manhattan length in um.
proc scan_hop_counts {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set hops 0
    set cross_leaf 0
    set cross_parent 0
    set length 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set previous [scan_previous_flop [$inst findITerm SI]]
        if {$previous eq "NULL"} continue
        incr hops
        lassign [scan_leaf $inst] leaf parent
        lassign [scan_leaf $previous] previous_leaf previous_parent
        if {$leaf ne $previous_leaf} {
            incr cross_leaf
            if {$parent ne $previous_parent} {
                incr cross_parent
            }
        }
        set here [$inst getBBox]
        set there [$previous getBBox]
        set length [expr {$length + abs([$here xCenter] - [$there xCenter]) + abs([$here yCenter] - [$there yCenter])}]
    }
    list $hops $cross_leaf $cross_parent [expr {round(double($length) / $dbu)}]
}

# Centre, angle and distance from the scan pins of a set of flops.
proc scan_piece {flops origin_x origin_y} {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        set x [expr {$x + [lindex $flop 1]}]
        set y [expr {$y + [lindex $flop 2]}]
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    list $flops [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $x $y
}

# Flops of one leaf in the order of travel, from the last point towards
# the next leaf.
proc scan_sweep {flops from_x from_y to_x to_y} {
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        lappend keyed [list $inst [expr {$x * $dx + $y * $dy}] $x $y]
    }
    lsort -real -index 1 $keyed
}

# The chains are stitched again once the tree is built, so that a hop
# changes clock leaf only between leaves. Each chain takes a sector of equal
# count around the scan pins, as at placement, but of whole leaves, and a
# leaf on a sector boundary is split between the two chains. Within the
# sector the leaves go out through the inner half and back through the outer
# half in bands of distance, and each leaf is swept in the direction of the
# next.
proc scan_stitch_leaves {chains} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set pin [[lindex [[$block findBTerm scan_in[0]] getBPins] 0] getBBox]
    set origin_x [expr {double([$pin xCenter]) / $dbu}]
    set origin_y [expr {double([$pin yCenter]) / $dbu}]

    lassign [scan_hop_counts] hops cross_leaf cross_parent length
    puts "Scan stitch on the tree: placement chains, $hops hops, $cross_leaf change leaf, $cross_parent change parent, $length um"

    # Flops by leaf
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {double([$box xCenter]) / $dbu}]
        set y [expr {double([$box yCenter]) / $dbu}]
        set angle [expr {atan2($y - $origin_y, $x - $origin_x)}]
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y $angle]
    }
    set pieces {}
    dict for {net flops} $leaves {
        lappend pieces [scan_piece $flops $origin_x $origin_y]
    }
    set pieces [lsort -real -index 1 $pieces]
    set total 0
    dict for {net flops} $leaves {
        incr total [llength $flops]
    }

    # Sectors of equal count
    set sectors [dict create]
    set sector 0
    set taken 0
    foreach piece $pieces {
        set flops [lsort -real -index 3 [lindex $piece 0]]
        while {[llength $flops]} {
            set limit [expr {($sector + 1) * $total / $chains}]
            set part [lrange $flops 0 [expr {$limit - $taken - 1}]]
            set flops [lrange $flops [llength $part] end]
            dict lappend sectors $sector [scan_piece $part $origin_x $origin_y]
            incr taken [llength $part]
            if {$taken == $limit} {
                incr sector
            }
        }
    }

    set first_stages [scan_first_stages]

    # Old chains off
    set old_nets [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} {
            dict set old_nets [[$iterm getNet] getName] 1
            $iterm disconnect
        }
    }

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set sector_pieces [lsort -real -index 1 [dict get $sectors $chain]]
        set count 0
        foreach piece $sector_pieces {
            incr count [llength [lindex $piece 0]]
        }
        set outward {}
        set inward {}
        set running 0
        set index 0
        foreach piece $sector_pieces {
            set size [llength [lindex $piece 0]]
            set entry [list $index {*}[lrange $piece 1 2]]
            if {2 * $running + $size <= $count} {
                lappend outward $entry
            } else {
                lappend inward $entry
            }
            incr running $size
            incr index
        }
        set route [concat [scan_serpentine $outward 10.0 0] [scan_serpentine $inward 10.0 1]]

        # Each leaf swept from the last flop towards the next leaf's centre,
        # the last one towards the scan pins
        set order {}
        set from_x $origin_x
        set from_y $origin_y
        for {set step 0} {$step < [llength $route]} {incr step} {
            if {$step + 1 < [llength $route]} {
                lassign [lrange [lindex $sector_pieces [lindex $route [expr {$step + 1}]]] 3 4] to_x to_y
            } else {
                set to_x $origin_x
                set to_y $origin_y
            }
            set flops [lindex $sector_pieces [lindex $route $step] 0]
            foreach flop [scan_sweep $flops $from_x $from_y $to_x $to_y] {
                lappend order [lindex $flop 0]
                set from_x [lindex $flop 2]
                set from_y [lindex $flop 3]
            }
        }

        # A synchronizer's first stage must not end a chain.
        if {[lindex $order end] in $first_stages} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        set source [scan_inner_net scan_in\[$chain\]]
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
        }
        scan_drive_output scan_out\[$chain\] $source
        lappend lengths [llength $order]
    }

    # Buffers left with no load
    set cells [llength [$block getInsts]]
    foreach name [dict keys $old_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set driver [scan_driver $net]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1} {
            scan_remove_dead [$driver getInst]
        }
    }
    set removed [expr {$cells - [llength [$block getInsts]]}]

    lassign [scan_hop_counts] hops cross_leaf cross_parent length
    puts "Scan stitch on the tree: $chains chains of [join $lengths {, }] flops, $removed buffers removed"
    puts "Scan stitch on the tree: leaf chains, $hops hops, $cross_leaf change leaf, $cross_parent change parent, $length um"
}
