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
set flavour [lindex $::tce_flavours 0]

set start [clock seconds]
proc elapsed {step} {
    puts [format "eco: %s done at %d s" $step [expr {[clock seconds] - $::start}]]
}

proc timing_summary {stage file} {
    set summary [open $file w]
    foreach corner $::tce_corners {
        set line [format "%s %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $stage $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min]]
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

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched $net]} {
            dict set touched $net 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
elapsed "repair"

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
elapsed "detailed route"

set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break antenna rules"
}

filler_placement [list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour]
global_connect
check_placement -verbose

write_db $pnr_dir/6_eco.odb
elapsed "eco"
