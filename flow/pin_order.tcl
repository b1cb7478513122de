# ==============================================================================
# pin_order.tcl    All ports on the south edge in pin order
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

set pins {}
set order [open $::env(JHD_PIN_ORDER)]
foreach line [split [read $order] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend pins $line
    }
}
close $order

# ------------------------------------------------------------------------------
# Pitch
# ------------------------------------------------------------------------------

# Pins sit on M5 tracks (0.048 um from 0.012) at one even pitch, centred on the
# edge.
set track_pitch  0.048
set track_offset 0.012
set die_width [expr {double([$die dx]) / $dbu}]
set tracks    [expr {int($die_width / [llength $pins] / $track_pitch)}]
set pitch     [expr {$tracks * $track_pitch}]
set span      [expr {$pitch * ([llength $pins] - 1)}]
set first     [expr {$track_offset + $track_pitch * round(($die_width - $span) / 2 / $track_pitch)}]

puts [format "Pins: %d on the south edge, M5, pitch %.3f um, from x = %.3f to %.3f um" \
    [llength $pins] $pitch $first [expr {$first + $span}]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set index 0
foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "Port $pin of the pin order is not in the design."
    }
    set x [expr {$first + $index * $pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.240} \
        -force_to_die_boundary
    incr index
}

if {$index != [llength [$block getBTerms]]} {
    error "The pin order names $index ports, the design has [llength [$block getBTerms]]."
}
