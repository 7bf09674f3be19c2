source flow/common.tcl

set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set mode $::env(VIEW_MODE)

# The mode's SDC is written out with its port budgets resolved against
# this layout's clock arrival, so that it reads without the budget helper.
tce_load_design $final_dir/tce.odb
foreach corner $::tce_corners {
    read_spef -corner $corner $final_dir/tce.spef
}
set ::clock_tree_built 1
read_sdc constraints/tce_$mode.sdc
write_sdc -no_timestamp $final_dir/tce_$mode.sdc
puts "mode_sdc: wrote $final_dir/tce_$mode.sdc"
