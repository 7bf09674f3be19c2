source flow/common.tcl

set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set mode $::env(VIEW_MODE)

# The mode's SDC is read on this layout to find the register that each port
# budget counts from, so that the copy reads without the budget helper.
tce_load_design $final_dir/tce.odb
foreach corner $::tce_corners {
    read_spef -corner $corner $final_dir/tce.spef
}
set ::clock_tree_built 1
set constraints constraints/tce_$mode.sdc
read_sdc $constraints

# The copy keeps the committed text and its comments. Only the helper's
# source line and its calls are replaced by the reference pin each call
# returned and the mean arrival at each corner.
set source [open $constraints]
set lines [split [read -nonewline $source] \n]
close $source
set output [open $final_dir/tce_$mode.sdc w]
puts $output "# Propagated clocks: these constraints time the routed block."
puts $output "set ::clock_tree_built 1\n"
foreach line $lines {
    if {[regexp {^source /opt/signoff/sdc\.tcl} $line]} {
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        lassign [set ::$variable] clock_option clock_name pin_option pin
        set means {}
        foreach corner $::tce_corners {
            lappend means [format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner]
        }
        puts $output "# Budgets on $clock count from the mean clock arrival at its registers,\n#\
            [join $means { and }] on this layout, taken at the register nearest that mean."
        puts $output "set $variable \[list -clock $clock -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
        continue
    }
    if {[string match *mean_arrival* $line] || [string match */opt/* $line]} {
        error "mode_sdc: $constraints has a helper call that the copy can't resolve: $line"
    }
    puts $output $line
}
close $output
puts "mode_sdc: wrote $final_dir/tce_$mode.sdc"
