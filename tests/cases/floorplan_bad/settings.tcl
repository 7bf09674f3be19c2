set ::tce_signal_layers M1-M9
set ::tce_clock_layers M4-M9
