set root [file normalize [file join [file dirname [info script]] ..]]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$root/build/final"}]
set corners {SS TT FF}

# ABSTRACT
read_lef $root/build/kit/asap7_tech_7m.lef
read_lef $views_dir/tce.lef

set master [[ord::get_db] findMaster tce]
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
    } else {
        incr signal_pins
    }
}
puts [format "read_views: master tce, class %s, %.3f x %.3f um, %d signal pins, supply pins %s" \
    [$master getType] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    $signal_pins [join $supply_pins {, }]]

# TRIAL TOP
# One instance with its clock, one pixel input and one pixel output wired
# to ports, so that the Liberty arcs have a path to report.
set netlist_file [file tempfile netlist_path read_views.v]
puts $netlist_file "module tce_trial (clk_core, pi_valid, po_valid);
  input clk_core, pi_valid;
  output po_valid;
  tce u_tce (.clk_core(clk_core), .pi_valid(pi_valid), .po_valid(po_valid));
endmodule"
close $netlist_file

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views_dir/tce_$corner.lib
}
read_verilog $netlist_path
file delete $netlist_path
link_design tce_trial

# PLACEMENT
# The die leaves 30 um around the block on every side.
set block [ord::get_db_block]
set margin 30000
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [$block findInst u_tce]
$inst setOrigin $margin $margin
$inst setPlacementStatus PLACED

set die [$block getDieArea]
set box [$inst getBBox]
puts [format "read_views: die (0, 0) to (%.3f, %.3f) um" [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
puts [format "read_views: instance %s, master %s, %s, %s at (%.3f, %.3f) to (%.3f, %.3f) um, %d pins" \
    [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] [llength [$inst getITerms]]]

# LIBERTY ARCS
set_load 5 [get_ports po_valid]
foreach corner $corners {
    set bits 0
    foreach port [get_lib_pins tce_$corner/tce/*] {
        if {![$port is_bus]} {
            incr bits
        }
    }
    puts [format "read_views: tce_%s.lib, library tce_%s, cell tce, area %.1f um2, %d pin bits" $corner $corner \
        [get_property [get_lib_cells tce_$corner/tce] area] $bits]
}
puts "read_views: arcs in ps at [join $corners {, }], each early:late, po_valid load 5 fF"
report_edges -from [get_pins u_tce/clk_core] -to [get_pins u_tce/po_valid]
report_edges -from [get_pins u_tce/clk_core] -to [get_pins u_tce/pi_valid]
