# ==============================================================================
# scan.tcl    Scan flop swap and chain stitching by placement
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

# Removes a cell whose output nobody reads any more, and then its drivers alike.
proc scan_remove_dead {inst} {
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

    # First stages of the reset synchronizer: flops that sample rst_n through
    # buffers and inverters.
    set first_stages {}
    set nets [list [[$block findBTerm rst_n] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend first_stages $inst
            }
        }
    }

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
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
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
    set old_driver [scan_driver $old]
    if {$old_driver ne "NULL"} {
        scan_remove_dead [$old_driver getInst]
    }

    # Synthesis may share the port's tie net with other constant loads. The
    # net then outlives the stitch under the port's name, and a netlist
    # written from the layout joins the two by name.
    if {[$old getName] eq $port && [llength [$old getITerms]] > 0} {
        $old rename [string map {[ _ ] _} $port]tie
    }
}
