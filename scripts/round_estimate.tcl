# Timing round's repair on a routed database, stopped before the detailed route
source $::env(BLOCK_CONFIG)
source $block_dir/cts.tcl
set_thread_count 4

suppress_message STA 1212
define_corners slow fast
foreach lib [concat [vt_libs SS] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat [vt_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
}

# Routed database with its own extraction
read_db $::env(ESTIMATE_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ESTIMATE_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc

# Settings as in the post-route stage
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
remove_fillers
global_route -start_incremental

source $::env(ECO_EDITS)
report_tns -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -scenes slow
