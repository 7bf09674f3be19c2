source flow/common.tcl
source flow/scan.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set reports $pnr_dir/reports
file mkdir $reports

# Shift paths get hold repair in the same pass as the functional ones, so
# the scan enable is left free in the flow. Its setup is dropped here,
# because it changes only at the tester's 10 ns period, at which the
# shift mode of sign-off times it.
proc read_constraints {} {
    read_sdc constraints/tce_func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

tce_load_design $pnr_dir/3_place.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set flavour [lindex $::tce_flavours 0]

set start [clock seconds]
proc elapsed {step} {
    puts [format "cts: %s done at %d s" $step [expr {[clock seconds] - $::start}]]
}

# TREE SETTINGS
# A leaf driver takes at most 22 clock pins within 30 um (half the
# perimeter of their box), about 22 fF with their wire. A last-level trunk
# buffer takes at most 24 leaf drivers. Every tree cell starts at the
# smallest size and is sized up for slew further down.
set leaf_size 22
set leaf_span 30
set trunk_leaves 24
set gate_master ICGx2_ASAP7_75t_$flavour
set leaf_master BUFx2_ASAP7_75t_$flavour
set trunk_master BUFx4f_ASAP7_75t_$flavour

# GEOMETRY
proc center_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $items]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Splits items {payload x y} into parts of equal count, each cut across the
# longer side of the group's box, so that every part stays compact.
proc partition {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set low_parts [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $items]) * $low_parts / $parts))}]
    return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
        [partition [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Cuts a group into clusters of at most size items and at most span across
# (half the perimeter of their box), halving the longer side each time.
proc clusters_of {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $extent <= $span} {
        return [list $items]
    }
    set parts [expr {max(2, int(ceil(double([llength $items]) / $size)))}]
    set halves [partition $items [expr {$parts > 2 ? $parts : 2}]]
    set result {}
    foreach half $halves {
        lappend result {*}[clusters_of $half $size $span]
    }
    return $result
}

# A cluster of a few far registers would get a lightly loaded driver that
# clocks them well ahead of the rest. Each cluster of fewer than a quarter
# of leaf_size pins joins the nearest cluster of its group that has room.
proc merge_small {clusters size} {
    set small [expr {$size / 4}]
    while {1} {
        set counts [lmap cluster $clusters {llength $cluster}]
        set smallest [lsearch -exact $counts [tcl::mathfunc::min {*}$counts]]
        set count [lindex $counts $smallest]
        if {$count >= $small || [llength $clusters] < 2} {
            return $clusters
        }
        lassign [centroid [lindex $clusters $smallest]] x y
        set nearest -1
        set best 1e18
        set index 0
        foreach cluster $clusters {
            if {$index != $smallest && [llength $cluster] + $count <= $size + $small} {
                lassign [centroid $cluster] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
            incr index
        }
        if {$nearest < 0} {
            return $clusters
        }
        set merged [concat [lindex $clusters $nearest] [lindex $clusters $smallest]]
        set clusters [lreplace $clusters $nearest $nearest $merged]
        set clusters [lreplace $clusters $smallest $smallest]
    }
}

proc place_at {inst point} {
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set net_index 0
proc new_net {prefix} {
    incr ::net_index
    return [odb::dbNet_create [ord::get_db_block] ${prefix}_$::net_index]
}

# LEAF GROUPS
# Every clock pin belongs to a group: the registers on the port's own net,
# or the registers and macro behind one clock gate.
proc clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

set groups {}
set ungated {}
foreach port {clk_core clk_axi} {
    set root_net [[$block findBTerm $port] getNet]
    foreach iterm [clock_pins $root_net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            dict set groups [$inst getName] [list $port $inst [clock_pins [[$inst findITerm GCLK] getNet]]]
        } elseif {[string match SDFH* $master] || [[$inst getMaster] isBlock]} {
            dict lappend ungated $port $iterm
        } else {
            error "cts: $port drives [$inst getName] ($master), which is neither a register, a macro nor a clock gate"
        }
    }
}
dict for {port pins} $ungated {
    dict set groups $port [list $port "" $pins]
}

# LEAF DRIVERS
# A gated group is cut into clusters of at most leaf_size pins, and each
# cluster gets its own copy of the group's clock gate at its centre, with
# the enable and test enable of the original. The gate then stands next to
# its sinks, and every register sees one gate delay below the trunk. The
# ungated registers get a buffer at the centre of each of their clusters.
set leaf_drivers [dict create clk_core {} clk_axi {}]

# The two settings copies are clocked ahead of the other registers. The
# core copy loads 660 registers of clk_axi through bare copies, whose hold
# at FF pays the derate on both whole trees and 30 ps of uncertainty
# between the clocks. The solver copy loads from the core copy the same
# way, so it moves with it. Their leaves are collected here and get trunk
# buffers of their own further down.
set early_gates {u_core_config.u_settings_gate.u_icg u_solver.u_settings_gate.u_icg}
set early_leaves {}
set gates_added 0
dict for {name group} $groups {
    lassign $group port gate pins
    set root_net [[$block findBTerm $port] getNet]
    set items [lmap pin $pins {concat [list $pin] [center_of $pin]}]
    set index 0
    foreach cluster [merge_small [clusters_of $items $leaf_size [expr {$leaf_span * $dbu}]] $leaf_size] {
        set point [centroid $cluster]
        if {$gate ne ""} {
            set master [$db findMaster $gate_master]
            if {$index == 0} {
                set driver $gate
                $driver swapMaster $master
                set output [[$driver findITerm GCLK] getNet]
            } else {
                set driver [odb::dbInst_create $block $master "[$gate getName]_leaf$index"]
                foreach pin {ENA SE} {
                    [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$driver findITerm CLK] connect $root_net
                set output [new_net clkgate]
                [$driver findITerm GCLK] connect $output
                incr gates_added
            }
            set input [$driver findITerm CLK]
        } else {
            set driver [odb::dbInst_create $block [$db findMaster $leaf_master] "clkleaf_${port}_$index"]
            [$driver findITerm A] connect $root_net
            set output [new_net clkleaf]
            [$driver findITerm Y] connect $output
            set input [$driver findITerm A]
        }
        foreach item $cluster {
            set pin [lindex $item 0]
            if {[$pin getNet] ne $output} {
                $pin disconnect
                $pin connect $output
            }
        }
        place_at $driver $point
        if {[lsearch -exact $early_gates $name] >= 0} {
            lappend early_leaves $input
        }
        dict lappend leaf_drivers $port [concat [list $input] $point]
        incr index
    }
}
foreach port {clk_core clk_axi} {
    puts [format "cts: %s has %d leaf drivers" $port [llength [dict get $leaf_drivers $port]]]
}
puts "cts: $gates_added clock gates added beside their clusters"
elapsed "leaf drivers"

# TRUNK
# Each clock gets the same number of trunk levels, from the clock with the
# most leaf drivers, so that both trees reach their registers through the
# same cells. A root buffer at the north pin drives one buffer at the
# centre of the leaf drivers, and each level below splits its drivers into
# four parts of equal count and puts a buffer at the centre of each.
set core_drivers [llength [dict get $leaf_drivers clk_core]]
set levels [expr {max(1, int(ceil(log(double($core_drivers) / $trunk_leaves) / log(4.0))))}]
puts "cts: $levels trunk levels below the centre buffer"

proc trunk_level {net drivers level port} {
    if {$level == 0} {
        foreach driver $drivers {
            set input [lindex $driver 0]
            $input disconnect
            $input connect $net
        }
        return
    }
    foreach part [partition $drivers 4] {
        if {![llength $part]} {
            continue
        }
        set buffer [odb::dbInst_create [ord::get_db_block] [$::db findMaster $::trunk_master] \
            "clktrunk_${port}_[incr ::trunk_index]"]
        [$buffer findITerm A] connect $net
        set output [new_net clktrunk]
        [$buffer findITerm Y] connect $output
        place_at $buffer [centroid $part]
        trunk_level $output $part [expr {$level - 1}] $port
    }
}

set trunk_index 0
foreach port {clk_core clk_axi} {
    set root_net [[$block findBTerm $port] getNet]
    set drivers [dict get $leaf_drivers $port]
    lassign [[lindex [$root_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y

    set root [odb::dbInst_create $block [$db findMaster $trunk_master] "clkroot_$port"]
    [$root findITerm A] connect $root_net
    set centre_input [new_net clkroot]
    [$root findITerm Y] connect $centre_input
    place_at $root [list $pin_x [expr {$pin_y - 3 * $dbu}]]

    set centre [odb::dbInst_create $block [$db findMaster $trunk_master] "clkcentre_$port"]
    [$centre findITerm A] connect $centre_input
    set centre_output [new_net clkcentre]
    [$centre findITerm Y] connect $centre_output
    place_at $centre [centroid $drivers]

    trunk_level $centre_output $drivers $levels $port
}

# SRAM AND SETTINGS COPY CLOCKS
# An SRAM takes its clock from one trunk level higher than the registers,
# so that it is clocked about one buffer delay ahead of them. Its inputs
# then need less hold delay, and its read data leaves earlier.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        set clock_input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
        set trunk [[[$clock_input getNet] getFirstOutput] getInst]
        set upper [[$trunk findITerm A] getNet]
        $clock_input disconnect
        $clock_input connect $upper
    }
}

# The settings copy leaves get trunk buffers of their own, at most
# trunk_leaves each, on the centre buffer's net beside the first trunk
# level. Their registers are then clocked two trunk levels ahead of the
# others. Hung on the net one level up, as before, the copy leaves shared
# it with last-level buffers and spread over 21 ps at FF, and on the
# signoff_10 placement the crossings into them still took 286 hold cells
# at the tree stage and 493 after the route stage's repair. With buffers
# of their own they took 52 and 67, and all
# hold cells went from 500 to 417 and from 925 to 669. The pixel inputs
# took 104 cells more and the clk_core register paths 65 more, because
# the centre net's added load moved the pixel input branch 13 ps later at
# FF and the copies now launch earlier. Trunk buffers left without a load
# are removed.
set copy_groups {}
set emptied {}
foreach input $early_leaves {
    set last [[[$input getNet] getFirstOutput] getInst]
    set middle [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    set top [[[[$middle findITerm A] getNet] getFirstOutput] getInst]
    set branch [[$top findITerm A] getNet]
    dict lappend copy_groups [$branch getName] [concat [list $input] [center_of $input]]
    lappend emptied [$last getName] [$middle getName]
}
set copy_buffers {}
dict for {branch_name leaves} $copy_groups {
    set branch [$block findNet $branch_name]
    set parts [expr {int(ceil(double([llength $leaves]) / $trunk_leaves))}]
    foreach part [partition $leaves $parts] {
        set buffer [odb::dbInst_create $block [$db findMaster $trunk_master] "clktrunk_copy_[incr trunk_index]"]
        [$buffer findITerm A] connect $branch
        set output [new_net clktrunk]
        [$buffer findITerm Y] connect $output
        foreach item $part {
            set input [lindex $item 0]
            $input disconnect
            $input connect $output
        }
        place_at $buffer [centroid $part]
        lappend copy_buffers $buffer
    }
}
set removed 0
foreach name [concat [lmap {last middle} $emptied {set last}] [lmap {last middle} $emptied {set middle}]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
puts "cts: [llength $early_leaves] settings copy leaves on [llength $copy_buffers] trunk buffers of their own, $removed trunk buffers without load removed"

foreach net [$block getNets] {
    if {[regexp {^clk(leaf|gate|trunk|root|centre)_} [$net getName]]} {
        $net setSigType CLOCK
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
elapsed "trunk"

# DRIVE STRENGTHS
# Each leaf driver and trunk buffer is sized up, one step at a time, until
# the worst slew at the pins it drives is within the target at SS.
set leaf_slew 50.0
set trunk_slew 40.0
set size_steps [list \
    [lmap size {x2 x3 x4 x5 x6p67DC x8DC} {string cat ICG${size}_ASAP7_75t_$flavour}] \
    [lmap size {x2 x3 x4f x6f x8 x12f x16f x24} {string cat BUF${size}_ASAP7_75t_$flavour}]]

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# The parasitics of a net that a resize changed are estimated again only
# by the next estimate, so each round sizes every cell from one estimate.
proc next_size {inst} {
    set master [[$inst getMaster] getName]
    foreach steps $::size_steps {
        set at [lsearch -exact $steps $master]
        if {$at >= 0 && $at < [llength $steps] - 1} {
            return [lindex $steps [expr {$at + 1}]]
        }
    }
    return ""
}

set trunk_cells {}
set leaf_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^clk(trunk|root|centre)_} [$inst getName]]} {
        lappend trunk_cells $inst
    } elseif {[regexp {^clkleaf_} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_cells $inst
    }
}
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set resized {}
    foreach inst [concat $leaf_cells $trunk_cells] {
        set target [expr {[lsearch -exact $leaf_cells $inst] >= 0 ? $leaf_slew : $trunk_slew}]
        if {[worst_load_slew $inst] > $target} {
            set master [next_size $inst]
            if {$master ne ""} {
                lappend resized $inst $master
            }
        }
    }
    foreach {inst master} $resized {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    }
    puts "cts: sizing round $round, [expr {[llength $resized] / 2}] cells one size up"
    if {![llength $resized]} {
        break
    }
}
estimate_parasitics -placement
set sizes {}
foreach inst [concat $leaf_cells $trunk_cells] {
    dict incr sizes [[$inst getMaster] getName]
}
puts "cts: tree cells by size: $sizes"
elapsed "drive strengths"

# TRUNK BALANCE
# Equal counts do not give equal spans: a last-level part in the sparse
# south band carries more wire than one in the pixel band. Each last-level
# trunk buffer whose registers arrive more than 6 ps after their clock's
# mean is sized up, and one more than 6 ps ahead is sized down, while its
# slew stays within the trunk target.
proc previous_size {inst} {
    set master [[$inst getMaster] getName]
    foreach steps $::size_steps {
        set at [lsearch -exact $steps $master]
        if {$at > 0} {
            return [lindex $steps [expr {$at - 1}]]
        }
    }
    return ""
}

proc subtree_registers {inst} {
    set pins {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match SDFH* [[$load getMaster] getName]]} {
                lappend pins [get_pins [$load getName]/CLK]
            } elseif {![[$load getMaster] isBlock]} {
                lappend nets [[$load getFirstOutput] getNet]
            }
        }
    }
    return $pins
}

# The settings copy buffers are left out, since they are meant to run
# ahead of the other registers.
set last_level {}
foreach inst $trunk_cells {
    if {[lsearch -exact $copy_buffers $inst] >= 0} {
        continue
    }
    set leaves 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $leaf_cells [$iterm getInst]] >= 0} {
            set leaves 1
        }
    }
    if {$leaves} {
        lappend last_level $inst [subtree_registers $inst]
    }
}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach port {clk_core clk_axi} {
        set total 0.0
        set count 0
        foreach pin [all_registers -clock $port -edge_triggered -clock_pins] {
            if {[string match */CLK [get_full_name $pin]]} {
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
                incr count
            }
        }
        dict set means $port [expr {$total / $count}]
    }
    set changes {}
    foreach {inst pins} $last_level {
        if {![llength $pins]} {
            continue
        }
        set port [scan_clock_root [$inst findITerm A]]
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
        set offset [expr {$mean - [dict get $means $port]}]
        if {$offset > 6.0} {
            set master [next_size $inst]
        } elseif {$offset < -6.0 && [worst_load_slew $inst] < $trunk_slew - 5.0} {
            set master [previous_size $inst]
        } else {
            continue
        }
        if {$master ne ""} {
            lappend changes $inst $master
        }
    }
    foreach {inst master} $changes {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    }
    puts "cts: balance round $round, [expr {[llength $changes] / 2}] last-level trunk buffers resized"
    if {![llength $changes]} {
        break
    }
}
estimate_parasitics -placement
elapsed "trunk balance"

# TREE FIGURES
# Late arrival at every register and macro clock pin at SS, by clock and by
# leaf driver, and the worst slew at those pins.
proc tree_figures {label} {
    set block [ord::get_db_block]
    foreach port {clk_core clk_axi} {
        set arrivals {}
        set slew 0.0
        set leaf_means {}
        set register_arrivals {}
        foreach pin [all_registers -clock $port -edge_triggered -clock_pins] {
            lappend arrivals [get_property $pin arrival_max_rise]
            if {[string match */CLK [get_full_name $pin]]} {
                lappend register_arrivals [get_property $pin arrival_max_rise]
            }
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "cts: %s %s insertion at SS mean %.1f ps, %.1f to %.1f, %d pins, worst clock pin slew %.1f ps" \
            $label $port $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] $slew]
        puts [format "cts: %s %s registers %.1f to %.1f ps" $label $port \
            [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
    }
}


tree_figures "sized,"

source /opt/signoff/sdc.tcl

# INSERTION TARGET

# Both trees reach their registers at one mean arrival, so that paths
# between clk_core and clk_axi need little hold repair. The means are
# compared at FF, where hold is judged: clk_core carries more wire, whose
# delay does not scale with the corner, so two trees equal at SS differ at
# FF. The earlier tree gets BUFx24 buffers at its root, one at a time,
# until it is within 4 ps or has passed the other. The register file to
# settings copy paths from clk_axi to clk_core are 660 bare copies, so
# clk_axi is better a little late than a little early: 11 ps early at FF
# put 591 hold cells on them at the tree stage, 3 ps late 223.
#
# A BUFx24 moves a root by about 14 ps at FF but 24 ps at SS, so a last
# step can part the SS means by more than the 30 ps that the insertion
# target allows. A buffer that leaves the delayed clock more than 27 ps
# behind at SS is taken out again, because routing parted the means by
# another 1.4 ps in signoff_10. In a trial with the copy leaves one level
# further down, the gap stood at 4.3 ps after three buffers, and a fourth
# left clk_axi 10.3 ps late at FF with its SS mean at 306.4 ps, 41.9 ps
# behind clk_core.
proc clock_gap {} {
    return [expr {[mean_clock_arrival clk_core FF] - [mean_clock_arrival clk_axi FF]}]
}

proc behind_at_ss {port} {
    set other [expr {$port eq "clk_axi" ? "clk_core" : "clk_axi"}]
    return [expr {[mean_clock_arrival $port SS] - [mean_clock_arrival $other SS]}]
}

set gap [clock_gap]
puts [format "cts: clk_core reaches its registers %.1f ps after clk_axi at FF" $gap]
set early_port [expr {$gap < 0 ? "clk_core" : "clk_axi"}]
set root [$block findBTerm $early_port]
lassign [$root getFirstPinLocation] found root_x root_y
for {set added 0} {$added < 12 && abs($gap) > 4.0 && ($gap > 0) == ($early_port eq "clk_axi")} {incr added} {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_$flavour -net [[$root getNet] getName] \
        -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu - 3.0}]] \
        -buffer_name clkdelay_$early_port
    set buffer [[lindex [[$root getNet] getITerms] 0] getInst]
    estimate_parasitics -placement
    set last $gap
    set gap [clock_gap]
    set behind [behind_at_ss $early_port]
    puts [format "cts: %d buffers on %s, gap %.1f ps at FF, %.1f ps behind at SS" [expr {$added + 1}] \
        $early_port $gap $behind]
    if {($early_port eq "clk_axi") ? ($gap >= $last) : ($gap <= $last)} {
        error "cts: a root buffer on $early_port did not move it later"
    }
    if {$behind > 27.0} {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        set gap [clock_gap]
        puts [format "cts: last buffer on %s taken out, gap %.1f ps at FF" $early_port $gap]
        break
    }
}
elapsed "insertion target"

# SCAN ORDER
# The chains are stitched again on the leaf nets. Within each strip the
# leaves follow each other from the latest mean arrival at FF to the
# earliest, so that a link between two leaves never runs into a later
# clock, which is where scan links need hold delay.
set arrivals {}
foreach flop [scan_flops] {
    set pin [get_pins [$flop getName]/CLK]
    dict lappend arrivals [scan_leaf [$flop findITerm CLK]] [get_property $pin arrival_min_rise]
}
set rank {}
dict for {net values} $arrivals {
    dict set rank $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set early_leaf_nets [lmap input $early_leaves {[[[$input getInst] findITerm GCLK] getNet] getName}]
scan_restitch 8 scan_leaf $rank $early_leaf_nets
elapsed "scan chains"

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
tree_figures "after repair,"
report_power -scene SS > $reports/cts_power.txt
puts [exec grep -i "clock\\|total" $reports/cts_power.txt]

report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.txt
elapsed "reports"
