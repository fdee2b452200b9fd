source flow/ctc_slice.tcl
set signal_layers M2-M6
