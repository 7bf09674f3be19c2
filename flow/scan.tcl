# FLOP SWAP

# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both have only QN,
# and SDFH gives QN = !D while SE is low, so the function is unchanged.
proc scan_swap {scan_enable_port tie_name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
            lappend flops [list $inst $drive $flavour]
        }
    }
    if {[llength $flops] == 0} {
        error "scan_swap: no DFFHQN flops in the netlist"
    }

    # SI is tied low until the chains are stitched by location.
    set flavour [lindex $flops 0 2]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm L] connect $tie_net

    foreach flop $flops {
        lassign $flop inst drive flavour
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        [$scan_flop findITerm SI] connect $tie_net
    }
    puts [format "scan: %d flops swapped to SDFH, SE on %s" [llength $flops] $scan_enable_port]
    return [llength $flops]
}

# CLOCK DOMAIN

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The net on a flop's clock pin, which after the tree is its leaf net.
proc scan_leaf {iterm} {
    return [[$iterm getNet] getName]
}

# The clock gate nearest above a clock pin, or "" for a register on the
# ungated tree. Flops of one gate share most of their clock path, so a
# link between them needs little hold delay.
proc scan_branch {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Chains per clock: round(8 x clk_axi flops / all flops) for clk_axi, the
# rest for clk_core. Core chains come first in port order.
proc scan_plan {flops chain_count} {
    set domains [dict create clk_core {} clk_axi {}]
    foreach flop $flops {
        set root [scan_clock_root [$flop findITerm CLK]]
        if {![dict exists $domains $root]} {
            error "scan_plan: [$flop getName] is clocked from '$root'"
        }
        dict lappend domains $root $flop
    }
    set axi [llength [dict get $domains clk_axi]]
    set all [expr {$axi + [llength [dict get $domains clk_core]]}]
    set axi_chains [expr {round(double($chain_count) * $axi / $all)}]
    if {$axi > 0 && $axi_chains == 0} {
        set axi_chains 1
    }
    set core_chains [expr {$chain_count - $axi_chains}]
    return [list $domains $core_chains $axi_chains]
}

# STITCH BY LOCATION

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops into chain_count strips of equal length from west to east.
# Each strip runs south in its west half and back north in its east half,
# so both ends of every chain sit near the north edge and its scan pins.
# Within a strip the flops of one clock gate follow each other in that
# order, and the gates take their turns by their first flop. A link between
# two gates' branches shares little clock path, and such links took 96% of
# the hold buffers on the chains of an earlier layout.
proc scan_order_strips {flops chain_count {group scan_branch} {rank {}}} {
    set located {}
    foreach flop $flops {
        lassign [scan_center $flop] x y
        lappend located [list $flop $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $located $first $last]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $strip $half end]]
        set branches {}
        foreach entry [concat $down $up] {
            set flop [lindex $entry 0]
            dict lappend branches [$group [$flop findITerm CLK]] $flop
        }
        set names [dict keys $branches]
        if {[dict size $rank]} {
            set names [lsort -decreasing -command [list scan_compare_rank $rank] $names]
        }
        set order {}
        foreach name $names {
            lappend order {*}[dict get $branches $name]
        }
        lappend chains $order
    }
    return $chains
}

proc scan_compare_rank {rank first second} {
    set a [expr {[dict exists $rank $first] ? [dict get $rank $first] : 0.0}]
    set b [expr {[dict exists $rank $second] ? [dict get $rank $second] : 0.0}]
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# The first stage of a reset synchronizer samples an asynchronous port, so
# it must never drive a scan output. From placement on, a port buffer
# stands between the port and that stage.
proc scan_samples_async_port {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[string match rst_* [$bterm getName]]} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Bus ports are stored with escaped brackets, so they are found by their
# plain name.
proc scan_port {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string map {\\ ""} [$bterm getName]] eq $name} {
            return $bterm
        }
    }
    error "scan: no port $name"
}

proc scan_stitch {chain_count tie_name {group scan_branch}} {
    set block [ord::get_db_block]
    lassign [scan_plan [scan_flops] $chain_count] domains core_chains axi_chains
    set chains [concat \
        [scan_order_strips [dict get $domains clk_core] $core_chains $group] \
        [scan_order_strips [dict get $domains clk_axi] $axi_chains $group]]

    set index 0
    foreach chain $chains {
        if {[scan_samples_async_port [lindex $chain end]]} {
            set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
        }
        set previous [[scan_port "scan_in\[$index\]"] getNet]
        foreach flop $chain {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$flop findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                $qn connect $previous
            }
        }

        # The RTL ties the scan outputs low, so each port leaves its tie net.
        set out [scan_port "scan_out\[$index\]"]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts [format "scan: chain %d %s %d flops" $index \
            [expr {$index < $core_chains ? "clk_core" : "clk_axi"}] [llength $chain]]
        incr index
    }

    set tie_net [$block findNet $tie_name]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$block findInst $tie_name]
        odb::dbNet_destroy $tie_net
    }
}

# RESTITCH AFTER THE TREE

# The chains are stitched again once the tree has its leaf nets, so that
# flops on one leaf follow each other. The port buffers from placement
# stay: each chain starts after the scan_in buffer and ends at the input of
# the scan_out buffer. A buffer left without loads is removed.
proc scan_port_inner_net {name} {
    set net [[scan_port $name] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            return $net
        }
        set net [[$buffer findITerm Y] getNet]
    }
}

proc scan_output_buffer_input {name} {
    set net [[scan_port $name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan: $name is not driven by a port buffer"
    }
    return [[$driver getInst] findITerm A]
}

# A flop on one of the tail_avoid groups does not end a chain: the last
# flop of a chain drives a scan_out port, and sign-off holds a port's
# register to the clock's mean arrival, which the early settings-copy
# leaves miss by more than the port skew allows. The last other flop of the
# chain is moved to its end instead.
proc scan_restitch {chain_count group {rank {}} {tail_avoid {}}} {
    set block [ord::get_db_block]
    lassign [scan_plan [scan_flops] $chain_count] domains core_chains axi_chains
    set chains [concat \
        [scan_order_strips [dict get $domains clk_core] $core_chains $group $rank] \
        [scan_order_strips [dict get $domains clk_axi] $axi_chains $group $rank]]

    set index 0
    foreach chain $chains {
        if {[scan_samples_async_port [lindex $chain end]]} {
            set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
        }
        if {[lsearch -exact $tail_avoid [$group [[lindex $chain end] findITerm CLK]]] >= 0} {
            for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
                set flop [lindex $chain $position]
                if {[lsearch -exact $tail_avoid [$group [$flop findITerm CLK]]] < 0
                        && ![scan_samples_async_port $flop]} {
                    set chain [concat [lreplace $chain $position $position] [list $flop]]
                    puts "scan: chain $index ends on [$flop getName] instead of an early leaf"
                    break
                }
            }
        }
        set previous [scan_port_inner_net "scan_in\[$index\]"]
        foreach flop $chain {
            set si [$flop findITerm SI]
            if {[$si getNet] ne $previous} {
                $si disconnect
                $si connect $previous
            }
            set previous [[$flop findITerm QN] getNet]
        }
        set output_input [scan_output_buffer_input "scan_out\[$index\]"]
        $output_input disconnect
        $output_input connect $previous
        puts [format "scan: chain %d %s %d flops, stitched again by %s" $index \
            [expr {$index < $core_chains ? "clk_core" : "clk_axi"}] [llength $chain] $group]
        incr index
    }

    for {set removed -1} {$removed != 0} {} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
        if {$removed} {
            puts "scan: $removed buffers without loads removed"
        }
    }
}
