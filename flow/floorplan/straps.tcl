# M5 strap positions of the power grid

# The grid and the pin placement both read this, because the north and south
# pins must stay clear of the straps. VDD straps are centred at first + k *
# pitch, VSS straps half a pitch east of them, and every centre lies on an M5
# track. Values are in database units.
proc m5_strap_pattern {block} {
    set core [$block getCoreArea]
    set width [ord::microns_to_dbu $::env(PDN_M5_WIDTH)]
    set pitch [ord::microns_to_dbu $::env(PDN_M5_PITCH)]
    if {$pitch % 2} {
        utl::error FLW 701 "PDN_M5_PITCH must be an even number of database units"
    }

    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$tracks getGridPatternX 0] origin count step
    set wanted [expr {[$core xMin] + $pitch / 4}]
    set first [expr {$origin + (($wanted - $origin + $step / 2) / $step) * $step}]
    if {($pitch / 2) % $step} {
        utl::error FLW 702 "half the M5 strap pitch is not a whole number of M5 tracks"
    }
    return [dict create first $first pitch $pitch width $width]
}

# Distance from x to the edge of the nearest M5 strap (negative inside one)
proc m5_strap_distance {block x} {
    set pattern [m5_strap_pattern $block]
    set half_pitch [expr {[dict get $pattern pitch] / 2}]
    set offset [expr {($x - [dict get $pattern first]) % $half_pitch}]
    set centre_distance [expr {min($offset, $half_pitch - $offset)}]
    return [expr {$centre_distance - [dict get $pattern width] / 2}]
}
