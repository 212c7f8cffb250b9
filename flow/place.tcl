# Placement stage
source flow/load.tcl
source flow/scan.tcl
read_db $out/floorplan.odb
read_constraints

# scan_en stays free in the flow, so repair builds its tree and later hold
# repair sees the shift paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core 0 [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# Ties and port buffers. buffer_ports would skip scan_en under case analysis,
# which is why the case is lifted first.
repair_tie_fanout -separation 1.0 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 1.0 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]

# Global placement
global_placement -timing_driven -density $place_density

# Partial blockages only steer global placement, and the legalizer would
# treat them as hard, so they go before it
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Scan chains by placement: eight on core, one on hclk
set chains [list \
    [list core_clk [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_in\[ $bit \]}] \
                   [lmap bit {0 1 2 3 4 5 6 7} {string cat scan_out\[ $bit \]}]] \
    [list hclk {scan_in[8]} {scan_out[8]}]]
set band [expr {int(10.8 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set report [open $out/scan_chains.txt w]
foreach chain [stitch_scan_chains $chains {core_rst_n} $band] {
    puts $report [format "%-12s %-12s %-9s %6d" {*}$chain]
}
close $report
puts [exec cat $out/scan_chains.txt]
require_constrained

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
if {[catch {detailed_placement} message]} {
    write_db $out/place_failed.odb
    error $message
}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Timing at the slow corner
estimate_parasitics -placement
require_constrained
set timing $out/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 2 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_wns -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_design_area >> $timing
puts [exec tail -4 $timing]

write_db $out/place.odb
write_def $out/place.def
