# Trial: the smallest outline that the macro row and pin runs allow
source [file join [file dirname [file normalize [info script]]] .. config.tcl]
set channel_density 40
set core_size {181.44 106.92}
set core_aspect 1.7
set utilization_range {58 70 78}
