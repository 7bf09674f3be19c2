source flow/scan.tcl

set database $::env(SCAN_DATABASE)
set folder $::env(SCAN_FOLDER)
set chain_count 8

proc fail {text} {
    puts "scan chains: $text"
    exit 1
}

if {![file exists $database]} {
    fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]

# REACH THROUGH BUFFERS

# Returns every scan input and scan output that a net reaches through
# buffers and inverters, each with the inverters on the way.
proc scan_reach {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inverters
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [string map {\\ ""} [$bterm getName]]]} {
                lappend found [list port $bterm $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverters]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set step [expr {[string match INV* $master] ? 1 : 0}]
                    lappend pending [list [$output getNet] [expr {$inverters + $step}]]
                }
            }
        }
    }
    return $found
}

# TRACE

# Each chain is followed from its scan_in port, one SI pin at a time, to the
# scan_out port of the same index. Every flop inverts, and so does every
# inverter on a link.
set visited [dict create]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[scan_port "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} {
        fail "scan_in\[$index\] has no net"
    }
    set flops {}
    set inverters 0
    set clocks {}
    while 1 {
        set targets [scan_reach $net]
        if {[llength $targets] == 0} {
            fail "chain $index stops after [llength $flops] flops"
        }
        if {[llength $targets] > 1} {
            set names [lmap target $targets {[[lindex $target 1] getName]}]
            fail "chain $index reaches [llength $targets] scan pins after [llength $flops] flops ([join $names {, }])"
        }
        lassign [lindex $targets 0] kind object link_inverters
        incr inverters $link_inverters
        if {$kind eq "port"} {
            set name [string map {\\ ""} [$object getName]]
            if {$name ne "scan_out\[$index\]"} {
                fail "chain $index ends at $name"
            }
            break
        }
        set name [$object getName]
        if {[dict exists $visited $name]} {
            fail "chain $index reaches $name a second time"
        }
        dict set visited $name $index
        lappend flops $object
        dict set clocks [scan_clock_root [$object findITerm CLK]] 1
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $index stops at $name, whose QN has no net"
        }
    }
    if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ni {clk_core clk_axi}} {
        fail "chain $index is clocked from [join [dict keys $clocks] {, }]"
    }
    lappend chains [list $index [dict keys $clocks] $flops [expr {[llength $flops] + $inverters}]]
}

set scan_flops [llength [scan_flops]]
if {[dict size $visited] != $scan_flops} {
    fail "the chains hold [dict size $visited] of $scan_flops scan flops"
}

set table [open $folder/chains.txt w]
foreach chain $chains {
    lassign $chain index clock flops inversions
    puts $table [format "%d %s %d %d" $index $clock [llength $flops] $inversions]
}
close $table

# FAULT FOR THE BAD CASE

# Each line of the file names a chain and a position in it. The SI pins of
# the two flops there trade nets after the trace, so the expected lengths
# stay those of the database.
if {[info exists ::env(SCAN_SWAP)]} {
    set links {}
    set source [open $::env(SCAN_SWAP)]
    while {[gets $source line] >= 0} {
        if {[llength $line] == 2} {
            lassign $line index position
            set flop [lindex [lindex $chains $index 2] $position]
            if {$flop eq ""} {
                fail "$::env(SCAN_SWAP) names no flop at chain $index position $position"
            }
            lappend links $flop
        }
    }
    close $source
    if {[llength $links] != 2} {
        fail "$::env(SCAN_SWAP) must name two links"
    }
    lassign $links first second
    set first_si [$first findITerm SI]
    set second_si [$second findITerm SI]
    set first_net [$first_si getNet]
    set second_net [$second_si getNet]
    $first_si disconnect
    $second_si disconnect
    $first_si connect $second_net
    $second_si connect $first_net
    puts "scan chains: SI of [$first getName] and [$second getName] swapped"
}

# NETLIST

# Tap, fill and decap cells have no signal pins and no simulation model.
set physical {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $masters $name] || $name in $physical} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $name
    } else {
        dict set masters $name 1
    }
}
write_verilog -remove_cells $physical $folder/tce.v

set list [open $folder/masters.txt w]
puts $list [join [lsort [dict keys $masters]] "\n"]
close $list

foreach chain $chains {
    lassign $chain index clock flops inversions
    puts [format "scan chains: chain %d %s %d flops %d inversions" $index $clock [llength $flops] $inversions]
}
