# Hyrrokkin-MC macro and pin placement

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

# Each window channel carries the read buses of four banks and holds their
# fill write and address registers.
set channel 12.96
set window_gap 10.8
set vector_channel 8.64

# Window: even banks (fill bits 59:0) face the west channel, odd banks (fill
# bits 119:60) the east one. Each pair has its west bank mirrored, so both
# pin edges face the channel. Two rows, flush with the south core edge.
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
        set orient [bank_orientation $bank]
        place_macro -macro_name [$inst getName] -orientation $orient \
            -location [list [lindex $columns $column] [expr {$core_y0 + $row * $bank_height}]]
        incr bank
    }
    return [expr {$x + 4 * $bank_width + 2 * $channel}]
}

set prev_x0 $core_x0
set prev_x1 [place_window prev $prev_x0]
set next_x0 [expr {$prev_x1 + $window_gap}]
set next_x1 [place_window next $next_x0]

# Vector buffer: the two rows' memories face one channel above the vector pins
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

# Each run of pins sits under the channel that takes it, so no pin wire
# crosses a macro.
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
    north_west [list $core_y1 [expr {$core_y0 + 2 * $bank_height + $window_gap}]]]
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
