# Floorplan stage
source flow/load.tcl
source flow/scan.tcl
source flow/queries.tcl
read_physical
read_verilog $out/synth.v
link_design $design
read_constraints
require_constrained

# Scan flops come first, so the outline counts their area
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# Outline from the synthesized area, macros included
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
set row_pair 0.54
set site_width 0.054
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {$cell_area / $core_utilization}]
    set core_height [expr {$row_pair * round(sqrt($core_area / $core_aspect) / $row_pair)}]
    set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
}
puts [format "cells and macros %.0f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Macros and pins
source $block_dir/floorplan.tcl

# Taps, with rows cut back around the macros to keep them out
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $block_dir/pdn.tcl

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $out/floorplan.odb
