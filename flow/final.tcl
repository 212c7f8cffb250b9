# Final stage
source $::env(BLOCK_CONFIG)
source $block_dir/cts.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

# Libraries at the slow and fast corners
suppress_message STA 1212
define_corners slow fast
foreach lib [concat [vt_libs SS] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat [vt_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
}

read_db $out/post_route.odb

# Views. They are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Parasitics. The kit has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}

# Timing: setup at the slow corner, hold at the fast one
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set timing $out/final_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -digits 1 >> $timing
report_design_area >> $timing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set figures [join [list \
    "setup_wns_slow [sta::format_time [sta::worst_slack_scene $slow max] 1]" \
    "setup_tns_slow [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]" \
    "hold_wns_fast [sta::format_time [sta::worst_slack_scene $fast min] 1]" \
    "hold_tns_fast [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1]"] \n]
set summary [open $out/final_summary.txt w]
puts $summary $figures
close $summary
puts $figures

# Setup at the ECO period
# The routed base is timed at the period that the ECO must close, and the
# failing endpoints and the cells on their worst paths are counted.
set ::env(CORE_PERIOD) $eco_period
read_sdc constraints/${design}_func.sdc
set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set endpoints 0
set cells {}
foreach path $paths {
    if {[sta::time_sta_ui [$path slack]] >= 0} {
        continue
    }
    incr endpoints
    foreach pin [[$path path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} {
            dict set cells [get_full_name $inst] 1
        }
    }
}
set eco [open $out/final_eco_period.txt w]
puts $eco "period $eco_period"
puts $eco "setup_wns_slow [sta::format_time [sta::worst_slack_scene $slow max] 1]"
puts $eco "setup_tns_slow [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]"
puts $eco "failing_endpoints $endpoints"
puts $eco "cells_on_failing_paths [dict size $cells]"
close $eco
puts [exec cat $out/final_eco_period.txt]
