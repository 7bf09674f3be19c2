source flow/common.tcl

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
file mkdir $final_dir

tce_load_design $pnr_dir/6_eco.odb

# DATABASE, DEF AND NETLIST

write_db $final_dir/tce.odb
write_def $final_dir/tce.def

# Fillers and taps carry no signal, so the netlist leaves them out.
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $final_dir/tce.v

# GDS

# The seven-layer .lyt names its LEFs by absolute path and carries the
# platform's layer map. Cells stay instances of the kit's GDS cells. The
# fakerams have no layout, so they stay empty cells, as their abstracts.
set cell_gds [lmap flavour $::tce_flavours {string cat $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=$::tce_top \
    -rd in_def=$final_dir/tce.def \
    -rd in_files=[join $cell_gds] \
    -rd seal_file= \
    -rd out_file=$final_dir/tce.gds \
    -rd tech_file=$::tce_kit/asap7_7m.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: streamed $final_dir/tce.gds"

# PARASITICS

# Extraction comes after the database and DEF are written, because it drops
# the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/tce.spef

# Sign-off reads one SPEF at each of SS, TT and FF. The kit has one set of
# extraction rules, so the three are one extraction under the corner names
# that the chip's timing expects.
foreach corner {SS TT FF} {
    file copy -force $final_dir/tce.spef $final_dir/tce_$corner.spef
}

# The timing views take the function SDC without the clock ports' driving
# cells, which write_timing_model would add to every arc.
set source [open constraints/tce_func.sdc]
set views [open $final_dir/views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match {set_driving_cell * $clock_ports} $line]} {
        puts $views $line
    }
}
close $source
close $views

# PICTURE

# The supply nets are left out, because the M6 and M7 straps would hide
# the signal wiring.
set ::env(QT_QPA_PLATFORM) offscreen
set no_supply [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 700 {*}$no_supply $final_dir/tce.png

# DENSITY AND CONGESTION MAPS
# The wires are hidden so that the maps show through.
set maps_only [list {*}$no_supply -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
save_image -width 500 {*}$maps_only -display_option {{Heat Maps/Placement Density} true} $final_dir/density.png
save_image -width 500 {*}$maps_only -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $final_dir/congestion.png
