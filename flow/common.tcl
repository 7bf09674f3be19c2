# PATHS
set ::tce_root [file normalize [file join [file dirname [info script]] ..]]
set ::tce_build $::tce_root/build
set ::tce_kit $::tce_build/kit
set ::tce_top tce
set platform $::env(FLOW_HOME)/platforms/asap7

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# TECHNOLOGY AND CELLS
# Cell flavours in use; the first one gives flops, ties and clock buffers.
set ::tce_flavours {L R}
set flavour_name {L LVT R RVT SL SLVT}

set ::tce_macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_64x21}
set ::tce_lefs {}
foreach flavour $::tce_flavours {
    lappend ::tce_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::tce_macros {
    lappend ::tce_lefs $platform/lef/$macro.lef
}

# LIBERTY
# The kit's Liberty has output-pin timing groups that OpenSTA reports on every
# read; the platform silences the same message.
suppress_message STA 1212

# The kit cells are read first, so that ps and fF are the session units. The
# fakeram views are typical only and serve both corners.
set ::tce_corners {SS FF}
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
define_corners {*}$::tce_corners
foreach corner $::tce_corners {
    foreach flavour $::tce_flavours {
        set name [dict get $flavour_name $flavour]
        dict for {group release} $releases {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_$release
        }
    }
    foreach macro $::tce_macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# DONT USE
# The platform bars the xp and x1p sizes. Flops and latches without a scan
# twin are barred, and so are scan flops and clock gates, which only the RTL
# and the scan stage place.
set ::tce_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* DFFLQN*
}

# ROUTING LAYERS
set ::tce_signal_layers M2-M7
set ::tce_clock_layers M4-M7

# DESIGN
# Every stage starts here: a netlist is read with the seven-layer LEFs, a
# checkpoint carries its own. Wire RC and routing layers need the design.
proc tce_load_design {path} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        read_lef $::tce_kit/asap7_tech_7m.lef
        foreach lef $::tce_lefs {
            read_lef $lef
        }
        read_verilog $path
        link_design $::tce_top
    }

    foreach pattern $::tce_dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }

    source $::tce_kit/setRC.tcl

    # The platform's clock estimate is a mean over all layers (51 ohm/um).
    # The clock is routed from M4 up, so it is estimated on M5.
    set_wire_rc -clock -layer M5

    # Tracks exist from the floorplan on.
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::tce_signal_layers -clock $::tce_clock_layers
    }
}

# HOLD REPAIR
# The platform bars the kit's HB delay cells with the other xp sizes. Hold
# repair alone may use them, because one gives two to three times the delay
# of a BUFx2 of its area.
proc tce_repair_hold {args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold {*}$args
    set_dont_use $delay_cells
}

# TIMING SUMMARY
# Worst slack at each corner and the standard cells, for the stage logs
# and reports.
proc tce_timing_summary {prefix stage file} {
    set block [ord::get_db_block]
    set lines {}
    foreach corner $::tce_corners {
        lappend lines [format "%s %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $stage $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min]]
    }
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr cells
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    lappend lines [format "%s standard cells %d, %.1f um2 without taps and fillers" $stage $cells $area]
    set summary [open $file w]
    foreach line $lines {
        puts $summary $line
        puts "$prefix: $line"
    }
    close $summary
}
