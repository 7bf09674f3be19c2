source flow/common.tcl
source flow/scan.tcl
source flow/units.tcl

set out_dir build/pnr
set reports $out_dir/reports
file mkdir $reports

tce_load_design $out_dir/2_pdn.odb
read_sdc constraints/tce_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flavour [lindex $::tce_flavours 0]

set start [clock seconds]
proc elapsed {step} {
    puts [format "place: %s done at %d s" $step [expr {[clock seconds] - $::start}]]
}

# GLOBAL PLACEMENT

# Cells start near 40% of the free area, and a target of 60% keeps each
# unit compact. Routability-driven placement is left out, because global
# routing of the first full-size placement used 12% of the resources with
# no overflow.
global_placement -timing_driven -density 0.60
elapsed "global placement"

# SCAN CHAINS

scan_stitch 8 scan_si_tie

# Synthesis left one tie cell for all constants, so each load gets its own.
repair_tie_fanout TIELOx1_ASAP7_75t_$flavour/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$flavour/H

# PORT BUFFERS

# Sign-off wants a buffer between every port and its logic. The chains are
# stitched by now, so the scan ports get theirs too. buffer_ports skips an
# input under case analysis, so scan_en is released for it. The clock ports
# keep their tree roots.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$flavour
set_case_analysis 0 [get_ports scan_en]

# REPAIR AND LEGALIZE

# The functional constraints hold scan_en at 0, and repair leaves a
# constant net alone. Shift mode switches it at every flop, so it is
# released for repair and buffered like any other net.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
elapsed "repair and legalization"

write_db $out_dir/3_place.odb

# TIMING AT THE SLOW CORNER

estimate_parasitics -placement

# The timer answers in seconds.
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set total_setup [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set summary [open $reports/place_timing.txt w]
puts $summary [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $worst_setup $total_setup $worst_hold]
close $summary
puts [format "place: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $worst_setup $total_setup $worst_hold]

report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt

# Worst setup slack between units, from the register names at both ends,
# over the endpoints within 10% of the period of failing.
set pairs {}
foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 95] {
    set slack [get_property $path_end slack]
    set from [unit_of [get_full_name [get_property $path_end startpoint]]]
    set to [unit_of [get_full_name [get_property $path_end endpoint]]]
    set key [list [expr {$from eq "" ? "port" : $from}] [expr {$to eq "" ? "port" : $to}]]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list $slack 0]
    }
    lassign [dict get $pairs $key] worst count
    dict set pairs $key [list [expr {min($worst, $slack)}] [incr count]]
}
set by_unit [open $reports/place_units.txt w]
puts $by_unit [format "%-12s %-12s %10s %9s" from to "worst ps" endpoints]
foreach entry [lsort -real -index 1 [lmap {key value} $pairs {list $key [lindex $value 0] [lindex $value 1]}]] {
    lassign $entry key slack count
    puts $by_unit [format "%-12s %-12s %10.1f %9d" {*}$key $slack $count]
}
close $by_unit

# DENSITY MAP

# Cell area over the free area of 10 um bins, macros taken out, north up.
set bin 10.0
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $dbu / $bin))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / $dbu / $bin))}]
set used [lrepeat [expr {$columns * $rows}] 0.0]
set blocked [lrepeat [expr {$columns * $rows}] 0.0]
set boxes [open $reports/place_boxes.txt w]
set die [$block getDieArea]
puts $boxes [format "die %.3f %.3f %.3f %.3f" 0.0 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set units {}
set unit_file [open $out_dir/units.txt]
while {[gets $unit_file line] >= 0} {
    dict set units [lindex $line 0] [lindex $line 1]
}
close $unit_file
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[dict exists $units [$inst getName]]} {
        set kind [dict get $units [$inst getName]]
    } else {
        set kind added
    }
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind $left $bottom $right $top]
    for {set column [expr {max(0, int(($left - $x0) / $bin))}]} {$column < $columns && $x0 + $column * $bin < $right} {incr column} {
        for {set row [expr {max(0, int(($bottom - $y0) / $bin))}]} {$row < $rows && $y0 + $row * $bin < $top} {incr row} {
            set overlap [expr {(min($right, $x0 + ($column + 1) * $bin) - max($left, $x0 + $column * $bin)) \
                * (min($top, $y0 + ($row + 1) * $bin) - max($bottom, $y0 + $row * $bin))}]
            set index [expr {$row * $columns + $column}]
            if {$kind eq "macro"} {
                lset blocked $index [expr {[lindex $blocked $index] + $overlap}]
            } else {
                lset used $index [expr {[lindex $used $index] + $overlap}]
            }
        }
    }
}
close $boxes

set density [open $reports/place_density.txt w]
puts $density "percent of free area in 10 um bins, north up, -- for bins under macros"
set peak 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%6.1f " [expr {$y0 + $row * $bin}]]
    for {set column 0} {$column < $columns} {incr column} {
        set index [expr {$row * $columns + $column}]
        set width [expr {min($bin, ([$core xMax] / $dbu) - ($x0 + $column * $bin))}]
        set height [expr {min($bin, ([$core yMax] / $dbu) - ($y0 + $row * $bin))}]
        set free [expr {$width * $height - [lindex $blocked $index]}]
        if {$free < 0.2 * $width * $height} {
            append line "  --"
        } else {
            set value [expr {100.0 * [lindex $used $index] / $free}]
            set peak [expr {max($peak, $value)}]
            append line [format " %3.0f" $value]
        }
    }
    puts $density $line
}
puts $density [format "peak %.0f%%" $peak]
close $density
puts [format "place: peak bin density %.0f%%" $peak]

exec $::env(PYTHON_EXE) flow/layout_image.py $reports/place_boxes.txt $reports/place.png
elapsed "reports"

# CONGESTION ESTIMATE

# Global routing here only measures congestion, the database is already
# written without it.
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
elapsed "global routing"
