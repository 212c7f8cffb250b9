# Post-route repair: hold and setup on extracted parasitics, then an
# incremental route of the nets that the repair touched
source $::env(BLOCK_CONFIG)
source $block_dir/cts.tcl
set out $::env(BUILD_DIR)
set_thread_count $flow_threads

# Libraries at the slow and fast corners
suppress_message STA 1212
define_corners slow fast
foreach lib [concat [vt_libs SS] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat [vt_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
}

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/repair_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/repair_before.spef
}
proc slack_line {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [format "setup %s ps, hold %s ps" \
        [sta::format_time [sta::worst_slack_scene $slow max] 1] \
        [sta::format_time [sta::worst_slack_scene $fast min] 1]]
}
set summary [open $out/repair_summary.txt w]
puts $summary "before: [slack_line]"

# Cells as routed
set block [ord::get_db_block]
remove_fillers
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $summary "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $out/repair_congestion.rpt

detailed_route -output_drc $out/repair_drc.rpt -verbose 1
set violations 0
if {[file exists $out/repair_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $out/repair_drc.rpt]]]
}
puts $summary "router violations: $violations"

# Fill
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement
write_db $out/repair.odb

# Slack after the repair, on fresh parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/repair_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/repair_after.spef
}
puts $summary "after: [slack_line]"
close $summary
puts [exec cat $out/repair_summary.txt]
