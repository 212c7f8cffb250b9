# Router DRC by rule, layer and place
proc from_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "drt_check: $name is not set"
    }
    return $default
}
source [from_env BLOCK_CONFIG flow/hyrrokkin_mc/config.tcl]
set database [from_env DRC_ODB]
set markers_file [from_env DRC_MARKERS]
set summary_file [from_env DRC_SUMMARY]
set examples [from_env DRC_EXAMPLES 3]

read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set_routing_layers -signal $signal_layers -clock $clock_layers

# One check over the whole die. It takes 32 GB on this block, more than a
# detailed route, so it must not run beside one. A check in tiles is no
# substitute, because -box loses markers within a few um of the box edge
# (545 of 625 on the base's route stage in eight tiles).
file delete $markers_file
source flow/route_lock.tcl
set lock [take_route_lock]
drt::check_drc -output_file $markers_file
release_route_lock $lock
if {![file exists $markers_file]} {
    error "drt_check: check_drc wrote no $markers_file"
}

# Markers: rule, layer, box in um and sources
set markers {}
set rule ""
set sources {}
set stream [open $markers_file]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^violation type: (.+)$} $line -> rule]} {
        set sources {}
    } elseif {[regexp {^srcs: ?(.*)$} $line -> text]} {
        set sources $text
    } elseif {[regexp {^bbox = \( *(\S+), *(\S+) *\) - \( *(\S+), *(\S+) *\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
        if {$rule eq ""} {
            error "drt_check: box without a rule in $markers_file: '$line'"
        }
        lappend markers [list $rule $layer [list $x1 $y1 $x2 $y2] $sources]
        set rule ""
    } elseif {![regexp {^congestion information:} $line]} {
        error "drt_check: line not understood in $markers_file: '$line'"
    }
}
close $stream

# Places
set die_box [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
    [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [expr {[$box xMin] / double($unit) - $macro_halo}] \
            [expr {[$box yMin] / double($unit) - $macro_halo}] [expr {[$box xMax] / double($unit) + $macro_halo}] \
            [expr {[$box yMax] / double($unit) + $macro_halo}]]
    }
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}

proc overlaps {box x1 y1 x2 y2} {
    lassign $box a1 b1 a2 b2
    return [expr {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1}]
}

# First match wins: macro (within its halo), die edge (within 1 um),
# supply, clock net, block pin, cell pin, then plain routing.
proc place_of {box sources} {
    global macro_boxes die_box clock_nets
    lassign $box x1 y1 x2 y2
    foreach macro $macro_boxes {
        if {[overlaps [lrange $macro 1 end] $x1 $y1 $x2 $y2]} {
            return macro
        }
    }
    lassign $die_box d1 e1 d2 e2
    if {$x1 < $d1 + 1 || $y1 < $e1 + 1 || $x2 > $d2 - 1 || $y2 > $e2 - 1} {
        return edge
    }
    set nets {}
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> net]} {
            lappend nets $net
        }
    }
    if {"VDD" in $nets || "VSS" in $nets} {
        return supply
    }
    foreach net $nets {
        if {[dict exists $clock_nets $net]} {
            return clock
        }
    }
    if {[regexp {(^| )bterm:} $sources]} {
        return port
    }
    if {[regexp {(^| )(iterm|inst):} $sources]} {
        return pin
    }
    return routing
}

set classes [dict create]
foreach marker $markers {
    lassign $marker rule layer box sources
    set key [list $rule $layer [place_of $box $sources]]
    dict lappend classes $key [list $box $sources]
}

# The router gives some markers as a box and its two edges. Markers of one
# class with the same sources and touching boxes count as one spot.
proc spots {items} {
    set kept {}
    foreach item $items {
        lassign $item box sources
        lassign $box x1 y1 x2 y2
        set found 0
        foreach other $kept {
            if {[lindex $other 1] eq $sources && [overlaps [lindex $other 0] $x1 $y1 $x2 $y2]} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend kept $item
        }
    }
    return $kept
}

# Summary
set stream [open $summary_file w]
puts $stream "drt::check_drc on $database"
set total_spots 0
dict for {key items} $classes {
    incr total_spots [llength [spots $items]]
}
puts $stream "markers [llength $markers], spots $total_spots"
puts $stream ""
puts $stream [format "%-24s %-6s %-8s %7s %6s" rule layer place markers spots]
foreach key [lsort [dict keys $classes]] {
    lassign $key rule layer place
    set items [dict get $classes $key]
    puts $stream [format "%-24s %-6s %-8s %7d %6d" $rule $layer $place [llength $items] [llength [spots $items]]]
}
puts $stream ""
foreach key [lsort [dict keys $classes]] {
    puts $stream "[join $key { / }]:"
    foreach item [lrange [spots [dict get $classes $key]] 0 $examples-1] {
        lassign $item box sources
        puts $stream "  ([join [lrange $box 0 1] {, }]) - ([join [lrange $box 2 3] {, }]) $sources"
    }
}
close $stream
puts [exec cat $summary_file]
