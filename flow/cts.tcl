source flow/common.tcl
source flow/scan.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set reports $pnr_dir/reports
file mkdir $reports

# Shift paths get hold repair in the same pass as the functional ones, so
# the scan enable is left free in the flow. Its setup is dropped, because
# it switches only in shift mode, whose 10 ns period sign-off judges.
proc read_constraints {} {
    read_sdc constraints/tce_func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

tce_load_design $pnr_dir/3_place.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flavour [lindex $::tce_flavours 0]

set start [clock seconds]
proc elapsed {step} {
    puts [format "cts: %s done at %d s" $step [expr {[clock seconds] - $::start}]]
}

# MACRO CLOCK PINS

# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers and costs hold buffers at every
# input. Each SRAM's clock gate, or the macro pin where no gate drives it,
# is taken off the clock and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set hang $iterm
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set hang [[$driver getInst] findITerm CLK]
        }
        lappend macro_clocks $iterm $hang
        $hang disconnect
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clocks taken off the tree"

# CLOCK TREES

set tree_buffers [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_$flavour}]
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf BUFx24_ASAP7_75t_$flavour \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
elapsed "clock tree"

# SRAMS ON THE REGISTER TREE

# A leaf net of a clock feeds register clock pins straight from a tree
# buffer, with no clock gate on the way.
proc leaf_buffers {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[string match SDFH* $master]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    dict set found [$driver getInst] 1
                }
            }
        }
    }
    return [dict keys $found]
}

# Each macro gets a BUFx12 at its clock pin (25 fF, as much as a leaf
# cluster) and a BUFx8 that feeds it, or its clock gate, from the branch of
# the nearest leaf buffer.
set leaves [leaf_buffers clk_core]
set macro_buffers {}
set macro_branch {}
foreach {iterm hang} $macro_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $hang connect [[$nearest findITerm A] getNet]
    set macro [[$iterm getInst] getName]
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]

    # An ICGx1 cannot drive a long wire to the macro pin within the slew
    # limit, so the gate moves beside the pin and its buffer.
    if {$hang ne $iterm} {
        [$hang getInst] setLocation $pin_x $pin_y
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$flavour \
        -load_pins [get_pins $macro/[[$iterm getMTerm] getName]] -location $location -buffer_name clkmacro
    if {$hang eq $iterm} {
        set fed [[[$iterm getNet] getFirstOutput] getInst]
        set fed_pin [$fed findITerm A]
    } else {
        set fed [$hang getInst]
        set fed_pin $hang
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_$flavour \
        -load_pins [get_pins [$fed getName]/[[$fed_pin getMTerm] getName]] -location $location -buffer_name clkfeed
    set buffer [[[$fed_pin getNet] getFirstOutput] getInst]
    lappend macro_buffers $buffer $iterm
    dict set macro_branch $buffer [[$nearest findITerm A] getNet]
    puts [format "cts: %s on the branch of %s, %.1f um away" $macro [$nearest getName] [expr {$best / double($dbu)}]]
}

# GATED BRANCHES

# The tree builder balances the clock gates against the ungated registers
# by its own delay model, which left the large gated branches 30 to 50 ps
# ahead of the ungated registers at SS. Measured against the mean of all
# registers, as in signoff_04, most of them stayed within the 12 ps
# allowed, and the routed release still clocked the squarer registers
# about 40 ps before the pixel input registers that feed them. A branch
# more than 8 ps ahead of its clock's ungated registers now gets buffers
# of about 16 ps each in front of its gate. At the tree stage of the
# release placement this cut the hold cells from 1,438 to 935 and lifted
# setup at SS from -28.0 to -2.1 ps. Gates can only be delayed, so a
# branch behind the ungated registers is left as it is.
proc branch_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[string match SDFH* $master]} {
                lappend pins [$inst getName]/CLK
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach port {clk_core clk_axi} {
    set branches [dict create ungated [branch_registers [[$block findBTerm $port] getNet]]]
    foreach gate $gates {
        if {[scan_clock_root [$gate findITerm CLK]] eq $port} {
            dict set branches $gate [branch_registers [[$gate findITerm GCLK] getNet]]
        }
    }
    set ungated_mean [mean_arrival [dict get $branches ungated]]
    dict for {gate pins} $branches {
        if {$gate eq "ungated" || [llength $pins] == 0} {
            continue
        }
        set lag [expr {$ungated_mean - [mean_arrival $pins]}]
        if {$lag < 8.0} {
            continue
        }
        set count [expr {int(round($lag / 16.0))}]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_$flavour -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbranch
        }
        puts [format "cts: %s branch %.1f ps ahead of the ungated %s registers, %d buffers" [$gate getName] $lag $port $count]
    }
}
estimate_parasitics -placement
elapsed "gated branches"

source /opt/signoff/sdc.tcl

# A macro clocked after its registers needs that much more hold delay on
# every input. Each feed buffer is tried one to seven levels up its
# branch and kept where the macro is clocked nearest to 20 ps ahead of the
# registers' mean arrival at SS.
proc branch_net {net levels} {
    for {set level 1} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The feed buffer stands beside the driver of its input net, so that the
# long wire to the macro hangs on it and not on the register tree, which
# that wire slowed by 32 ps. The buffer at the pin keeps the slew there
# within 60 ps at TT, which one buffer at the driver missed (238 ps).
proc hang_macros {levels} {
    foreach {buffer iterm} $::macro_buffers {
        set input [$buffer findITerm A]
        set net [branch_net [dict get $::macro_branch $buffer] [dict get $levels $buffer]]
        $input disconnect
        $input connect $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
        } else {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        }
        $buffer setLocation $x $y
    }
    estimate_parasitics -placement
}

proc macro_lead {iterm register_mean} {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [expr {$register_mean - [get_property [get_pins $pin] arrival_max_rise]}]
}

set choice {}
set best_lead {}
foreach levels {1 2 3 4 5 6 7} {
    set trial {}
    foreach {buffer iterm} $macro_buffers {
        dict set trial $buffer $levels
    }
    hang_macros $trial
    set register_mean [mean_clock_arrival clk_core SS]
    foreach {buffer iterm} $macro_buffers {
        set lead [macro_lead $iterm $register_mean]
        if {![dict exists $choice $buffer] || abs($lead - 20.0) < abs([dict get $best_lead $buffer] - 20.0)} {
            dict set choice $buffer $levels
            dict set best_lead $buffer $lead
        }
    }
}
hang_macros $choice

set register_mean [mean_clock_arrival clk_core SS]
foreach {buffer iterm} $macro_buffers {
    puts [format "cts: %s %d levels up its branch, %.1f ps ahead of the registers" \
        [[$iterm getInst] getName] [dict get $choice $buffer] [macro_lead $iterm $register_mean]]
}
foreach {iterm hang} $macro_clocks {
    if {$hang ne $iterm} {
        report_checks -path_delay max -scenes SS -to [get_pins [[$hang getInst] getName]/ENA] -format end
    }
}
elapsed "macro clocks"

# INSERTION TARGET

# Both trees reach their registers at one mean arrival, so that paths
# between clk_core and clk_axi need no skew repair. The earlier tree gets
# buffers at its root, one at a time, because the first one also sharpens
# the edge at the port and can make the tree faster.
proc clock_gap {} {
    return [expr {[mean_clock_arrival clk_core SS] - [mean_clock_arrival clk_axi SS]}]
}

set gap [clock_gap]
puts [format "cts: clk_core reaches its registers %.1f ps after clk_axi at SS" $gap]
set early_port [expr {$gap < 0 ? "clk_core" : "clk_axi"}]
set root [$block findBTerm $early_port]
lassign [$root getFirstPinLocation] found root_x root_y
for {set added 0} {$added < 12 && abs($gap) > 10.0} {incr added} {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_$flavour -net [[$root getNet] getName] \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu - 3.0}]] \
        -buffer_name clkdelay_$early_port
    estimate_parasitics -placement
    set last $gap
    set gap [clock_gap]
    puts [format "cts: %d buffers on %s, gap %.1f ps" [expr {$added + 1}] $early_port $gap]
    if {abs($gap) > abs($last) && $added > 0} {
        error "cts: root buffers on $early_port widen the gap"
    }
}
elapsed "insertion target"

# TIMING REPAIR

# Port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
elapsed "design repair"

# Setup is repaired first, then hold over both corners. A scan link that
# crosses from one clock gate's branch to another's needs up to 50 ps of
# hold delay at FF, because the two flops share little clock path, and a
# margin of 15 ps once put a buffer on every link (9,499 buffers). A margin
# of 5 ps covers the step from placement parasitics to extracted ones on
# such short wires.
repair_timing -setup -setup_margin 0 -max_buffer_percent 30
tce_repair_hold -hold_margin 5 -max_buffer_percent 30
elapsed "timing repair"

detailed_placement
optimize_mirroring
check_placement -verbose
elapsed "legalization"

write_db $pnr_dir/4_cts.odb

# REPORTS

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_cts -out_file $reports/cts_tree.txt

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}

set summary [open $reports/cts_timing.txt w]
foreach corner $::tce_corners {
    puts $summary [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min]]
}
foreach clock {clk_core clk_axi} {
    foreach corner $::tce_corners {
        puts $summary [format "%s mean register arrival at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $summary [format "worst clock pin slew at SS %.1f ps" $worst_slew]
puts $summary [format "standard cells %d, %.1f um2 without taps" $cells $cell_area]
close $summary
puts [exec cat $reports/cts_timing.txt]

report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.txt
elapsed "reports"
