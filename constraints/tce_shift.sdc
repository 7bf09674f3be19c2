# CLOCKS
# Both clocks shift at 100 MHz, edges together.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The chip delivers the two clocks with up to 20 ps of skew between our ports,
# so paths between them carry that on top of the uncertainty of each clock.
set_clock_uncertainty -setup 50 -from clk_core -to clk_axi
set_clock_uncertainty -setup 50 -from clk_axi -to clk_core
set_clock_uncertainty -hold 30 -from clk_core -to clk_axi
set_clock_uncertainty -hold 30 -from clk_axi -to clk_core

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en is not held here. It is timed as a data input from the tester's
# edge to every SE pin and clock-gate test enable, because the tester
# lowers it one shift period before the capture edge. Shift and capture
# paths are therefore both timed at the tester's period.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so their delays carry 10% and their
# setup checks 10% more.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_64x21} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set clock_ports [get_ports {clk_core clk_axi}]
set reset_ports [get_ports {rst_core_n rst_axi_n}]
set data_inputs [get_ports -filter "direction == input" {pi_* s_axi_* scan_en scan_in*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# In shift mode the tester's clock is slow, so every data port gets
# 3,000 ps of the 10,000 ps period each way, with 0 ps of hold, counted
# from the mean clock arrival at the block's port registers.

# Pixel and scan ports
# Chain 7 runs on clk_axi, so its scan ports count from that clock.
set core_inputs [get_ports {pi_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {po_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI ports
set axi_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[7]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq scan_out[7]}]
set_input_delay {*}$axi_outside -max 3000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# RESETS
# rst_core_n is asynchronous to both clocks and feeds only the first flop of
# its two-flop synchronizer. Its path is bounded to the port budget plus
# 952 ps, the functional core period, which is tighter than the 10,000 ps
# shift period (3000 + 952 ps). Its hold check is dropped because the
# synchronizer resolves any arrival.
set_input_delay {*}$core_outside -max 3000 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_max_delay 3952 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_axi_n is asynchronous in the same way and feeds only its own
# synchronizer on clk_axi. The same bound applies, for the same reason.
set_input_delay {*}$axi_outside -max 3000 [get_ports rst_axi_n]
set_input_delay {*}$axi_outside -min 0 [get_ports rst_axi_n]
set_max_delay 3952 -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]
