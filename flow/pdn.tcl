source flow/common.tcl

set out_dir build/pnr
tce_load_design $out_dir/1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Straps of 0.544 um on M6 and M7 at a pitch of 5.4 um per pair take about
# 27% of the tracks on each layer, close to the 30% cap, because static
# drop from bumps 50 um apart needs most of that share. The M5 straps run
# on the same centres as the M7 straps.
set strap_pitch 5.4
set strap_width 0.544
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing [expr {$strap_pitch / 2 - 0.120}] \
    -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, the deck asks for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID

# The core M5 straps run over the macros, whose obstructions stop at M4.
# The macro grid only drops vias onto the fakeram M4 supply pins.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -orient {R0 MY}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# TRACK SHARE

# A track is lost where a signal wire of minimum width on it would come
# closer to a strap than the wide-metal spacing of 72 nm.
proc track_share {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set core [$::block getCoreArea]
    set reach [expr {round((0.072 + 0.016) * $::dbu)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set low [$core yMin]
        set high [$core yMax]
    } else {
        set tracks [$grid getGridX]
        set low [$core xMin]
        set high [$core xMax]
    }
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[$::block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} {
                    continue
                }
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                } else {
                    lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
                }
            }
        }
    }
    set spans [lsort -integer -index 0 -unique $spans]
    set total 0
    set blocked 0
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        incr total
        foreach span $spans {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                incr blocked
                break
            }
        }
    }
    return [list $blocked $total]
}

file mkdir $out_dir/reports
set report [open $out_dir/reports/pdn.txt w]
foreach layer {M6 M7} {
    lassign [track_share $layer] blocked total
    set share [expr {100.0 * $blocked / $total}]
    set line [format "grid tracks %s: %d of %d (%.1f%%, cap 30%%)" $layer $blocked $total $share]
    puts $line
    puts $report $line
    if {$share > 30.0} {
        error "pdn: the grid takes more than 30% of the $layer tracks"
    }
}

# FEED POINTS

# Bumps stand 50 um apart for each rail, VDD on the block origin and VSS
# offset by half a pitch in both directions. Each point is moved to the
# nearest M7 strap of its own net, keeping its y where the strap allows.
set bump_pitch 50.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set m7 [$tech findLayer M7]

set sources {}
foreach {net offset} {VDD 0.0 VSS 25.0} {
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
        error "pdn: $net has no M7 strap"
    }
    set points {}
    for {set x $offset} {$x <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $offset} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            set best ""
            set nearest 1e9
            foreach strap $straps {
                lassign $strap strap_x bottom top
                set strap_y [expr {min(max($y, $bottom), $top)}]
                set distance [expr {hypot($strap_x - $x, $strap_y - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best [format {["M7", %.3f, %.3f]} $strap_x $strap_y]
                }
            }
            lappend points $best
        }
    }
    dict set sources $net $points
    puts [format "feed points %s: %d" $net [llength $points]]
    puts $report [format "feed points %s: %d" $net [llength $points]]
}
close $report

set toml [open signoff/tce.sources.toml w]
puts $toml "# Generated by flow/pdn.tcl from the power grid of build/pnr/2_pdn.odb."
puts $toml "# Bump lattice 50 um per rail, VSS offset by 25 um in x and y."
puts $toml ""
puts $toml "\[power.sources\]"
dict for {net points} $sources {
    puts $toml "$net = \["
    foreach point $points {
        puts $toml "    $point,"
    }
    puts $toml "\]"
}
close $toml

write_db $out_dir/2_pdn.odb
