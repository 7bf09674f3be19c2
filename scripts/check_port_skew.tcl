source flow/common.tcl

set key own-port-skew
set limit_ps 30.0
set clocks {clk_core clk_axi}

proc miss {text} {
    puts "clock trees $text, miss $::key"
    exit 1
}

# DESIGN
# CHECK_DESIGN is a database with a built tree, or a netlist whose tree is in
# its cells. CHECK_SDC and CHECK_TOP serve a netlist that is not tce.
set design $::env(CHECK_DESIGN)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/tce_func.sdc"}]
if {[info exists ::env(CHECK_TOP)]} {
    set ::tce_top $::env(CHECK_TOP)
}
if {![file exists $design]} {
    miss "not measured, $design is missing (no clock tree has been built)"
}
tce_load_design $design

set ::clock_tree_built 1
read_sdc $sdc

# SINKS
set block [ord::get_db_block]
set sinks {}
foreach clock $clocks {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {[llength $pins] == 0} {
        miss "not measured, no register is clocked by $clock"
    }
    dict set sinks $clock $pins

    # A tree buffers every sink, so a register on the port's own net means
    # that none is built.
    set names {}
    foreach pin $pins {
        dict set names [get_full_name $pin] 1
    }
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $names $name]} {
            miss "not measured, $name is clocked straight from the $clock port, so no tree is built"
        }
    }
}

# PARASITICS
# A routed database is timed with extracted parasitics when CHECK_SPEF_SS and
# CHECK_SPEF_FF are given, a placed one with estimates, a netlist with none.
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set placed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF_SS)] && [info exists ::env(CHECK_SPEF_FF)]} {
    read_spef -corner SS $::env(CHECK_SPEF_SS)
    read_spef -corner FF $::env(CHECK_SPEF_FF)
    set parasitics "extracted"
} elseif {$placed} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    set parasitics "no wires"
}

# PORT REGISTERS
set port_registers {}
set inputs [get_ports -quiet {pi_* s_axi_*} -filter "direction == input"]
set outputs [get_ports -quiet {po_* s_axi_* irq} -filter "direction == output"]
if {[llength $inputs]} {
    foreach inst [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
        dict set port_registers [get_full_name $inst] 1
    }
}
if {[llength $outputs]} {
    foreach inst [get_fanin -to $outputs -flat -startpoints_only -only_cells] {
        dict set port_registers [get_full_name $inst] 1
    }
}

# ARRIVALS
# OpenSTA gives a pin's late arrival as the worst over the corners, which is
# the slow one, and its early arrival as the best, which is the fast one.
proc summary {pins property} {
    set values {}
    set port_values {}
    foreach pin $pins {
        set arrival [get_property $pin $property]
        lappend values $arrival
        if {[dict exists $::port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_values $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_mean [expr {[llength $port_values] ? [tcl::mathop::+ {*}$port_values] / [llength $port_values] : "none"}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] \
        $port_mean [llength $port_values]]
}

# REPORT
# Both trees are built to one insertion target, so that paths between the
# clocks need little repair. Their mean insertions must stay within 30 ps.
set figures {}
set over 0
foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set means {}
    set parts {}
    foreach clock $clocks {
        lassign [summary [dict get $sinks $clock] $property] mean low high count port_mean port_count
        if {$mean <= 0.0} {
            miss "not measured, $clock has no insertion delay at $corner"
        }
        lappend means $mean
        set port_text [expr {$port_count ? [format "port registers %.1f" $port_mean] : "no port register"}]
        lappend parts [format "%s %.1f ps (%.1f to %.1f, %d sinks, %s)" $clock $mean $low $high $count $port_text]
    }
    set difference [expr {abs([lindex $means 0] - [lindex $means 1])}]
    if {$difference > $limit_ps} {
        set over 1
    }
    lappend figures [format "%s %s, difference %.1f ps" $corner [join $parts ", "] $difference]
}

# CLOCK-PIN SLEW
# Given for the record only, since sign-off judges slew against Liberty's
# limits. The late slew is the slow corner's.
set slews {}
foreach clock $clocks {
    set values {}
    foreach pin [dict get $sinks $clock] {
        lappend values [get_property $pin slew_max_rise]
    }
    lappend slews [format "%s worst %.1f ps, mean %.1f ps" $clock [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts "clock pins, rising slew at SS: [join $slews {; }] ($parasitics)"

set line [format "%s in %s (%s), limit %.0f ps" [join $figures "; "] $design $parasitics $limit_ps]
if {$over} {
    miss $line
}
puts "clock trees $line"
