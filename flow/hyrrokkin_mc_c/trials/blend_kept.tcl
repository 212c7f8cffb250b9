# Trial: the blend units mapped by ABC on their own
source [file join [file dirname [file normalize [info script]]] .. config.tcl]
set synth_kept_modules {mc_blend*}
