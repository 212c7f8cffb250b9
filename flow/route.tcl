# Routing stage
source $::env(BLOCK_CONFIG)
source $block_dir/cts.tcl
source flow/route_lock.tcl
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

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Global route
# M2 and M3 keep room for pin access, which shortens detailed routing. The
# upper layers only leave the router some slack.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $out/route_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    write_db $out/grt_failed.odb
    error "global route overflows, see $congestion: $message"
}

# Repair at global route
# Wire parasitics from the routes replace the placement estimate, so setup,
# hold and slew are repaired once more, and the moved cells are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
global_connect
write_guides $out/route.guide

# Timing at global route
estimate_parasitics -global_routing
set timing $out/grt_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -digits 1 > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $timing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set figures [join [list \
    "setup_wns_slow [sta::format_time [sta::worst_slack_scene $slow max] 1]" \
    "setup_tns_slow [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]" \
    "hold_wns_fast [sta::format_time [sta::worst_slack_scene $fast min] 1]"] \n]
set summary [open $out/grt_summary.txt w]
puts $summary $figures
close $summary
puts $figures
write_db $out/grt.odb

# Antennas. The kit has no antenna rules, so this is a check only.
check_antennas -report_file $out/route_antenna.rpt

# Detailed route
# The passes are bounded, so a run that does not converge stops with its
# violation report instead of running on.
set lock [take_route_lock]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $droute_passes -verbose 1
release_route_lock $lock
set violations 0
if {[file exists $out/route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $out/route_drc.rpt]]]
}
puts "router violations: $violations"

# Violations left by rule and layer
if {$violations > 0} {
    set counts [dict create]
    set rule ""
    foreach line [split [exec cat $out/route_drc.rpt] \n] {
        if {[regexp {violation type: (.*)} $line -> rule]} {
            set rule [string trim $rule]
        } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
            dict incr counts "$rule $layer"
            puts "violation $rule on $layer at $box"
        }
    }
    dict for {key count} $counts {
        puts "violations $key: $count"
    }
}
write_db $out/droute.odb

# Fill. Plain fillers only, since decap cells placed after routing can
# break spacing to the wires. The placer wants a filler of each threshold's
# implant beside cells of that threshold.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

write_db $out/route.odb
