# Trial power grid on a finished layout, written as GRID_OUT/grid.odb for
# scripts/grid_drop.tcl. The layout's own grid is replaced by the one in
# GRID_SCRIPT (default flow/grid.tcl). Signal wires are removed first,
# because pdngen leaves out the vias that they would meet.

set out_dir $::env(GRID_OUT)
file mkdir $out_dir
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# NEW GRID

foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach net {VDD VSS} {
    set net_object [$block findNet $net]
    foreach swire [$net_object getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach port [$net_object getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
pdngen -reset
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source [expr {[info exists ::env(GRID_SCRIPT)] ? $::env(GRID_SCRIPT) : "flow/grid.tcl"}]
pdngen
write_db $out_dir/grid.odb

