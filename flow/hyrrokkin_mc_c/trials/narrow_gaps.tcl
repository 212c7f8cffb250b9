# Trial: window gaps of 5.4 um, so the output FIFO gets a wider east region
source [file join [file dirname [file normalize [info script]]] .. config.tcl]
set channel_density 40
set window_gap 5.4
