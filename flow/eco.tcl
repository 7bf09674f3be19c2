source flow/common.tcl
source flow/useful_skew.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set reports $pnr_dir/reports
file mkdir $reports

# ROUNDS
# Routing the changed nets and their neighbours again moves hold at FF by
# a few ps, which left endpoints that the repair had not touched under the
# target after the first round (eco_02). Each round after the first starts
# from the previous round's routed database and extraction, and has far
# fewer cells to change and nets to route.
set round $::env(ECO_ROUND)
set rounds $::env(ECO_ROUNDS)
set input [expr {$round == 1 ? "5_route" : "6_eco_[expr {$round - 1}]"}]
set output [expr {$round == $rounds ? "6_eco" : "6_eco_$round"}]
set prefix $reports/eco$round
puts "eco: round $round of $rounds, $input to $output"

tce_load_design $pnr_dir/$input.odb
set ::clock_tree_built 1

set block [ord::get_db_block]

set start [clock seconds]
proc elapsed {step} {
    puts [format "eco: %s done at %d s" $step [expr {[clock seconds] - $::start}]]
}

# PARASITICS

# The route stage's or the previous round's own extraction, so that a
# clean build repeats the ECO exactly, whatever sign-off runs have left in
# the build folder.
foreach corner $::tce_corners {
    read_spef -corner $corner $pnr_dir/$input.spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read, so they are read after
# the extraction, as sign-off reads them. Read before it, they took a
# reference register whose arrival put the pixel inputs' hold at FF 4 to
# 6 ps above sign-off's (12.5 ps against 6.9 ps on the signoff_11 layout).
read_sdc constraints/tce_func.sdc

# The scan enable stays free, as in the earlier stages, so that shift
# paths keep their hold repair. It changes only at the tester's 10 ns
# period, at which the shift mode of sign-off times it, so its setup is
# dropped here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

tce_timing_summary eco before ${prefix}_before_timing.txt

# REPAIR

# The earlier stages repair with margins that should leave only a few
# endpoints here. Those get resized cells or a clock buffer, and only the
# nets of changed cells are routed again.
# Setup at SS is kept 20 ps above the constraints' uncertainty, the margin
# that the block held before the release. The route stage's estimate is
# too pessimistic to aim at it there: its repair stopped at -37.4 ps in
# signoff_04, where the routed block had +4.9 ps.
# Hold at FF is kept 10 ps above the constraints' uncertainty, so that the
# chip's own clock skew at the block's edge has room.
set setup_target 20.0
set hold_target 10.0
set violations [expr {[llength [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_target]] + [llength [find_timing_paths -path_delay min -scenes FF \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target]]}]
puts "eco: $violations endpoints under $setup_target ps of setup at SS or under $hold_target ps of hold at FF"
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
        # repair_design sees no extracted wires here, only the pins' load,
        # so a long net that the extraction puts over the slew limit looks
        # clean to it. The scan enable of the solver's leaf clock gates read
        # 364 ps against 320 ps on the first layout of signoff_13. Each
        # such net gets a repeater halfway between its driver and its far
        # loads, the loads beyond half its reach, which the repeater takes.
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set report [sta::redirect_string_end]
        set slew_nets {}
        set slew_pins 0
        foreach line [split $report \n] {
            if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
                incr slew_pins
                set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
                if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL"} {
                    dict set slew_nets [$net getName] $net
                }
            }
        }
        if {[sta::max_slew_violation_count] > 0 && $slew_pins == 0} {
            error "eco: no pin read from the slew report, which counts [sta::max_slew_violation_count]"
        }
        set dbu [$block getDbUnitsPerMicron]
        dict for {name net} $slew_nets {
            lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
            set loads {}
            set reach 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                    lappend loads [list $iterm $x $y $distance]
                    set reach [expr {max($reach, $distance)}]
                }
            }
            set far {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load $loads {
                lassign $load iterm x y distance
                if {$distance > $reach / 2.0} {
                    lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
            }
            set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
            set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $name] -load_pins $far \
                -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net
            puts [format "eco: repeater at (%.1f %.1f) takes %d of %d loads of %s" $x $y [llength $far] \
                [llength $loads] $name]
        }
        repair_design -slew_margin 10 -cap_margin 10
    }
    repair_timing -setup -setup_margin [expr {$setup_target + 2.0}] -max_buffer_percent 2 \
        -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
    set skew_buffers [tce_useful_skew BUFx2_ASAP7_75t_R $setup_target 10.0]
    puts "eco: [llength $skew_buffers] clock pins delayed for setup"
    tce_repair_hold -hold_margin [expr {$hold_target + 2.0}] -max_buffer_percent 2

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
    puts "eco: [llength $changed] cells changed, [dict size $nets] nets of theirs and their neighbours to route again"

    # The route stage's detailed router leaves its wires cut where its last
    # sweep of the whole block had worker edges (every seventh gcell edge).
    # Where such a cut end lies on a pin of the same net away from the
    # pin's access points, the ECO router's sweep on the same grid takes
    # the end for the pin's connection in the worker beyond the edge, which
    # holds none of those access points, and stops with DRT-1231 (net5104
    # on an SE pin in signoff_06, a u_state_store D pin in signoff_05).
    # Those nets are routed again from their access points.
    set access {}
    foreach point [$block getAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin ne "NULL"} {
            set mterm [$mpin getMTerm]
            dict lappend access [[$mterm getMaster] getName]/[$mterm getName] \
                [list {*}[$point getPoint] [[$point getLayer] getName]]
        }
    }
    set grid [$block getGCellGrid]
    set edges_x {}
    foreach x [$grid getGridX] {
        dict set edges_x $x 1
    }
    set edges_y {}
    foreach y [$grid getGridY] {
        dict set edges_y $y 1
    }
    proc off_access_points {iterm x y layer access} {
        foreach shape [$iterm getGeometries] {
            lassign $shape shape_layer rect
            if {[$shape_layer getName] ne $layer || $x < [$rect xMin] || $x > [$rect xMax]
                    || $y < [$rect yMin] || $y > [$rect yMax]} {
                continue
            }
            set mterm [$iterm getMTerm]
            set key [[$mterm getMaster] getName]/[$mterm getName]
            set transform [[$iterm getInst] getTransform]
            foreach point [expr {[dict exists $access $key] ? [dict get $access $key] : {}}] {
                lassign $point point_x point_y point_layer
                set location [odb::new_Point $point_x $point_y]
                $transform apply $location
                if {$point_layer eq $layer && [$location x] == $x && [$location y] == $y} {
                    return 0
                }
            }
            return 1
        }
        return 0
    }
    set decoder [odb::dbWireDecoder]
    set cut_ends {}
    foreach net [$block getNets] {
        if {[dict exists $nets [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            lassign [$decoder getPoint_ext] x y extension
            if {$extension != 0 || !([dict exists $edges_x $x] || [dict exists $edges_y $y])} {
                continue
            }
            set layer [[$decoder getLayer] getName]
            foreach iterm [$net getITerms] {
                if {[off_access_points $iterm $x $y $layer $access]} {
                    dict set cut_ends [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($x $y $layer)"
                    dict set nets [$net getName] $net
                    break
                }
            }
            if {[dict exists $cut_ends [$net getName]]} {
                break
            }
        }
    }
    puts "eco: [dict size $cut_ends] nets with a cut end on a pin away from its access points, routed again"
    dict for {name place} $cut_ends {
        puts "eco: cut end of $name on $place"
    }

    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set rerouted [dict size $nets]
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
    elapsed "repair"

    # Violations that the router keeps through eight iterations send their
    # nets' wires too, and the route is tried again. After three attempts
    # every wire is routed again. Each attempt runs in a session of its own
    # on the database saved here (flow/eco_route.tcl), so that it starts
    # from the wires as they were saved. A stop ends the stage. The record
    # gives each attempt's count after its first iteration.
    write_db $pnr_dir/${output}_repaired.odb
    file delete ${prefix}_route_nets.txt
    set extra {}
    set route_mode incremental
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set whole [expr {$attempt == 4}]
        if {$whole} {
            puts "eco: fallback, every signal and clock wire is routed again after three stops or rounds with violations"
            set route_mode whole
        }
        set handle [open ${prefix}_route_nets.txt w]
        puts -nonewline $handle [join $extra \n]
        close $handle
        if {[catch {exec env PNR_DIR=$pnr_dir ECO_ROUND=$round ECO_OUTPUT=$output ECO_ATTEMPT=$attempt ECO_WHOLE=$whole THREADS=$threads \
                openroad -no_init -threads $threads -exit flow/eco_route.tcl \
                > ${prefix}_route_$attempt.log 2>@1} message]} {
            error "eco: routing attempt $attempt failed ($message), see ${prefix}_route_$attempt.log"
        }
        # Net names keep their escapes, so the line is split, not read as a
        # Tcl list.
        set handle [open ${prefix}_route_status.txt]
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
        puts "eco: attempt $attempt kept violations after eight iterations, attempt [expr {$attempt + 1}] routes\
            [llength $nets] more nets again: [join [lrange $nets 0 4] { }]"
        lappend extra {*}$nets
        incr rerouted [llength $nets]
    }
    set routed_by_attempt 1
    elapsed "detailed route"
}

if {![info exists routed_by_attempt]} {
    write_db $pnr_dir/$output.odb
}
elapsed "eco"
set record [open ${prefix}_changes.txt w]
puts $record [format "eco: %d endpoints missed, %d pins over a limit, %d cells changed, %d nets routed again (%s), %d s" \
    $violations $electrical [llength $changed] $rerouted $route_mode [expr {[clock seconds] - $::start}]]
foreach line $attempts {
    puts $record "eco: router $line"
}
close $record
puts [exec cat ${prefix}_changes.txt]

# EXTRACTED TIMING

# A routing attempt extracts and times its own database.
if {[info exists routed_by_attempt]} {
    puts [exec cat ${prefix}_after_timing.txt]
    exit
}

# Extraction comes after the checkpoint because it drops the router's
# patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/$output.spef
foreach corner $::tce_corners {
    read_spef -corner $corner $pnr_dir/$output.spef
}
tce_timing_summary eco after ${prefix}_after_timing.txt
