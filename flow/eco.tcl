source flow/common.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set reports $pnr_dir/reports
file mkdir $reports

tce_load_design $pnr_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/tce_func.sdc

# The scan enable stays free, as in the earlier stages, so that shift
# paths keep their hold repair. It switches only in shift mode, whose
# 10 ns period sign-off judges, so its setup is dropped.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

set start [clock seconds]
proc elapsed {step} {
    puts [format "eco: %s done at %d s" $step [expr {[clock seconds] - $::start}]]
}

proc timing_summary {stage file} {
    set lines {}
    foreach corner $::tce_corners {
        lappend lines [format "%s %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $stage $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min]]
    }
    set dbu [$::block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr cells
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    lappend lines [format "%s standard cells %d, %.1f um2 without taps and fillers" $stage $cells $area]
    set summary [open $file w]
    foreach line $lines {
        puts $summary $line
        puts "eco: $line"
    }
    close $summary
}

# PARASITICS

# Sign-off's extraction is taken when it is newer than the routed
# database, otherwise the one that the route stage wrote.
set signoff_parasitics build/signoff_full/parasitics
set routed_time [file mtime $pnr_dir/5_route.odb]
set from_signoff 1
foreach corner $::tce_corners {
    set spef $signoff_parasitics/$corner.spef
    if {![file exists $spef] || [file mtime $spef] < $routed_time} {
        set from_signoff 0
    }
}
foreach corner $::tce_corners {
    set spef [expr {$from_signoff ? "$signoff_parasitics/$corner.spef" : "$pnr_dir/5_route.spef"}]
    # Sign-off writes '|' as the divider when a flat name holds a slash.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    puts "eco: $corner parasitics from $spef"
}
sta::set_path_divider /
timing_summary before $reports/eco_before_timing.txt

# REPAIR

set worst_setup [sta::worst_slack -scene SS -max]
set worst_hold [tcl::mathfunc::min {*}[lmap corner $::tce_corners {sta::worst_slack -scene $corner -min}]]
if {$worst_setup >= 0.0 && $worst_hold >= 0.0} {
    puts "eco: nothing to repair"
    write_db $pnr_dir/6_eco.odb
    exit
}

# Cells are recorded before the repair, so that only new, resized and
# moved cells are legalized and only their nets are routed again.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -max_buffer_percent 5

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# The router computes no access points for the pins of nets that keep
# their wires, and it stopped with DRT-1231 when it ripped up such a net
# beside a new hold buffer. The signal nets of every cell within 5 um and
# two rows of a changed cell are therefore routed again as well.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}

set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {5 * $dbu}]
set reach_y [expr {round(2 * 0.270 * $dbu)}]
set bin [expr {10 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $inst
}

set nearby {}
foreach inst $changed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach_x}]
    set right [expr {[$box xMax] + $reach_x}]
    set bottom [expr {[$box yMin] - $reach_y}]
    set top [expr {[$box yMax] + $reach_y}]
    for {set column [expr {$left / $bin - 1}]} {$column <= $right / $bin} {incr column} {
        for {set row [expr {$bottom / $bin - 1}]} {$row <= $top / $bin} {incr row} {
            if {![dict exists $bins [list $column $row]]} {
                continue
            }
            foreach other [dict get $bins [list $column $row]] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= $left && [$other_box xMin] <= $right
                        && [$other_box yMax] >= $bottom && [$other_box yMin] <= $top} {
                    dict set nearby $other 1
                }
            }
        }
    }
}

set touched {}
foreach inst [dict keys $nearby] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $touched $net]} {
            continue
        }
        set changed_pins [expr {[lsearch -exact $changed $inst] >= 0}]
        if {[$net getSigType] eq "SIGNAL" || ($changed_pins && [$net getSigType] eq "CLOCK")} {
            dict set touched $net 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
elapsed "repair"

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
elapsed "detailed route"

set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break antenna rules"
}

# Each flavour needs its own fillers, which carry its implant layer.
set fillers {}
foreach name $::tce_flavours {
    lappend fillers FILLER_ASAP7_75t_$name FILLERxp5_ASAP7_75t_$name
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $pnr_dir/6_eco.odb
elapsed "eco"

# EXTRACTED TIMING

# Extraction comes after the checkpoint because it drops the router's
# patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_eco.spef
foreach corner $::tce_corners {
    read_spef -corner $corner $pnr_dir/6_eco.spef
}
timing_summary after $reports/eco_after_timing.txt
