# Static drop of the grid in GRID_OUT/grid.odb, with each instance drawing
# the power that a sign-off run gave it (GRID_POWER, the ir/VDD.tcl of that
# run), fed at the bump lattice of flow/feed_points.tcl. It runs in a session of
# its own, because the drop came out wrong in the session that built the
# grid. GRID_MACRO_MW gives the macros of a master a fixed power in mW in
# place of the run's (MASTER=mW,...), to model a change in their activity.
source flow/feed_points.tcl

set out_dir $::env(GRID_OUT)
read_db $out_dir/grid.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# POWER OF THE EARLIER RUN

namespace eval ::so {}
set handle [open $::env(GRID_POWER)]
while {[gets $handle line] >= 0} {
    if {[regexp {^set ::so::(watts|ohms|volts) } $line]} {
        eval $line
    }
}
close $handle
if {![info exists ::so::watts] || ![info exists ::so::ohms]} {
    error "grid_drop: no watts or ohms in $::env(GRID_POWER)"
}
set macro_mw {}
if {[info exists ::env(GRID_MACRO_MW)]} {
    foreach item [split $::env(GRID_MACRO_MW) ,] {
        lassign [split $item =] master mw
        dict set macro_mw $master $mw
    }
}

# DROP

dict for {layer ohms} $::so::ohms {
    [$tech findLayer $layer] setResistance $ohms
}
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    } elseif {[dict exists $::so::watts $name]} {
        set watts [dict get $::so::watts $name]
    } else {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
}
set_pdnsim_net_voltage -net VDD -voltage $::so::volts
set_pdnsim_net_voltage -net VSS -voltage 0

set summary [open $out_dir/drop.txt w]
puts $summary [format "power %.2f mW" [expr {$total * 1e3}]]
foreach {net offset} {VDD 0.0 VSS 25.0} {
    set net_object [$block findNet $net]
    set half [expr {round(0.272 * $dbu)}]

    # The solver feeds a net over all of its pins, so the grid's own pins
    # become plain wires and the feed points become the pins.
    set wire [odb::dbSWire_create $net_object ROUTED]
    foreach port [$net_object getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net_object getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net_object ${net}_feed]
    }
    set pin [odb::dbBPin_create $port]
    foreach point [feed_points $net $offset] {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer M7] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
    set worst 0.0
    set where ""
    set csv [open $out_dir/$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $::so::volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $csv
    set line [format "%s worst drop %.1f mV (%.2f%%) at %s" $net [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $::so::volts}] $where]
    puts $line
    puts $summary $line
}
close $summary
