# Trial: C's outline at a higher placement density, for shorter wires
source [file join [file dirname [file normalize [info script]]] .. config.tcl]
set place_density 0.80
