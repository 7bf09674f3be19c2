# ECO ROUTING ATTEMPT
# flow/eco.tcl runs this in a session of its own for each routing attempt,
# on the repaired database that it saved before routing, so that every
# attempt starts from the wires as they were saved.
#
# Inputs, in the environment: PNR_DIR, ECO_ROUND, ECO_OUTPUT (the stem of
# the round's database), ECO_ATTEMPT, and ECO_WHOLE (1 to route every
# signal and clock net again). The nets whose wires go besides those
# destroyed before the save are listed one a line in
# reports/ecoROUND_route_nets.txt. The attempt writes one line to
# reports/ecoROUND_route_status.txt:
#   routed FIRST_ITERATION_VIOLATIONS
#   left FIRST_ITERATION_VIOLATIONS NET ...    (violations after 8 iterations)
# and, when routed, the final ECO database with its extraction and timing.

source flow/common.tcl

set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
set output $::env(ECO_OUTPUT)
set prefix $reports/eco$::env(ECO_ROUND)
set attempt $::env(ECO_ATTEMPT)
set whole [expr {[info exists ::env(ECO_WHOLE)] && $::env(ECO_WHOLE) eq "1"}]
set status_file ${prefix}_route_status.txt
file delete $status_file

tce_load_design $pnr_dir/${output}_repaired.odb
set block [ord::get_db_block]

proc status {line} {
    set handle [open $::status_file w]
    puts $handle $line
    close $handle
    puts "eco_route: attempt $::attempt, $line"
}

# Nets named in the router's violation report, directly or through the
# pins of a named instance.
proc violation_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    if {![file exists $report]} {
        return {}
    }
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {srcs:\s*(.*)$} $line found sources]} {
            continue
        }
        foreach source $sources {
            regsub {^(net|inst|pin|iterm|obs):} $source {} name
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                if {[$net getSigType] in {SIGNAL CLOCK}} {
                    dict set nets $name 1
                }
                continue
            }
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                        dict set nets [$net getName] 1
                    }
                }
            }
        }
    }
    close $handle
    return [dict keys $nets]
}

# WIRES TO GO
set names {}
if {[file exists ${prefix}_route_nets.txt]} {
    set handle [open ${prefix}_route_nets.txt]
    foreach name [split [read -nonewline $handle] \n] {
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $handle
}
global_route -start_incremental
set destroyed 0
if {$whole} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
} else {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: net $name of eco_route_nets.txt is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
}
global_route -end_incremental
puts "eco_route: attempt $attempt, [expr {$whole ? {every net} : {listed nets}}], $destroyed more wires destroyed"

# DETAILED ROUTE
utl::teeStringBegin
if {$whole} {
    set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt -verbose 1} message]
} else {
    set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt -verbose 1 -droute_end_iter 8} message]
}
set log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
set first [expr {[llength $counts] ? [lindex $counts 1] : "none"}]

# A stop is not tried again. flow/eco.tcl routes again every net with a
# wire cut on a pin away from its access points, the cause of the DRT-1231
# stops in signoff_05 and signoff_06.
if {$failed} {
    error "eco_route: detailed route stopped in attempt $attempt: $message"
}
set left [lindex $counts end]
if {$left eq ""} {
    error "eco_route: the router's log gives no violation count"
}
if {$left > 0} {
    set offenders [violation_nets ${prefix}_drc.rpt]
    if {[llength $offenders] == 0} {
        error "eco_route: $left violations left, and no net found in ${prefix}_drc.rpt"
    }
    status "left $first [join $offenders { }]"
    exit 0
}

# FINISH
set antenna_nets [check_antennas -report_file ${prefix}_antennas.txt]
if {$antenna_nets > 0} {
    error "eco_route: $antenna_nets nets break antenna rules"
}

# Each flavour needs its own fillers, which carry its implant layer.
set fillers {}
foreach name $::tce_flavours {
    lappend fillers FILLER_ASAP7_75t_$name FILLERxp5_ASAP7_75t_$name
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $pnr_dir/$output.odb

# Extraction comes after the checkpoint because it drops the router's
# patches from the database.
set ::clock_tree_built 1
read_sdc constraints/tce_func.sdc

# The scan enable is free and its setup dropped, as in the ECO rounds,
# because it changes only at the tester's period, at which sign-off's
# shift mode times it.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/$output.spef
foreach corner $::tce_corners {
    read_spef -corner $corner $pnr_dir/$output.spef
}
tce_timing_summary eco after ${prefix}_after_timing.txt
status "routed $first"
