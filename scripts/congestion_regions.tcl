# Global-route usage by floorplan region and layer
# Run with: QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/congestion_regions.tcl
# The routing heatmap is filled only when the GUI is built, hence -gui.
if {[catch {
source flow/load.tcl
source flow/queries.tcl
set odb $::env(CONGESTION_ODB)
set report_dir $::env(CONGESTION_DIR)
file mkdir $report_dir
read_db $odb
read_constraints

# Route as the route stage does
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeFileBegin $report_dir/global_route.log
global_route -congestion_iterations 50 -verbose
utl::teeFileEnd
set layers {M2 M3 M4 M5 M6 M7}
gui::set_heatmap Routing Type Congestion
foreach layer [concat $layers All] {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $report_dir/usage_$layer.csv
}

# Regions from the macros
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $unit}]
set core_y0 [expr {[$core yMin] / $unit}]
set core_x1 [expr {[$core xMax] / $unit}]
set core_y1 [expr {[$core yMax] / $unit}]

proc box_of {inst} {
    global unit
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                 [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

# Gaps wider than 1 um between the columns of a group of macros
proc channels_between {insts} {
    set spans {}
    foreach inst $insts {
        lassign [box_of $inst] x0 y0 x1 y1
        lappend spans [list $x0 $x1 $y0 $y1]
    }
    set spans [lsort -real -index 0 $spans]
    set channels {}
    set right [lindex $spans 0 1]
    set bottom [lindex $spans 0 2]
    set top [lindex $spans 0 3]
    foreach span [lrange $spans 1 end] {
        lassign $span x0 x1 y0 y1
        if {$x0 - $right > 1.0} {
            lappend channels [list $right $x0]
        }
        set right [expr {max($right, $x1)}]
        set bottom [expr {min($bottom, $y0)}]
        set top [expr {max($top, $y1)}]
    }
    return [list $channels $bottom $top]
}

set regions {}
set macro_top $core_y0
set macro_x1 $core_x0
foreach reference {prev next} {
    set banks [window_banks $reference]
    lassign [channels_between $banks] channels bottom top
    set index 0
    foreach channel $channels {
        lassign $channel x0 x1
        lappend regions [list "$reference window channel $index" $x0 $bottom $x1 $top]
        incr index
    }
    foreach bank $banks {
        lassign [box_of $bank] x0 y0 x1 y1
        set macro_top [expr {max($macro_top, $y1)}]
        set macro_x1 [expr {max($macro_x1, $x1)}]
    }
}
set vectors [macros_of fakeram7_256x34 *]
lassign [channels_between $vectors] channels bottom top
foreach channel $channels {
    lassign $channel x0 x1
    lappend regions [list "vector channel" $x0 $bottom $x1 $top]
}
foreach inst $vectors {
    lassign [box_of $inst] x0 y0 x1 y1
    set macro_x1 [expr {max($macro_x1, $x1)}]
}

# Tap selects: the middle 80% of each window's tap-select registers
foreach reference {0 1} name {prev next} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match "g_reference\\\[$reference\\\].u_taps.*" [string map {\\ ""} [$inst getName]]]} {
            lassign [box_of $inst] x0 y0
            lappend xs $x0
            lappend ys $y0
        }
    }
    set count [llength $xs]
    if {$count < 100} {
        error "found only $count tap-select registers of the $name window"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int(0.1 * $count)}]
    set high [expr {int(0.9 * $count)}]
    lappend regions [list "$name tap select" [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Strips
set strip 10.8
lappend regions [list "strip above the macros" $core_x0 $macro_top $macro_x1 [expr {min($core_y1, $macro_top + $strip)}]]
lappend regions [list "north strip" $core_x0 [expr {$core_y1 - $strip}] $core_x1 $core_y1]
if {$core_x1 - $macro_x1 > $strip} {
    lappend regions [list "east of the macros" [expr {$macro_x1 + 2.0}] $core_y0 $core_x1 $macro_top]
}
lappend regions [list "whole core" $core_x0 $core_y0 $core_x1 $core_y1]

# Usage of each region: mean over its gcells, and the worst tile of about
# 5.4 um square. A single gcell holds only a few tracks, so its own figure
# is too coarse to compare. Gcells over a macro are left out.
set tile 5.4
proc read_usage {path} {
    set cells {}
    set handle [open $path]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] x0 y0 x1 y1 value
        if {[over_macro [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
            continue
        }
        lappend cells [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $value]
    }
    close $handle
    return $cells
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [box_of $inst]
    }
}
proc over_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Cell density of a region: standard cells over its area outside macros
set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    lappend cell_boxes [box_of $inst]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
proc density {box} {
    global cell_boxes macro_boxes
    lassign $box x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macro_boxes {
        set free [expr {$free - [overlap $box $macro]}]
    }
    set used 0.0
    foreach cell $cell_boxes {
        set used [expr {$used + [overlap $box $cell]}]
    }
    return [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
}

set table [open $report_dir/regions.txt w]
puts $table "Usage of each layer in % of its capacity: region mean / worst 5.4 um tile. Cells: standard-cell density in %."
puts $table [format "%-26s %-25s %-6s %s" region "box (um)" cells [join [lmap layer $layers {format "%-9s" "$layer"}] " "]]
set usage [dict create]
foreach layer $layers {
    dict set usage $layer [read_usage $report_dir/usage_$layer.csv]
}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set row [format "%-26s %-25s %-6.0f" $name [format "%.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1] [density [list $x0 $y0 $x1 $y1]]]
    foreach layer $layers {
        set sum 0.0
        set count 0
        set tiles [dict create]
        foreach cell [dict get $usage $layer] {
            lassign $cell x y value
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set sum [expr {$sum + $value}]
                incr count
                set key [expr {int(($x - $x0) / $tile)}],[expr {int(($y - $y0) / $tile)}]
                dict lappend tiles $key $value
            }
        }
        if {$count == 0} {
            error "region $name has no gcells"
        }
        set worst 0.0
        dict for {key values} $tiles {
            set worst [expr {max($worst, [tcl::mathop::+ {*}$values] / [llength $values])}]
        }
        append row " " [format "%-9s" [format "%.0f/%.0f" [expr {$sum / $count}] $worst]]
    }
    puts $table $row
}
close $table
set route_log [open $report_dir/global_route.log]
set totals [regexp -all -inline -line {^Total\s.*$} [read $route_log]]
close $route_log
if {[llength $totals] == 0} {
    error "no congestion report in $report_dir/global_route.log"
}
set table [open $report_dir/regions.txt a]
puts $table "Global route: [lindex $totals end]"
close $table
puts [exec cat $report_dir/regions.txt]
} message]} {
    puts "congestion_regions: $message"
    exit 1
}
exit 0
