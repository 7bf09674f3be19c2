create_clock -name clk_core -period 952 [get_ports clk_core]
create_clock -name clk_axi -period 1904 -waveform {0 952} [get_ports clk_axi]
set_propagated_clock [all_clocks]
