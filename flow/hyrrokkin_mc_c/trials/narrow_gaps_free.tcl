# Trial: window gaps of 5.4 um with the placer free in the channels
source [file join [file dirname [file normalize [info script]]] .. config.tcl]
set window_gap 5.4
