# Trial: channel cells capped near 1.0's density
source [file join [file dirname [file normalize [info script]]] .. config.tcl]
set channel_density 40
