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

# PICTURE

# The supply nets are left out, because the M6 and M7 straps would hide
# the signal wiring.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $final_dir/tce.png
