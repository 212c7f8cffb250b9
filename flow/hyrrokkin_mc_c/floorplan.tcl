# Revision C floorplan: the macro row of 1.0 in the compact outline

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $unit}]
set core_y0 [expr {[$core yMin] / $unit}]
set core_x1 [expr {[$core xMax] / $unit}]
set core_y1 [expr {[$core yMax] / $unit}]

# Sizes
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [expr {[$bank_master getWidth] / $unit}]
set bank_height [expr {[$bank_master getHeight] / $unit}]
set vector_master [[ord::get_db] findMaster fakeram7_256x34]
set vector_width [expr {[$vector_master getWidth] / $unit}]

# Channels keep their 1.0 widths. In 1.0's global route they were the most
# used regions (M3 up to 94% and M5 up to 93% in a 5.4 um tile), so the
# squeeze must not reach them.
if {![info exists channel]} {
    set channel 12.96
}
if {![info exists window_gap]} {
    set window_gap 10.8
}
if {![info exists vector_channel]} {
    set vector_channel 8.64
}

# Window: even banks face the west channel, odd banks the east one, and the
# west bank of each pair is mirrored so both pin edges face its channel
proc place_window {reference x} {
    global core_y0 bank_width bank_height channel
    set columns [list $x [expr {$x + $bank_width + $channel}] \
                     [expr {$x + 2 * $bank_width + $channel}] [expr {$x + 3 * $bank_width + 2 * $channel}]]
    set bank 0
    foreach inst [window_banks $reference] {
        set pair [expr {$bank % 2}]
        set row [expr {$bank / 4}]
        set side [expr {($bank / 2) % 2}]
        set column [expr {2 * $pair + $side}]
        place_macro -macro_name [$inst getName] -orientation [bank_orientation $bank] \
            -location [list [lindex $columns $column] [expr {$core_y0 + $row * $bank_height}]]
        incr bank
    }
    return [expr {$x + 4 * $bank_width + 2 * $channel}]
}

set prev_x0 $core_x0
set prev_x1 [place_window prev $prev_x0]
set next_x0 [expr {$prev_x1 + $window_gap}]
set next_x1 [place_window next $next_x0]

# Vector buffer east of the windows
set vector_x0 [expr {$next_x1 + $window_gap}]
set vector_rows [macros_of fakeram7_256x34 *]
if {[llength $vector_rows] != 2} {
    error "expected 2 vector buffer memories, found [llength $vector_rows]"
}
place_macro -macro_name [[lindex $vector_rows 0] getName] -orientation MY -location [list $vector_x0 $core_y0]
place_macro -macro_name [[lindex $vector_rows 1] getName] -orientation R0 \
    -location [list [expr {$vector_x0 + $vector_width + $vector_channel}] $core_y0]
set vector_x1 [expr {$vector_x0 + 2 * $vector_width + $vector_channel}]
if {$vector_x1 > $core_x1} {
    error "the south edge is too short: macros end at $vector_x1 um, the core at $core_x1 um"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Channel density
# The placer fills the channels as densely as the rest of the core unless
# told otherwise. A soft cap keeps their cells near 1.0's count, so their
# pin access and read buses keep 1.0's routing room.
proc channel_spans {x0} {
    global bank_width channel
    return [list [list [expr {$x0 + $bank_width}] [expr {$x0 + $bank_width + $channel}]] \
                 [list [expr {$x0 + 3 * $bank_width + $channel}] [expr {$x0 + 3 * $bank_width + 2 * $channel}]]]
}
set macro_top [expr {$core_y0 + 2 * $bank_height}]
if {[info exists channel_density]} {
    foreach span [concat [channel_spans $prev_x0] [channel_spans $next_x0]] {
        lassign $span from to
        create_blockage -region [list $from $core_y0 $to $macro_top] -max_density $channel_density -soft
    }
}

# Each run of pins sits under the channel that takes it, so no pin wire
# crosses a macro
proc channel_span {x0} {
    global bank_width channel
    return [list [expr {$x0 + $bank_width}] [expr {$x0 + $bank_width + $channel}]]
}
set spans [dict create \
    prev_even_channel [channel_span $prev_x0] \
    prev_odd_channel [channel_span [expr {$prev_x0 + 2 * $bank_width + $channel}]] \
    next_even_channel [channel_span $next_x0] \
    next_odd_channel [channel_span [expr {$next_x0 + 2 * $bank_width + $channel}]] \
    vector_channel [list [expr {$vector_x0 + $vector_width}] [expr {$vector_x1 - $vector_width}]] \
    south_east [list [expr {$vector_x1 + $window_gap / 2}] $core_x1] \
    north_west [list $core_y1 [expr {$macro_top + $window_gap}]]]
set die_x0 [expr {[$die xMin] / $unit}]
set die_y0 [expr {[$die yMin] / $unit}]
set runs [dict create]
foreach entry [read_pin_order $block_dir/pins.txt] {
    lassign $entry edge port span
    dict lappend runs "$edge $span" $port
}
suppress_message PPL 70
dict for {key ports} $runs {
    lassign $key edge span
    lassign [dict get $spans $span] from to
    set pitch [expr {($to - $from) / [llength $ports]}]
    if {abs($pitch) < 0.144} {
        error "the $span span is too short for its [llength $ports] pins"
    }
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        if {$edge eq "south"} {
            place_pin -pin_name $port -layer M5 -location [list $along $die_y0] -pin_size {0.024 0.192} -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer M4 -location [list $die_x0 $along] -pin_size {0.192 0.024} -force_to_die_boundary
        }
        incr index
    }
}
