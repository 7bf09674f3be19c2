source flow/common.tcl
source flow/scan.tcl
source flow/units.tcl

set out_dir build/pnr
file mkdir $out_dir/reports

tce_load_design build/synth/tce.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# SCAN FLOPS

scan_swap scan_en scan_si_tie

# OUTLINE

# The outline was fixed at RTL freeze, at aspect 1.4 and 56% utilization of
# the scan-inserted netlist. The utilization is printed for the check.
set aspect 1.4
set core_width 195.372
set core_height 139.590
set site_width 0.054
set row_height 0.270

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Margins keep the die at the same aspect as the core.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$margin_y * $aspect}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "floorplan: standard cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ASAP7 M2 tracks follow the cell rows.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
set_routing_layers -signal $::tce_signal_layers -clock $::tce_clock_layers

# UNIT AREAS

# Flops keep their register names, so a prefix finds their unit. Gates
# named by the synthesis tool take the unit of most of their neighbours.
set unit {}
set open {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [unit_of [$inst getName]]
    if {$name ne ""} {
        dict set unit $inst $name
    } else {
        lappend open $inst
    }
}

# Clock, reset and enable nets reach every unit and carry no vote.
set vote_fanout 24
for {set pass 0} {$pass < 40 && [llength $open] > 0} {incr pass} {
    set still_open {}
    set found {}
    foreach inst $open {
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > $vote_fanout} {
                continue
            }
            set from_name [unit_of [$net getName]]
            if {$from_name ne ""} {
                dict incr votes $from_name
            }
            foreach other $pins {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $unit $neighbour]} {
                    dict incr votes [dict get $unit $neighbour]
                }
            }
        }
        if {[dict size $votes] == 0} {
            lappend still_open $inst
            continue
        }
        set best ""
        set most 0
        foreach {name count} [lsort -stride 2 -index 0 $votes] {
            if {$count > $most} {
                set best $name
                set most $count
            }
        }
        lappend found $inst $best
    }
    if {[llength $found] == 0} {
        break
    }
    foreach {inst name} $found {
        dict set unit $inst $name
    }
    set open $still_open
}

set unit_area {}
foreach name [dict keys $unit_band] {
    dict set unit_area $name 0.0
}
dict set unit_area other 0.0
dict for {inst name} $unit {
    set master [$inst getMaster]
    dict set unit_area $name [expr {[dict get $unit_area $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $open {
    set master [$inst getMaster]
    dict set unit_area other [expr {[dict get $unit_area other] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# MACROS BY ROLE

proc macros_of {master_name pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set banks [macros_of fakeram_256x64 u_solver.u_state_store.*]
set row_buffer [macros_of fakeram_256x64 u_gain_path.*]
set curve_table [macros_of fakeram7_128x64 *]
set power_sums [macros_of fakeram7_64x28 *]
set previous_row [macros_of fakeram7_64x21 *]
foreach {role count} [list banks 8 row_buffer 1 curve_table 1 power_sums 1 previous_row 1] {
    if {[llength [set $role]] != $count} {
        error "floorplan: expected $count $role macro(s), found [llength [set $role]]"
    }
}

proc macro_width {inst} {
    return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [um [[$inst getMaster] getHeight]]
}

proc macro_area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [macro_width $inst] * [macro_height $inst]}]
    }
    return $area
}

# BANDS

# Each band is at least as tall as its macros and their halos. The rest of
# the height goes to the bands in proportion to their cells, so that all
# bands without a macro limit start at one density.
set halo 1.0
set band_cells [dict create south 0.0 solver 0.0 pixel 0.0 north 0.0]
dict for {name area} $unit_area {
    set band [expr {$name eq "other" ? "pixel" : [dict get $unit_band $name]}]
    dict set band_cells $band [expr {[dict get $band_cells $band] + $area}]
}
set band_macros [dict create \
    south [macro_area_of $banks] \
    solver [macro_area_of [concat $row_buffer $curve_table $power_sums $previous_row]] \
    pixel 0.0 north 0.0]
set band_floor [dict create \
    south [expr {[macro_height [lindex $banks 0]] + $halo}] \
    solver [expr {[macro_height $row_buffer] + 2 * $halo}] \
    pixel 0.0 north 0.0]

proc band_height {band density} {
    set needed [expr {([dict get $::band_macros $band] + [dict get $::band_cells $band] / $density) / $::core_width}]
    return [expr {max($needed, [dict get $::band_floor $band])}]
}

set low 0.01
set high 1.0
for {set step 0} {$step < 60} {incr step} {
    set density [expr {($low + $high) / 2}]
    set total 0.0
    foreach band {south solver pixel north} {
        set total [expr {$total + [band_height $band $density]}]
    }
    if {$total > $core_height} {
        set low $density
    } else {
        set high $density
    }
}
set density $high

proc snap_row {y} {
    return [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
}

proc snap_row_down {y} {
    return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}

set south_top [snap_row [expr {$core_y0 + [band_height south $density]}]]
set solver_top [snap_row [expr {$south_top + [band_height solver $density]}]]
set pixel_top [snap_row [expr {$core_y1 - [band_height north $density]}]]
set band_edges [dict create south [list $core_y0 $south_top] solver [list $south_top $solver_top] \
    pixel [list $solver_top $pixel_top] north [list $pixel_top $core_y1]]

set band_report {}
foreach band {south solver pixel north} {
    lassign [dict get $band_edges $band] bottom top
    set free [expr {$core_width * ($top - $bottom) - [dict get $band_macros $band]}]
    set band_density [expr {[dict get $band_cells $band] / $free}]
    lappend band_report [format "%-7s %8.3f %8.3f %9.1f %9.1f %6.1f%%" $band $bottom $top \
        [dict get $band_cells $band] [dict get $band_macros $band] [expr {100 * $band_density}]]
    if {$band_density > 0.62} {
        error "floorplan: $band band starts at [format %.1f [expr {100 * $band_density}]]% density"
    }
}

# SOUTH BAND: STATE BANKS

# Pairs face each other, MY on the west and R0 on the east, so that both
# pin edges line the channel between them. A core without 2 um to spare
# narrows the channels to 8 um.
set bank_width [macro_width [lindex $banks 0]]
set channel 10.0
if {$core_width < 4 * (2 * $bank_width + $channel) + 2.0} {
    set channel 8.0
}
set pair_width [expr {2 * $bank_width + $channel}]
set spare [expr {$core_width - 4 * $pair_width}]
if {$spare < 1.0} {
    error [format "floorplan: four bank pairs need %.2f um, core is %.2f um" [expr {4 * $pair_width + 1.0}] $core_width]
}

# A gap between pairs that is too narrow for a useful row would only hold
# short rows, so such pairs stand 0.3 um apart and the spare width goes to
# the core ends. The ends keep 0.2 um for the snapping of place_macro.
set end_space 0.2
set gap [expr {($spare - 2 * $end_space) / 3}]
if {$gap < 2 * $halo + 3.0} {
    set gap 0.3
    set end_space [expr {($spare - 3 * $gap) / 2}]
}

proc snap_site {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

# place_macro moves a macro by a few nanometres to put its pins on track,
# so each macro is set from the placed edge of the one before it.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return [um [[$inst getBBox] xMax]]
}

set x [expr {$core_x0 + $end_space}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [put_macro [lindex $banks [expr {2 * $pair}]] $x $core_y0 MY]
    set x [put_macro [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $channel}] $core_y0 R0]
    set x [expr {$x + $gap}]
}
if {$x - $gap > $core_x1 + 0.001} {
    error "floorplan: bank row ends at [format %.3f [expr {$x - $gap}]] um, past the core"
}

# SOLVER BAND

# Row buffer (MY) and curve table (R0) face the converter at the centre.
# Power sums and previous row sit at the west end under the estimator.
set solver_floor [snap_row [expr {$south_top + $halo}]]
set center [expr {($core_x0 + $core_x1) / 2}]
put_macro $row_buffer [snap_site [expr {$center - $channel / 2 - [macro_width $row_buffer]}]] $solver_floor MY
put_macro $curve_table [snap_site [expr {$center + $channel / 2}]] $solver_floor R0
set sums_y [snap_row_down [expr {$solver_top - $halo - [macro_height $power_sums]}]]
put_macro $power_sums $core_x0 $sums_y MY
set previous_y [snap_row_down [expr {$sums_y - 2 * $halo - [macro_height $previous_row]}]]
put_macro $previous_row $core_x0 $previous_y MY

# HALOS AND TAPS

set macro_report {}
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    set location [$inst getLocation]
    lappend macro_report [format "%-48s %-16s %-3s %8.3f %8.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] [um [lindex $location 0]] [um [lindex $location 1]]]
}

set flavour [lindex $::tce_flavours 0]
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_$flavour \
    -endcap_master TAPCELL_ASAP7_75t_$flavour \
    -halo_width_x $halo -halo_width_y $halo

# PINS

# West and east pins alternate between M4 and M6, north pins between M5
# and M7, each on its own track grid.
set track_grid {M4 {0.012 0.048} M6 {0.016 0.064} M5 {0.012 0.048} M7 {0.016 0.064}}
set pin_size {M4 {0.240 0.024} M6 {0.240 0.032} M5 {0.024 0.240} M7 {0.032 0.240}}

proc on_track {layer value} {
    lassign [dict get $::track_grid $layer] offset pitch
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc spread_pins {names side low high layers} {
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [on_track $layer [expr {$low + ($index + 0.5) * $step}]]
        lassign [dict get $::pin_size $layer] width height
        switch $side {
            west { set location [list [expr {$width / 2}] $along] }
            east { set location [list [expr {$::die_width - $width / 2}] $along] }
            north { set location [list $along [expr {$::die_height - $height / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [dict get $::pin_size $layer] -force_to_die_boundary
        incr index
    }
}

lassign [dict get $band_edges pixel] pixel_bottom pixel_top
spread_pins [concat [port_names pi_valid] [port_names pi_frame] [port_names pi_line] [port_names pi_data*]] \
    west $pixel_bottom $pixel_top {M4 M6}
spread_pins [concat [port_names po_valid] [port_names po_frame] [port_names po_line] [port_names po_data*]] \
    east $pixel_bottom $pixel_top {M4 M6}

# Clocks and resets take the middle of the north edge, the AXI port the
# rest, and each scan chain's pins sit over the strip that its flops fill.
lassign [scan_plan [scan_flops] 8] domains core_chains axi_chains
set clock_pins {clk_core rst_core_n clk_axi rst_axi_n}
spread_pins $clock_pins north [expr {$center - 2.0}] [expr {$center + 2.0}] {M5 M7}
set axi_pins [concat [port_names s_axi_*] [port_names irq]]
set half [expr {[llength $axi_pins] / 2}]
spread_pins [lrange $axi_pins 0 [expr {$half - 1}]] north [expr {$core_x0 + 0.1 * $core_width}] [expr {$center - 3.0}] {M5 M7}
spread_pins [lrange $axi_pins $half end] north [expr {$center + 3.0}] [expr {$core_x1 - 0.1 * $core_width}] {M5 M7}
set strip [expr {$core_width / $core_chains}]
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain < $core_chains} {
        set x [expr {$core_x0 + ($chain + 0.5) * $strip}]
    } else {
        set x [expr {$core_x0 + ($chain - $core_chains + 0.5) * $core_width / $axi_chains + 1.0}]
    }
    spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$x - 1.5}] [expr {$x + 1.5}] {M5 M7}
}
spread_pins [list scan_en] north [expr {$center - 4.0}] [expr {$center - 2.5}] {M5 M7}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# REPORT

set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "standard cells   %10.1f um2 (scan flops in)" $cell_area]
puts $report [format "macros           %10.1f um2 (%d)" $macro_area [llength $macros]]
puts $report [format "core             %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die              %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization      %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "bank channel     %10.1f um, gap between pairs %.2f um" $channel $gap]
puts $report [format "scan chains      %d clk_core, %d clk_axi" $core_chains $axi_chains]
puts $report ""
puts $report "band    bottom   top      cells um2 macros um2 density"
foreach line $band_report {
    puts $report $line
}
puts $report ""
puts $report "unit          area um2"
foreach name [lsort [dict keys $unit_area]] {
    puts $report [format "%-12s %9.1f" $name [dict get $unit_area $name]]
}
puts $report ""
foreach line $macro_report {
    puts $report $line
}
close $report
puts [read [open $out_dir/reports/floorplan.txt]]

set units [open $out_dir/units.txt w]
dict for {inst name} $unit {
    puts $units "[$inst getName] $name"
}
close $units

write_db $out_dir/1_floorplan.odb
