set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# One corner a session, because with several loaded the fast view takes
# the slow corner's clock-to-output and would hide hold misses at the top.
set_thread_count 8
suppress_message STA 1212

# LIBERTY
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
read_db $final_dir/tce.odb
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] 1
    }
}
foreach macro [dict keys $macros] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# PARASITICS AND CONSTRAINTS
# The views SDC is the function SDC without the driving cells of the clock
# ports, which write_timing_model would otherwise add to every arc.
read_spef $final_dir/tce.spef
set ::clock_tree_built 1
read_sdc $final_dir/views.sdc

# VIEWS
write_timing_model -library_name tce_$corner -cell_name tce $final_dir/tce_$corner.lib
puts "views: wrote $final_dir/tce_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $final_dir/tce.lef
    puts "views: wrote $final_dir/tce.lef"
}
