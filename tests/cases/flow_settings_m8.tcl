# Flow settings that route signals up to M8

source flow/settings.tcl
set signal_layers M2-M8
set max_signal_layer M8
