source flow/common.tcl
source flow/useful_skew.tcl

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

# The earlier stages repair with margins that should leave only a few
# endpoints here. Those get resized cells or a clock buffer, and only the
# nets of changed cells are routed again.
# Setup at SS is kept 20 ps above the constraints' uncertainty, the margin
# that the block held before the release. The route stage's estimate is
# too pessimistic to aim at it there: its repair stopped at -37.4 ps in
# signoff_04, where the routed block had +4.9 ps.
set setup_target 20.0
set violations [expr {[llength [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_target]] + [llength [find_timing_paths -path_delay min -scenes FF \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]}]
puts "eco: $violations endpoints under $setup_target ps of setup at SS or missing hold at FF"
# Slew and capacitance against Liberty's limits, at both corners. Neither
# Liberty nor the constraints set a fanout limit, and OpenSTA's count of
# fanout misses crashes without one.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical pins miss a slew or capacitance limit"

set before {}
set changed {}
set rerouted 0
set route_mode none

# Each router attempt: its stop or its count of violations after the
# first iteration, which tells a local route (hundreds) from one that
# routed every net again (about 19,000 on this block).
set attempts {}

if {$violations + $electrical > 0} {
    remove_fillers
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    # A pin swap keeps the cell where it is, so the nets it moves would keep
    # their old wires. Buffering and cloning build trees from the global
    # routes, and on the signoff_04 route database that stopped with
    # RSZ-0074 on a net whose routes reached 2 of its 3 pins, and buffer
    # removal crashed in the same tree building. Setup repair here therefore
    # only resizes and swaps threshold voltage; the clock buffer below takes
    # what that leaves.
    # Slew and capacitance go to 90% of the limits, so that the new wires'
    # extraction keeps them under.
    if {$electrical > 0} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    repair_timing -setup -setup_margin [expr {$setup_target + 2.0}] -max_buffer_percent 2 \
        -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
    set skew_buffers [tce_useful_skew BUFx2_ASAP7_75t_R $setup_target 10.0]
    puts "eco: [llength $skew_buffers] clock pins delayed for setup"
    tce_repair_hold -hold_margin 2 -max_buffer_percent 2

    # Only new and resized cells are legalized.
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

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    # A new cell next to a routed one meets that cell's pin access on M1
    # and M2, so the nets of every cell within 1 um of a changed cell are
    # routed again too. Without them the router kept 260 spacing
    # violations on M1 and M2 through its iterations on a trial layout.
    set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set touched $changed
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area left bottom right top
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                lappend touched $inst
                break
            }
        }
    }
    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set rerouted [dict size $nets]
    puts "eco: [llength $changed] cells changed, $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    elapsed "repair"

    # The router finds access points only for the pins of nets that it
    # routes. Where it rips up a neighbour that kept its wires, it stops with
    # DRT-1231 on that neighbour's pin, so that net's wires go too and the
    # route is tried again; violations that it keeps through eight
    # iterations send their nets the same way. After three attempts every
    # wire is routed again. Each attempt runs in a session of its own on
    # the database saved here (flow/eco_route.tcl), because a stopped
    # detailed route leaves its session's database without signal wires,
    # and the next attempt there routed every net again (18,982 violations
    # after its first iteration in signoff_03). The record gives each
    # attempt's count after its first iteration.
    write_db $pnr_dir/6_eco_repaired.odb
    file delete $reports/eco_route_nets.txt
    set extra {}
    set route_mode incremental
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set whole [expr {$attempt == 4}]
        if {$whole} {
            puts "eco: fallback, every signal and clock wire is routed again after three stops or rounds with violations"
            set route_mode whole
        }
        set handle [open $reports/eco_route_nets.txt w]
        puts -nonewline $handle [join $extra \n]
        close $handle
        if {[catch {exec env PNR_DIR=$pnr_dir ECO_ATTEMPT=$attempt ECO_WHOLE=$whole THREADS=$threads \
                openroad -no_init -threads $threads -exit flow/eco_route.tcl \
                > $reports/eco_route_$attempt.log 2>@1} message]} {
            error "eco: routing attempt $attempt failed ($message), see $reports/eco_route_$attempt.log"
        }
        # Net names keep their escapes, so the line is split, not read as a
        # Tcl list.
        set handle [open $reports/eco_route_status.txt]
        set status [split [gets $handle] " "]
        close $handle
        set first [lindex $status 1]
        lappend attempts "attempt $attempt: [expr {$whole ? {every wire routed again, } : {}}]$first violations after the first iteration, [lindex $status 0]"
        if {[lindex $status 0] eq "routed"} {
            break
        }
        if {$whole} {
            error "eco: the whole route ended with '[join $status { }]'"
        }
        set nets [lrange $status 2 end]
        puts "eco: attempt $attempt [lindex $status 0], [llength $nets] nets routed again next: [join [lrange $nets 0 4] { }]"
        lappend extra {*}$nets
        incr rerouted [llength $nets]
    }
    set routed_by_attempt 1
    elapsed "detailed route"
}

if {![info exists routed_by_attempt]} {
    write_db $pnr_dir/6_eco.odb
}
elapsed "eco"
set record [open $reports/eco_changes.txt w]
puts $record [format "eco: %d endpoints missed, %d pins over a limit, %d cells changed, %d nets routed again (%s), %d s" \
    $violations $electrical [llength $changed] $rerouted $route_mode [expr {[clock seconds] - $::start}]]
foreach line $attempts {
    puts $record "eco: router $line"
}
close $record
puts [exec cat $reports/eco_changes.txt]

# EXTRACTED TIMING

# A routing attempt extracts and times its own database.
if {[info exists routed_by_attempt]} {
    puts [exec cat $reports/eco_after_timing.txt]
    exit
}

# Extraction comes after the checkpoint because it drops the router's
# patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_eco.spef
foreach corner $::tce_corners {
    read_spef -corner $corner $pnr_dir/6_eco.spef
}
tce_timing_summary eco after $reports/eco_after_timing.txt
