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
# write_timing_model gives the cell the sum of its cells' areas. The chip
# places the block by its outline, so the view's area is the die's.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [format "%.3f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set model $final_dir/tce_$corner.lib
write_timing_model -library_name tce_$corner -cell_name tce $model
set handle [open $model]
set text [read $handle]
close $handle
if {[regsub {(\n\s*area : )[0-9.]+} $text "\\1$die_area" text] != 1} {
    error "views: $model has no single cell area to set"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $model, area $die_area um2"

# The abstract blocks the whole outline on the metal layers. The writer
# also blocks the threshold-voltage implant layers, which are no routing
# layers and which the chip's outline rules cover, so those are dropped.
if {$corner eq "SS"} {
    set abstract $final_dir/tce.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set handle [open $abstract]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set kept {}
    set skip 0
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set skip [regexp {VT[NP]$} $layer]
            if {$skip} {
                incr dropped
                continue
            }
        } elseif {$skip && [regexp {^\s*RECT } $line]} {
            continue
        } else {
            set skip 0
        }
        lappend kept $line
    }
    set handle [open $abstract w]
    puts $handle [join $kept \n]
    close $handle
    puts "views: wrote $abstract, $dropped implant layers dropped from its obstructions"
}
