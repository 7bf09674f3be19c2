# USEFUL SKEW FOR THE LAST SETUP ENDPOINTS
# Where setup repair leaves an endpoint short, its register's clock pin gets
# one buffer, so that the register captures later by the buffer's delay.
# In signoff_03 the last endpoint (-0.15 ps) was a squarer of 28 levels
# whose launch register was clocked about 45 ps after its capture register,
# and which setup repair could not shorten any further.
#
# A register takes the buffer only where its own slack can pay for it:
# every path that it launches keeps the setup target at SS, and every path
# that it captures keeps the hold margin at FF, after the buffer's delay.
# Hold repair runs after this step. Each register is timed again after its
# buffer goes in, and the buffer is taken out again where the endpoint
# gained nothing or either figure is missed. On the signoff_04 route
# database a hold margin of 20 ps left two squarer registers without a
# buffer at 27.4 and 25.7 ps of hold, where one costs about 12 ps at FF.

proc tce_skew_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [expr {[get_property [lindex $paths 0] slack]}]
}

# Worst setup slack at SS into the register, worst setup slack at SS of the
# paths it launches, and worst hold slack at FF into the register, in ps.
proc tce_skew_register_slacks {name} {
    set register [get_cells $name]
    set clock_pin [get_pins $name/CLK]
    set data_pins [get_pins -of_objects $register -filter "direction == input"]
    set data_pins [lsearch -all -inline -not -exact $data_pins $clock_pin]
    set into [tce_skew_slack -path_delay max -scenes SS -to $data_pins]
    set from [tce_skew_slack -path_delay max -scenes SS -from $clock_pin]
    set hold [tce_skew_slack -path_delay min -scenes FF -to $data_pins]
    return [list $into $from $hold]
}

# The buffer's delay at the corner whose arrivals are the latest (SS).
proc tce_skew_buffer_delay {buffer} {
    set output [get_property [get_pins $buffer/Y] arrival_max_rise]
    set input [get_property [get_pins $buffer/A] arrival_max_rise]
    return [expr {$output - $input}]
}

# Returns the names of the buffers that stay. Target and margin in ps.
proc tce_useful_skew {buffer_cell target hold_margin} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path endpoint]
        set instance [get_cells -of_objects $pin]
        if {[llength $instance] != 1 || [llength [get_pins -quiet [get_full_name $instance]/CLK]] != 1} {
            puts "useful skew: [get_full_name $pin] is no register input, left"
            continue
        }
        dict set endpoints [get_full_name $instance] [get_property $path slack]
    }
    set kept {}
    dict for {name slack} $endpoints {
        lassign [tce_skew_register_slacks $name] into from hold
        # A BUFx2 on one clock pin gives 15 to 27 ps at SS and about 12 ps
        # at FF, so a register without that much room is left as it is.
        if {$from < $target + 15.0 || $hold < $hold_margin + 12.0} {
            puts [format "useful skew: %s left, setup %.1f ps, launched %.1f ps, hold %.1f ps" \
                $name $into $from $hold]
            continue
        }
        set before [dict create into $into from $from hold $hold]
        set clock_iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
        set clock_net [$clock_iterm getNet]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/CLK] -buffer_name skewbuf
        set buffer [get_full_name [get_cells -of_objects \
            [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == output"]]]
        if {$buffer eq ""} {
            error "useful skew: no buffer found at $name/CLK"
        }
        set delay [tce_skew_buffer_delay $buffer]
        lassign [tce_skew_register_slacks $name] into from hold
        if {$into <= [dict get $before into] || $from < $target || $hold < $hold_margin} {
            # Undone by hand: the clock pin goes back to its net, and the
            # buffer and its output net are deleted.
            set buffer_inst [sta::sta_to_db_inst [get_cells $buffer]]
            set buffer_net [$clock_iterm getNet]
            $clock_iterm disconnect
            $clock_iterm connect $clock_net
            odb::dbInst_destroy $buffer_inst
            odb::dbNet_destroy $buffer_net
            puts [format "useful skew: %s buffer taken out, setup %.1f ps, launched %.1f ps, hold %.1f ps" \
                $name $into $from $hold]
            continue
        }
        puts [format "useful skew: %s clocked %.1f ps later by %s; setup %.1f to %.1f ps, launched %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $name $delay $buffer [dict get $before into] $into [dict get $before from] $from \
            [dict get $before hold] $hold]
        lappend kept $buffer
    }
    return $kept
}
