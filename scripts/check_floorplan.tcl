# Floorplan and scan target check
if {[info exists ::env(BLOCK_CONFIG)]} {
    source $::env(BLOCK_CONFIG)
} else {
    source flow/hyrrokkin_mc/config.tcl
}
source flow/queries.tcl
source flow/scan.tcl
set odb_file build/$design/place.odb
if {[info exists ::env(ODB)]} {
    set odb_file $::env(ODB)
}
read_db $odb_file

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set violations 0

proc violation {text} {
    global violations
    puts "VIOLATION $text"
    incr violations
}

proc um {value} {
    global unit
    return [format %.3f [expr {$value / $unit}]]
}

# Standard cells placed means the database is past global placement
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        set placed 1
        break
    }
}

# Utilization: cells, taps and macros over the core. Placement repair adds
# buffers, so a placed database may lie higher than the floorplan target.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {![info exists utilization_range]} {
    set utilization_range {45 51 58}
}
lassign $utilization_range floor planned_ceiling placed_ceiling
set ceiling [expr {$placed ? $placed_ceiling : $planned_ceiling}]
puts [format "utilization %.1f%% (target %.0f%%, allowed %.0f to %.0f)" $utilization [expr {100 * $core_utilization}] $floor $ceiling]
if {$utilization < $floor || $utilization > $ceiling} {
    violation [format "utilization %.1f%%" $utilization]
}

# SLVT share of the logic cells, at most 25%
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
puts [format "SLVT %d of %d logic cells, %.1f%% (allowed 25%%)" $slvt $logic $slvt_share]
if {$slvt_share > 25.0} {
    violation [format "SLVT share %.1f%%" $slvt_share]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %s x %s um, aspect %.2f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - $core_aspect) > 0.1} {
    violation [format "core aspect %.2f, planned %.2f" $aspect $core_aspect]
}

# Outline, where the block settings fix it
if {[info exists core_size]} {
    lassign $core_size width height
    if {[um [$core dx]] != [format %.3f $width] || [um [$core dy]] != [format %.3f $height]} {
        violation "core [um [$core dx]] x [um [$core dy]] um, planned $width x $height um"
    }
    set die_area [expr {[$die dx] * double([$die dy]) / $unit / $unit}]
    puts [format "die %s x %s um, %.1f um2" [um [$die dx]] [um [$die dy]] $die_area]
    if {[um [expr {[$core xMin] - [$die xMin]}]] != [format %.3f $core_margin]} {
        violation "core margin [um [expr {[$core xMin] - [$die xMin]}]] um, planned $core_margin um"
    }
}

# Macros: inside the core, fixed, no overlaps, keep-outs free of rows and cells
set halo [expr {round($macro_halo * $unit)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
puts "macros [llength $macros]"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        violation "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        violation "$name is not fixed ([$inst getPlacementStatus])"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            violation "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]
}]
proc inside_keepout {x0 y0 x1 y1} {
    global keepouts
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1 name
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            return $name
        }
    }
    return ""
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set macro [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$macro ne ""} {
        violation "row [$row getName] enters the keep-out of $macro"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set macro [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$macro ne ""} {
        violation "[$inst getName] sits in the keep-out of $macro"
    }
}

# Macro orientations as planned
foreach reference {prev next} {
    set bank 0
    foreach inst [window_banks $reference] {
        if {[$inst getOrient] ne [bank_orientation $bank]} {
            violation "[$inst getName] is [$inst getOrient], planned [bank_orientation $bank]"
        }
        incr bank
    }
}
foreach inst [macros_of fakeram7_256x34 *] orient {MY R0} {
    if {[$inst getOrient] ne $orient} {
        violation "[$inst getName] is [$inst getOrient], planned $orient"
    }
}

# Pins: sides and order from the pin order file
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set listed {}
set previous [dict create]
foreach entry [read_pin_order $block_dir/pins.txt] {
    lassign $entry edge port
    lappend listed $port
    set shape [pin_box [$block findBTerm $port]]
    if {$shape eq ""} {
        violation "$port is not placed"
        continue
    }
    lassign $shape x0 y0 x1 y1 layer
    if {$y0 <= [$die yMin]} {
        set side south
        set along $x0
    } elseif {$x0 <= [$die xMin]} {
        set side west
        set along [expr {-$y0}]
    } elseif {$y1 >= [$die yMax]} {
        set side north
        set along 0
    } else {
        set side east
        set along 0
    }
    if {$side ne $edge} {
        violation "$port is on the $side edge, planned $edge"
        continue
    }
    if {[dict exists $previous $edge]} {
        lassign [dict get $previous $edge] before where
        if {$along <= $where} {
            violation "$port is out of order on the $edge edge (after $before)"
        }
    }
    dict set previous $edge [list $port $along]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {"M9" ni $layers} {
            violation "supply pin [$bterm getName] has no shape on M9"
        }
    } elseif {[$bterm getName] ni $listed} {
        violation "[$bterm getName] is missing from the pin order"
    }
}
puts "pins [llength $listed] checked"

# Routing layers: signals and clocks on M7 at most
set tech [ord::get_db_tech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_top [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
puts "routing layers up to $top, clocks up to $clock_top"
foreach layer [list $top $clock_top] {
    if {$layer ne "M7"} {
        violation "top routing layer $layer, planned M7"
    }
}

# The scan flop and the output port that a net reaches through buffers,
# hold buffers and inverters
proc scan_successor {net} {
    set flop ""
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                set flop $load
            } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
                lappend nets [net_of $load Y]
            }
        }
    }
    return [list $flop $ports]
}

# Scan chains, once stitched: every scan flop on exactly one chain from
# scan_in to scan_out, one clock a chain, no chain ending on a flop that
# takes a foreign signal
set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set loose [lmap inst $flops {expr {[net_of $inst SI] eq "NULL" ? $inst : [continue]}}]
if {!$placed && [llength $loose] == [llength $flops]} {
    puts "scan chains not stitched yet ([llength $flops] scan flops)"
} else {
    if {[llength $flops] == 0} {
        violation "the design has no scan flops"
    }
    foreach inst $loose {
        violation "[$inst getName] has no scan input"
    }
    set seen [dict create]
    foreach bit {0 1 2 3 4 5 6 7 8} {
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set length 0
        set clocks {}
        set last ""
        while {1} {
            lassign [scan_successor $net] next ports
            if {$next eq "" || [dict exists $seen $next]} {
                break
            }
            dict set seen $next 1
            lappend clocks [clock_source [$next findITerm CLK]]
            set last $next
            set net [net_of $next QN]
            incr length
        }
        set clocks [lsort -unique $clocks]
        set ends [expr {"scan_out\[$bit\]" in $ports}]
        puts "chain $bit: $length flops on $clocks"
        if {$length == 0 || !$ends} {
            violation "scan_in\[$bit\] does not reach scan_out\[$bit\] through a chain"
        }
        if {[llength $clocks] > 1} {
            violation "chain $bit mixes clocks $clocks"
        }
        if {$last ne "" && [takes_foreign $last $clocks {core_rst_n}]} {
            violation "chain $bit ends on [$last getName], which takes a foreign signal"
        }
    }
    if {[dict size $seen] != [llength $flops]} {
        violation "[expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain"
    }
}

if {$violations} {
    puts "check_floorplan: $violations violations in $odb_file"
    exit 1
}
puts "check_floorplan: clean ($odb_file)"
exit 0
