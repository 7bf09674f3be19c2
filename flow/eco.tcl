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

# PARASITICS

# The route stage's own extraction, so that a clean build repeats the ECO
# exactly, whatever sign-off runs have left in the build folder.
foreach corner $::tce_corners {
    read_spef -corner $corner $pnr_dir/5_route.spef
}
tce_timing_summary eco before $reports/eco_before_timing.txt

# REPAIR

# Cells are recorded before the repair, so that only new and resized
# cells are legalized.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Sign-off wants a buffer between every port and its logic, and the
# placement stage left ports that meet flops or gates directly. The clock
# ports keep their tree roots.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[lindex $::tce_flavours 0]

# The hold margin covers the slack that moves when the whole layout is
# routed again.
repair_timing -setup -hold -setup_margin 0 -hold_margin 8 -max_buffer_percent 5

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
# their wires. An incremental route that ripped up such a net stopped with
# DRT-1231, even with every net within 5 um of a changed cell destroyed, so
# every signal and clock wire is destroyed and the whole layout is routed
# again from the updated guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $changed cells changed, $rerouted nets to route again"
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
tce_timing_summary eco after $reports/eco_after_timing.txt
