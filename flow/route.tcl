source flow/common.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set reports $pnr_dir/reports
file mkdir $reports

tce_load_design $pnr_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/tce_func.sdc

# The scan enable stays free, as in the clock tree stage, so that shift
# paths keep their hold repair. It changes only at the tester's 10 ns
# period, at which the shift mode of sign-off times it, so its setup is
# dropped here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

# Hold cells are counted in the database, by master. The resizer's own
# figure (RSZ-0032) restarts from zero whenever it backs out a buffer that
# cost setup, so it gave 592 in signoff_06 where hold repair added 1,005.
proc hold_cells {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match HB* $master]} {
            dict incr counts $master
        }
    }
    return $counts
}
proc hold_count {counts} {
    return [tcl::mathop::+ 0 {*}[dict values $counts]]
}
set hold_tree [hold_cells]

set start [clock seconds]
proc elapsed {step} {
    puts [format "route: %s done at %d s" $step [expr {[clock seconds] - $::start}]]
}

# GLOBAL ROUTE

# A quarter of every layer is held back for the detailed router, as the
# platform does. Global routing stops with an error on any overflow.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
elapsed "global route"

estimate_parasitics -global_routing
tce_timing_summary route groute $reports/route_groute_timing.txt

# REPAIR AFTER GLOBAL ROUTE

# Slew and capacitance are repaired to 85% of Liberty's limits. In
# signoff_03 a placement buffer met its 320 ps here and reached 333 ps
# after extraction, on a net of 56 pins.
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt
estimate_parasitics -global_routing

# Detailed routing and extraction took 7 ps of setup slack and 10 ps of
# hold slack at FF from this estimate in signoff_03 (repaired here with
# margins of 0 and 8 ps), so setup gets 12 ps and hold 11 ps, and the ECO
# takes the few endpoints left.
repair_timing -setup -setup_margin 12 -max_buffer_percent 30
set hold_setup [hold_cells]
tce_repair_hold -hold_margin 11 -max_buffer_percent 30
set hold_repaired [hold_cells]
set hold_added {}
dict for {master count} $hold_repaired {
    set added [expr {$count - ([dict exists $hold_setup $master] ? [dict get $hold_setup $master] : 0)}]
    if {$added != 0} {
        lappend hold_added "$master $added"
    }
}
set hold_line [format "hold cells %d from the tree stage, %d after setup repair, %d after hold repair (%s)" \
    [hold_count $hold_tree] [hold_count $hold_setup] [hold_count $hold_repaired] \
    [expr {[llength $hold_added] ? "added [join $hold_added {, }]" : "none added"}]]
puts "route: $hold_line"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
tce_timing_summary route repaired $reports/route_repaired_timing.txt
set summary [open $reports/route_repaired_timing.txt a]
puts $summary "repaired $hold_line"
close $summary
elapsed "repair"

# DETAILED ROUTE

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
elapsed "detailed route"

# ASAP7 has no antenna rules, so any finding here means the technology LEF
# is not the one the flow expects.
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break antenna rules"
}

# FILL

# Each flavour needs its own fillers, which carry its implant layer.
set fillers {}
foreach name $::tce_flavours {
    lappend fillers FILLER_ASAP7_75t_$name FILLERxp5_ASAP7_75t_$name
}
filler_placement $fillers
global_connect
check_placement -verbose
elapsed "fill"

write_db $pnr_dir/5_route.odb

# EXTRACTED TIMING

# Extraction comes after the checkpoint because it drops the router's
# patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/5_route.spef
foreach corner $::tce_corners {
    read_spef -corner $corner $pnr_dir/5_route.spef
}
tce_timing_summary route routed $reports/route_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/route_hold_paths.txt
report_design_area
elapsed "reports"
