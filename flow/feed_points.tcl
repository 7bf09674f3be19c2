# FEED POINTS

# Bumps stand 50 um apart for each rail, VDD on the block origin and VSS
# offset by half a pitch in both directions. Each point is moved to the
# nearest M7 strap of its own net, keeping its y where the strap allows
# a square of the strap's width around it.
proc feed_points {net offset} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set bump_pitch 50.0
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]

    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m7 && ![$box isVia]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "grid: $net has no M7 strap"
    }
    set points {}
    for {set x $offset} {$x <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $offset} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            set best ""
            set nearest 1e9
            foreach strap $straps {
                lassign $strap strap_x bottom top
                set strap_y [expr {min(max($y, $bottom + 0.272), $top - 0.272)}]
                set distance [expr {hypot($strap_x - $x, $strap_y - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best [list $strap_x $strap_y]
                }
            }
            lappend points $best
        }
    }
    return $points
}
